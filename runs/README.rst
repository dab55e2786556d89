Runs
====

Each row is one run of the flow from a clean build folder, at the commit named. Slack is at the
slow corner (1.08 V, 125 C) in mode ``func``, worst of the three clocks, in ns. Area is the
synthesized cell and macro area. A record of each run that decided something follows the table.

========  ========  ==============  =========  ========  =========  ========  =====  =============
Run       Commit    Stage reached   Setup WNS  Setup TNS Hold WNS   Overflow  DRC    Area (mm2)
========  ========  ==============  =========  ========  =========  ========  =====  =============
R1        32e4adf   placement       +0.138     0.000     -0.501     not run   not run 2.102
========  ========  ==============  =========  ========  =========  ========  =====  =============

R1 is timed with ideal clocks and estimated wires, before the clock tree and hold repair.

Records
-------

- ``r1_first_synthesis.rst``: first synthesis and placement, and the choice of two carriers.
