=========================
Sirtaki-DUC specification
=========================

Design
======

Sirtaki-DUC is a two-carrier DIFI (VITA-49.2) transmit IF regenerator for IHP
SG13G2. DIFI signal data packets arrive from the chip's packet engine on a 64-bit
AXI4-Stream port on the fabric clock. Each carrier buffers its samples, starts them
at their presentation time, resamples them to 15 MS/s, interpolates by eight and
mixes them to its IF. The carriers sum into one real 16-bit sample per clk_dsp cycle
for the converter interface. Registers sit on AHB-Lite.

The block is one level, ``sirtaki_duc``, implemented flat. Synthesized with two
carriers, the least that ``CARRIERS`` allows, it has 82,290 cells, 12,294 of them
registers, in 2.10 mm2, of which the six SRAMs take 0.85 mm2, and the routed layout has
92,265 cells without fill (run R6). The planned size of about 32,000 instances was an
estimate made before the RTL. It is replaced by these measured figures, and the Size
section shows where the cells go. At this size a partition still buys nothing, and the carrier clock branches are gated regions of the
flat block. Because there is no hierarchy of hardened blocks, flat timing across a
hierarchy does not apply, and the block's IR-drop limit is its own. The carrier
count is the package parameter ``CARRIERS``. This specification is written for two
carriers, which gives six SRAMs. Three carriers need nine SRAMs, which the floorplan
below cannot hold, so a choice of three requires a new floorplan and outline at the
same 52% utilization before any placement.

Everything seen at the ports and registers (port list, packet format, drop causes,
register map, bus responses and the outcome of requests that meet) is specified in
the Sirtaki-DUC interface specification.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - clk_dsp
     - 8.333 ns (120 MHz)
     - converter clock, port ``clk_dsp``
     - DSP time base, DSP registers, carrier control, summer, IF output
   * - carrier branch c
     - same clock
     - root clock gate of carrier c
     - scheduler, resampler, rate loop, CIC, NCO and mixer of carrier c, its two
       SRAMs and the read side of its sample crossing
   * - clk_fab
     - 10 ns (100 MHz)
     - fabric, port ``clk_fab``
     - parser, AHB-Lite registers, clock monitor, playout buffers, crossing write
       sides
   * - clk_ref
     - 100 ns (10 MHz)
     - station reference, port ``clk_ref``
     - reference time base, PPS capture

The three clocks are asynchronous to each other. The converter clock is not locked
to the reference, so clk_dsp may be up to 1,000 ppm off its nominal rate against the
reference time. A carrier branch is the same clock as clk_dsp behind an integrated
clock gate, so no clock is defined on a gate output. There are no virtual clocks.
Port delays are given against the real clocks, referred to the clock's mean arrival
at the block's registers.

There are two modes, ``func`` and ``shift``. In ``shift`` the tester drives all
three clock ports at 25 MHz (40 ns), ``test_mode`` and ``scan_en`` are 1, and each
of the eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) shifts within one domain.
Chains never mix clk_dsp, clk_fab and clk_ref, so no lockup latch is needed. The
carrier branches share clk_dsp and may share a chain. The chains are divided among
the domains by flop count. The setup uncertainty is 3% of the period (0.25 ns on
clk_dsp, 0.30 ns on clk_fab, 3.0 ns on clk_ref and 1.2 ns on the scan clock), and the
hold uncertainty is 50 ps. Setup is signed off at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold at the slow and fast corners.

Units and data flow
===================

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``difi_parser``
     - clk_fab
     - AXI4-Stream receive, header, class and stream checks, packet count, size and
       late checks, sample realignment into buffer words, drop counting
   * - ``ahb_regs``
     - clk_fab
     - AHB-Lite slave, fabric registers and counters, start of bridged accesses
   * - ``reg_bridge`` (two)
     - clk_fab to clk_dsp, clk_fab to clk_ref
     - one register access at a time into the far domain, with abort
   * - ``dsp_regs``
     - clk_dsp
     - DSP-side registers and table access requests
   * - ``clock_monitor``
     - clk_fab
     - reports clk_dsp and clk_ref running or stopped from their beacons
   * - ``time_snapshot``
     - clk_dsp to clk_fab and clk_ref
     - DSP time as held values for the parser's late check and for the reference's
       seconds
   * - ``ref_timebase``
     - clk_ref
     - seconds and 100 ns ticks, PPS alignment, seconds and tick loads
   * - ``dsp_timebase``
     - clk_dsp
     - seconds and picoseconds, disciplined by reference ticks, holdover
   * - ``playout_buffer`` (per carrier)
     - clk_fab
     - 1024x64 SRAM (2,048 samples), indices, fill, prefetch, eight-entry
       descriptor queue
   * - ``sample_crossing`` (per carrier)
     - clk_fab to branch
     - 16-entry sample FIFO with Gray pointers, one-entry descriptor handoff,
       committed write index handshake
   * - ``carrier_clock_ctrl`` (per carrier)
     - clk_dsp
     - state request capture, root gate enable, branch reset, summer mask
   * - ``carrier_branch`` (per carrier)
     - branch
     - scheduler, resampler with a 512x32 coefficient SRAM, rate loop, CIC, NCO with
       a 512x32 sine SRAM, mixer
   * - ``if_summer``
     - clk_dsp
     - gain, sum of carriers, rounding, saturation, output register

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_1024x64``, ``sram_512x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync``.
The SRAM wrappers tie ``A_DLY`` to 1, tie the BIST inputs off, and hold the memory
enable off while ``scan_en`` is 1.

Size
----

The flat synthesis of run R5 (commit ``db37f9a``) has 82,290 standard cells, 12,294 of
them registers, in 1,257,528 um2, beside the six SRAMs. The table divides these among
the units. It is generated by ``flow/unit_size.py`` from a second synthesis of the same
RTL and constraints (``tools/unit_synth.tcl``, run on commit ``3e8c0a5``, whose RTL and
constraints are those of ``db37f9a``). That synthesis optimizes across the module
borders as the flat one does and then returns each cell to its module, so it comes to
82,446 cells, 156 (0.19%) more than the flat count. The flat netlist alone cannot be
divided this way, because only its registers keep their hierarchical names. Both
netlists have exactly the same register names, which the generator checks, so the
register column also holds for the flat netlist. Cells and area leave the SRAMs out,
and a unit's figures include those of the units listed below it.

.. generated by flow/unit_size.py from the unit synthesis of commit 3e8c0a5 (RTL and constraints of run R5) and the flat synthesis of run R5 (commit db37f9a)

.. list-table::
   :header-rows: 1
   :widths: 44 18 10 10 12 6

   * - unit
     - module
     - cells
     - registers
     - area (um2)
     - SRAMs
   * - ``g_carrier[0]``
     -
     - 28,926
     - 3,976
     - 429,965
     - 3
   * - ``g_carrier[0].u_branch``
     - carrier_branch
     - 23,090
     - 2,456
     - 316,199
     - 2
   * - ``g_carrier[0].u_branch.u_resampler``
     - resampler
     - 5,693
     - 623
     - 78,042
     - 1
   * - ``g_carrier[0].u_branch.u_scheduler``
     - scheduler
     - 5,384
     - 674
     - 77,666
     -
   * - ``g_carrier[0].u_branch.u_nco_mixer``
     - nco_mixer
     - 5,848
     - 388
     - 71,314
     - 1
   * - ``g_carrier[0].u_branch.u_cic``
     - cic_interp
     - 3,187
     - 547
     - 51,480
     -
   * - ``g_carrier[0].u_branch.u_rate_loop``
     - rate_loop
     - 2,229
     - 187
     - 28,844
     -
   * - ``g_carrier[0].u_branch``, own logic
     -
     - 749
     - 37
     - 8,853
     -
   * - ``g_carrier[0].u_buffer``
     - playout_buffer
     - 2,951
     - 812
     - 58,368
     - 1
   * - ``g_carrier[0].u_crossing``
     - sample_crossing
     - 2,800
     - 675
     - 53,318
     -
   * - ``g_carrier[0].u_clock_ctrl``
     - carrier_clock_ctrl
     - 69
     - 19
     - 1,353
     -
   * - ``g_carrier[0]``, synchronizers, reset regions, clock gates
     -
     - 14
     - 12
     - 628
     -
   * - ``g_carrier[0]``, own logic
     -
     - 2
     - 2
     - 98
     -
   * - ``g_carrier[1]``
     -
     - 28,940
     - 3,976
     - 428,907
     - 3
   * - ``g_carrier[1].u_branch``
     - carrier_branch
     - 23,099
     - 2,456
     - 315,920
     - 2
   * - ``g_carrier[1].u_branch.u_scheduler``
     - scheduler
     - 5,465
     - 674
     - 78,552
     -
   * - ``g_carrier[1].u_branch.u_resampler``
     - resampler
     - 5,634
     - 623
     - 77,580
     - 1
   * - ``g_carrier[1].u_branch.u_nco_mixer``
     - nco_mixer
     - 5,871
     - 388
     - 71,288
     - 1
   * - ``g_carrier[1].u_branch.u_cic``
     - cic_interp
     - 3,170
     - 547
     - 51,342
     -
   * - ``g_carrier[1].u_branch.u_rate_loop``
     - rate_loop
     - 2,217
     - 187
     - 28,651
     -
   * - ``g_carrier[1].u_branch``, own logic
     -
     - 742
     - 37
     - 8,506
     -
   * - ``g_carrier[1].u_buffer``
     - playout_buffer
     - 2,960
     - 812
     - 58,442
     - 1
   * - ``g_carrier[1].u_crossing``
     - sample_crossing
     - 2,795
     - 675
     - 52,466
     -
   * - ``g_carrier[1].u_clock_ctrl``
     - carrier_clock_ctrl
     - 70
     - 19
     - 1,353
     -
   * - ``g_carrier[1]``, synchronizers, reset regions, clock gates
     -
     - 14
     - 12
     - 628
     -
   * - ``g_carrier[1]``, own logic
     -
     - 2
     - 2
     - 98
     -
   * - ``u_parser``
     - difi_parser
     - 8,622
     - 1,699
     - 146,517
     -
   * - ``u_dsp_timebase``
     - dsp_timebase
     - 4,624
     - 812
     - 76,844
     -
   * - ``u_ahb_regs``
     - ahb_regs
     - 3,210
     - 540
     - 50,493
     -
   * - ``u_dsp_regs``
     - dsp_regs
     - 2,333
     - 474
     - 40,277
     -
   * - ``u_summer``
     - if_summer
     - 2,383
     - 80
     - 26,169
     -
   * - ``u_time_snapshot``
     - time_snapshot
     - 903
     - 284
     - 19,440
     -
   * - ``u_ref_timebase``
     - ref_timebase
     - 747
     - 132
     - 12,128
     -
   * - ``u_dsp_bridge``
     - reg_bridge
     - 423
     - 133
     - 9,081
     -
   * - ``u_ref_bridge``
     - reg_bridge
     - 427
     - 133
     - 9,010
     -
   * - ``u_clock_monitor``
     - clock_monitor
     - 75
     - 27
     - 1,756
     -
   * - top level, synchronizers, reset regions, clock gates
     -
     - 24
     - 24
     - 1,178
     -
   * - top level, own logic
     -
     - 809
     - 4
     - 6,914
     -
   * - sum
     -
     - 82,446
     - 12,294
     - 1,258,679
     - 6
   * - flat synthesis
     -
     - 82,290
     - 12,294
     - 1,257,528
     - 6

