R35 and R36: fourth repairs after release 1.4, their layout and the release run
===============================================================================

After the third repairs, an AHB transfer taken while all three resets were asserted ended
OKAY without its effect. The third repairs cleared the flop that follows the data phase at
each edge with ``ahb_hready`` 0 while clk_dsp and clk_ref were both in reset, and the held
data phase itself keeps ``ahb_hready`` at 0, so the flop was cleared at the first edge after
the address phase. This record covers the repair, its case, the layout that followed (R35)
and the release run (R36).

Repair and its case
-------------------

The case ``ahb_all_reset`` in ``tb/repair_reset_cases.svh`` presents a word read or write of
``LATE_GUARD`` 40 to 240 ns after ``rst_fab_n`` falls, while ``rst_dsp_n`` and ``rst_ref_n``
fall with it or 0.2 or 1.0 us ahead. Another slave's ``HREADY`` ends its data phase, so the
bench's ``hready`` net is forced to 1 for the address phase. ``rst_fab_n`` rises 2, 3, 4, 5, 8
or 25 clk_fab edges after the address phase, with the pins 3 or 7 ns after an edge, and the
far resets rise with it or 0.1 or 0.5 us after the transfer. Each of the 288 transfers must
complete with its effect or end with a two-cycle ERROR and leave ``LATE_GUARD`` unchanged.
``ahb_power_up`` follows the new Ports during reset row: from the ninth clk_fab edge after
power-on every edge must see ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0, through the reset and 24
edges after the last release, now also with ``rst_fab_n`` released 0.6 us before or after the
other two.

.. list-table::
   :header-rows: 1

   * - case
     - before (RTL of ``e21e4c3``)
     - after (commit ``7247fab``)
   * - ``ahb_all_reset``
     - 288 of 288 transfers end OKAY after k + 3 wait states, a read with 0 and a write
       not made
     - pass; every transfer ends with ERROR after three wait states and the ERROR's first
       cycle, without effect
   * - ``ahb_power_up``, three runs
     - fail: ``ahb_hreadyout`` 0 while ``rst_fab_n`` is low, as the earlier row gave
     - pass

``make repair-sims``: 20 runs, 0 failed, no listed miss.

While ``rst_fab_n`` is asserted the port now answers the bus from flops without reset: OKAY
with no wait state where no data phase of this block is open, wait states where one is, and a
two-cycle ERROR during the reset once the transfer is no longer among the three edges that
the first edge after the release serves. The port therefore knows before the release whether
a data phase is open, on any bus, and needs no rule for the far resets. ``ahb_hreadyout`` is
the OR of the running port's ready flop, which the reset clears at once, and a ready flop
without reset that is 0 outside the reset.

A first form gated ``ahb_hreadyout`` with the synchronized reset and kept ``ahb_hresp`` high
through the gate. With it the sign-off command's proof of general mutant 0 (``guard_seconds``
in the parser never reset) stayed undecided and counted it a survivor: 25 of 30 caught, under
the bar of 26 (``signoff run ... --only lock,design,bench,coverage,mutants``). The RTL of
``e21e4c3`` on this machine proved it equivalent. The form with two ready flops keeps 26 of 30
and 18 of 20, with mutant 0 proved equivalent and the survivors of R33, and coverage 98.5% of
lines and 97.97% of branches.

Layout (R35)
------------

``make check-final THREADS=8`` ran in a new build folder at commit ``7247fab``. Synthesis gave
74,018 cells, 74,012 by the sign-off command's count, and 2,035,185 um2 (R33: 2,036,078).
Global route ended with no overflow and the detailed router with no violation, the ECO stage
ended in round 3 with nothing left to repair in any mode, and the final check read 52.31% over
the L (R33: 52.19%).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in that build at commit ``0e1c44c``
(22:49 UTC). The sign-off run failed one check, its planted faults: the reset simulation
(``make reset-sim``) failed without a fault, since it still expected ``ahb_hreadyout`` low
through the release, as the earlier Ports during reset row gave.

