R18: the release 1.3 layout
===========================

Run R17's layout failed one timing-annotated clock stop. ``s_axis_tready`` comes from the
parser's stall register, which also feeds the pipeline's ``advance`` logic. Repair had
built one buffer tree on that register's output for all its loads, and the port ended at
its tenth level: the clock-to-output at the slow corner grew from 3.70 ns (release 1.1's
layout) to 5.39 ns. The bench's AXI source samples ``tready`` at clk_fab's falling edge,
5.0 ns after the pin edge, so at every claim of a playout buffer it read the previous
cycle's ``tready``. Inside a packet the lost and repeated beats are equal fill words. At a
packet boundary in ``stop_carrier``'s sweep of register stops the header of a carrier 0
packet was lost, and the packet was dropped as a bad header:

::

  ERROR 580483.810 ns [stop_carrier] carrier 1 stop at 579272.662 ns: CARRIER_CTRL 0 -1.148 ns from the claim edge at 579273.810 ns (written 0.521 ns ahead of the clk_dsp edge that takes it), beat 1 of the carrier 0 packet on the bus, s_axis_tready low after it: carrier 0 has 0 packets in its counters (ACCEPTED 0), 1 were sent

In the waveform every fall of ``tready`` came 5.110 ns and every rise 5.237 ns after the
clk_fab edge. A copy of the source that samples ``tready`` just before the rising edge
passed the same run, and the port budget (4.5 ns outside the block) was met, so the
fault lay in the layout's delay against the bench's sampling and not in the function.
The clock gates took no part in it.

The fix is a flow step (commit ``a923bab``): before global routing, each port of
``DIRECT_PORTS`` in ``flow/config.mk`` takes its port buffer from the register's own
output net, past the buffers and inverter pairs between them. For ``s_axis_tready`` the
step passed 9 cells and removed none, because each still drives other loads. The slow
clock-to-output is now 2.50 ns (views check). The clock stop runs also met a new fact of
the fast SDF: an ``sg13g2_xnor2_1`` (``_088536_``) has a B-to-Y delay of −2.4 ps, which the
simulator takes as 0, and the runs now accept as many clamped delays as the SDF holds
negative ones (commit ``8e5313c``, which prints them).

The layout of commit ``eccfb38`` was made with ``make gds views final-report
routed-picture THREADS=8``, and the whole sign-off run ``signoff run
signoff/sirtaki_duc.toml -j 8 --record`` took 1,904 s (excerpt ``signoff_whole_1_3.txt``).
It ended in SIGNOFF OPEN: 29 checks passed, faults 12 of 12, and the only open item is the
mutant draw in ``tb/pending``. Its figures are recorded in ``signoff.csv``.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (R15)
     - release 1.3 (R18)
   * - setup, func, slow / typical / fast
     - +0.725 / +2.308 / +2.965 ns
     - +0.686 / +2.159 / +2.872 ns
   * - hold, func, slow / typical / fast
     - +0.260 / +0.156 / +0.048 ns
     - +0.287 / +0.193 / +0.097 ns
   * - scan shift, setup (slow) / hold (fast)
     - +1.407 / +0.106 ns
     - +1.430 / +0.097 ns
   * - clock gating, setup, slow / typical / fast
     - root gates only
     - +2.034 / +4.313 / +4.638 ns
   * - clock gating, hold, slow / typical / fast
     - root gates only
     - +0.627 / +0.366 / +0.225 ns
   * - recovery / removal, worst pin, slow / fast (own check)
     - +2.727 / +0.239 ns
     - +1.551 / +0.207 ns (clk_dsp)
   * - clk_dsp insertion / skew, all 6,613 sinks, slow (own check)
     - 1.616 / 0.063 ns
     - 1.867 / 0.147 ns
   * - clk_fab, 5,473 sinks, slow
     - 1.121 / 0.046 ns
     - 1.770 / 0.114 ns
   * - clk_ref, 250 sinks, slow
     - 1.059 / 0.019 ns
     - 1.482 / 0.015 ns
   * - port skew (sign-off)
     - 0.031 ns
     - 0.071 ns
   * - electrical, routing, antenna, DRC (main rules), LVS
     - clean
     - clean: 19, 6, 1, 3 and 11 items
   * - static IR drop
     - 0.0675%
     - 0.050% (0.60 mV)
   * - utilization over the L, placed / routed (own check)
     - 51.78% / 52.39%
     - 51.28% / 52.05%
   * - bounding box of the L
     - 5,449,188 um2
     - 5,362,227 um2
   * - wire length
     - 4,820,526 um
     - 4,692,227 um
   * - synthesized cells
     - 83,126
     - 75,642