The layout adds 507 spare cells in 7,501 um2, which no synthesis counts (Floorplan,
Spare cells).

Formats
-------

A time value is 72 bits, ``{sec[31:0], ps[39:0]}``, with ps from 0 to
999,999,999,999. Adding a number of picoseconds adds to ps, and when the sum reaches
10^12 the sum is reduced by 10^12 and sec is incremented. Times are compared as
72-bit unsigned numbers, which is valid because ps stays below 10^12. A complex
sample is a 32-bit word with I in bits [31:16] and Q in bits [15:0], both two's
complement. A buffer sample index is 12 bits, the position in the 2,048-sample
buffer plus a wrap bit. Index bits [10:1] address the 64-bit buffer word, and index
bit 0 selects bits [31:0] (0) or bits [63:32] (1) of that word.

Playout buffer and sample crossing
----------------------------------

Each carrier's buffer holds 2,048 samples in a single-port 1024x64 SRAM. The
committed write index W advances when the parser commits an accepted packet, and the
fabric read index R advances as samples are prefetched. The fill is W − R (mod
4,096) and the free space is 2,048 minus the fill. Whenever the sample FIFO is not
full and R differs from W, the buffer reads a word and pushes its samples into the
FIFO, from index R upwards, one per cycle. The SRAM is shared with the parser as the
interface specification, Requests that meet, describes. The low-water mark of eight
entries, seen from the write side, covers the Gray-pointer round trip.

The sample FIFO has 16 entries of 32 bits with Gray-coded pointers and two-flop
synchronizers. The descriptor queue holds eight entries of ``{time[71:0],
index[11:0]}`` in the fabric domain. Its head is offered to the one-entry descriptor
handoff (a toggle handshake) whenever the handoff is empty. The branch holds one
descriptor of its own, the one it waits for or, while running, the next one to check,
and acknowledges the handoff when it copies a descriptor into that register. Up to ten
descriptors of a carrier are therefore in flight: eight in the queue, one in the
handoff and one in the branch. The parser's count of free entries covers the queue
only.

The committed write index W is sent to the branch through a second toggle handshake
at least every ten clk_fab cycles, and the branch holds the last value received
(``commit_index``), from which the rate loop computes the fill.

A carrier needs one buffer read in 13.3 clk_fab cycles at 15 MS/s (two samples a
word, 100 MHz over 7.5 MS/s words). A read claims the SRAM against the parser only
when the FIFO is below its low-water mark, which happens at most once in twelve
cycles during a long packet. The parser therefore keeps at least 11/12 of its
cycles, against the 30 MS/s of two carriers at two samples a beat (0.15 beats per
cycle).

Pipeline and latency
--------------------

The compare-to-output latency is the number of clk_dsp cycles from the frame-phase-0
cycle in which the scheduler's compare fires to the first ``if_data`` cycle that the
first sample affects. It is fixed, with no FIFO or variable stall in the path,
because the rate loop calibrates against it. The limit is 34 cycles. As built the
latency is 31 cycles, and the latency run measures 31.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - compare and start
     - 2
   * - history preload
     - 4
   * - resampler (8 taps, multiplier pipeline, rounding)
     - 11
   * - CIC (4 combs, zero stuffing, 4 integrators, scaling)
     - 9
   * - mixer
     - 3
   * - summer, saturation, output register
     - 2
   * - total
     - 31

The reset value of each carrier's ``OFFSET`` register is (31 + 14) x 8,333 =
374,985 ps, the latency plus the 14-cycle CIC group delay, so a sample's response is
centred on its presentation time. A sample's presentation time is the time at which
the centre of its filtered response reaches ``if_data``. The centre arrives at the
presentation time within one clk_dsp cycle. Against the reference it moves with the
DSP time's own error (Tracking), and at a step of 1.0 also by up to a third of a cycle
with the phase of the sample within its frame. The latency run therefore takes the
centre of a step 0.5 response against the DSP time read at its compare.

Time base
=========

DSP time
--------

The DSP time is ``{sec, ps}`` plus 20 fraction bits of ps, advanced in every clk_dsp
cycle by

``ps_frac += TIME_INCREMENT + freq_correction + phase_correction``

in units of 2^-20 ps, with the carry into seconds at 10^12 ps. ``TIME_INCREMENT`` is
34 bits with the reset value 34'h2_08D5_5555 (8,333.333 ps), which keeps the
rounding error of a second of holdover under 1 ns.

``ref_timebase`` publishes ``{sec[31:0], tick[23:0], valid}`` with a toggle in every
clk_ref cycle, where tick counts 100 ns units within the second (0 to 9,999,999).
``dsp_timebase`` synchronizes the toggle through two flops, detects its change and
captures the held value. The reference time of a captured tick is ``{sec, tick x
100,000 ps}``. A captured tick with valid at 0 counts as no tick. The tick error is

``e = ref_time + pause_offset − (dsp_time − RX_LATENCY_PS)``

where ``RX_LATENCY_PS`` is the mean receive latency of a reference tick and
``pause_offset`` is 0 except after a pause of clk_ref (Reference pauses). The
latency resets to 20,833 ps, 2.5 clk_dsp cycles: half a cycle on average from the
clk_ref edge to the first synchronizer edge, and two more cycles to the cycle whose
DSP time is compared.

Tracking
--------

A valid tick with ``|e|`` of 33,333 ps or less while the DSP time is valid is a tracking
tick. It sets ``phase_correction`` to exactly e/16 (e shifted left by 16, in 2^-20 ps)
for the next cycle only, which smooths the one-cycle quantization of the crossing. It
also adds e (in 2^-20 ps per cycle) to the frequency integral ``freq_correction``,
which is clamped to ±2^24 and reset to 0. The integral learns the offset of clk_dsp
against the reference from valid ticks only, and ±2^24 (±16 ps per cycle) covers the
±1,000 ppm of clk_dsp.

The tick error is quantized to one clk_dsp cycle, and clk_ref is 12 clk_dsp cycles, so
a frequency offset of the clock shows as a slip of the capture by one cycle every
1/(12 δ) ticks rather than as a steady error. Each slip kicks e by 8,333 ps, which the
loop then removes over a few tens of ticks. The integral gain is chosen so that such a
kick moves the integral by only about 1 ppm: the cycle-by-cycle model of this loop
(``model/time_loop.py``, which also gives the figures of the first gain with ``--old``) over
clock offsets from 0 to ±1,000 ppm and random clock phases puts the integral within
15 ppm of the offset at every tick once it has learnt (RMS 4.3 ppm or less), and it
learns a 1,000 ppm offset to within 10 ppm in about 3 ms. Until then the proportional
term alone holds the mean error of the DSP time to about 1.6 ns at 1,000 ppm (100 ps of
drift a tick, times 16). A gain 64 times
higher learns faster but leaves the integral up to several hundred ppm off after each
slip.

