R27: the repaired design from a fresh clone, and the release run
================================================================

Run R27 builds the repaired design from a fresh clone and runs the sign-off command twice on
that build, as a release would. It is not a release: the specification's ``parser`` run fails
on the repaired scheduler (run R25's record), so the release run cannot pass.

Runs
----

``make signoff THREADS=8`` ran in a fresh clone of commit ``e3f8c31`` beside the
specification's locked limits, with an empty build folder. The checkout was then moved to
commit ``e8860b1``, whose changes (the specification's Crossings figures, the extra rules'
reason in the configuration's comment, run records) are no build input, and
``signoff run signoff/sirtaki_duc.toml --release -j 8`` ran on the same build. The machine ran
the timing-annotated far-reset sweeps and the kit's extra DRC rules on the R25 build beside
them, and a clean-clone CI run beside its first sign-off run.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-25)
     - result
   * - synthesis to GDS (03:21:02 to 03:23:19), hand-off views and view references
     - about 4 min
     - the final DEF (``fd6c2120...``) and the routed netlist (``9ef68b17...``) have run R25's
       digests: the layout is R25's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (to 03:57:15)
     - about 32 min
     - SIGNOFF OPEN, 27 checks passed (frozen, rebuilt and levels not applicable): lock 3 of 3,
       goals 4 of 4, record 19 of 19, faults 12 of 12; ``bench``, ``coverage``, ``mutants``
       and ``gatesim`` open on the ``parser`` run, each on the pending list
   * - own checks (to 04:42:35)
     - about 45 min, of which the capture simulation 32 min
     - all pass (table below)
   * - ``make signoff`` in all
     - 4,893 s
     - exit 0
   * - ``signoff run ... --release -j 8`` (04:11:34 to 04:40:56)
     - 1,762 s
     - SIGNOFF FAIL: the same 27 checks pass, and ``bench``, ``coverage``, ``mutants`` and
       ``gatesim`` fail, since a release takes no open item

Lines of both runs are in ``signoff_release_repairs.txt``, and the worst path of each mode in
``worst_paths_repairs.txt`` (``make worst-paths WORST_RUN=R27``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, placed and final (``check-floorplan``, ``check-final``)
     - pass; utilization 52.42% over the L
   * - clock tree with every gate's branch (``check-clocks``), 136 gates
     - pass; worst insertion 1.734 ns (clk_dsp, slow), worst skew 0.132 ns (clk_fab, slow),
       limits 2.7 and 0.6 ns
   * - reset timing (``check-resets``)
     - pass; worst recovery +1.693 ns (clk_dsp, slow), worst removal +0.234 ns (clk_dsp, fast)
   * - views and abstract (``check-views``, ``check-abstract``)
     - pass
   * - scan shift, reset simulation, ``step_count``
     - 8 of 8 chains, 14 of 14 checks, pass
   * - clock stops with the layout's delays (``stop-sdf``)
     - 6 of 6, the annotation check finding no fault at either corner
   * - rate loop model against the RTL, step clamp and closed-loop streams
     - pass
   * - enable duty and gating report
     - pass
   * - ``scan_en`` in capture (``check-scan-enable``)
     - pass; hold +0.155 ns (fast, clk_fab), setup +20.722 ns (slow, clk_dsp)
   * - scan capture with the layout's delays (``capture-sim``)
     - 14 of 14 captures, no mismatch; a capture changes 777 to 3,168 of the 12,216 chain
       flops, D moves after the edge at 821 to 2,309, and of R21's 694 fast-corner ends on the
       chains 23 to 111 change and D moves at 11 to 78

The gate equivalence against the release 1.2 RTL is no longer an own check: the repairs change
the function on purpose.

Not run in R27
--------------

The repair runs (``make repair-sims``) are not part of ``make signoff``; they ran in the
clean-clone CI run. The kit's extra DRC rules and the far-reset sweeps ran on the R25 build,
whose layout R27 rebuilt (runs R26 and ``far_reset_sdf_repairs.txt``).
