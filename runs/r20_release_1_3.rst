R20: release 1.3
================

Release 1.3 with the testbench renewed. The specification's locked testbench now holds the two
tests that answered the new mutant survivors of the first gated RTL (run R17), and ``tb/``
equals it. The RTL, constraints and flow are those of commit ``eccfb38`` (run R18).

Bench renewal
-------------

The two tests were kept as patches against the bench (commit ``8d13bf2``) until the bench was
renewed. Applied to ``tb/`` they give the locked bench exactly, so the patches and their
folder left the repository, and ``tb/pending``, whose one row was the mutant item, went with
them.

.. list-table::
   :header-rows: 1

   * - mutant of the first gated RTL
     - test, and where it now stands
   * - 17: ``scan_en`` held at 1 at ``u_dsp_timebase.u_slew_floor_gate``, so ``slew_floor``
       follows the error on every cycle and a slew that loses ground is never stepped
     - ``slew_lost_after_dsp_reset`` in ``tb/time_cases.svh``, run ``holdover``: after
       ``rst_dsp_n`` clears the integral, a holdover return starts a slew that loses ground
       against the drift, and it must end in a step within 150 us
   * - 19: ``u_time_snapshot.fab_hold_valid`` stuck at 1, so the late check runs on an
       invalid time snapshot
     - ``no_late_without_time`` in ``tb/sirtaki_duc_tb.sv``, run ``registers``: a packet
       stamped at second 0 while the DSP time is invalid is taken into carrier 0 in hold,
       not dropped as late

``signoff run signoff/sirtaki_duc.toml --only lock,design,bench,coverage,mutants -j 8`` on the
working tree of the renewed bench, with no other job on the machine (load average 2.5 to 4.2,
all from the run's own jobs), 400 s in all:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - 3 of 3: no locked file missing or changed, no pending row off the locked list
   * - design
     - 14 of 14
   * - bench
     - 17 of 17, all 12 runs BENCH PASS; the runs took 51 s of simulator time against the
       sign-off command's 40 s guide
   * - coverage
     - lines 98.475% (2,196 of 2,230), branches 97.856% (776 of 793)
   * - mutants
     - general 86.667% (26 of 30, bar 85%), control 90% (18 of 20, bar 70%); 399 s
   * - verdict
     - SIGNOFF PARTIAL (the other checks not asked for), every item run passing

Survivors: general 3, 12, 28 and 31, control 91 and 108, all known from run R17 (README,
Known limits). 17 and 19 are caught.