Between slips a tick is compared two cycles plus the wait for the first clk_dsp edge
after its clk_ref edge, so the DSP time leads the reference by ``RX_LATENCY_PS`` less
that delay. As the wait moves through the cycle, this error covers −0.5 to +0.5
clk_dsp cycle, and a slip takes it from one end to the other.

A write of ``FREQ_LOAD`` loads the integral with the written value, clamped to
±2^24, at the clk_dsp edge that takes the write, in place of any tracking update in
that cycle. Software reads the learnt value there and writes it back after
``rst_dsp_n``, which clears the integral, so the 3 ms of learning are not needed again.

Holdover
--------

With no valid tick for 16 clk_dsp cycles, or at once when ``rst_ref_n`` asserts
(through its reset synchronizer in clk_dsp), the DSP time enters holdover. In
holdover it advances by ``TIME_INCREMENT + freq_correction`` with the integral
frozen, so a clk_dsp that is off its nominal rate keeps the DSP time on the
reference's rate. Holdover ends at the next valid tick.

At the integral's worst error of 15 ppm the DSP time drifts by 15 ns per ms of
holdover. A holdover therefore resumes tracking if it lasts up to about 2 ms (33,333
ps of drift). After a longer one of up to about 9 s the DSP time is slewed back, and
the carriers keep transmitting. Beyond that the drift has used up the 136 us by which a
full playout buffer can lead, packets no longer arrive in time, and the return ends in
a step, which stops the carriers' streams.

Holdover return
---------------

A valid tick that ends a holdover with ``|e|`` above 33,333 ps and below 2^27 ps
(134.2 us, under the 136.5 us that a full buffer of 2,048 samples lasts at 15 MS/s)
starts a slew. During the slew ``phase_correction`` is 2^20 (1 ps) in every cycle, with
the sign of e, and the frequency integral is frozen. Every valid tick sets the sign
again from its own error. The first tick with ``|e|`` below 2^13 ps (8,192 ps, about
one cycle of capture quantization) ends the slew and is taken as a tracking tick. A
tick with ``|e|`` of 2^27 ps or more, or a second or more away, steps the time as in
the step rule, and the start of a new holdover ends the slew, so that the next return
decides again. The slew runs to below one cycle of error because the tick that ends it
adds its e to the integral, which then moves no more than at a capture slip.

A slew that loses ground is stepped. One cycle after each slew tick, ``|e|`` in units
of 2^13 ps is compared with the least value of the slew, and a value more than two
units above it arms a step. This catches an integral that is further off than the
slew rate, such as one not yet learnt after ``rst_dsp_n``, which would otherwise
carry the time away until it reached 2^27 ps.

The slew moves the DSP time against the reference by 1 ps per clk_dsp cycle, 120 ppm
(120.1 ppm with clk_dsp 1,000 ppm fast), plus the frozen integral's error of up to 15
ppm, so by at most 135 ppm. Each carrier follows it through its rate loop (Rate loop),
so the rate and its bound come from the loop's range:

* The correction reaches ±256 x 2^-16 (±3,906 ppm), of which clk_dsp's offset uses up
  to 1,000 ppm. The 2,906 ppm left are more than 20 times the slew.
* The clamp of ``step_now`` at 0x10080 leaves a 15 MS/s source (``STEP`` 0x10000)
  1,953 ppm above its nominal step, which covers clk_dsp 1,000 ppm slow and the slew
  together (1,135 ppm). In release 1.1 the clamp at 0x10040 (977 ppm) followed a slew
  that advances the DSP time only while that carrier's clk_dsp was at most about
  840 ppm slow. A slew that holds the DSP time back lowers the step and meets no clamp.
* The loop's integrator takes up the slew's rate, so a stream follows it with no lasting
  presentation error. With the gains of the Rate loop section and clk_dsp up to
  1,000 ppm slow, a 135 ppm slew of 10 ms from a start with the integrator cleared, or
  of 10 or 30 ms after the loop has settled, leaves ``pterr`` within 0.938 us. With
  ``LOOP_KP`` and ``LOOP_KI`` at 0 the step is held, and a stream's presentation error
  grows at up to 135 ppm until the descriptor check stops it after 1 us (7.4 ms). The
  carrier then restarts at its next descriptor that is ahead, on the slewed time, and
  packets that start one at a time follow the slew start by start.
* The fill counts samples committed on the sender's clock, which follows the reference,
  while ``pterr`` is taken on the DSP time. A slew therefore moves the checks against
  the commits by its travel, 135 ppm of its length. A stream follows the slew only while
  no commit comes within that travel of its checks. When one does, the fill seen drops
  by a packet, the loop holds the checks at that commit, ``pterr`` grows with the slew
  and the check stops the stream with every pair of gains tried in the model. The
  carrier then restarts as above.
  With 128-sample packets committed 2.5 packets ahead a check is 4.3 us from a commit,
  so slews of up to 30 ms (4.05 us) are followed. A 100 ms slew at 1,000 ppm stops the
  stream after 38.6 ms of slew, and the commits of the bench's rate loop run, which lie
  next to its checks, let a 10 ms slew stop it.
* The slew moves a carrier's playout by the error that the holdover built up, at most
  2^27 ps. A DSP time that was behind has left that much more in the buffer and one
  that was ahead that much less, so the fill returns to its target within the 136.5 us
  of the buffer, with neither overflow nor underflow.

The rate is a single bit of ``phase_correction``. A slower one would need more than a
second to remove 134 us, and a faster one would use more of the 1,953 ppm above a 15 MS/s
step. The cycle-by-cycle model (``model/time_loop.py --slew``, seed 1) runs holdover
returns at ±40 ns and ±134 us with the integral 15 ppm off either way, at clk_dsp
offsets of 0, ±100 and ±1,000 ppm, and tracks for 3 ms after each slew. No slew ends in
a step. The longest takes 1.28 s, ``|e|`` stays within 15.5 ns after the slews, and the
integral stays within 44 ppm of the clock's offset in those 3 ms while it relearns from
the frozen value. With the integral 150 ppm or 1,000 ppm off against the slew, the
guard steps after 0.8 ms or 0.03 ms.

Step rule
---------

The DSP time is stepped, not slewed, after a reset, a reported clk_dsp stop and a move
of the reference time by software (``REF_SEC_LOAD``, ``REF_TICK_LOAD``). A clk_dsp stop
too short for the clock monitor to report is seen only as a tick error, and in holdover
that error is slewed like any holdover return. The first valid tick
after reset and any valid tick with ``|e|`` above 33,333 ps (four cycles) clear
``dsp_time_valid`` and arm a step, except a tick that ends a holdover or realigns the
reference after a pause within the limits of a slew. The next valid tick then loads
the DSP time, seconds and picoseconds together, so that the DSP time of its capture
cycle becomes ``ref_time + RX_LATENCY_PS``. The load clears the fraction, the phase
correction and the pause offset and sets ``dsp_time_valid``. The frequency integral
is kept. A tick whose error is large after an unreported clk_dsp stop can be up to one
clk_ref period old, because the toggle synchronizer still holds its value from before
the stop. It therefore only invalidates the time, and the step uses the following
tick. After holdover, a valid tick within 33,333 ps resumes tracking with no step.

When ``clock_monitor`` reports that clk_dsp stopped, ``dsp_time_valid`` is cleared and
the step armed, because the time cannot have advanced while its clock was stopped. The
report arrives during the stop and is seen at the second clk_dsp edge after the
restart. At that edge the tick being captured and every tick in the capture, step and
error pipelines are dropped, and a load at that edge is not counted and leaves the time
invalid. Up to that edge the toggle
synchronizer can still compare a sample from before the stop, and a capture there can
take the published tick as it changes. The first tick used after the restart has both
toggle samples taken on the running clock, and it loads the time.

No carrier starts while ``dsp_time_valid`` is 0. A running carrier ends its stream
when ``dsp_time_valid`` falls, which a step always causes, and restarts at its next
descriptor that is ahead once the time is valid again. A clk_dsp stop of any length
over 33 ns is recovered in this way.

Reference pauses
----------------

A clk_ref pause shorter than the clock monitor's window leaves the reference valid,
but late by the pause. ``dsp_timebase`` counts the clk_dsp cycles between captured
ticks, 11 to 13 with the synchronizer's one-cycle jitter at any clock offset within
1,000 ppm. An interval of 14 to 62 cycles between two valid ticks is taken as a pause
of the interval less 12 cycles, and adds 8,333 ps a cycle to ``pause_offset``. The tick
error includes this offset, so the DSP time goes on tracking the reference as it was
before the pause, with no step. A pause of more than four cycles also starts a
holdover, which the next tick ends within the tracking limit.

