R33 and R34: third repairs after release 1.4, their layout and the release run
==============================================================================

After the second repairs, the AHB port answered an idle master with a two-cycle ERROR after
the power-up reset, on a bus with this block as its only slave, whenever the flop that follows
its data phase started at 1. This record covers the repair, its case, the layout that followed
(R33), and its build from a fresh clone with the release run (R34).

Repair and its case
-------------------

The case ``ahb_power_up`` in ``tb/repair_reset_cases.svh`` was written from the interface
specification and the AMBA 3 AHB-Lite rule that an IDLE transfer gets a zero wait state OKAY,
and is run by ``make repair-sims`` with the simulator's two-state start at 1 for the AHB
register block and the reset synchronizers (``+start_ones``). The master holds ``ahb_hsel``
1 with IDLE, the three resets are low from power-on and rise together 4 ns after a clk_fab
edge about 0.66 us later, and every clk_fab edge must see ``ahb_hresp`` 0 and ``ahb_hreadyout``
1 from the third edge after ``rst_fab_n`` rises. A short pulse of the reset pins before the
first clock edge gives the asynchronous resets an edge, since the simulator starts a two-state
part without one.

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - before (commit ``d7ca8ad``)
     - after (commit ``a8906a1``)
   * - ``ahb_power_up``
     - ``data_phase_open`` in ``rtl/ahb_regs.sv`` has no reset and loads only at edges
       where ``ahb_hready`` is 1. The block holds ``ahb_hreadyout`` at 0 through the
       reset, so on this bus no edge loads it, and at 1 it made the first edge after the
       release end the IDLE data phase with ERROR
     - ``ahb_hresp`` 1 after the third and fourth edges after ``rst_fab_n`` rises
       (``repair-sims``: 1 run, 1 failed)
     - pass; ``make repair-sims``: 17 runs, 0 failed, no listed miss

The flop is now cleared at each edge where ``ahb_hready`` is 0 while the clk_dsp and clk_ref
in-reset bits are both set, taken through one new flop without reset (``far_resets_seen``).
A reset of ``rst_fab_n`` alone, or with one of the other two, leaves the flop as it was, so
``ahb_reset`` and ``ahb_reset_early`` pass unchanged. A reset of all three domains cannot be
told from the power-up reset, so a transfer held through one ends OKAY without its effect
unless it was taken at one of the last three edges of ``rst_fab_n``; this is listed under the
README's known limits, and no case tests it. Without hierarchical references the bench can
start the flop at 1 only through the simulator's start state, so the case tests that one start
value; the random start states that the simulator offers also draw the reset synchronizers, whose
start at 0 gives the asynchronous resets no edge.

Layout (R33)
------------

``make check-final THREADS=8`` ran in a new build folder at commit ``ad6f661``. Synthesis
gave 74,290 cells and 2,036,078 um2 (R31: 2,036,798). The ECO stage failed after its three
rounds: the capture mode's hold at the fast corner stood at +0.029 ns on a path inside one
domain, under the stage's 0.03 ns margin, to which it repairs only paths between domains, so
every round tried, changed nothing and still reported a change. The stage now counts a
change only where a cell was added, resized, moved or removed (commit ``10b0b4b``); rerun from
the ECO stage, it ended in round 3 with nothing changed, and the final check read 52.19% over
the L.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in that build at commit ``10b0b4b``
(10:27 to about 11:50 UTC). Global route ended with no overflow and the detailed router with
no violation. The sign-off run passed with 30 checks and wrote its figures to
``runs/signoff.csv`` (``signoff_third_repairs.txt``):

::

    PASS  mutants      2 of 2 items passed, 1739 s
    PASS  faults       12 of 12 items passed, 372 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sirtaki_duc: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R31
     - R33
   * - setup, func, slow / typical / fast (ns)
     - +0.615 / +2.305 / +2.964
     - +0.532 / +2.224 / +2.936
   * - hold, func, slow / typical / fast (ns)
     - +0.170 / +0.136 / +0.085
     - +0.318 / +0.158 / +0.070
   * - shift, setup slow / hold fast (ns)
     - +1.465 / +0.085
     - +1.315 / +0.090
   * - capture, setup slow / hold fast (ns)
     - +20.364 / +0.030
     - +19.183 / +0.022
   * - utilization over the L (own check)
     - 52.25%
     - 52.19%
   * - power on the workload (mW)
     - 54.2
     - 53.8
   * - synthesized cells (sign-off count)
     - 74,307
     - 74,284
   * - IR drop, VDD / VSS
     - 0.056% / not kept
     - 0.060% / 0.066%
   * - coverage, lines / branches
     - 98.5% / 97.9%
     - 98.5% / 97.9%
   * - mutants, general / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20

