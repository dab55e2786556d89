R21: the capture mode on the release 1.3 layout
===============================================

Before any change to the flow, the capture constraints (``constraints/capture.sdc``, commit
``1d612df``) were timed on the routed release 1.3 database, the R18 layout that R20 rebuilt
byte for byte (DEF ``6e4bb884…``). Each corner ran in a session of its own with the parasitics
that the sign-off run of that layout had extracted:

::

  make build/r21/capture_slow.tsv build/r21/capture_fast.tsv PATHS_OUT=build/r21 THREADS=4 \
    PATHS_SPEF_slow=build/signoff/sirtaki_duc/parasitics/slow_1p08V_125C.spef \
    PATHS_SPEF_fast=build/signoff/sirtaki_duc/parasitics/fast_1p32V_m40C.spef \
    -o build/flow/final/sirtaki_duc.odb
  python3 flow/path_classes.py --config signoff/sirtaki_duc.toml build/r21/capture_slow.tsv build/r21/capture_fast.tsv

``flow/mode_paths.tcl`` lists the worst path of every failing endpoint, and
``flow/path_classes.py`` sorts them by clock pair and kind against the crossing schemes of the
sign-off configuration.

Result
------

Setup is met everywhere: the worst capture setup slack is +20.470 ns at the slow corner and
+25.337 ns at the fast one. Hold fails at 184 endpoints at the slow corner (worst −0.325 ns,
total −21.733 ns) and at 700 at the fast corner (worst −0.325 ns, total −108.057 ns).

.. list-table:: Failing hold endpoints by clock pair and kind (worst slack in ns)
   :header-rows: 1

   * - launch
     - capture
     - kind
     - slow
     - fast
   * - clk_fab
     - clk_dsp
     - held data (descriptors, commit index)
     - 83 (−0.119)
     - 240 (−0.278)
   * - clk_fab
     - clk_dsp
     - FIFO words
     - 0
     - 93 (−0.110)
   * - clk_fab
     - clk_dsp
     - first synchronizer stages
     - 10 (−0.075)
     - 22 (−0.231)
   * - clk_ref
     - clk_dsp
     - reference time into the DSP time base
     - 52 (−0.325)
     - 58 (−0.304)
   * - clk_ref
     - clk_dsp
     - first synchronizer stages
     - 2 (−0.255)
     - 2 (−0.265)
   * - clk_ref
     - clk_fab
     - held data (bridge response)
     - 33 (−0.289)
     - 33 (−0.325)
   * - clk_ref
     - clk_fab
     - first synchronizer stages
     - 4 (−0.277)
     - 6 (−0.319)
   * - clk_dsp
     - clk_fab
     - held data (time snapshot)
     - 0
     - 90 (−0.224)
   * - clk_dsp
     - clk_fab
     - first synchronizer stages
     - 0
     - 25 (−0.236)
   * - clk_dsp
     - clk_ref
     - held data (time snapshot)
     - 0
     - 62 (−0.137)
   * - clk_dsp
     - clk_ref
     - first synchronizer stages
     - 0
     - 1 (−0.098)
   * - clk_fab
     - clk_ref
     - held data (bridge access)
     - 0
     - 54 (−0.106)
   * - clk_fab
     - clk_ref
     - first synchronizer stages
     - 0
     - 5 (−0.082)
   * - scan_en
     - clk_dsp
     - scan enables
     - 0
     - 5 (−0.027)
   * - scan_en
     - clk_fab
     - scan enables
     - 0
     - 4 (−0.006)

No path inside one domain fails. The worst path at the slow corner is a direct wire from the
published reference time into the DSP time base:

::

  Startpoint: u_ref_timebase.sec[23]$_DFFE_PP0P_ (clocked by clk_ref)
  Endpoint: u_dsp_timebase.capture_sec[23]$_DFF_PP0_ (clocked by clk_dsp)
                            1.371    1.371   clock network delay (propagated)
     2    0.011    0.083    0.322    1.693 v u_ref_timebase.sec[23]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                                     1.693   data arrival time
                            1.895    1.895   clock network delay (propagated)
                            0.350    2.245   inter-clock uncertainty
                           -0.227    2.018   library hold time
                                    -0.325   slack (VIOLATED)

The clk_ref paths at 40 ns: the worst setup slack between two clk_ref registers is +28.307 ns at
the slow corner, and from ``pps`` +26.146 ns, so no clk_ref path comes near the 38 ns that
would fail setup in this mode.

What it decides
---------------

At the slow corner every failing pair ends in the later tree: clk_ref's mean arrival is
0.385 ns ahead of clk_dsp's (1.482 against 1.867 ns), clk_fab's 0.097 ns ahead, and the 5%
derates widen the gap on the clock paths, which share nothing between two clocks. Bringing
the mean arrivals together removes most of these misses. At the fast corner the trees lie
within 0.147 ns, but misses run in every direction, including clk_dsp into clk_fab, where
the launching tree is the later one. There the 0.35 ns of uncertainty between clocks exceeds
the clock-to-output of a flop (about 0.13 ns) and the short wires of a synchronizer or held
word, so only delay on the data paths repairs them. The flow therefore balances the trees in
the tree step and repairs the remainder with delay cells on the paths between domains
(record R22). ``scan_en`` has no port buffer on this layout, and its nine misses sit on the
unbuffered port net.

Capture simulation on this layout
---------------------------------

``make capture-sim`` (commit ``8f45ed3``'s check, run before that commit from the same files) on
the routed release 1.3 netlist and database, with SDFs written from the capture constraints at
each corner, seed 2718, the six SRAMs preloaded with drawn words:

::

  make -j2 capture-sim THREADS=2 CAPTURE_DB=build/flow/final/sirtaki_duc.odb \
    NETLIST=build/flow/final/sirtaki_duc.v CAPTURE_WORK=build/capture_r13

It took 31 minutes, the two corners side by side (1,850 s each, 584 us simulated). Every
capture compares all 12,330 chain flops, and no data input was X.

.. list-table::
   :header-rows: 1

   * - clock pins
     - took D / kept their load
     - mismatches, slow
     - mismatches, fast
   * - aligned
     - 4,740 / 7,590
     - 0
     - 0
   * - clk_dsp 0.3 ns early
     - 6,620 / 5,710
     - 0
     - 3
   * - clk_dsp 0.3 ns late
     - 5,300 / 7,030
     - 0
     - 18
   * - clk_fab 0.3 ns early
     - 6,935 / 5,395
     - 0
     - 82
   * - clk_fab 0.3 ns late
     - 4,079 / 8,251
     - 0
     - 6
   * - clk_ref 0.3 ns early
     - 4,828 / 7,502
     - 0
     - 20
   * - clk_ref 0.3 ns late
     - 7,092 / 5,238
     - 0
     - 0

The check fails: 129 mismatches on 122 flops at the fast corner, each a flop that took the value
launched by the capture edge itself, mostly first synchronizer stages, ``u_ref_bridge.rdata``,
the schedulers' ``pending_*`` and ``u_dsp_timebase.capture_tick``. Run again at the fast corner
with the R21 list (``CAPTURE_FAILING_PATHS=fast=build/r21/capture_fast.tsv``), all 129 fall on
endpoints that R21 lists and none elsewhere. One drawn pattern a setting exposes only part of
the races: 122 of the 698 flops that R21 lists at the fast corner, and none at the slow corner,
where the worst path (``capture_sec[23]``, −0.325 ns) drew timing check reports on its data
input in 1,779 shift cycles, while the flop takes its scan input, but raced in no capture.
``CAPTURE_OPTIONS=--repeat N`` draws more patterns, about 4 minutes each a corner.