::

    ERROR faults       10 of 12 items passed, 664 s
            error tready_unreset: the command fails without the fault: FATAL: tests/reset/reset_tb.sv:254: reset sim failed
            error reset_sync_stuck: the command fails without the fault: FATAL: tests/reset/reset_tb.sv:254: reset sim failed
    SIGNOFF FAIL sirtaki_duc (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

    reset all fabric release: FAIL, ahb_hreadyout 1 and s_axis_tready 0 after clk_fab edge 1
    reset sim: 12 of 14 checks passed

The reset simulation now expects ``ahb_hreadyout`` 1 through the reset and its release on an
idle bus and ties ``ahb_hready`` to the block's own ``ahb_hreadyout`` (commit ``af03f6a``); it
passes 14 of 14, and both planted faults still fail it with their messages. Every other check
of R35's sign-off run passed, and so did every other own check of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - R33
     - R35
   * - setup, func, slow / typical / fast (ns)
     - +0.532 / +2.224 / +2.936
     - +0.572 / +2.292 / +2.967
   * - hold, func, slow / typical / fast (ns)
     - +0.318 / +0.158 / +0.070
     - +0.310 / +0.185 / +0.100
   * - shift, setup slow / hold fast (ns)
     - +1.315 / +0.090
     - +1.226 / +0.100
   * - capture, setup slow / hold fast (ns)
     - +19.183 / +0.022
     - +19.329 / +0.032
   * - utilization over the L (own check)
     - 52.19%
     - 52.31%
   * - power on the workload (mW)
     - 53.8
     - 55.4 (clock 12.4, registers 26.9, logic 7.8, SRAMs 8.4)
   * - synthesized cells (sign-off count)
     - 74,284
     - 74,012
   * - IR drop, VDD / VSS
     - 0.060% / 0.066%
     - 0.061% / 0.048%
   * - coverage, lines / branches
     - 98.5% / 97.9%
     - 98.5% / 98.0%
   * - mutants, general / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - clock insertion / skew, worst (own)
     - 2.112 ns (clk_ref) / 0.142 ns (clk_dsp), slow
     - 1.865 / 0.166 ns (clk_dsp), slow
   * - recovery / removal, worst (own)
     - +2.021 / +0.222 ns
     - +1.766 / +0.224 ns
   * - ``scan_en`` in capture, hold / setup (own)
     - +0.024 ns (fast, clk_ref) / +18.867 ns
     - +0.055 ns (fast, clk_fab) / +19.084 ns (slow, clk_dsp)
   * - capture delay cells; at ``sample_staged`` and ``history``; at the far clear synchronizers
     - 1,455; 51; 4
     - 1,172; 46; 2

The clock power rose by 1.7 mW with the new tree; the total stays under the 75 mW target. The
clk_dsp tree's slew reaches 149.81 ps against its 150 ps limit at one coefficient register at
the typical corner (sign-off's clocks check). The worst func setup path is the carrier 1
coefficient SRAM read into ``coef_data[7]`` (7.012 ns of data path, 6.821 ns of it the SRAM).
The worst capture hold path is ``u_dsp_bridge.rdata_hold[16]`` (clk_dsp) into
``u_dsp_bridge.rdata[16]`` (clk_fab) at the fast corner, through one of the crossing repair's
delay cells, against the 0.35 ns between clocks (``worst_paths_fourth_repairs.txt``, ``make
worst-paths WORST_RUN=R35``). Func setup through any capture delay cell is +1.775 ns at the slow
corner by the flow's own timing (R33: +2.783 ns). The capture simulation passed 14 of 14
captures with no mismatch and the clock stops with the layout's delays 6 of 6.

R36: fresh clone and release run
--------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``af03f6a``
beside the specification's locked limits, with an empty build folder (23:37:29 to 01:01:04 UTC,
5,015 s, exit 0), beside the last of R35's own checks. The checkout was then moved to commit
``d499985``, whose changes (documents, run records and README) are no build input, and
``signoff run signoff/sirtaki_duc.toml --release -j 8`` ran on the same build. A clean-clone CI
run on ``d499985`` ran beside it: ``ci: 8 passed, 0 failed`` in 496 s, with ``repair-sims`` 20
runs and 0 failed.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25 and 26)
     - result
   * - synthesis to GDS, hand-off views and view references
     - about 20 min, beside R35's own checks
     - the final DEF (``53821504...``) and the routed netlist (``7f886793...``) have run R35's
       digests: the layout is R35's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (to about 00:20)
     - about 40 min
     - SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record not applicable):
       lock 3 of 3, faults 12 of 12, goals 4 of 4, bench 17 of 17, gatesim 24 of 24,
       coverage 98.5% / 98.0%, mutants 26 of 30 and 18 of 20; its figures, written to
       ``runs/signoff.csv``, equal R35's
   * - own checks
     - about 40 min (to 01:01:04), of which the capture simulation about 35 min
     - all pass, with R35's figures in every row above; the reset simulation 14 of 14
   * - ``signoff run ... --release -j 8``
     - 1,766 s (01:08:59 to 01:38:25)
     - SIGNOFF PASS, release true, nothing not run: 31 checks, record 19 of 19, faults 12
       of 12, and the figures of the run above

Lines of the runs are in ``signoff_fourth_repairs.txt``.

Extra DRC rules and far resets
------------------------------

``make extra-drc THREADS=4`` ran in the main build on a copy of the R35 layout (00:21 to 01:13
UTC, 3,066 s in the check). As on the layouts of R31, R25 and release 1.4, 3 of 17 items pass
and only the 14 density rules have markers, 136 in all, because the block carries no Activ or
metal fill (``signoff_drc.txt``). The sign-off configuration's comment on the extra rules still
names run R31's layout.

``make far-reset-sdf`` ran on R35's layout (``far_reset_sdf_fourth_repairs.txt``): ``reset_dsp``
fails at the slow corner on the torn ``if_data`` sample and passes at the fast one, where it
failed on R33's layout, and ``reset_ref`` and ``stop_carrier`` pass.

Not run
-------

``make gate-equivalence`` was not run; it does not apply to the repaired RTL, whose function
differs from release 1.2's on purpose.