The offset is cleared at the next tick 0, where a PPS realigns the reference. The PPS
removes whole ticks, and that tick's error holds the remainder of less than one tick
that the DSP time still has to move. A remainder of 2^13 ps or more and below 2^18 ps
is slewed as after a holdover, and a smaller one is tracked. Without a PPS the tick 0
of the count's own wrap does the same, and the DSP time moves to the late reference.
The offset is also cleared by an invalid tick, a step, a load and a clk_dsp stop
report. Intervals of 63 cycles or more are not measured, since the monitor reports
such a pause. A clk_dsp pause shortens the intervals or loses a tick, and a move by
software does not change the interval, so both still step.

Reference time
--------------

``pps`` is synchronous to clk_ref. It is registered once and its rising edge is
detected. At a PPS edge the tick count is zeroed, and the seconds advance by one if
the tick count was 5,000,000 or more. Without PPS the tick count runs from 0 to
9,999,999 and wraps with the seconds incremented. Both registers of the edge detector
are set to 1 by ``rst_ref_n`` and by the clk_ref stop report, so a ``pps`` that is high
when the clock returns or the reset is released is not an edge.

The reference valid bit is cleared by the clk_ref reset and when ``clock_monitor``
reports clk_ref stopped. The report arrives while clk_ref is stopped, so it clears the
valid bit and sets the edge detector asynchronously, through a ``reset_sync`` that
releases two clk_ref edges after the report ends. The valid bit is set at a PPS edge,
with the seconds of that PPS taken from the first of these that applies:

1. a pending seconds load (``REF_SEC_LOAD`` written since the last PPS), whose
   value is the second that this PPS starts and whose pending flag then clears, or
2. the reference's own snapshot of the DSP time rounded to the nearest second, when
   that snapshot is valid.

If neither applies, the valid bit stays 0 until software loads the seconds. A write
of ``REF_TICK_LOAD`` sets the tick count in the next clk_ref cycle and leaves the
valid bit as it is.

The clk_ref stop report cancels a pending seconds load, since the PPS it was written
for has passed during the stop. The cancel and ``rst_ref_n`` set ``load_cancelled``
(``REF_STATUS`` bit 2), and a write of ``REF_SEC_LOAD`` clears it. The report is taken
in the second clk_ref cycle after the return, and no PPS edge can come before it,
because the edge detector is held until the report is over. A load written before
the report is taken is cancelled as well and shows as cancelled.

Time snapshots
--------------

``time_snapshot`` holds the DSP time and its valid bit for the fabric and for the
reference separately. For clk_fab the clk_dsp side captures a new value every 16
clk_dsp cycles and toggles a flag, and the fabric side synchronizes the flag and
captures on its change, so the parser's value is at most 32 clk_dsp cycles old. The
``LATE_GUARD`` register covers that age. For clk_ref the clk_dsp side holds its value
until the clk_ref side acknowledges the capture (a request and acknowledge
handshake), so the reference never sees a value that changes while it is captured.

The clk_dsp side of both snapshots is reset by ``rst_dsp_n`` only. The fabric side is
reset by ``rst_fab_n`` and ``rst_dsp_n``, and the reference side by ``rst_ref_n`` and
``rst_dsp_n``. ``rst_fab_n`` and ``rst_ref_n`` therefore never clear a held value that
the other side may be capturing, and ``rst_dsp_n``, which clears the held values
without regard to the far clocks, resets both capturing sides at the same moment.
After a reset of the fabric side its synchronizer and last value start at 0 while the
flag may be 1, and a capture on that false change could meet the next update of the
held value. The fabric side therefore takes no copy until both hold samples of the
flag, three clk_fab edges after the release.

The valid bit given to both snapshots is ``dsp_time_valid`` and a flop that the
clk_dsp stop report clears asynchronously, through a ``reset_sync`` in clk_dsp that
releases two edges after the report ends. The report ends only after the DSP time
base has taken it and cleared ``dsp_time_valid``, so the snapshots take an invalid
time from the stop until a tick captured after the restart has loaded the DSP time.
The reference side also synchronizes the report into clk_ref, and while it is seen
the copy's valid bit is cleared and every capture takes valid 0, because the copy may
hold a value from before the stop. A PPS that finds the reference invalid during or
after a clk_dsp stop therefore takes its seconds from ``REF_SEC_LOAD`` or waits for
it.

Step record
-----------

Four sticky bits in ``DSP_STATUS`` record events of the DSP time in clk_dsp. Each is set
by its event and cleared by a write of 1, and an event in the cycle of a clear leaves
it set.

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - ``stepped``
     - the DSP time is loaded from a tick
   * - ``slewed``
     - a slew starts
   * - ``holdover_entered``
     - holdover rises
   * - ``ref_pause``
     - an interval of 14 or more cycles between two valid ticks

``STEP_COUNT`` counts the loads and stops at 0xFFFF. The bits and the count are reset
by ``rst_dsp_n`` only, so the first step after it sets ``stepped`` and counts 1.

Clock monitor
-------------

``dsp_timebase`` drives a beacon that toggles every four clk_dsp cycles and
``ref_timebase`` one that toggles every clk_ref cycle, each cleared by its domain's
reset. ``clock_monitor`` synchronizes each beacon through two flops. It reports
clk_dsp running if a beacon change was seen within the last 16 clk_fab cycles, and
clk_ref within the last 32. On a change from running to stopped it raises
``dsp_stop_seen`` or ``ref_stop_seen`` and holds it until the far side's
acknowledge is seen high, then lowers it, and the far side lowers its acknowledge
when it sees the request low (a four-phase handshake). A stop therefore reaches the
far domain when its clock returns, even if the stop was short.

Carrier states
==============

Each carrier is in one of three states, set by ``CARRIER_CTRL``:

stopped
   The root gate is closed and the branch is in reset. The fabric side of the
   carrier is flushed and its packets are dropped and counted.
hold
   The branch is clocked, the scheduler does not start, and the resampler and NCO
   do not read their SRAMs. A carrier switched from run to hold ends its stream, so
   its output is 0 and neither table is read. The coefficient and sine tables are
   served to the bus only in this state.
run
   The carrier starts at its next descriptor that is ahead and transmits.

The requested state is synchronized bit by bit into clk_dsp and taken when two
consecutive samples agree. The state in force goes back the same way: it is a
register in clk_dsp, synchronized bit by bit into clk_fab and taken for
``CARRIER_STATUS`` when two consecutive samples agree, so a status read never shows a
value between two states. ``carrier_clock_ctrl`` then runs the sequences below
(cycle 0 is the cycle in which the new request is taken).

.. list-table::
   :header-rows: 1

   * - change
     - sequence in clk_dsp cycles
   * - stopped to hold or run
     - cycle 0 opens the root gate. Cycle 2 sets ``branch_run``, and the branch reset
       releases two edges later through its two regional flops. The summer mask stays set
       until the branch reset is seen released, then for one more cycle. ``open``
       rises when the mask clears.
   * - hold to run, run to hold
     - the ``hold`` output follows at once.
   * - hold or run to stopped
     - cycle 0 sets the summer mask and clears ``open``. Cycle 1 clears
       ``branch_run``, so the branch reset asserts two edges later. Cycle 4
       closes the root gate.
   * - stopped, taken during the start sequence
     - cycle 0 ends the start sequence and clears ``branch_run``, with the mask still
       set and ``open`` still 0. Cycle 4 closes the root gate, and the carrier never
       opens.
   * - hold or run, taken during the stop sequence
     - the stop sequence finishes and closes the root gate, and the start sequence
       begins in the next cycle.

The mask makes a stopping carrier add 0 to the IF sum at least one cycle before its
branch reset asserts. The clear-to-output paths of the branch's reset are not timed
into the summer, and without the mask a stopping carrier could corrupt the running
carrier's samples for a cycle. The branch gets at least one clock edge with its reset
asserted before the gate closes.

The root-gate enable has no asynchronous reset. It is cleared synchronously while the
carrier control is in reset, because an asynchronous clear could shorten the clock
pulse in flight and send a runt edge to the branch. The SRAM enable and write flops
also use a synchronous reset only, so a reset never changes an SRAM input against its
hold time, and the address and data flops beside them have no reset. A reset of either
domain that meets a table write therefore lets the write complete or drops it (Table
access). The tables are kept through every clock stop, every carrier stop and every
reset.

Clock and reset scheme
======================

Each domain has its own reset port (``rst_dsp_n``, ``rst_fab_n``, ``rst_ref_n``),
asserted asynchronously and released through a two-flop ``reset_sync`` in its own
clock. Every crossing FIFO and handoff is reset from both of its domains. The reset
of either side is asserted asynchronously in the other domain through a reset
synchronizer, and each side releases in its own clock. The exception is ``rst_fab_n``
in clk_dsp and clk_ref, which arrives there through a reset handoff and changes
registers only at that domain's clock edges.