The fine gates hold a share of each domain's insertion: clk_fab's grows by 0.65 ns and
clk_dsp's by 0.25 ns, and all stay under 2.7 ns with under 0.15 ns of skew, gated
branches included. Each gate's branch is listed by ``make check-clocks``. Recovery at
clk_dsp's slow corner drops by 1.2 ns with the longer tree, and keeps 1.55 ns.

Power
-----

.. list-table:: Power on the workload (typical corner)
   :header-rows: 1

   * - part
     - release 1.2 (R16)
     - release 1.3 (R18)
     - estimate over the 133 gates
   * - clock network and gates
     - 19.71 mW
     - 11.52 mW
     - 14.42 mW
   * - registers
     - 53.15 mW
     - 27.45 mW
     - 24.78 mW
   * - combinational logic and buffers
     - 8.22 mW
     - 7.78 mW
     - 8.22 mW
   * - SRAMs
     - 8.35 mW
     - 8.35 mW
     - 8.35 mW
   * - total
     - 89.43 mW
     - 55.10 mW
     - 55.77 mW

The goal ``power_mw`` at most 75 passes with 19.9 mW to spare. The estimate (method of run
R16, ``make gating-estimate`` with the gates' duty from ``make enable-duty``) is within
0.7 mW of the total. The registers save 2.7 mW less than estimated and the clock network
2.9 mW more, because the estimate leaves the hold logic in place and counts the leaf
network at release 1.2's size, while the tree below the gates holds 2,577 clock cells
against 2,181. Power by unit is in the R17 record and moved by under 0.1 mW a unit.
``make gating-report`` counts 6,746 registers behind the 133 fine gates on the routed
netlist, with a mean enable duty of 0.039.

Verification
------------

.. list-table::
   :header-rows: 1

   * - check
     - result (R18)
   * - bench on the RTL, 12 runs; gatesim on both netlists, 12 runs each
     - 17 of 17; 24 of 24
   * - coverage, lines and branches
     - 98.3% / 97.6%
   * - mutants, general and control
     - 80% (24 of 30) and 90% (18 of 20), open in ``tb/pending``
   * - equivalence (sign-off), rtl, structure, crossings
     - 6 of 6, 7 of 7 (489 of 38,239 points on random cycles), 7 of 7, 23 of 23
   * - ``make gate-equivalence``
     - proved: 12,330 registers paired by name with release 1.2's, each fine gate its
       registers' enable
   * - ``make stop-sdf``: ``stop_carrier``, ``stop_dsp``, ``stop_ref`` at slow and fast
     - 6 of 6 in one run of 725 s after commit ``8e5313c`` (the fast SDF's three negative
       delays of ``_088536_`` taken as 0)
   * - ``make scan-sim``, ``make reset-sim``
     - 8 of 8 chains, 14 of 14
   * - ``make step-count-sim``, ``step-clamp-sim``, ``rate-stream-sims``
     - pass; ``slow_stream`` 243.3 ns, ``slew_stream`` 241.8 ns, slew 8,480 us, tracking
       −12.3 ns, as in R15
   * - ``make rate-loop-check``
     - unit check 264,539 cycles and 9,727 updates with no difference; replay 117 and 119
       descriptors with no difference
   * - floorplan, clock tree, reset timing, views, abstract, gating report
     - pass
   * - ``make far-reset-sdf`` (``far_reset_sdf_1_3.txt``)
     - as on releases 1.1 and 1.2: ``reset_ref`` and ``stop_carrier`` pass at both corners,
       ``reset_dsp`` fails at both on the torn ``if_data`` sample of the cycle that
       ``rst_dsp_n`` is asserted; every trial count equals release 1.2's

Of the far-reset reports, 13 at the slow corner and 5 at the fast one fall at the GATE pins
of fine gates, beside two at power-up in each slow run, and 53 at registers behind fine gates. Each was traced with a probe in a rerun. Their registers were in reset
at that edge or were cleared before the next one, or the value taken was never used (the
table write data, ``capture_tick``), or the word was written again before it was read
(``fifo_word``). None leaves a register with a wrong value that is later read.

The mutant draw's new survivors (17 and 19) have their tests in ``tests/bench_renewal/``,
and the release run waits for the bench renewed with them.
