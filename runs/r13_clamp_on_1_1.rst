Run R13: the release 1.2 bench cases on the release 1.1 RTL
===========================================================

Release 1.2 raises each carrier's upper step clamp from 0x10040 to 0x10080 (Sirtaki-DUC
specification, Rate loop). Before the change was made, its bench cases (``eco/tb.patch``) were
run on the release 1.1 RTL, which must fail them, and on the patched RTL (``eco/rtl.patch``),
which must pass. Commit ``fff728f``, the simulator through ``eco/bench.mk``, on copies of
``rtl/``, ``tb/``, ``tests/`` and ``model/`` with the patches applied:

::

   make -k step-clamp-sim rate-stream-sims BENCH_DIR=<copy>/tb RATE_SIM_WORK=build/r13_on_1_1
   make -k step-clamp-sim rate-stream-sims BENCH_DIR=<copy>/tb BENCH_RTL=<copy>/rtl/... RATE_SIM_WORK=build/r13_on_1_2

The cases:

* ``rate_loop`` run, step clamp case: both loop gains at 0, so that ``step_now`` equals
  ``STEP``, at ``STEP`` 0x10060 and 0x10080 (carriers 0 and 1), then 0x10081 and 0x100A0. The
  DSP time is held in holdover at exactly 8,333 ps per cycle, so that the start position takes
  one of eight values, and the IF samples are compared with the model's for each. The model
  clamps at 0x10080.
* ``slow_stream``: a 15 MS/s stream on each carrier for 50 ms with clk_dsp 1,000 ppm slow,
  ``LOOP_KP`` 0x4000, ``LOOP_KI`` 0x100 and ``FILL_TARGET`` 383, judged by no late skip and
  no underflow, with the presentation error measured at the IF output.
* ``slew_stream``: the same stream through a holdover return whose forward slew lasts
  8.48 ms with clk_dsp 1,000 ppm slow, judged the same way and by the DSP time tracking again
  after the slew, with no step.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1 RTL
     - release 1.2 RTL
   * - step clamp
     - fails: ``step clamp, carrier 0 at STEP 0x10060: if_data leaves every expected
       output; the closest (remainder 9567 ps) differs at cycle 176557, frame 1 of the
       stream (t = 1471400.773 ns): expected 3014, seen 3013; RATE_STATUS step 0x10040,
       expected 0x10060``
     - passes: all four starts match the model, 0x10081 and 0x100A0 run as 0x10080
   * - ``slow_stream``
     - fails: ``carrier 0 left its stream 37.020 ms after the first packet (active 1,
       LATE_SKIP 1, UNDERFLOW 0); ... largest 1105.0 ns, step 0x0ff7d, fill 330``
     - passes: largest presentation error 243.3 ns (start transient), fill 310 to 438
   * - ``slew_stream``
     - fails: ``carrier 0 left its stream 12.215 ms after the first packet (active 1,
       LATE_SKIP 1, UNDERFLOW 0); last presentation error 1104.5 ns ..., step 0x10040,
       fill 316``, about 6 ms into the slew
     - passes: largest presentation error 241.8 ns, 220.1 ns during the slew, slew
       8,480 us, DSP time -12.3 ns from the reference after it, no step

The step clamp case also fails on the routed release 1.1 netlist with the same line, and
passes on both release 1.2 netlists in the sign-off command's gate-level runs of run R14. The
closed-loop runs were run on the RTL only. Runtimes: 1.8 s (``rate_loop``), 11.9 s
(``slow_stream``) and 5.9 s (``slew_stream``).

The gains come from the rate loop model (``model/rate_loop.py``). With the bench's 1.1 gains
(``LOOP_KP`` 0x100, ``LOOP_KI`` 0x10) the model stops the stream late at 1,000 ppm slow with
the fill 12 samples under target, at 1.005 us of presentation error after 0.68 ms, with the
step never above 0xFFF0 (design review F-2).
