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

CI on the renewed bench: ``bash .ci/run`` in a clean clone of commit ``ba153f6`` with an empty
HOME printed "ci: 7 passed, 0 failed" in 405 s; its bench runs took 42 s of simulator time.

Release run
-----------

``make signoff THREADS=8`` ran in a fresh clone of commit ``ba153f6`` beside the
specification's locked limits, with an empty build folder, and then
``signoff run signoff/sirtaki_duc.toml --release -j 8`` on the same build. No other job ran on
the machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS, hand-off views and pictures (04:08:08 to 04:09:27)
     - 79 s
     - the final DEF (``6e4bb884...``) and the routed netlist (``801d9ace...``) have run
       R18's digests: the layout is R18's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (to 04:38:37)
     - about 29 min
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable): lock 3 of 3
       (compared with the locked limits), goals 4 of 4, record 19 of 19, faults 12 of 12
   * - own checks (to 04:52:25)
     - about 14 min
     - all pass (table below)
   * - ``make signoff`` in all
     - 2,657 s
     - exit 0
   * - ``signoff run signoff/sirtaki_duc.toml --release -j 8``
     - 1,871 s
     - SIGNOFF PASS, 31 checks passed with the release bars (report: verdict PASS, release
       true, nothing not run); record 19 of 19, faults 12 of 12. Excerpt:
       ``signoff_release_1_3.txt``

Synthesis to GDS took 79 s because the synthesis and layout tools reuse results whose inputs'
content they have seen before; the build folder was empty.

.. list-table::
   :header-rows: 1

   * - own check (``make signoff``)
     - result
   * - floorplan, placed and routed
     - PASS, 51.28% placed and 52.05% routed over the L; 12,330 scan flops on 8 chains
   * - clock tree (every gate's branch)
     - PASS, clk_dsp insertion 1.867 ns and skew 0.147 ns slow; 135 gates within 2.7 ns and
       0.6 ns
   * - reset timing
     - PASS, worst recovery +1.551 ns (clk_dsp slow), worst removal +0.207 ns (clk_dsp fast)
   * - views read back, abstract
     - PASS; views within 0.010 ns of the block's own timing at both corners; outline
       3,044.160 x 1,761.480 um as derived, 215 pins with 293 shapes and 11 obstructions as in
       ``flow/abstract_1.3.txt``, pin edges, order and layers as release 1.0
   * - scan shift, reset simulation
     - 8 of 8 chains, 14 of 14 checks
   * - ``make stop-sdf``
     - 6 of 6 runs
   * - ``step_count``, ``rate-loop-check``, step clamp and closed-loop runs
     - pass; ``slow_stream`` 243.3 ns, ``slew_stream`` slew 8,480 us
   * - ``make gate-equivalence``
     - the three proofs EQUIVALENT, 12,330 registers paired
   * - ``make enable-duty``, ``make gating-report``
     - PASS, mean duty 0.039 over the 6,746 registers behind the 133 fine gates

Figures against run R18
-----------------------

The release run's report has 103 figures. All are R18's, to the last digit, except those of
the bench, which changed with it:

.. list-table::
   :header-rows: 1

   * - figure
     - R18 (bench of release 1.2)
     - R20 release run (renewed bench)
   * - mutants, general
     - 80% (24 of 30)
     - 86.667% (26 of 30)
   * - mutants, control
     - 90% (18 of 20)
     - 90% (18 of 20)
   * - lines, branches
     - 98.296%, 97.604%
     - 98.475%, 97.856%
   * - bench simulator time
     - 62 s
     - 52 s (41 s in the whole run of ``make signoff``)

The other figures are those of R18, among them: power 55.10 mW (clock 11.52, registers 27.45);
setup +0.686 ns, hold +0.097 ns worst; port skew 0.071 ns; IR drop 0.050%; equivalence with
489 of 38,239 compare points on 20,000 random cycles, as in R18. ``runs/signoff.csv`` holds
R18's recorded figures, and the record check matched all 19 of them, so it is unchanged.

Bench time against the 40 s guide
---------------------------------

The bench's twelve runs took 51 s of simulator time in the bench run above (no other job, load
average 2.5 to 4.2 from the run's own jobs), 42 s in CI, 41 s in the whole run of ``make
signoff`` and 52 s in the release run (each of the last two with the sign-off command's other
checks running beside it, 8 jobs). The renewed bench adds two cases to the ``holdover`` and
``registers`` runs.

Not run
-------

- The kit's extra DRC rules with density: the release run leaves them out for a block of this
  size, and the layout is that of R18, on which they ran (``signoff_drc.txt``: 3 of 17 items
  pass, density only).
- ``make far-reset-sdf``: not one of the own checks; it ran on the R18 layout
  (``far_reset_sdf_1_3.txt``).