The clk_dsp reset release reaches several thousand flops in one 8.33 ns cycle. It is
therefore distributed by regional reset flops (``reset_region``), one for the shared
DSP logic and one per carrier branch. Each region has two flops in series, both
cleared asynchronously by the raw ``rst_dsp_n``, and those of a branch also by the
fabric reset (Reset handoff). The first flop feeds only the second, and the second
drives the region's own local net. A region releases two edges after its
release input rises. The regional flops of a carrier branch are also its branch reset.
Their release input is the synchronizer output and ``branch_run``, so the branch reset
asserts synchronously when a carrier stops and asynchronously with ``rst_dsp_n``. The
shared region releases two edges after the synchronizer. Because ``rst_dsp_n`` also
resets the carrier control, a branch releases only after its carrier control has taken
the request again and run the start sequence, about ten clk_dsp cycles after the
shared region. A branch whose carrier is requested stopped stays in reset. Because the
first flop feeds nothing but the second, the release of ``branch_run`` or of the raw
reset never reaches the branch's thousands of flops through a single flop.

The clk_dsp register block (``dsp_regs``) holds configuration that software writes
from the fabric side. It is reset by ``rst_fab_n`` through the reset handoff, and not
by ``rst_dsp_n``, so ``rst_dsp_n`` alone keeps the configuration.

The raw reset nets carry no release timing. The first stage of each reset
synchronizer may go metastable at the release, which its second stage absorbs, and
every other flop that a raw reset clears has a 0 at its D input until the
synchronized release, so its release cannot capture a new value. Recovery and removal
are met on the synchronized, regional and branch reset nets at both corners.

The clk_fab decisions that an asynchronously asserted copy of another domain's reset
could tear are taken from flops. The bus response logic takes the far domains' in-reset bits
and the bridges' idle and done through one flop each, and the bridges' response data
load at completion and are never reset. The parser and the playout buffer take the
branch reset through one flop per carrier (``branch_seen_n``), so the fabric side
closes a carrier and clears its buffer at the clk_fab edge after the branch reset
asserts. The crossing's write side keeps its asynchronous clear, because clk_dsp can
release the read side while clk_fab is stopped. Its one path into the parser ends at
the stall flop, which also drives ``s_axis_tready``. A copy that asserts next to an
edge can therefore leave one flop undecided for a cycle, but never two flops that
disagree, so an access cannot end with OKAY unmade and an AXI beat cannot be taken
and lost (design review, sixth round).

``test_mode`` forces every asynchronous reset net off at the last gate before its
flops: after each reset synchronizer, after each regional and branch reset flop,
after each ``branch_seen_n`` flop,
after each cross-domain reset synchronizer and after each reset handoff. The raw
reset inputs of those flops are gated by ``test_mode`` as well, so a reset port held
low by the tester cannot stop a chain. Every clock gate, the carrier root gates
included, takes ``scan_en`` on its test enable.

Reset handoff
-------------

``reset_handoff`` carries ``rst_fab_n`` into clk_dsp and, as a second instance, into
clk_ref. Its fabric side sets a request while the fabric reset is asserted and holds
it after the release until it sees the far side's acknowledge. The far side
synchronizes the request through ``sync_bit`` and registers it once more. That
register is the far domain's copy of the fabric reset and also the acknowledge. The
fabric side lowers the request when it sees the acknowledge, and the handshake is
complete when the acknowledge is seen low again (four phases). While the request or
the acknowledge is high in clk_fab, the bridge into that domain refuses every access
with ERROR.

In clk_dsp the copy clears ``dsp_regs`` and forces both carriers' summer mask through
their D inputs. Through reset pins it resets both carrier controls, and it clears the
regional flops of both branches, so the branches and the read sides of their sample
crossings are reset as well. All of these change at the same clk_dsp edge, so no
register takes a mix of old and reset bits, and the carriers are masked in the cycle
in which their branches are reset. The root gates close at the next edge. Each carrier
then waits in stopped until its control takes the request again after the handshake,
and starts through the start sequence, so a branch never runs on with a fabric side
that the reset has flushed. The far side of the DSP bridge takes the copy, like an
abort, through two flops of its own and clears at a clk_dsp edge two cycles later, so
no clear of the bridge falls between edges. In clk_ref the copy clears the far side of
the reference bridge in the same way. A ``rst_fab_n`` that comes while the far clock
is stopped stays requested and is applied at the restart, so the DSP registers still
take their reset values and the carriers still restart.

The far-side flops of the handoff have no reset, so that neither ``rst_dsp_n`` nor
``rst_ref_n`` can hide a request and ``rst_dsp_n`` alone never resets the DSP
registers. With every reset asserted and the clocks running, the far side takes the
request within three edges of its clock, so the registers that it clears are known
long before any reset is released. With the far clock running, the handoff and the
bridge's far side need about six edges of the far clock and eight clk_fab cycles after
the release of ``rst_fab_n``, so the bridge refuses accesses until about 0.1 us
(clk_dsp) or 0.6 us (clk_ref) after the release. The first access then completes
after its own wait states, about 0.2 us or 1.1 to 1.4 us after the release.

A fabric reset does not clear the request and acknowledge toggles of a register
bridge. They are cleared once the handoff shows the far side held in reset, and
asynchronously only by the far domain's own reset, which clears the far side as
well. A fabric reset therefore never shows the far side a request, so no
access is started or repeated by it. The bridge's held address, write flag and data
have no reset.

Each reset alone
----------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_fab_n``
     - The fabric registers return to their reset values, so both carriers are
       requested stopped. Buffers, descriptor queues and the fabric sides of the
       crossings are flushed, and ``s_axis_tready`` is low. Through the reset
       handoff, the DSP registers, the carrier controls and the branches are reset
       and both carriers are masked, all at one clk_dsp edge, and the far sides of
       both bridges are cleared at edges of their own clocks. The
       DSP time, the reference time and the tables are kept. A table write that
       meets the reset is done or dropped (Table access).
   * - ``rst_dsp_n``
     - The DSP time is invalid until it has stepped again (two valid ticks after
       release). Every branch is reset, the IF output is 0, and the fabric sides of
       the carriers are flushed. The DSP registers and the table contents are kept,
       and a table write that meets the reset is done or dropped (Table access). The
       reference publishes ticks as before, and the reference's own snapshot of the
       DSP time becomes invalid. After release a carrier whose request is hold or run
       opens again and, in run, starts at its next descriptor that is ahead on a valid
       DSP time, with the configuration it had.
   * - ``rst_ref_n``
     - The reference is invalid until the next PPS, which takes its seconds from the
       DSP time if that is valid, and a pending seconds load is cancelled. The DSP
       time enters holdover at once and the carriers keep transmitting. After
       holdover a tick within 33,333 ps resumes tracking, an error from there up to
       2^27 ps is slewed (Holdover return), and a larger one steps the time. Only
       the reference's own copy of the DSP time is reset with the reference. The
       clk_dsp side of the snapshots and the fabric's copy go on, so the parser's
       late check is not affected.

Clock stop and restart
----------------------

.. list-table::
   :header-rows: 1

   * - event
     - what the block does
   * - one carrier stopped by register
     - The carrier runs the stop sequence. The fabric side of that carrier is flushed
       and its packets are dropped and counted. The other carrier and the IF sum go
       on unchanged. A restart runs the start sequence and releases the fabric side
       once the branch is out of reset. The carrier waits for a descriptor whose
       presentation time is ahead.
   * - clk_dsp stopped, with or without ``rst_dsp_n``
     - The fabric side sees the clock stopped through ``clock_monitor`` and bridge
       accesses into clk_dsp end with ERROR. Buffers fill, and overflow drops are
       counted. A ``rst_fab_n`` during the stop is applied at the restart, and the DSP
       bridge refuses accesses until it has been. The stop report is seen at the
       second clk_dsp edge after the restart and makes the DSP time invalid, and the
       first valid tick captured after that edge steps it (Step rule). The reference's
       copy of the DSP time is invalid from the report until that step. A stop too
       short to be reported (under about 0.13 us) shows only as a tick error. Over
       33,333 ps the first tick then invalidates the time and the next one steps it,
       or in holdover the return is slewed. A running carrier ends its stream when
       the time becomes invalid and restarts at its next descriptor that is ahead.
   * - clk_ref stopped
     - The DSP time holds over on its increment and frequency integral, and the
       carriers keep transmitting. The stop report cancels a pending seconds load. A
       ``rst_fab_n`` during the stop reaches the reference bridge at the restart,
       which refuses accesses until then. The reference is invalid until the first
       PPS after the clock returns, with its seconds from the DSP time if that is
       valid. The DSP time then resumes tracking, is slewed (Holdover return) or
       steps.
   * - clk_ref paused for less than the monitor's window (about 0.22 us)
     - The reference stays valid, late by the pause until the next PPS. The DSP time
       tracks it less the measured pause and slews the remainder that the PPS
       leaves, and the carriers keep transmitting (Reference pauses).

Datapath arithmetic
===================

All operations below are bit-exact. Shifts written ``>>>`` are arithmetic, products
are exact, and ``sat16`` clamps to [−32,768, 32,767].

Frame and scheduler
-------------------

