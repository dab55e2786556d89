# parasitics of one corner, from that corner's extraction rules
proc extract_corner {corner spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES_[string toupper $corner])
  write_spef $spef
}

# both corners in one session, each timed on its own extraction
proc read_corner_parasitics {stem} {
  foreach corner {slow fast} {
    extract_corner $corner ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
