R22: the release 1.4 layout with capture timed
==============================================

Run R21 found 184 capture hold misses at the slow corner and 700 at the fast one on the release
1.3 layout, all between domains or from ``scan_en``. This record covers the flow changes that
close them, the layouts tried on the way, and the whole sign-off run of the final layout. The
RTL, floorplan, macros, pins, power grid, spare grid and outline are release 1.3's.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``68b53aa``
     - ``scan_en`` gets its port buffer by name in the placement stage (H-5). After the tree and
       the functional repair, capture and func are repaired in turn, each in a session of its
       own (``flow/repair_modes.sh``), and the ECO stage judges and repairs each mode in a
       session of its own (``flow/eco_modes.sh``, H-1). The ECO repairs only the checks that
       fail. Global route repairs setup only where it fails.
   * - ``48bf6bc``
     - Capture hold is repaired between domains only (``flow/crossing_hold.tcl``). A delay cell
       goes on the first pin ahead of a failing end that no path inside one domain passes. An
       end whose failing paths would need more than ``CROSSING_SPREAD`` = 8 such pins takes its
       delay at its own pin. ``make final-report`` times capture and lists the added cells by
       clock pair in both modes.
   * - ``62eebdc``
     - The tree step delays only clk_ref to clk_dsp's mean arrival, not clk_fab. A hold repair on
       ``flow/sources.sdc`` (the testbench's sources, 1 ns after the clock pin edge) joins the
       repair sessions, and the ECO repairs capture and sources hold below 0.03 ns.
   * - ``dfc86db``, ``8f45ed3``
     - The capture simulation, and the count of clamped negative delays in the SDF checks.

Global route's setup repair had run although nothing failed, and in one build it added 1,596
buffers for no slack, half a point of utilization over the L. It now runs only where setup fails.

The hold repair between domains, three attempts
-----------------------------------------------

Each was built from the release 1.3 placement with ``make`` at the commit named, the variable on
the command line where one is given, and judged at the ECO stage and by the floorplan check. The
cells added include those of the capture sessions' slew and load repair and of the ECO stage.

.. list-table::
   :header-rows: 1

   * - repair of capture hold
     - cells added
     - utilization over the L
     - cells on paths inside one domain
   * - the flow's own hold repair in the capture session (``68b53aa``)
     - 1,158
     - 52.44%
     - 109
   * - delay ahead of every failing end (``48bf6bc``, ``CROSSING_SPREAD=16``)
     - 1,960
     - 52.60%, over the bound of 52.5%
     - 0
   * - delay ahead of ends that need up to 8 pins, at the end's own pin otherwise (``48bf6bc``)
     - 1,358
     - 52.45%
     - 66 ends

The ends that need more than 8 pins are the FIFO word reads: each carrier's ``sample_staged``
and resampler ``history`` take one of 16 FIFO words through a multiplexer tree whose selects are
clk_dsp registers, so only the 16 word pins ahead of the tree carry crossing paths alone. The
third attempt is kept, and its 66 ends (64 cells in the final layout) are listed as open in
``tb/pending``.

The first whole run and the fabric inputs
-----------------------------------------

The first whole run (``make signoff SIGNOFF_ARGS=--record`` on the layout of ``48bf6bc``)
passed 29 checks, and its clock stop runs failed, 0 of 6. At the slow corner
``stop_carrier`` lost a packet. The simulator reported setup checks at
``u_parser.stage0_last`` short by 78 ps every 680 ns: the testbench's AXI4-Stream source
changes ``s_axis_tlast`` 1 ns after the clk_fab pin edge, the tree step had delayed clk_fab by
0.13 ns, and the data now arrived before the clock edge at the register. Timed from the pin edge
with 1 ns of delay, the worst such input had −0.041 ns on the release 1.3 layout and −0.127 ns on
this one. The functional constraints count port delays from the mean clock arrival, so sign-off
does not see it. ``62eebdc`` leaves clk_fab as the tree builds it and repairs hold on the fabric
and reference inputs against sources 1 ns after the pin edge. On the final layout the worst is
+0.213 ns. At the fast corner the runs failed the annotation check on 3 negative delays counted
against 2 that the simulator clamped: the SDF held two rows of one arc, one with negative rise
and fall, and the simulator counts rows (``dfc86db``).

Final layout
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ``62eebdc`` took 2,248 s (excerpt
``signoff_whole_1_4.txt``). The tree step ran one round (capture repaired, sources repaired, func
clean) and the ECO stage two (capture changed, then nothing). The sign-off run passed 29 checks.
The faults check caught 11 of 12: ``view_without_input_setup`` failed without its fault,
because the read-back references of the views in the build were those of the first layout and
the faults check copies them. ``8f45ed3`` builds them before the sign-off run. Every own check of
that ``make signoff`` passed, the clock stop runs 6 of 6 among them. The capture simulation
joined the own checks afterwards and ran in the release run R23 on the same layout. The record
figures were then written by ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`` on the same build,
which gave the same 17 figures.

.. list-table:: Closure by class
   :header-rows: 1

   * - class
     - release 1.3 (R18, R20)
     - release 1.4 (R22)
   * - setup, func, slow / typical / fast
     - +0.686 / +2.159 / +2.872 ns
     - +0.676 / +2.154 / +2.863 ns
   * - hold, func, slow / typical / fast
     - +0.287 / +0.193 / +0.097 ns
     - +0.292 / +0.164 / +0.073 ns
   * - scan shift, setup, slow / typical / fast
     - +1.430 ns (slow)
     - +0.842 / +3.846 / +5.494 ns
   * - scan shift, hold, slow / typical / fast
     - +0.097 ns (fast)
     - +0.324 / +0.182 / +0.074 ns
   * - capture, setup, slow / typical / fast
     - not timed (R21 on this mode: +20.470 ns slow)
     - +20.856 / +23.760 / +25.459 ns
   * - capture, hold, slow / typical / fast
     - not timed (R21: −0.325 ns, 184 and 700 ends failing)
     - +0.292 / +0.164 / +0.016 ns
   * - recovery / removal, worst pin, slow / fast (own check)
     - +1.551 / +0.207 ns (clk_dsp)
     - +1.652 / +0.217 ns (clk_dsp)
   * - clk_dsp insertion / skew, all 6,613 sinks, slow (own check)
     - 1.867 / 0.147 ns
     - 1.889 / 0.148 ns
   * - clk_fab, 5,473 sinks, slow
     - 1.770 / 0.114 ns
     - 1.572 / 0.153 ns
   * - clk_ref, 250 sinks, slow
     - 1.482 / 0.015 ns
     - 1.818 / 0.021 ns
   * - port skew (sign-off)
     - 0.071 ns
     - 0.108 ns
   * - electrical, routing, antenna, DRC (main rules), LVS
     - clean
     - clean: 28, 6, 1, 3 and 11 items
   * - static IR drop
     - 0.050%
     - 0.060% (0.72 mV)
   * - power on the workload, goal at most 75 mW
     - 55.10 mW
     - 55.13 mW
   * - utilization over the L, routed (own check)
     - 52.05%
     - 52.49%
   * - cell area, placed cells
     - 1,479,140 um2
     - 1,498,928 um2, 88,467 cells
   * - wire length
     - 4,692,227 um
     - 4,700,872 um

Every domain and branch stays within 2.7 ns of insertion and 0.6 ns of skew. The sign-off
command's mean arrivals at the slow corner are 1.808 ns (clk_dsp), 1.463 ns (clk_fab) and
1.755 ns (clk_ref), and at the fast corner 0.742, 0.621 and 0.774 ns. The clock gating checks
are part of the slack check in every mode, which passes; this run gives no separate figure for
them. Utilization over the L is within the bound by 0.01 point.

Cells added for capture
-----------------------

``build/flow/final/hold_buffers_capture.rpt``, timed in capture. Delay cells are those of the
hold repairs between domains and from ports; repair cells are the slew, load and fanout repair of
nets that switch only in capture, most of them on the ``scan_en`` tree.

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - delay cells
   * - clk_fab
     - clk_dsp
     - 679
   * - clk_dsp
     - clk_ref
     - 160
   * - clk_fab
     - clk_ref
     - 152
   * - clk_dsp
     - clk_fab
     - 78
   * - clk_dsp and clk_fab
     - clk_dsp
     - 64
   * - clk_ref
     - clk_dsp
     - 59
   * - clk_ref
     - clk_fab
     - 37
   * - clk_fab
     - clk_dsp and clk_ref
     - 3
   * - ``scan_en``
     - clk_dsp
     - 8
   * - ``s_axis_tdata`` (sources session)
     - clk_fab
     - 20

The 64 cells with clk_dsp on both sides are those of ``tb/pending``. 261 repair cells hang on
the ``scan_en`` tree and 13 elsewhere. Timed in func, the worst setup slack through a delay cell
is +2.105 ns at the slow corner, and through a repair cell +1.226 ns, so every crossing keeps its
8.0 ns bound.

``scan_en`` in capture
----------------------

``make check-scan-enable`` on the sign-off run's parasitics. Arrivals count from the launching
clk_fab edge with the external delay (0 to 10 ns); the tree is the delay from the pin.

.. list-table::
   :header-rows: 1

   * - corner
     - domain
     - sinks (flops, gates, SRAMs)
     - earliest / latest arrival
     - tree
     - setup / hold slack
   * - slow
     - clk_dsp
     - 6,697 (6,609, 84, 4)
     - 2.686 / 19.193 ns
     - 1.312 to 7.630 ns
     - +20.541 / +0.687 ns
   * - slow
     - clk_fab
     - 5,520 (5,471, 47, 2)
     - 1.620 / 17.515 ns
     - 0.246 to 5.952 ns
     - +22.303 / +0.346 ns
   * - slow
     - clk_ref
     - 254 (250, 4, 0)
     - 2.964 / 17.703 ns
     - 1.590 to 6.140 ns
     - +22.058 / +1.019 ns
   * - fast
     - clk_dsp
     - 6,697
     - 1.054 / 13.766 ns
     - 0.495 to 3.122 ns
     - +25.254 / +0.015 ns
   * - fast
     - clk_fab
     - 5,520
     - 0.660 / 13.060 ns
     - 0.101 to 2.415 ns
     - +26.240 / +0.079 ns
   * - fast
     - clk_ref
     - 254
     - 1.160 / 13.074 ns
     - 0.600 to 2.429 ns
     - +26.020 / +0.091 ns

The check was seen to fail on the release 1.3 layout (5 hold misses into clk_dsp, worst
−0.027 ns, and 4 into clk_fab, with sign-off's parasitics) and with a copy of the capture
constraints that lets ``scan_en`` change 1 ns before the clock edge (``make
scan-enable-fault``).
