R15: release 1.2
================

Release 1.2 is the metal-only change of run R14, made again from a fresh clone of commit
``f5b756f`` with an empty build folder, in a checkout beside the specification's locked limits
so that the lock check compares them. ``make signoff`` rebuilt release 1.1 from the frozen RTL
(every stage to GDS and the hand-off views), ran the whole sign-off command on the 1.1
configuration and every 1.1 own check, then ``make change-signoff``: the base check, the
change, its views, the whole sign-off command on the change's configuration and every 1.2 own
check. ``signoff run signoff/sirtaki_duc_eco.toml --release`` followed on the same build. Both
ran on 8 threads; the machine also ran the two 1.2 runs at the end of this record.

.. list-table::
   :header-rows: 1

   * - step (seconds from the start of ``make signoff``)
     - time
     - verdict
   * - release 1.1: synthesis to GDS, views and pictures (0 to 155)
     - 155 s
     - DEF equal to ``eco/release_1_1_def.sha256`` (``62327dab...``), as in R14
   * - release 1.1: whole sign-off command (to 3,189)
     - about 50 min
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable): lock,
       record 19 of 19, faults 12 of 12
   * - release 1.1: own checks (to about 5,100)
     - about 32 min
     - all pass (table below)
   * - release 1.2: base check, change, GDS, views, equivalence reference (to 5,455)
     - about 6 min
     - ``check-base`` passes; 4 spares (2 per carrier), 22 nets; proof of both clamps holds;
       COMPONENTS, PINS and SPECIALNETS equal to the base; 22 nets differ (4 new)
   * - release 1.2: whole sign-off command (to about 7,760)
     - about 38 min
     - SIGNOFF PASS, 32 checks passed (rebuilt and levels not applicable): lock, frozen
       7 of 7, goals 8 of 8, record 19 of 19, faults 2 of 2
   * - release 1.2: own checks (to 9,476)
     - about 29 min
     - all pass (table below)
   * - ``make signoff`` in all
     - 9,476 s
     - exit 0
   * - ``signoff run signoff/sirtaki_duc_eco.toml --release``
     - 2,267 s
     - SIGNOFF PASS, 32 checks passed with the release bars (report: verdict PASS,
       release true); record 19 of 19, frozen 7 of 7, goals 8 of 8, faults 2 of 2

The 1.2 layout of this build is the working build's of R14 byte for byte: the DEF
(``cbf79cef...``) and the routed netlist (``c2111918...``) have the same digests.

.. list-table::
   :header-rows: 1

   * - own check
     - release 1.1 configuration
     - release 1.2 configuration
   * - floorplan, placed and routed
     - PASS, 51.78% placed and 52.39% routed over the L
     - PASS, 52.39% routed over the L
   * - clock tree (slow corner)
     - PASS, clk_dsp insertion 1.613 ns, skew 0.062 ns
     - PASS, clk_dsp insertion 1.616 ns, skew 0.063 ns
   * - reset timing
     - PASS, every domain with recovery and removal checks at both corners
     - PASS, worst +2.727 ns recovery (clk_dsp slow), +0.239 ns removal (clk_dsp fast)
   * - views and abstract
     - PASS, 215 pins and 11 obstructions as in release 1.0
     - PASS, the same
   * - scan shift
     - 8 of 8 chains
     - 8 of 8 chains
   * - reset simulation
     - 14 of 14 checks
     - 14 of 14 checks
   * - clock stops with SDF
     - 6 of 6 runs
     - 6 of 6 runs
   * - ``STEP_COUNT`` to 0xFFFF
     - BENCH PASS
     - BENCH PASS
   * - rate loop model against the RTL (unit check and the rate_loop run's replay)
     - PASS
     - not part of the 1.2 own checks (the patched rate_loop run below)
   * - step clamp case (rate_loop run, patched RTL; the sign-off command's bench and gate-level
       checks run it on the RTL and on both netlists)
     - 
     - pass
   * - closed-loop runs at 1,000 ppm slow (patched RTL)
     - 
     - ``slow_stream`` pass (presentation error 243.3 ns, fill 310 to 438);
       ``slew_stream`` pass (241.8 ns, fill 310 to 450, slew 8,480 us, tracking -12.3 ns)

Figures of the release run
--------------------------

The release run's figures, beside those of the release 1.1 release run (R12) and the working
build's whole run of the change (R14). Excerpt: ``signoff_release_1_2.txt``.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (R12)
     - release 1.2 (R14)
     - release 1.2 (R15)
   * - setup, func, slow / typ / fast
     - +0.725 / +2.308 / +2.965 ns
     - +0.725 / +2.308 / +2.965 ns
     - +0.725 / +2.308 / +2.965 ns
   * - hold, func, slow / typ / fast
     - +0.260 / +0.156 / +0.048 ns
     - +0.260 / +0.156 / +0.048 ns
     - +0.260 / +0.156 / +0.048 ns
   * - shift, setup slow / hold fast
     - +1.407 / +0.106 ns
     - +1.407 / +0.106 ns
     - +1.407 / +0.106 ns
   * - port skew
     - 0.032 ns
     - 0.031 ns
     - 0.031 ns
   * - router violations, antenna, DRC (main rules), LVS
     - 0, pass, pass, pass
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - IR drop, power on the workload
     - 0.068%, 89.4 mW
     - 0.0675%, 89.4 mW
     - 0.0675% (0.81 mV), 89.44 mW
   * - wire length
     - 4,819,417 um
     - 4,820,526 um
     - 4,820,526 um
   * - placed cells, synthesized cells
     - 93,939, 83,099
     - 93,939, 83,126 (patched RTL)
     - 93,939, 83,126 (patched RTL)
   * - coverage, lines / branches
     - 98.1% / 97.5%
     - 98.2% / 97.6%
     - 98.2% / 97.6%
   * - mutants, general / control
     - 86.7% / 95%
     - 86.7% / 95%
     - 86.7% / 95% (survivors 3, 8, 11, 31, 90)
   * - latency, carrier rate, holdover slew
     - 31 cycles, 15.0006 MS/s, 1,112.4 us for 146.5 ns
     - the same
     - the same
   * - frozen: cells added / removed / moved / resized, nets rerouted
     - 
     - 0 / 0 / 0 / 0, 22
     - 0 / 0 / 0 / 0, 22
   * - equivalence with the synthesized patched RTL
     - 
     - pass (612 of 38,239 points on random cycles)
     - pass (the same 612 points)

Runs on the 1.2 layout beside the release build
-----------------------------------------------

Both ran on the working build's 1.2 layout, which the digests above show to be the release
layout.

- ``make far-reset-sdf`` with the change's netlist and SDF (excerpt ``far_reset_sdf_1_2.txt``):
  exit 2, as on the R11 layout. ``reset_dsp`` fails at both corners on the torn ``if_data``
  sample in the cycle that ``rst_dsp_n`` is asserted, the behaviour that the interface
  specification's "Ports during reset" states; ``reset_ref`` and ``stop_carrier`` pass. Every
  trial count (far resets by edge and access, carrier stops by edge) equals R11's.
- The kit's extra DRC rules with density (``signoff run --only drc -j 3`` from a copy of the
  change's configuration with ``extra_rules`` and ``density`` set, 8,380 s; excerpt at the top
  of ``signoff_drc.txt``): 3 of 17 items pass; the 14 that fail are the density rules of the
  R11 layout, rule for rule and count for count, since the block carries no fill.
