R32: the second repairs from a fresh clone, and the release run
================================================================

Run R32 builds the design of the second repairs after release 1.4 from a fresh clone and runs
the sign-off command twice on that build, as a release does.

Runs
----

``make signoff THREADS=8`` ran in a fresh clone of commit ``f3689b2`` beside the specification's
locked limits, with an empty build folder. The checkout was then moved to commit
``168c0e6``, whose changes (run records, README, integration notes, specification text
and the comment on the extra rules in the sign-off configuration) are no build input, and ``signoff run signoff/sirtaki_duc.toml --release -j 8`` ran on the
same build. A clean-clone CI run on ``168c0e6`` ran beside it: ``ci: 8 passed, 0 failed`` in
649 s. The own checks of the same layout also ran in the main build after run R31's whole
run, with the same results, and the kit's extra DRC rules ran there beside them.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25)
     - result
   * - synthesis to GDS (07:29:42 to 07:33:00), hand-off views and view references
     - about 4 min
     - the final DEF (``39a455e7...``) and the routed netlist (``45760f28...``) have run R31's
       digests: the layout is R31's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (to 08:05:14)
     - about 31 min
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable): lock 3 of 3,
       record 19 of 19, faults 12 of 12, goals 4 of 4, bench 17 of 17, gatesim 24 of 24,
       coverage 98.5% / 97.9%, mutants 26 of 30 and 18 of 20
   * - own checks
     - about 38 min (08:05 to 08:43:34), of which the capture simulation about 28 min
     - all pass (table below)
   * - ``make signoff`` in all
     - 4,432 s
     - exit 0
   * - ``signoff run ... --release -j 8``
     - 2,081 s (08:52:02 to 09:26:42)
     - SIGNOFF PASS, release true, nothing not run: the same 31 checks and figures

Lines of the runs are in ``signoff_second_repairs.txt``, and the worst path of each mode in
``worst_paths_second_repairs.txt`` (``make worst-paths WORST_RUN=R31``, from the R31 run, whose
timing reports are the same).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, placed and final (``check-floorplan``, ``check-final``)
     - pass; utilization 52.25% over the L
   * - clock tree with every gate's branch (``check-clocks``), 136 gates
     - pass; worst insertion 1.906 ns (clk_dsp, slow), worst skew 0.145 ns (clk_dsp, slow),
       limits 2.7 and 0.6 ns
   * - reset timing (``check-resets``)
     - pass; worst recovery +2.143 ns (clk_dsp, slow), worst removal +0.211 ns (clk_dsp, fast)
   * - views and abstract (``check-views``, ``check-abstract``)
     - pass
   * - scan shift, reset simulation, ``step_count``
     - 8 of 8 chains, 14 of 14 checks, pass
   * - clock stops with the layout's delays (``stop-sdf``)
     - 6 of 6, the annotation check finding no fault at either corner
   * - rate loop model against the RTL, step clamp and closed-loop streams
     - pass
   * - enable duty and gating report
     - pass; 6,774 of 12,292 registers (spare flops included) behind 134 fine gates
   * - ``scan_en`` in capture (``check-scan-enable``)
     - pass; hold +0.034 ns (fast, clk_dsp), setup +20.117 ns (slow, clk_dsp)
   * - scan capture with the layout's delays (``capture-sim``)
     - 14 of 14 captures, no mismatch; a capture changes 818 to 2,954 of the 12,214 chain
       flops, D moves after the edge at 811 to 2,159, and of R21's 694 fast-corner ends on the
       chains 68 to 126 change and D moves at 14 to 64

The worst ``scan_en`` hold margin fell from +0.155 ns (R27, into clk_fab) to +0.034 ns (into
clk_dsp at the fast corner); the check passes with no miss.

Extra DRC rules
---------------

``make extra-drc THREADS=4`` ran in the main build on a copy of the R31 layout (07:32 to 08:26
UTC, 3,260 s in the check). As on the layouts of R25 and release 1.4 (run R26), 3 of 17 items
pass and only the 14 density rules have markers, 136 in all, because the block carries no
Activ or metal fill (``signoff_drc.txt``). The configuration's comment on the extra rules now
names this run.

Not run
-------

``make far-reset-sdf`` and ``make gate-equivalence`` were not run on this layout. The first
was last run on the R25 layout, and the second does not apply to the repaired RTL.
