R17: the gated layout and its first whole run
=============================================

The gated RTL of commit ``f64655b`` (133 fine clock gates, 6,768 register bits behind
them) was laid out by the release 1.2 flow with three changes (commits ``218f76e`` and
``1c9622c``): an SRAM joins only a clock leaf whose tree leads back to its own clock, the
outline is derived again at 52%, and the clock check reports every gate's branch. The
layout of commit ``1c9622c`` was made with ``make gds views final-report THREADS=8``
(94 s), and the whole sign-off run ``signoff run signoff/sirtaki_duc.toml -j 8`` took
1,496 s. Nothing in the constraints, margins, uncertainties, derates or port budgets
changed.

Outline
-------

Synthesis of the gated RTL gives 75,642 cells in 2,051,186 um2, against 83,132 cells and
2,111,278 um2 for release 1.2, with the same 12,330 registers and 135 clock gates (133
fine, 2 root). At the release 1.0 outline the cells would fill 50.8% of the L. The first
gated layout was routed on an outline derived with release 1.0's growth of 5.5%
(3,031.20 x 1,753.92 um) and came to 52.49% routed, at the edge of the band, because the
routed cells grew 6.9% over the synthesized cells with their scan twins. The outline was
derived again with that growth.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (R15)
     - first gated layout
     - release 1.3 (R17)
   * - bounding box
     - 3,067.20 x 1,776.60 um
     - 3,031.20 x 1,753.92 um
     - 3,044.16 x 1,761.48 um
   * - box area
     - 5,449,188 um2
     - 5,316,563 um2
     - 5,362,227 um2
   * - L area
     - 4.541 mm2
     - 4.430 mm2
     - 4.469 mm2
   * - growth allowance
     - 5.5%
     - 5.5%
     - 6.9%
   * - utilization over the L, placed / routed
     - 51.78% / 52.39%
     - 51.70% / 52.49%
     - 51.28% / 52.08%

The abstract check passes: 192 pins on the west edge, 3 on the north edge and 18 on the
notch's west-facing edge, in release 1.0's order and on its layers, the supply pins and 11
obstructions of the same kinds, and the outline equal to the derived plan. The 1,157 feed
points of the power check (594 on VDD, 563 on VSS) come from the new TopMetal1 straps
(``make power-sources``).

The new own checks were each seen to fail on a bad input. The abstract check's comparison
with release 1.0 fails on a LEF with two pins swapped along the west edge ("out of order")
and on one with the Metal4 obstruction and pins moved to Metal3; a pin moved by one track
passes it and fails the shape comparison with release 1.3's summary, as the planted fault
``abstract_pin_moved`` shows in the faults check. The clock check fails with its limits
lowered in a scratch run (insertion over 1.6 ns, skew over 0.09 ns) and on a database with
no clock gates. The gating report fails on a register line with its clock pin cut, on a
netlist without gates and on a duty table that names no gate of the netlist. ``make
gate-equivalence`` fails (exit 1, 24 differing points) on a copy of the gated RTL with
``pause1`` dropped from ``offset_load``.

Timing and layout, class by class
---------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (R15)
     - release 1.3 (R17)
   * - setup, func, slow / typical / fast
     - +0.725 / +2.308 / +2.965 ns
     - +0.693 / +2.240 / +2.938 ns
   * - hold, func, slow / typical / fast
     - +0.260 / +0.156 / +0.048 ns
     - +0.300 / +0.180 / +0.092 ns
   * - scan shift, setup (slow) / hold (fast)
     - +1.407 / +0.106 ns
     - +1.138 / +0.092 ns
   * - clock gating checks, setup / hold, slow
     - root gates only
     - +2.228 / +0.633 ns
   * - clock gating checks, setup / hold, typical and fast
     -
     - +4.319 / +0.369 ns, +4.640 / +0.226 ns
   * - recovery / removal, worst pin (own check)
     - +2.727 / +0.239 ns
     - +1.553 (clk_dsp, slow) / +0.208 ns (clk_dsp, fast)
   * - clock insertion / skew, clk_dsp all sinks, slow (own check)
     - 1.616 / 0.063 ns
     - 1.867 / 0.142 ns
   * - clk_fab, slow
     - 1.121 / 0.046 ns
     - 1.775 / 0.114 ns
   * - clk_ref, slow
     - 1.059 / 0.019 ns
     - 1.480 / 0.017 ns
   * - port skew (sign-off)
     - 0.031 ns
     - 0.076 ns
   * - electrical, routing, antenna, DRC (main rules), LVS
     - clean
     - clean (19, 6, 1, 3 and 11 items)
   * - static IR drop
     - 0.0675%
     - 0.050% (0.60 mV)
   * - wire length
     - 4,820,526 um
     - 4,690,113 um
   * - synthesized cells
     - 83,126
     - 75,642

The clock check covers all 135 gates at both corners. At the slow corner the clock reaches
the gates 0.41 to 1.45 ns after the pin, no branch spreads more than 0.12 ns, and every
domain keeps its insertion under 2.7 ns and its skew under 0.6 ns with the gated branches
included. The clock gating checks of the
gates' enables have over 2.2 ns of setup and 0.2 ns of hold at every corner, so no enable
had to be made a cycle ahead.

