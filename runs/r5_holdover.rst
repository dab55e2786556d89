R5: the learnt clock rate in holdover
=====================================

Cause
-----

A review of the time base (design review R2-1) questioned the specification's claim that
the frozen frequency integral is off by at most about 61 ppm, which was the size of one
tick's integral step rather than a bound. A cycle-by-cycle model of the tracking loop
(``model/time_loop.py``), checked tick for tick against the RTL in simulation, showed the
integral kicked by hundreds of ppm after each one-cycle slip of the tick capture::

  integral e << 6, phase step floor, 4 phases x 2 windows, 40.0 ms, statistics after 6.0 ms
  offset ppm  mean ppm   rms ppm worst ppm  worst |e| ps  pull-in ms
        +1       0.1      17.7     760.2          8548           -
      +100       4.3     198.0     664.4          8333           -
  worst 760.2 ppm, pull-in >6.0 ms, holdover 0.18 s on 136 us

At that error the 136 us by which a full playout buffer can lead lasted about 0.18 s of
holdover, and a holdover of over about 44 us ended in a step, which stops the carriers'
streams. The bench had not shown it, because its holdover runs kept clk_dsp at its
nominal rate.

Fix
---

The integral adds the tick error unshifted (64 times less gain), and the proportional
step is exactly e/16 in place of e/16 floored to whole picoseconds, which had biased the
integral by about 5 ppm (commit ``f05a400``, after RTL freeze, for this review). A new
bench run, ``holdover``, tracks for 4 ms with clk_dsp 700 ppm fast, stops clk_ref, and
checks the frozen integral and the drift over 1 ms of holdover, then the return to
tracking with no step (commit ``db37f9a``).

Before and after
----------------

=======================================  =================  =================
Figure                                   before             after
=======================================  =================  =================
Integral error, worst (model)            760 ppm            14.1 ppm
Integral error, RMS (model)              up to 233 ppm      up to 4.3 ppm
Pull-in to 10 ppm at 1,000 ppm (model)   never settles      2.9 ms
Holdover on the 136 us lead (model)      0.18 s             9.7 s
``holdover`` run, FREQ_CORR off          254.5 ppm (fails)  3.0 ppm
``holdover`` run, drift in 1 ms          255.3 ns           3.3 ns
=======================================  =================  =================

The ``before`` bench figures come from the new run against a scratch copy of the RTL with
the old two lines put back.

Whole run
---------

``signoff run signoff/sirtaki_duc.toml --record -j 8`` on commit ``db37f9a`` ended in SIGNOFF
PASS, with 29 checks passed (``signoff_whole.txt``): func slow setup +0.687 ns, fast hold
+0.083 ns, clock skew 0.081 ns, IR drop 0.077%, 90.7 mW on the workload, mutants 90% and
95%, coverage 97.9% of lines and 97.2% of branches, 82,290 synthesized cells. The twelve
bench runs pass on the RTL and in gate-level simulation of the routed netlist. The project's
own checks pass on the same layout: utilization 49.1% over the L, clk_dsp insertion 1.424 ns
and skew 0.052 ns at the slow corner with its gated branches, recovery and removal at least
+2.399 and +0.222 ns, eight scan chains shift, and the reset simulation passes.

``make signoff`` on commit ``51e7f55`` (documents changed since ``db37f9a``, design and bench
not) rebuilt nothing, ran the whole sign-off command without ``--record`` and the own checks:
SIGNOFF PASS with 30 checks passed, the record check comparing its figures with
``signoff.csv`` (17 of 17 items), and every own check passing.
