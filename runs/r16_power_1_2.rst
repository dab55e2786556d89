R16: power of release 1.2 and the gating estimate
=================================================

Release 1.3 recovers power by clock gating, and this record measures release 1.2 before
the RTL changes. The folded release 1.2 RTL (commit ``550bc15``, the step clamp in
``rtl/rate_loop.sv``) was laid out by the release 1.2 flow (``make gds views
final-report``, 8 threads, 92 s; func setup +0.649 ns slow, hold +0.089 ns fast) and
its power taken with ``signoff run signoff/sirtaki_duc.toml --only power`` (SIGNOFF
PARTIAL, power 5 of 5, 226 s). The total of 89.435 mW equals run R15's 89.44 mW on the
release 1.2 layout made by the metal-only change. The closed-loop runs pass on the same
RTL (``make step-clamp-sim rate-stream-sims``: ``rate_loop``, ``slow_stream`` and
``slew_stream`` pass, slew 8,480 us, tracking −12.3 ns, as in R15).

Power by part and unit
----------------------

``make power-units`` (``flow/power_units.py``) splits the sign-off command's instance
table. Registers and SRAMs keep their unit names. A clock buffer goes to the unit that
holds most of the registers it drives, and a logic cell to the unit of the registers
its output reaches first.

.. list-table:: Power by part, release 1.2 (run R16)
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - clock network and root gates
     - 2,181
     - 19.71
   * - registers
     - 12,408
     - 53.15
   * - combinational logic and buffers
     - 79,435
     - 8.22
   * - SRAMs
     - 6
     - 8.35
   * - total
     -
     - 89.43

.. list-table:: Power by unit, release 1.2, both carriers together (run R16)
   :header-rows: 1

   * - unit
     - clock (mW)
     - registers (mW)
     - total (mW)
   * - ``u_parser``
     - 2.64
     - 6.80
     - 9.48
   * - ``u_dsp_timebase``
     - 1.86
     - 4.34
     - 6.78
   * - ``u_dsp_regs``
     - 1.05
     - 2.41
     - 3.47
   * - ``u_ahb_regs``
     - 0.85
     - 2.31
     - 3.20
   * - ``u_time_snapshot``
     - 0.40
     - 1.02
     - 1.47
   * - ``u_dsp_bridge``, ``u_ref_bridge``
     - 0.43
     - 0.97
     - 1.41
   * - ``g_carrier[*].u_buffer``
     - 2.41
     - 6.50
     - 10.18
   * - ``g_carrier[*].u_crossing``
     - 1.83
     - 4.97
     - 6.89
   * - ``g_carrier[*].u_branch.u_scheduler``
     - 2.36
     - 5.69
     - 10.00
   * - ``g_carrier[*].u_branch.u_resampler``
     - 2.11
     - 5.95
     - 13.62
   * - ``g_carrier[*].u_branch.u_cic``
     - 1.69
     - 4.83
     - 6.95
   * - ``g_carrier[*].u_branch.u_nco_mixer``
     - 1.09
     - 4.38
     - 11.52
   * - ``g_carrier[*].u_branch.u_rate_loop``
     - 0.55
     - 1.58
     - 2.13
   * - other units (summer, time bases, monitor, synchronizers, carrier control)
     - 0.44
     - 1.43
     - 2.34

Load enables on the workload
----------------------------

``make enable-duty DUTY_BY=enables`` (``flow/enable_duty.py``) finds the register
groups that share a load enable in the RTL (Yosys, ``opt_dff``) and counts, in the
bench's workload run, the clock edges on which each enable is high. The run covers
81,962 clk_dsp, 68,299 clk_fab and 6,830 clk_ref edges; the branch clocks pass 81,636
(carrier 0) and 59,916 (carrier 1) of the clk_dsp edges. The table is
``runs/r16_enable_duty_1_2.csv`` (RTL of commit ``2ec4a1d``, which differs from
``550bc15`` only by unused ``scan_en`` ports). The counters of ``u_ahb_regs`` hold
through their next-value function and are not seen as enabled, so 7,763 bits is a lower
bound.