A frame is eight clk_dsp cycles. Each carrier has its own frame counter (0 to 7),
whose phase 0 is the first cycle after its branch reset releases. The scheduler has
the states IDLE (no descriptor, or not allowed to start), WAIT (a descriptor is
present and is compared every frame), PRELOAD and RUN. A start is allowed when
``hold`` is 0 and ``dsp_time_valid`` is 1. The ``active`` output is 1 in PRELOAD and
RUN. A carrier in PRELOAD or RUN ends its stream and returns to IDLE, with its mixer
output 0, when ``hold`` rises, when ``dsp_time_valid`` falls, when the FIFO
underflows, or when a descriptor check stops the stream.

At frame phase 0 in WAIT the scheduler forms ``now = dsp_time + OFFSET_PS``. If the
descriptor's time is later than ``now`` it waits. Otherwise ``r = now − desc.time``
in ps. If r is 66,667 ps (one frame) or more, the descriptor is late. It is skipped,
``late_skip_count`` is incremented, and FIFO samples are discarded up to the next
descriptor's index (or, with no next descriptor yet, while waiting for one).
Otherwise the carrier starts. Samples ahead of the descriptor's index in the FIFO are
discarded before a start. A descriptor whose first sample has already left the FIFO is
skipped and counted in the same way as a late one.

At a start the scheduler sets the position (16-bit fraction of a frame)

``p0 = min(65535, (r * ((step_now * 1007) mod 2^27)) >> 26)``

which scales the remainder with the step and is identical to ``(r * 1007) >> 10`` at
a step of 1.0. It also clears the NCO phase accumulator, the CIC, the
resampler state and the history, and shifts the next four samples into the history
at one per cycle (PRELOAD). The first resampler output uses ``p0`` without an
advance. In each later frame ``p_next = p + step_now`` (17-bit step, 1.16), ``n =
p_next >> 16`` samples (0, 1 or 2) are shifted in, and ``p = p_next & 0xFFFF``.

When a sample is needed and the FIFO is empty, ``underflow_count`` is incremented,
the carrier goes to IDLE, and its mixer output is 0 until the next start.

While the carrier runs, its next descriptor is checked when the descriptor's first
sample reaches the FIFO head, before that sample is shifted into the history. The
presentation error ``pterr = (dsp_time + OFFSET_PS) − desc.time`` is measured as a
signed 32-bit number of ps (saturated). If ``|pterr|`` is 1,000,000 ps or less, the
measurement goes to the rate loop. Otherwise the carrier stops its stream, leaves the
sample in the FIFO and returns to WAIT with this descriptor. The compare there skips
it and increments ``late_skip_count`` if it is late, and waits for it if it is early.

Resampler
---------

The history ``h[0..7]`` holds eight complex samples, ``h[7]`` the newest. A shift
moves ``h[k] <= h[k+1]`` and puts the new sample into ``h[7]``. The position p has 16
bits, with phase ``φ = p[15:10]`` and interpolation fraction ``f = p[9:0]``. The
coefficient SRAM word at address ``{φ, k}`` holds the coefficient ``coef`` (signed
Q2.14) in bits [31:16] and ``diff``, its signed difference to the next phase, in
bits [15:0]. For each tap k:

| ``c_k = coef + ((diff * f) >>> 10)`` (18 bits, signed)
| ``acc_I = Σ_k c_k * h[k].I`` and ``acc_Q`` likewise (exact, at least 38 bits)
| ``y.I = sat16((acc_I + 2^13) >>> 14)`` and ``y.Q`` likewise

The output interpolates the input at history position 4 + p, so ``h[4]`` is at the
kernel centre when p is 0, and a table entry holds ``c_p[k] ≈ window(k − 4 − p) ·
sinc(k − 4 − p)``. One coefficient is read per cycle, eight per output.

CIC interpolator
----------------

The CIC is of order four with rate change eight and differential delay one. The
combs run once per frame on y (16 bits):

| ``d1 = y − y_prev``, ``d2 = d1 − d1_prev``, then d3 and d4 likewise

with widths of 17 to 20 bits, exact, and zero state at a start. The integrator input
u is d4 in the first cycle of each frame's output slot and 0 in the other seven. The
integrators i1 to i4 are 28 bits with wrap-around arithmetic, and each uses the newly
updated value of the stage before:

| ``i1 += u``, ``i2 += i1``, ``i3 += i2``, ``i4 += i3``
| ``cic_out = sat16((i4 + 2^8) >>> 9)``

