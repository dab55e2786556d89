Runs
====

Each row is one run of the flow from a clean build folder, at the commit named. Slack is at the
slow corner (1.08 V, 125 C) in mode ``func``, worst of the three clocks, in ns. Area is the
synthesized cell and macro area. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (mm2)
   * - R1
     - 32e4adf
     - placement
     - +0.138
     - 0.000
     - -0.501
     - not run
     - not run
     - 2.102
   * - R2
     - fd9fc4b
     - whole sign-off
     - +0.755
     - 0.000
     - +0.028
     - 0
     - 0
     - not recorded
   * - R3
     - 730149d
     - routed
     - +0.727
     - 0.000
     - +0.051
     - 3
     - 0
     - 2.105
   * - R4
     - b07f766
     - whole sign-off
     - +0.703
     - 0.000
     - +0.065
     - 0 (1 before the last iteration)
     - 0
     - 2.105
   * - R5
     - db37f9a
     - whole sign-off
     - +0.687
     - 0.000
     - +0.083
     - 0 (1 before the last iteration)
     - 0
     - 2.104
   * - R6
     - 797f15d
     - whole sign-off
     - +0.718
     - 0.000
     - +0.075
     - 0
     - 0
     - 2.104
   * - R7
     - 7bb98bf
     - release 1.0
     - +0.718
     - 0.000
     - +0.075
     - 0
     - 0
     - 2.104
   * - R8
     - 598bad8
     - bench only, on the 1.0 RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R9
     - 2d5589e
     - whole sign-off
     - +0.611
     - 0.000
     - +0.070
     - 0
     - 0
     - 2.111
   * - R10
     - 9caff1b
     - whole sign-off
     - +0.694
     - 0.000
     - +0.065
     - 0
     - 0
     - 2.109
   * - R11
     - d0a22cc
     - whole sign-off
     - +0.725
     - 0.000
     - +0.048
     - 0
     - 0
     - 2.110
   * - R12
     - d604fda
     - release
     - +0.725
     - 0.000
     - +0.048
     - 0
     - 0
     - 2.110
   * - R15
     - f5b756f
     - release 1.2 (change)
     - +0.725
     - 0.000
     - +0.048
     - 0
     - 0
     - 2.110

   * - R16
     - 550bc15
     - release 1.2 function, GDS and power
     - +0.649
     - 0.000
     - +0.089
     - 0
     - 0
     - 2.111
   * - R17
     - 1c9622c
     - release 1.3, first gated layout
     - +0.693
     - 0.000
     - +0.092
     - not kept
     - 0
     - 2.051
   * - R18
     - eccfb38
     - release 1.3
     - +0.686
     - 0.000
     - +0.097
     - 0
     - 0
     - 2.051
   * - R19
     - 44161cc
     - release 1.3, fresh clone
     - +0.686
     - 0.000
     - +0.097
     - 0
     - 0
     - 2.051
   * - R20
     - ba153f6
     - release 1.3, fresh clone and release run
     - +0.686
     - 0.000
     - +0.097
     - 0
     - 0
     - 2.051
   * - R21
     - 1d612df
     - capture mode timed on the R18 layout
     - +20.470 (capture)
     - 0.000
     - −0.325 (capture)
     - not run
     - not run
     - 2.051
   * - R22
     - 62eebdc
     - whole sign-off, release 1.4 layout
     - +0.676
     - 0.000
     - +0.016 (capture)
     - 0
     - 0
     - 2.051
   * - R23
     - f4358e1
     - release 1.4 candidate, fresh clone
     - +0.676
     - 0.000
     - +0.016 (capture)
     - 0
     - 0
     - 2.051
   * - R24
     - caaee54
     - release 1.4, fresh clone and release run
     - +0.676
     - 0.000
     - +0.016 (capture)
     - 0
     - 0
     - 2.051
   * - R25
     - 4dee18a
     - repaired RTL, whole run
     - +0.685
     - 0.000
     - +0.0065 (capture)
     - 0
     - 0
     - 2.050
   * - R27
     - e3f8c31
     - repaired RTL, fresh clone and release run
     - +0.685
     - 0.000
     - +0.0065 (capture)
     - 0
     - 0
     - 2.050
   * - R28
     - f2945f9
     - second repairs, whole run
     - +0.654
     - 0.000
     - +0.034 (capture)
     - 0
     - 0
     - 2.056
   * - R29
     - 4c14657
     - tick flag, routed
     - +0.473
     - 0.000
     - +0.030 (capture)
     - 0
     - 0
     - 2.054
   * - R30
     - 4c14657
     - synthesis goal area, routed
     - +0.473
     - 0.000
     - +0.030 (capture)
     - 0
     - 0
     - 2.054
   * - R31
     - b984f59
     - synthesis at high effort, whole run
     - +0.615
     - 0.000
     - +0.030 (capture)
     - 0
     - 0
     - 2.037
   * - R32
     - f3689b2
     - fresh clone and release run
     - +0.615
     - 0.000
     - +0.030 (capture)
     - 0
     - 0
     - 2.037