Power
-----

.. list-table:: Power on the workload by part (typical corner)
   :header-rows: 1

   * - part
     - release 1.2 (R16)
     - release 1.3 (R17)
     - estimate (R16 method, gates of R17)
   * - clock network and gates
     - 19.71 mW
     - 11.53 mW
     - 14.42 mW
   * - registers
     - 53.15 mW
     - 27.47 mW
     - 24.78 mW
   * - combinational logic and buffers
     - 8.22 mW
     - 7.85 mW
     - 8.22 mW
   * - SRAMs
     - 8.35 mW
     - 8.35 mW
     - 8.35 mW
   * - total
     - 89.43 mW
     - 55.20 mW
     - 55.77 mW

The estimate takes the 133 gates with their measured enable duty (``make enable-duty``) and
the energies of run R16. It comes within 0.6 mW of the measured total. By part it gives
2.7 mW too little to the registers and 2.9 mW too much to the clock network. The clock tree
below the gates grew (2,577 clock cells against 2,181), and part of the registers' hold
logic, which the estimate leaves in place, went away with the hold branches.

.. list-table:: Power by unit, both carriers together
   :header-rows: 1

   * - unit
     - release 1.2 (R16)
     - release 1.3 (R17)
   * - ``u_parser``
     - 9.48 mW
     - 6.97 mW
   * - ``u_dsp_timebase``
     - 6.78 mW
     - 5.34 mW
   * - ``u_dsp_regs``
     - 3.47 mW
     - 0.47 mW
   * - ``u_ahb_regs``
     - 3.20 mW
     - 1.13 mW
   * - ``u_time_snapshot``
     - 1.47 mW
     - 0.27 mW
   * - ``u_dsp_bridge``, ``u_ref_bridge``
     - 1.41 mW
     - 0.29 mW
   * - ``g_carrier[*].u_buffer``
     - 10.18 mW
     - 2.54 mW
   * - ``g_carrier[*].u_crossing``
     - 6.89 mW
     - 1.19 mW
   * - ``g_carrier[*].u_branch.u_scheduler``
     - 10.00 mW
     - 8.04 mW
   * - ``g_carrier[*].u_branch.u_resampler``
     - 13.62 mW
     - 10.57 mW
   * - ``g_carrier[*].u_branch.u_cic``
     - 6.95 mW
     - 4.59 mW
   * - ``g_carrier[*].u_branch.u_nco_mixer``
     - 11.52 mW
     - 11.40 mW
   * - ``g_carrier[*].u_branch.u_rate_loop``
     - 2.13 mW
     - 0.41 mW
   * - other units
     - 2.34 mW
     - 2.08 mW

``make gating-report`` counts from the routed netlist 6,746 of the 12,408 registers
(spares included) behind the 133 fine gates, with a mean enable duty of 0.039 weighted by
registers. The root gates clock 1,496 registers directly and 2,495 through their 27 fine
gates each. The goal ``power_mw`` at most 75 passes at 55.20 mW.

Verification
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench on the RTL, 12 runs; gatesim on both netlists
     - 17 of 17; 24 of 24
   * - coverage, lines and branches
     - 98.3% / 97.6%
   * - mutants, general and control
     - 80% (24 of 30) and 90% (18 of 20); open, see below
   * - equivalence with the RTL (sign-off), structure, crossings
     - 6 of 6, 7 of 7, 23 of 23
   * - ``make gate-equivalence``: gated RTL against the release 1.2 RTL
     - proved, 12,330 registers paired by name, each fine gate its registers' enable
   * - scan shift, eight chains each within one domain
     - 8 of 8
   * - reset simulation
     - 14 of 14
   * - clock stops with the layout's delays (``make stop-sdf``)
     - 5 of 6; ``stop_carrier`` fails at the slow corner (below)
   * - ``make step-count-sim``, ``step-clamp-sim``, ``rate-stream-sims``
     - pass; ``slow_stream`` 243.3 ns, ``slew_stream`` 241.8 ns and 8,480 us, as in R15
   * - ``make rate-loop-check``
     - passes after its harness and replay were fitted to the gated RTL and the release 1.2
       bench (commit ``9c0afcf``)

The mutant draw of the gated RTL has two new survivors, 17 (a fine gate held open by
``scan_en``) and 19 (``fab_hold_valid`` stuck at 1). Their tests are patches against the
locked bench in ``tests/bench_renewal/``; in a scratch copy the draw then catches 26 of 30.
The item stands in ``tb/pending`` until the bench is renewed.

``stop_carrier`` at the slow corner fails in the sweep of register stops at the claim
edges of carrier 1's buffer: with ``CARRIER_CTRL`` written 1.148 ns before the claim edge,
a carrier 0 packet stalls after its first beat and is never accepted. No timing check
fires near it. The same failure makes the planted fault ``slow_summer_output_register``
fail on a clean copy, so the faults check fails 10 of 12; the other miss,
``delay_cell_in_clk_fab_tree``, is caught as insertion, not skew, since the first buffer
above the leaves now feeds all of clk_fab, and its expected message was widened to
``FAIL clk_fab``. The record check fails on the five figures that the change moves
(power, cells, cell area, wire length, excepted endpoints) until the run is recorded.
