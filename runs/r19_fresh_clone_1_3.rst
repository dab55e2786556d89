R19: release 1.3 from a fresh clone
===================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``44161cc`` beside the
specification's locked limits, with an empty build folder, and exited 0 after 2,838 s. It
built every stage to GDS and the hand-off views, ran the whole sign-off command and then
every own check. Commits after ``44161cc`` change documents and records only.

The layout is run R18's byte for byte: the final DEF (``6e4bb884...``) and the routed netlist
(``801d9ace...``) have R18's digests, so R18's figures stand for it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - whole ``signoff run signoff/sirtaki_duc.toml``
     - SIGNOFF OPEN: 30 checks passed, lock 3 of 3 (compared with the locked limits), record
       19 of 19 against R18's figures, faults 12 of 12, goals 4 of 4 (``power_mw`` 55.099);
       open only the listed mutant item, 80% and 90%
   * - floorplan, final utilization
     - PASS, 51.28% placed and 52.05% routed over the L
   * - clock trees, reset timing, views, abstract
     - PASS each
   * - scan shift, reset simulation
     - 8 of 8 chains, 14 of 14
   * - ``make stop-sdf``
     - 6 of 6
   * - ``step_count``, ``rate-loop-check``, step clamp and closed-loop runs
     - pass; ``slow_stream`` 243.3 ns, ``slew_stream`` slew 8,480 us
   * - ``make gate-equivalence``
     - the three jobs exit 0
   * - ``make enable-duty``, ``make gating-report``
     - PASS, mean duty 0.039 over the registers behind the 133 fine gates

Not run: ``signoff run --release``, which cannot pass while the mutant item is open; it waits
for the testbench renewed with the patches in ``tests/bench_renewal/``.