The output index j counts from 0 at the first CIC output cycle after a start (the
cycle whose u is the first frame's d4). The group delay is 14 cycles, N(RM − 1)/2.
The integrators and the NCO phase accumulator are the block's one-cycle loops, each
an adder with a load multiplexer that clears it at a start, with nothing else inside
the loop.

NCO and mixer
-------------

The 32-bit phase accumulator gives ``θ_j = j * NCO_FREQ`` (mod 2^32) for output
sample j. Its fields are the quadrant ``q = θ[31:30]``, the table address ``a =
θ[29:21]`` and the unsigned 10-bit remainder ``d = θ[20:11]``. The sine SRAM word at
address a holds ``sin_t`` in bits [31:16] and ``cos_t`` in bits [15:0] (Q1.15), with
``sin_t = round(32767 · sin(π·a/1024))`` and ``cos_t = round(32767 ·
cos(π·a/1024))``. The first-order correction is:

| ``s = sin_t + ((cos_t * d * 201) >>> 26)``
| ``c = cos_t − ((sin_t * d * 201) >>> 26)``

The quadrant maps (sin, cos) to (s, c) for q = 0, (c, −s) for q = 1, (−s, −c) for q
= 2 and (−c, s) for q = 3. These values are 17 bits signed so that −(−32,768) is
held, and need no saturation. The mixer output is

``mix = sat16((I * cos − Q * sin + 2^14) >>> 15)``

with I and Q from ``cic_out``. The branch's ``mix_out`` is registered and is 0 when
the carrier is not active or its branch is in reset.

Rate loop
---------

The fill is ``commit_index − read_index`` (mod 4,096), where ``read_index`` is the
index of the next sample to be shifted into the history. The loop updates once per
descriptor, at the ``pterr`` measurement, and takes no measurement from a stream that
the check stops:

| ``e = (fill − FILL_TARGET) + (pterr >>> 16)``, signed, saturated to 16 bits
| ``integ <= integ + ((KI * e) >>> 8)``, unless the output is clamped in the
  direction of e
| ``corr = ((KP * e) >>> 8) + integ``, clamped to [−256, +256] (units of 2^-16)
| ``step_now = STEP + corr``, clamped to at least 0 and at most 0x10080

The new ``step_now`` is in force from the ninth clk_dsp cycle after the check, so it
first moves the position two frames after the frame of the check. Each unit of e is one
sample of fill or 65,536 ps of ``pterr``.

The upper clamp, 1 + 2^-9, is 1,953 ppm above a step of 1.0 (release 1.1 clamped at
0x10040, 977 ppm, and held a 15 MS/s source only with clk_dsp up to 975 ppm slow). A
15 MS/s source (``STEP`` 0x10000) needs 1,000 ppm with clk_dsp 1,000 ppm slow and
1,135 ppm (74.4 units of 2^-16, a step of 0x1004B) while a slew advances the DSP time
at 135 ppm, which leaves 53 units for the loop's transients. Over the range below, the
lowest clamp that holds is 0x1004C, and at 0x10048 18 of the 630 cases stop. Higher
clamps change no figure, because the correction limits the step to ``STEP`` + 256.
0x10080 is taken because, like 0x10040, it is 2^16 plus a power of two. The compare is
then bit 17 of the sum, or bit 16 with any of bits 15 to 8 or with bit 7 and any of
bits 6 to 0, and the clamped value differs from release 1.1 in bits 6 and 7 only. Every
17-bit step keeps ``step_now * 1007`` below 2^27 (0x1FFFF x 1007 = 131,988,497), and
``p + step_now`` stays below 0x30000, so a frame still shifts at most two samples.

The integrator brings the mean of e to 0. The fill seen at the checks changes only when
a check passes a commit, by the packet's length, so between such steps the loop holds
``pterr`` at −(fill − ``FILL_TARGET``) x 65,536 ps. ``FILL_TARGET`` is therefore set to
the fill at a check, the samples committed ahead of the descriptor's presentation time
less one. With an error of 14 samples or more the model's streams are stopped by the
check with the gains below. The check reads ``pterr`` as the sample enters the history,
2.5 samples on average (108 to 176 ns) before the sample reaches the kernel centre, so
the output's presentation error is later than ``pterr`` by that much.

The gains come from the per-descriptor model of the loop (``model/rate_loop.py``). It
is bit-exact with the RTL: the check cycle, ``time_error``, fill, error, integrator
and every change of ``step_now`` match for all descriptors of the bench's rate loop run
at 100 and 1,000 ppm, on the RTL of release 1.1 and of release 1.2. Its range
(``rate_loop.py derive``) is 15 MS/s sources with 128-sample packets, clk_dsp 0 to
1,000 ppm slow, starts with the integrator cleared and two start phases, and the fill
seen in three ways:

* Flat, with packets committed 2.5 packets ahead, so a check is 4.3 us from a commit,
  and ``FILL_TARGET`` off the fill by −12 to +12 samples. Each case runs with no slew, a
  135 ppm slew of 10 ms from the start, one of 10 ms after 30 ms and one of 30 ms.
* Next to a commit, as in the bench's rate loop run, with ``FILL_TARGET`` 16, 64 or 112
  above the lower fill.
* Following the lag, with single samples committed and ``FILL_TARGET`` off by −24 to
  +24.

No stream of the 630 cases is stopped and none underflows for ``LOOP_KP`` from 0x3000 to
0x7FFF with ``LOOP_KI`` from 0x10 to 0x800 (``rate_loop.py gains``). The bench's
1,000 ppm runs use ``LOOP_KP`` 0x4000 and ``LOOP_KI`` 0x100, which give:

.. list-table::
   :header-rows: 1

   * - Fill seen
     - Slew
     - Largest ``pterr``
     - Largest output error
     - Lowest fill
   * - Flat, offset −12 to +12
     - none, or 10 or 30 ms after 30 ms
     - 0.934 us
     - 1.050 us
     - 255
   * - Flat, offset −12 to +12
     - 10 ms from the start
     - 0.938 us
     - 1.060 us
     - 383
   * - Next to a commit
     - none
     - 0.277 us
     - 0.406 us
     - 255
   * - Following the lag, offset −24 to +24
     - none
     - 0.911 us
     - 1.027 us
     - 286

The worst case is the fill 12 samples under its target at 1,000 ppm, which holds
``pterr`` near 0.8 us before any transient. ``LOOP_KP`` 0x2000 and below let that case
stop. ``LOOP_KI`` below 0x100 adds nothing to the integral for errors between 0 and
256/``LOOP_KI`` but takes 1 for each small negative one, which biases the loop late. At
``LOOP_KP`` 0x100 and ``LOOP_KI`` 0x10 a start at 1,000 ppm with the fill 12 samples
under target is stopped after 80 descriptors (0.68 ms), with ``pterr`` at 1.005 us and
the output 1.153 us (17.3 samples) late, although the step never exceeds 0xFFF0. With
``LOOP_KP`` 0x4000 one unit of e moves the step by 64 units of 2^-16, so at 1,000 ppm
the settled step moves between about 0x10000 and 0x10080, and next to a commit between
0xFF00 and 0x10080. With 64-sample packets the same gains hold every case but the 30 ms
slews, whose 4 us exceed the 2.1 us from a check to a commit (Holdover return). With
256 or 512 samples they hold every case of a sweep at 0, 500 and 1,000 ppm.

At ``KP = KI = 0`` the correction is 0 and ``step_now = STEP``, which the sample-exact
runs use. With the source at 15 MS/s, clk_dsp 100 ppm slow and gains of 0x100 and 0x10
(the bench's rate loop run) the loop settles with neither drop nor underflow.

IF summer
---------

| ``acc = Σ_c (mask_c ? 0 : mix_c * GAIN_c)`` with ``GAIN`` signed Q2.14
| ``if_data = sat16((acc + 2^13) >>> 14)``, registered

``if_data`` is a flop output.

Table access
------------

A table access reaches the branch as a single request with a select (0 for the
coefficient SRAM, 1 for the sine SRAM), a 9-bit address, a write flag and data. The
branch performs the read or write on the SRAM and returns an acknowledge with the read
data registered from the SRAM output. ``dsp_regs`` issues a request only while the
carrier control's ``hold`` output is 1 (the request in clk_dsp is not run), so a table
access never competes with the datapath's reads. It answers an access with an error at
once while ``hold`` is 0. A branch that is gated or in reset, as it is until the start
sequence has released it, never acknowledges, and ``dsp_regs`` ends the access with an
error 15 clk_dsp cycles after the request.

A reset clears only the request strobe, the SRAM enable and the SRAM write on the
table path. The bridge's held address and data, the select, address, write flag and
data held in ``dsp_regs``, and the address and data flops at the SRAM pins have no
reset. ``rst_fab_n`` reaches ``dsp_regs`` and the branches only through the reset
handoff, at a clk_dsp edge. Either reset reaches the SRAM enable and write flops
through the branch reset as a synchronous reset, so they clear at a clock edge, while
the address and data beside them stay those of the access. A reset of either domain at
any moment of a table write therefore either lets the write complete or drops it, and
every table word holds its old value or the written data.

Floorplan
=========

Outline
-------

The six macros take 0.847 mm2: two 1024x64 SRAMs of 784.48 x 336.46 um (0.264 mm2
each) and four 512x32 SRAMs of 416.64 x 191.34 um (0.080 mm2 each). The outline is
derived from the synthesized area. The logic is counted at its size with scan flops,
plus the growth that the routed layout was measured to add, and the L is sized for 52%
utilization, counted as cells and macros over the L. The notch is one third of the
bounding box wide and half of it high, so the L covers five sixths of the box, and the
box is 0.58 times as high as it is wide. The outline is snapped to the nearest point of
the row and site grid (3.78 um rows, 0.48 um sites).

The growth was measured on the layout of run R5, where the first outline had assumed
15% for the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - cell area from the LEF footprints, run R5
     - cells
     - area
   * - synthesized
     - 82,290
     - 1,257,956 um2
   * - synthesized, each flop counted as its scan twin
     - 82,290
     - 1,436,406 um2
   * - routed, fill left out
     - 92,489
     - 1,515,104 um2
   * - of these: clock tree
     - 2,088
     - 30,995 um2
   * - of these: timing and design-rule repair buffers
     - 12,594
     - 87,888 um2
   * - of these: hold buffers
     - 637
     - 7,876 um2
   * - of these: port buffers and tie cells
     - 929
     - 6,955 um2

The routed cells take 5.5% more area than the synthesized ones with their scan twins.
The repair buffers largely replace the buffers of synthesis, which the flow removes
before placement, so the net growth is far below the 20% that the added cells alone
would suggest. With 5.5% the cells and macros come to 2.362 mm2, and the L below.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 3,067.20 x 1,776.60 um (5,449,188 um2)
   * - notch (south-east)
     - 1,022.40 x 888.30 um (one third wide, half high)
   * - L area
     - 4.541 mm2
   * - utilization
     - 52%
   * - cell area density outside the macros
     - (0.52 x 4.541 − 0.847) / (4.541 − 0.847) = 41%
   * - south edge, north edge
     - 2,044.80 um, 3,067.20 um
   * - west edge between the playout buffers
     - 1,776.60 − 2 x 336.46 = 1,103.68 um
   * - band between the coefficient and sine strips
     - 1,776.60 − 2 x 191.34 = 1,393.92 um
   * - notch edge above the height of the south strip
     - 888.30 − 336.46 = 551.84 um

Release 1.1 keeps the outline of release 1.0, which the flow settings fix as
``OUTLINE_SIZE``, so the block's abstract and pins stay those of release 1.0. The
floorplan script still prints the outline that the current synthesis would give, for
comparison. The specification's limits bound the bounding box at 5,460,000 um2.

Macros
------

The SRAMs lie as strips along the north and south edges with their pins toward the
middle of the block. The kit's SRAMs have their signal pins on Metal2 along one long
edge, so the south strip is mirrored about the x axis (MX) and the north strip is
placed unmirrored (R0). On the south edge, from the west corner, lie the playout
buffer, the coefficient SRAM and the sine SRAM of carrier 0. The north edge holds the
same for carrier 1. With 10 um gaps at the west end and between the macros, both
strips end about 1,658 um from the west edge, 387 um west of the notch.

Placement of the units
----------------------

The logic fills the middle band and the arm above the notch. Global placement spreads
it at a target density of 0.45, just above the 39.5% of the free area that the placed
cells fill, so that the arm is used as well as the band. The units then lie where their
connections pull them (run R6, centres of the cells of each unit at global placement).

.. list-table::
   :header-rows: 1

   * - unit
     - area
     - centre (x, y)
     - where, and why
   * - parser
     - 0.173 mm2
     - 324, 697 um
     - west end of the band, beside the AXI4-Stream pins
   * - AHB registers, bridges, time snapshot
     - 0.115 mm2
     - 199 to 761, 1,099 to 1,208 um
     - north of the parser, beside the AHB-Lite pins
   * - reference time base
     - 0.013 mm2
     - 738, 1,331 um
     - beside the reference bridge and the time snapshot, which carry most of its
       connections; clk_ref and pps reach it from the north edge on a 100 ns period
   * - DSP time base
     - 0.090 mm2
     - 1,165, 1,362 um
     - middle of the band, between the reference time base and the two schedulers
   * - carrier 0
     - 0.502 mm2
     - 1,757, 676 um
     - south half along its strip, and east along the south of the arm toward the
       summer
   * - carrier 1
     - 0.500 mm2
     - 2,059, 1,387 um
     - north half along its strip and the arm; the logic of its playout buffer lies in
       the band between the parser that writes it and its crossing
   * - DSP registers
     - 0.063 mm2
     - 1,803, 1,163 um
     - between the two carriers, whose tables and controls they reach
   * - summer
     - 0.012 mm2
     - 2,209, 1,088 um
     - inner corner of the L, 450 um from the IF pins on the notch edge

The clk_dsp root and the carrier root gates are placed by the clock tree stage at the
median of their sinks. Regions that hold each carrier to its half, the summer and the
DSP time base to the inner corner and the reference time base under its pins were
tried at global placement. They made every measure worse, so none is applied (run R6).

.. list-table::
   :header-rows: 1

   * - global placement, run R6
     - placed wire
     - routed wire
     - overflow
     - setup after the tree
   * - density 0.45 alone
     - 3.93 m
     - 6.54 m
     - 0
     - 0.692 ns
   * - regions at the corner and under the reference pins
     - 4.37 m
     - 7.02 m
     - 1 track
     - 0.695 ns
   * - regions for both carriers as well
     - 7.84 m
     - 8.25 m
     - 10 tracks
     - 0.496 ns

Spare cells
-----------

Spare cells for a metal-only change lie in 39 groups on a 300 um grid over the L,
each group in one row at its grid point. A group holds 13 cells: two NAND2, two NOR2,
two inverters, a MUX2, a buffer, two flops and three tie-low cells, each tie cell
driving at most eight inputs. The 507 cells take 7,501 um2, about 0.5% of the cell
area. They are placed after scan stitching, so no spare flop joins a chain, with their
inputs tied low and their outputs open, and they are fixed. The hand-off lists each
spare cell with its position. On a layout of the release 1.0 RTL, made with the spares
for commit ``e3766f5``, they raised the utilization over the L by 0.17 point, to
52.14%.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length available
   * - west, between the playout buffers
     - clk_fab and its reset, AXI4-Stream, AHB-Lite, test
     - 2 + 75 + 97 + 18 = 192
     - 1,103.68 um, 5.75 um per pin
   * - north, over the arm above the notch (x = 2,045 to 3,067 um)
     - ``clk_ref``, ``rst_ref_n``, ``pps``
     - 3
     - 1,022 um
   * - notch edge (x = 2,045 um)
     - ``clk_dsp``, ``rst_dsp_n``, ``if_data[15:0]``
     - 18
     - 551.84 um above the height of the south strip

``clk_dsp`` is placed at the north end of the notch edge, next to the root at the
inner corner. The supply pins are the vertical TopMetal1 straps of the power grid.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

Routing layers
--------------

Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so routes from the
middle band reach the other side of a strip only on Metal5, and none needs to.

Clocking
========

Clock tree
----------

Each domain, the gated carrier branches included, must have an insertion delay of
2.7 ns or less and a skew of 0.6 ns or less. clk_dsp enters at the notch edge and
has to reach both arms of the L. Its trunk runs from the inner corner through the
middle band on Metal4 and Metal5, so it never crosses an SRAM strip. The carrier root
gates sit at the root, and each branch's tree starts at its gate. The shared DSP
logic, most of which lies at the inner corner, is balanced against the branches.

The insertion delay is estimated from the slow-corner cells (about 0.35 ns a stage
for a buffer driving 300 um of clock wire and the next stage).

.. list-table::
   :header-rows: 1

   * - clk_dsp path from the pin
     - estimate
   * - pin to root, under 300 um, one buffer
     - 0.3 ns
   * - root gate of the branch (a balancing buffer for the shared logic)
     - 0.3 ns
   * - trunk to the far end of an arm, up to 2,100 um, four repeaters
     - 1.4 ns
   * - two distribution levels and the leaf buffer
     - 0.6 ns
   * - total
     - 2.6 ns, 0.1 ns under the limit

The tree is built to a skew target of 0.3 ns, which leaves 0.3 ns of the 0.6 ns limit
for the difference between the builder's estimate and the extracted tree with OCV.
clk_fab (parser, registers and both buffers in the west third) and clk_ref (a few
hundred flops north of the inner corner) are smaller and shorter. These figures are
estimates until the clock tree run.

SRAM read paths
---------------

At the slow corner the 512x32 SRAM reads in 6.4 ns (6.45 ns rising) and the 1024x64
in 7.3 ns (7.35 ns rising), and their inputs need up to 1.38 ns of hold. Every SRAM
output therefore goes straight into a register with no logic in between. Those
registers are placed at the SRAM's pin edge, on the same clock leaf as the SRAM's
clock pin.

.. list-table::
   :header-rows: 1

   * - path
     - period
     - uncertainty
     - read with 5% OCV
     - register setup
     - left for wire and skew
   * - 512x32, branch clock
     - 8.333 ns
     - 0.25 ns
     - 6.77 ns
     - 0.30 ns
     - 1.01 ns
   * - 1024x64, clk_fab
     - 10.0 ns
     - 0.30 ns
     - 7.72 ns
     - 0.30 ns
     - 1.68 ns

After about 0.1 ns of wire from the SRAM pin, about 0.9 ns (512x32) and 1.6 ns
(1024x64) remain for skew. The hold requirement means that most of the 586 SRAM
input pins (four times 76 on the 512x32, twice 141 on the 1024x64) will take hold
buffers.

Reset release
-------------

The synchronized release of the clk_dsp reset has one 8.333 ns cycle to reach its
flops. From the regional flop's clock edge it must arrive before the next edge less
the uncertainty (0.25 ns), the regional flop's clock-to-output delay (about 0.45 ns),
the recovery time (about 0.3 ns) and the worst skew (0.6 ns), which leaves 6.7 ns for
each region's net. Each region drives a few thousand flops through a buffer tree of
four levels across at most 1,000 um, estimated at 2.5 ns. The branch reset is timed
the same way into the gated branch clock, whose later arrival adds to the recovery
slack and takes from the removal slack. The release leaves the regional flop one
clock-to-output delay (at least 0.13 ns at the fast corner) after the edge and then
passes its buffer tree, which covers removal against the 0.6 ns skew.

One-cycle loops
---------------

The NCO phase accumulator and the CIC integrators are an adder of up to 32 bits with
a load multiplexer. Their budget is 8.333 − 0.25 − 0.45 − 0.3 = 7.3 ns before skew,
and the adder with its multiplexer is estimated at about 6 ns at the slow corner.

Crossings
---------

Crossings from each playout buffer to its carrier run east along the band. Their
Gray pointers and handshake data are bounded by ``set_max_delay`` of 8 ns, against
about 1.3 ns for the estimated 1,000 um of buffered wire.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - available in the block
   * - AXI4-Stream in and out
     - clk_fab
     - 4.5 ns
     - 10 − 4.5 − 0.3 = 5.2 ns
   * - AHB-Lite in and out
     - clk_fab
     - 5.5 ns
     - 10 − 5.5 − 0.3 = 4.2 ns
   * - ``if_data`` out
     - clk_dsp, from the clock pin
     - 3.0 ns
     - 8.333 − 3.0 − 0.25 = 5.08 ns
   * - ``pps`` in
     - clk_ref
     - 40 ns
     - 100 − 40 − 3.0 = 57 ns
   * - scan ports (both modes), every port in shift
     - clock of the chain, 40 ns in shift
     - 25% of the period (10 ns in shift)
     - 40 − 10 − 1.2 = 28.8 ns in shift

The ``if_data`` budget is measured from the clock pin, so it includes the clock
insertion to the output register (about 2.6 ns), the register's clock-to-output
delay (0.45 ns) and the path to the notch edge (about 0.9 ns), about 3.95 ns in all,
which leaves about 1.1 ns.

Power grid
==========

The grid is the cells' Metal1 rails (0.44 um), horizontal Metal5 straps, which also
cross the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps, which
are the block's supply pins. The chip connects the block where its TopMetal2 straps
cross the TopMetal1 straps, so static drop is judged with feed points at those
crossings and not over the whole TopMetal1 grid. The block is one level, so the limit
of 3% per rail (36 mV on VDD and 36 mV on VSS at 1.2 V) is its own.

The block's power is estimated at 60 mW (about 35 mW of logic and clock tree and
about 25 mW of SRAMs, four 512x32 read in every cycle of run at 120 MHz and two
1024x64 at about 30 M accesses a second), which is 50 mA at 1.2 V, or 11.0 nA per
um2 over the L. With TopMetal1 straps 5 um wide and one VDD and one VSS strap every
75.6 um, a strap collects 0.83 uA per um of its length. A strap fed from one end only,
which is the worst case of a chip that crosses the block with a single TopMetal2
strap, drops i·r·L²/2 = 0.83 uA/um x 4.2 mΩ/um x (1,777 um)² / 2 = 5.5 mV, and 17 mV
with every column loaded at three times the average. The Metal1 rails and Metal5
straps between TopMetal1 straps add under 0.1 mV. The drop therefore stays under
the 36 mV limit for any TopMetal2 pitch of the chip. The figures are estimates until
the workload run gives the activity and the sign-off run gives the drop.