R1 is timed with ideal clocks and estimated wires, before the clock tree and hold repair. R3 is
timed by the flow's own report (``make final-report``), the other runs by the sign-off command,
whose hold figure is the fast corner's. Overflow is the global router's count in its final
congestion report. The records of R4 and R5 gave the count printed before the router's last
extra iteration (1 track), which the final report of both runs shows resolved. DRC is the
detailed router's violation count, and the sign-off DRC of R2 and R4 to R7 found no marker
either. R15 rebuilt the R12 layout and made the release 1.2 change on it; its overflow and
DRC columns are the base's, and the patch route of its 22 nets also ended with no violation.
Its area is the release 1.1 synthesis that the layout holds. R16 is timed by the flow's own
report; it laid out the folded release 1.2 RTL for its power run only. R17's global-route log
was overwritten by R18's build. R19 and R20 rebuilt the R18 layout byte for byte, R23 and R24 the R22 layout, R27 the R25 layout, and R32 the R31 layout. R29 and R30 are timed by the flow's own report; R30 ran in a scratch copy and gave R29's netlist. R26 ran the kit's extra DRC rules only, on the R24 and R25 layouts. R21 times the
capture mode on the R18 layout with no flow change; its columns are that mode's. From R22 the
hold column is the worst of the three modes, which is capture's.

Records
-------

- ``r1_first_synthesis.rst``: first synthesis and placement, and the choice of two carriers.
- ``r2_first_whole_run.rst``: first routed layout and the first whole sign-off runs.
- ``r3_crossings.rst``: crossing schemes written, two crossing faults fixed in the RTL, mutants.
- ``r4_signoff_pass.rst``: cells spread over the whole L, and the whole run that passes.
- ``r5_holdover.rst``: the DSP time's integral gain cut for holdover, a holdover run, and the
  whole run on that RTL.
- ``r6_outline.rst``: the outline from the measured growth at 52% over the L, the placement of
  the units with and without regions, the ECO stage, violations by class, and the whole run at
  the specification's outline.
- ``r7_release.rst``: release 1.0, ``make signoff`` from a fresh clone and the release run.
- ``r8_hazards_on_1_0.rst``: the bench cases of the release 1.1 rows, run on the 1.0 RTL
  before the RTL changed.
- ``r9_release_1_1_layout.rst``: the release 1.1 layout with spare cells, the utilization
  recovered, the holdover reset found by the timing-annotated runs, and closure by class
  against release 1.0 (runs R9 and R10).
- ``r11_clk_fab_resets.rst``: resets that meet clk_fab decisions, swept with the layout's
  delays before and after their fix (design review R5-1 to R5-4), and the whole run on the
  final 1.1 RTL (run R11).
- ``r12_release_1_1.rst``: release 1.1, ``make signoff`` from a fresh clone and the release
  run (run R12).
- ``r13_clamp_on_1_1.rst``: the release 1.2 bench cases (step clamp, closed-loop streams at
  1,000 ppm slow) on the 1.1 RTL, where they fail, and on the patched RTL (run R13).
- ``r14_release_1_2_change.rst``: the metal-only change on the release 1.1 layout, its proof,
  route and timing, and the whole runs of both configurations with closure by class against
  release 1.1 (run R14).
- ``r15_release_1_2.rst``: release 1.2, ``make signoff`` from a fresh clone and the release
  run of the change's configuration, with the far-reset sweeps and the kit's extra DRC rules
  on the 1.2 layout (run R15).
- ``r16_power_1_2.rst``: power of release 1.2 by part and unit, the load enable duty of every
  register group on the workload (``r16_enable_duty_1_2.csv``) and the gating estimate
  (``r16_gating_estimate.txt``), before the RTL changed (run R16).
