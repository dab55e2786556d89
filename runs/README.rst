Runs
====

Each row is one run of the flow from a clean build folder, at the commit named. Slack is at the
slow corner (1.08 V, 125 C) in mode ``func``, worst of the three clocks, in ns. Area is the
synthesized cell and macro area. A record of each run that decided something follows the table.

========  ========  ==============  =========  ========  =========  ========  =====  =============
Run       Commit    Stage reached   Setup WNS  Setup TNS Hold WNS   Overflow  DRC    Area (mm2)
========  ========  ==============  =========  ========  =========  ========  =====  =============
R1        32e4adf   placement       +0.138     0.000     -0.501     not run   not run 2.102
R2        fd9fc4b   whole sign-off  +0.755     0.000     +0.028     0         0      not recorded
R3        730149d   routed          +0.727     0.000     +0.051     3         0      2.105
R4        b07f766   whole sign-off  +0.703     0.000     +0.065     1         0      2.105
R5        db37f9a   whole sign-off  +0.687     0.000     +0.083     1         0      2.104
========  ========  ==============  =========  ========  =========  ========  =====  =============

R1 is timed with ideal clocks and estimated wires, before the clock tree and hold repair. R3 is
timed by the flow's own report (``make final-report``), R2 and R4 by the sign-off command, whose
hold figure is the fast corner's. Overflow is the global router's last count in tracks; DRC is the
detailed router's violation count, and the sign-off DRC of R2, R4 and R5 found no marker either.

Records
-------

- ``r1_first_synthesis.rst``: first synthesis and placement, and the choice of two carriers.
- ``r2_first_whole_run.rst``: first routed layout and the first whole sign-off runs.
- ``r3_crossings.rst``: crossing schemes written, two crossing faults fixed in the RTL, mutants.
- ``r4_signoff_pass.rst``: cells spread over the whole L, and the whole run that passes.
- ``r5_holdover.rst``: the DSP time's integral gain cut for holdover, a holdover run, and the
  whole run on that RTL.

Excerpts: ``signoff_whole.txt`` (the R5 run), ``signoff_drc.txt`` (the kit's extra DRC rules),
``signoff.csv`` (figures recorded by the R5 run). Pictures: ``placed.png`` and
``sirtaki_duc_routed.png`` of the R5 layout.
