R7: release 1.0
===============

Release 1.0 is the R6 layout rebuilt from a fresh clone of commit ``7bb98bf`` with an empty
build folder. ``make signoff`` ran every stage to GDS, the hand-off views, the whole sign-off
command and every own check, and ``signoff run signoff/sirtaki_duc.toml --release`` followed
on the same build. Both ran on 8 threads.

First attempt
-------------

The first attempt, on commit ``3affd05`` and before the own checks were strengthened on
``71ef2f9``, ended ``make signoff`` with SIGNOFF FAIL in the faults check::

  ERROR faults       10 of 11 items passed, 71 s
        error slow_summer_output_register: the command fails without the fault: make[1]: *** [Makefile:285: stop-sdf] Error 1

The planted fault of the timing-annotated stop runs needs the SDF of the routed layout, and in
a fresh build the SDF was only written by the stop runs after the sign-off command. The
SDF of both corners is now a prerequisite of ``make signoff`` (commit ``7bb98bf``). The same
attempt's ``--release`` run, after the own checks had written the SDF, passed. It ran in a
clone from which the locked limits could not be found, so the lock check was not applicable,
and the release was made again in a clone where the lock check compares them.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - verdict
   * - synthesis to GDS (``make gds``)
     - 55 s
     - DEF byte for byte equal to the R6 layout's; the GDS differs only in the date stamps
       of its library and structure headers
   * - views, pictures and SDF
     - 32 s
     - written
   * - whole sign-off command, with the faults and record checks
     - 24.5 min
     - SIGNOFF PASS, 31 checks passed (lock, record and the 11 planted faults included)
   * - own checks
     - 7 min
     - all pass (table below)
   * - ``make signoff`` in all
     - 1,997 s
     - exit 0
   * - ``signoff run --release``
     - 1,358 s
     - SIGNOFF PASS, 31 checks passed, with the release bars (report: verdict PASS,
       release true)

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - floorplan, placed and routed
     - PASS, 51.42% placed and 51.97% routed over the L
   * - clock tree
     - PASS, clk_dsp insertion 1.421 ns and skew 0.061 ns at the slow corner
   * - reset timing
     - PASS, every domain with recovery and removal checks at both corners
   * - views
     - PASS
   * - scan shift
     - 8 of 8 chains
   * - reset simulation
     - 14 of 14 checks
   * - clock stops with SDF
     - 6 of 6 runs (three scenarios at the slow and fast corners)

Figures against the record
--------------------------

The record check compared the sign-off figures with ``signoff.csv`` (written by the R6 run)
and found all 17 within 2%. They are the same as R6's to the last digit, as the layout is.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded (R6)
     - release 1.0
   * - setup slack, func, slow
     - 0.71817 ns
     - 0.71817 ns
   * - hold slack, fast
     - 0.07462 ns
     - 0.07462 ns
   * - die area
     - 5,449,188 um2
     - 5,449,188 um2
   * - routed cell area
     - 1,513,380 um2
     - 1,513,380 um2
   * - wire length
     - 4.7502 m
     - 4.7502 m
   * - power on the workload
     - 90.695 mW
     - 90.695 mW
   * - carrier throughput, latency
     - 15.0006 MS/s, 31 cycles
     - 15.0006 MS/s, 31 cycles

Not run
-------

A release of over 10,000 cells leaves the kit's extra DRC rules out, so neither run checked
them. Their own run on the R6 layout, which the release rebuilt byte for byte, passed
(``signoff_drc.txt``).
