62327dabf26eddc9940f5769f3dd2a3780fab71bb610a37f59c49bb079daf927 release 1.1 final DEF, run R11 layout