The survivors are those of R31: 3, 11, 28 and 31 (general), 91 and 109 (control). Mutant 0
(``guard_seconds`` never reset) was proved equivalent again. The worst func setup path is the
carrier 0 coefficient SRAM read into ``coef_data[3]`` (6.991 ns of data path, 6.810 ns of it
the SRAM). The worst capture hold path is ``u_time_snapshot.ref_hold_time[42]`` (clk_dsp) into
``ref_time[42]`` (clk_ref) at the fast corner, through two of the crossing repair's delay cells,
against the 0.35 ns between clocks (``worst_paths_third_repairs.txt``, ``make worst-paths
WORST_RUN=R33``).

Own checks of R33
-----------------

The own checks of ``make signoff`` ran after the sign-off run in the same build (to 11:54:41
UTC; ``make signoff`` in all 5,243 s, exit 0).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, placed and final (``check-floorplan``, ``check-final``)
     - pass; utilization 52.19% over the L
   * - clock tree with every gate's branch (``check-clocks``), 136 gates
     - pass; worst insertion 2.112 ns (clk_ref, slow), worst skew 0.142 ns (clk_dsp, slow),
       limits 2.7 and 0.6 ns
   * - reset timing (``check-resets``)
     - pass; worst recovery +2.021 ns (clk_dsp, slow), worst removal +0.222 ns (clk_dsp, fast)
   * - views and abstract (``check-views``, ``check-abstract``)
     - pass
   * - scan shift, reset simulation, ``step_count``
     - 8 of 8 chains, 14 of 14 checks, pass
   * - clock stops with the layout's delays (``stop-sdf``)
     - 6 of 6, the annotation check finding no fault at either corner
   * - rate loop model against the RTL, step clamp and closed-loop streams
     - pass
   * - enable duty and gating report
     - pass; 6,774 of 12,293 registers (spare flops included) behind 134 fine gates
   * - ``scan_en`` in capture (``check-scan-enable``)
     - pass; hold +0.024 ns (fast, clk_ref), setup +18.867 ns (slow, clk_dsp)
   * - scan capture with the layout's delays (``capture-sim``)
     - 14 of 14 captures, no mismatch; a capture changes 874 to 2,658 of the 12,215 chain
       flops, D moves after the edge at 741 to 2,472, and of R21's 694 fast-corner ends on the
       chains 63 to 148 change and D moves at 26 to 72

The worst ``scan_en`` hold margin fell from +0.034 ns (R31, into clk_dsp) to +0.024 ns (into
clk_ref at the fast corner); the check passes with no miss. The clk_ref tree's insertion rose
from 1.837 ns (R31) to 2.112 ns at the slow corner, within its 2.7 ns limit.

R34: fresh clone and release run
--------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit ``58543f9`` beside the
specification's locked limits, with an empty build folder (11:12:49 to 12:41:52 UTC, 5,343 s,
exit 0), beside R33's own checks. The checkout was then moved to commit ``c7ef97f``, whose
changes (run records and README) are no build input, and ``signoff run signoff/sirtaki_duc.toml
--release -j 8`` ran on the same build. A clean-clone CI run on ``c7ef97f`` ran beside it:
``ci: 8 passed, 0 failed`` in 528 s, with ``repair-sims`` 17 runs and 0 failed.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25)
     - result
   * - synthesis to GDS (to 11:16:27), hand-off views and view references
     - about 4 min
     - the final DEF (``51faf654...``) and the routed netlist (``4c98f8a9...``) have run R33's
       digests: the layout is R33's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (to 11:56:42)
     - about 39 min
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable): lock 3 of 3,
       record 19 of 19, faults 12 of 12, goals 4 of 4, bench 17 of 17, gatesim 24 of 24,
       coverage 98.5% / 97.9%, mutants 26 of 30 and 18 of 20
   * - own checks
     - about 45 min (to 12:41:52), of which the capture simulation about 35 min
     - all pass, with R33's figures in every row of the table above
   * - ``signoff run ... --release -j 8``
     - 1,785 s (12:51:48 to 13:21:33)
     - SIGNOFF PASS, release true, nothing not run: the same 31 checks and figures

Lines of the runs are in ``signoff_third_repairs.txt``.

Extra DRC rules
---------------

``make extra-drc THREADS=4`` ran in the main build on a copy of the R33 layout (12:04 to 13:05
UTC, 3,666 s in the check). As on the layouts of R31, R25 and release 1.4, 3 of 17 items pass
and only the 14 density rules have markers, 137 in all (one window of ``M1Fil.h`` more than
R31's 136), because the block carries no Activ or metal fill (``signoff_drc.txt``).

Not run
-------

``make gate-equivalence`` was not run; it does not apply to the repaired RTL, whose function
differs from release 1.2's on purpose. ``make far-reset-sdf`` ran on R33's layout
(``far_reset_sdf_third_repairs.txt``) and ends as on R25's.