.. list-table:: Enabled register bits and their load duty (run R16)
   :header-rows: 1

   * - clock
     - groups
     - bits
     - duty, weighted by bits
   * - clk_fab
     - 100
     - 4,557
     - 0.246
   * - clk_dsp
     - 63
     - 958
     - 0.041
   * - carrier 0 branch
     - 48
     - 1,019
     - 0.071
   * - carrier 1 branch
     - 48
     - 1,019
     - 0.069
   * - clk_ref
     - 14
     - 210
     - 0.122
   * - all
     - 273
     - 7,763
     - 0.171

The parser's ``advance`` group (1,015 bits) loads on 99.8% of clk_fab edges. Next come
the playout buffers' descriptor queues (675 bits each, 16 loads), the sample crossings'
storage (512 bits each, 6% of clk_fab edges) and the DSP time base's target (92 bits,
8.3%).

Estimate
--------

``make gating-estimate`` (``flow/gating_estimate.py``, output
``runs/r16_gating_estimate.txt``) derives each group's saving as its bits times the
clock energy of a holding register times the clock rate times the fraction of edges on
which it holds, plus the leaf clock network below its gate at the same rate, less the
gate's own clock pin. A group is gated when it has 8 bits or more, loads on under half
of its edges, and is none of the registers that the plan never gates.

.. list-table:: Energies of the estimate (typical corner)
   :header-rows: 1

   * - item
     - energy a clock cycle
     - source
   * - holding ``sg13g2_sdfrbpq_1`` as the power check charges it
     - 42.9 fJ
     - median of 1,848 holding registers of the R16 power run (4.29 uW at 100 MHz)
   * - the CLK pin table of ``sg13g2_sdfrbpq_1``
     - 21.9 fJ
     - typical Liberty, pin CLK without a condition
   * - ``sg13g2_slgcp_1`` CLK pin
     - 15.1 fJ
     - typical Liberty
   * - leaf clock network per sink
     - 8.3 fJ
     - the R16 leaf buffers (11.18 mW) over the sinks' clock rates

The power check charges a holding register twice the CLK pin's own table. The
difference matches the clock-related table of its Q pin (about 21 fJ a cycle), which it
evidently charges on every clock edge whether Q changes or not. The design review's
21.5 fJ (finding G-1) is the CLK pin table alone.

.. list-table:: Estimated saving by the selection rule (run R16)
   :header-rows: 1

   * - groups
     - count
     - bits
     - saving (mW)
   * - gated
     - 145
     - 6,408
     - 31.90
   * - under 8 bits
     - 113
     - 191
     - 0.66 if gated
   * - loading on half of the edges or more (``advance``, ``u_clock_monitor``)
     - 2
     - 1,079
     - 0.19 if gated
   * - never gated (time base counters, synchronizers, clock monitor)
     - 13
     - 85
     - 0.24 if gated

The 145 groups save 26.91 mW in registers and 5.22 mW of leaf clock network, less
0.23 mW for their gates, 31.90 mW in all. Release 1.2's 89.43 mW would fall to about
57.5 mW. With the CLK pin table alone, as the design review counted, the register part
is 13.7 mW, the saving 18.7 mW and the result 70.7 mW, inside the review's 69 to 73 mW.
Either way the goal of 75 mW holds with room.

Each of the three scripts was seen to fail on a bad input. ``enable_duty.py`` stops on a run
without BENCH PASS (``+test=no_such_run``), on a log with a clock's edge count at 0, on a
garbled or missing count line and on a missing SRAM model. ``power_units.py`` stops on a row
cut short, on a row whose parts do not add up, on a total that differs from the run's
recorded one, on a missing or unfinished clock log and on a cell found in no Liberty.
``gating_estimate.py`` stops on a missing duty table and on a table cut short.

Not covered here: glitch power (the power check's activity comes from a run without
cell delays), and the growth of the clock tree below the new gates, which shows only in
the gated layout.