- ``r17_gated_layout.rst``: the gated RTL laid out on the outline derived at 52%, power by
  part and unit against release 1.2, and its first whole run (run R17).
- ``r18_release_1_3_layout.rst``: ``s_axis_tready`` taken from its register, and closure
  by class against release 1.2 with the whole run recorded (run R18).
- ``r19_fresh_clone_1_3.rst``: release 1.3, ``make signoff`` from a fresh clone, with the
  layout of R18 byte for byte (run R19).
- ``r20_release_1_3.rst``: release 1.3 with the renewed testbench: the mutant draw at its bar,
  ``make signoff`` from a fresh clone with the layout of R18 byte for byte, and the release run
  (run R20).
- ``r21_capture_on_1_3.rst``: the capture mode on the release 1.3 layout, its failing hold
  endpoints by clock pair and kind, and what they decide (run R21).
- ``r22_capture_layout.rst``: the flow for the capture mode, three attempts at the hold repair
  between domains, the fabric inputs against the testbench's sources, and closure by class
  against release 1.3 with the whole run recorded (run R22).
- ``r23_release_1_4.rst``: the release 1.4 candidate, ``make signoff`` from a fresh clone with
  the layout of R22 byte for byte (run R23).
- ``r24_release_1_4.rst``: release 1.4, ``make signoff`` from a fresh clone and the release
  run, the worst path of each mode, and the capture simulation's depth (run R24).
- ``r25_repairs_layout.rst``: the repairs after release 1.4 and their cases, the parser run
  that the repaired scheduler fails, per-corner parasitics in the flow, and the layout of the
  repaired RTL with its whole run (run R25).
- ``r27_repairs_signoff.rst``: ``make signoff`` of the repaired design from a fresh clone, the
  release run, and the own checks on the R25 layout (run R27).
- ``r28_second_repairs.rst``: the second repairs after release 1.4 and their cases, the layout
  whose utilization missed, three attempts at it, and the whole run of the last (runs R28 to R31).
- ``r32_second_repairs_signoff.rst``: ``make signoff`` of the second repairs from a fresh clone,
  the release run, and the own checks (run R32).

Excerpts: ``signoff_whole.txt`` (the R11 run), ``signoff_release.txt`` (the R12 release run;
the R7 release run's excerpt is in the history of this file), ``clock_reset.txt`` (the clock
tree and reset timing reports of the R11 layout), ``far_reset_sdf.txt`` (the grouped timing
check reports of ``make far-reset-sdf`` on the R11 layout), ``far_reset_sdf_1_2.txt`` (the same on
the release 1.2 layout, R15; ``far_reset_sdf_1_3.txt`` on the release 1.3 layout, R18, with
the reports at fine gates traced), ``signoff_release_1_2.txt`` (the R15 release run), ``signoff_release_1_3.txt`` (the R20 release run), ``signoff_release_1_4.txt`` (the R24 release run), ``worst_paths_1_4.txt`` (the worst setup and hold path of each mode in the R24 release run, from ``make worst-paths``), ``signoff_release_repairs.txt`` (the R27 runs of the repaired design), ``worst_paths_repairs.txt`` (the same paths in the R27 release run), ``signoff_second_repairs.txt`` (the R31 and R32 runs), ``worst_paths_second_repairs.txt`` (the worst paths of the R31 run), ``far_reset_sdf_repairs.txt`` (``make far-reset-sdf`` on the R25 layout), ``views_check.txt`` (the views
check of the R11 layout), ``signoff_drc.txt`` (the kit's extra DRC rules, newest run first),
``signoff.csv`` (figures recorded by the R31 run for ``sirtaki_duc``, and by the R14 runs for
``sirtaki_duc_eco``, the release 1.2 change's configuration, which builds from commit ``b088b73``), ``signoff_whole_1_3.txt`` (the R18 run), ``signoff_whole_1_4.txt`` (the R22 run), ``signoff_change.txt`` (the R14 run of the change's configuration). Pictures: ``placed_units.png`` (global
placement of R11, one colour per unit, drawn by ``flow/unit_picture.py``),
``placed_units_regions.png`` (the R6 placement with all four unit regions, not applied) and
``sirtaki_duc_routed.png`` (R31 routed, from ``make routed-picture``),
``release_1_2_patch.png`` (the R14 patch nets over the cells, from ``flow/change_picture.tcl``)
and ``release_1_2_routed.png`` (the R14 layout, from ``make routed-picture`` on it).
