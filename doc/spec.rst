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
carriers, the least that ``CARRIERS`` allows, it has 74,012 cells, 12,215 of them
registers, in 2.04 mm2, of which the six SRAMs take 0.85 mm2 (run R35). Release 1.3 had
75,642 cells, 12,330 of them registers (run R17), and 86,707 cells without fill once
routed (run R18). Release 1.0 had 82,290 cells (run R5), and the fine clock gates of
release 1.3 (Power) removed the hold multiplexers of the gated registers. The planned
size of about 32,000 instances was an estimate made before the RTL. It is replaced by
these measured figures, and the Size section shows where the cells go.
At this size a partition still buys nothing, and the carrier clock branches are gated regions of the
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

There are three modes, ``func``, ``shift`` and ``capture``. In the two test modes the
tester drives all three clock ports from one 25 MHz scan clock (40 ns) and ``test_mode`` is
1, which holds every asynchronous reset off. In ``shift`` ``scan_en`` is 1 and each of the
eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) shifts within one domain. Chains never
mix clk_dsp, clk_fab and clk_ref, so no lockup latch is needed. The carrier branches share
clk_dsp and may share a chain. The chains are divided among the domains by flop count. In
``capture`` ``scan_en`` is an input that falls after the last shift edge and rises after the
capture edge, with the clocks running, and the three clocks are timed together with no
exception between them.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``, ``scan_en``
     - between the clocks
     - setup and hold uncertainty
   * - ``func``
     - 8.333, 10 and 100 ns, asynchronous
     - 0, 0
     - ``set_max_delay`` 8.0 ns, no hold check
     - 3% of the period (0.25, 0.30 and 3.0 ns), 50 ps
   * - ``shift``
     - 40 ns on all three ports
     - 1, 1
     - ``set_max_delay`` 8.0 ns, no hold check
     - 1.2 ns, 50 ps
   * - ``capture``
     - 40 ns on all three ports, one waveform
     - 1, switching
     - every path, setup and hold
     - within one clock 1.2 ns and 50 ps; between two clocks 1.5 ns and 0.35 ns, which
       add the chip's 0.3 ns of skew between the three clock pins

The shift mode bounds the paths between the scan clocks like functional crossings because
chains never cross a domain. The chip keeps the three scan clock pins within 0.3 ns of
each other for the whole test session, shift included, so the same paths are also timed
with setup and hold in ``capture``. Every mode is signed off at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners with 5% OCV.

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
       committed write index handshake, read index jump handshake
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

The flat synthesis of run R35, at high effort, has 74,012 standard cells, 12,215 of them
registers, in 1,188,413 um2, beside the six SRAMs. The table divides the cells of release 1.3 among the
units. The flat synthesis of release 1.3 (commit ``1c9622c``, run R17) has 75,642 standard
cells, 12,330 of them registers, in 1,204,415 um2, and the table is generated by
``flow/unit_size.py`` from a second synthesis of the same commit (``tools/unit_synth.tcl``).
That synthesis optimizes across the module borders as the flat one does and then returns
each cell to its module, so it comes to 75,877 cells, 235 (0.31%) more than the flat
count. The flat netlist alone cannot be divided this way, because only its registers
keep their hierarchical names. Both netlists have exactly the same register names, which
the generator checks, so the register column also holds for the flat netlist. Cells and
area leave the SRAMs out, and a unit's figures include those of the units listed below
it.

.. generated by flow/unit_size.py from the unit synthesis and the flat synthesis of commit 1c9622c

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
     - 26,958
     - 3,975
     - 413,125
     - 3
   * - ``g_carrier[0].u_branch``
     - carrier_branch
     - 21,286
     - 2,456
     - 301,640
     - 2
   * - ``g_carrier[0].u_branch.u_scheduler``
     - scheduler
     - 5,026
     - 674
     - 74,827
     -
   * - ``g_carrier[0].u_branch.u_resampler``
     - resampler
     - 5,226
     - 623
     - 74,304
     - 1
   * - ``g_carrier[0].u_branch.u_nco_mixer``
     - nco_mixer
     - 5,751
     - 388
     - 70,496
     - 1
   * - ``g_carrier[0].u_branch.u_cic``
     - cic_interp
     - 2,725
     - 547
     - 48,164
     -
   * - ``g_carrier[0].u_branch.u_rate_loop``
     - rate_loop
     - 1,918
     - 187
     - 25,945
     -
   * - ``g_carrier[0].u_branch``, synchronizers, reset regions, clock gates
     -
     - 1
     - 0
     - 31
     -
   * - ``g_carrier[0].u_branch``, own logic
     -
     - 639
     - 37
     - 7,873
     -
   * - ``g_carrier[0].u_buffer``
     - playout_buffer
     - 2,938
     - 812
     - 58,232
     - 1
   * - ``g_carrier[0].u_crossing``
     - sample_crossing
     - 2,650
     - 675
     - 51,225
     -
   * - ``g_carrier[0].u_clock_ctrl``
     - carrier_clock_ctrl
     - 69
     - 19
     - 1,352
     -
   * - ``g_carrier[0]``, synchronizers, reset regions, clock gates
     -
     - 12
     - 10
     - 530
     -
   * - ``g_carrier[0]``, own logic
     -
     - 3
     - 3
     - 147
     -
   * - ``g_carrier[1]``
     -
     - 26,943
     - 3,975
     - 412,586
     - 3
   * - ``g_carrier[1].u_branch``
     - carrier_branch
     - 21,272
     - 2,456
     - 300,740
     - 2
   * - ``g_carrier[1].u_branch.u_scheduler``
     - scheduler
     - 5,005
     - 674
     - 74,681
     -
   * - ``g_carrier[1].u_branch.u_resampler``
     - resampler
     - 5,169
     - 623
     - 73,473
     - 1
   * - ``g_carrier[1].u_branch.u_nco_mixer``
     - nco_mixer
     - 5,789
     - 388
     - 70,607
     - 1
   * - ``g_carrier[1].u_branch.u_cic``
     - cic_interp
     - 2,735
     - 547
     - 48,314
     -
   * - ``g_carrier[1].u_branch.u_rate_loop``
     - rate_loop
     - 1,937
     - 187
     - 26,045
     -
   * - ``g_carrier[1].u_branch``, synchronizers, reset regions, clock gates
     -
     - 1
     - 0
     - 31
     -
   * - ``g_carrier[1].u_branch``, own logic
     -
     - 636
     - 37
     - 7,588
     -
   * - ``g_carrier[1].u_buffer``
     - playout_buffer
     - 2,939
     - 812
     - 58,750
     - 1
   * - ``g_carrier[1].u_crossing``
     - sample_crossing
     - 2,649
     - 675
     - 51,072
     -
   * - ``g_carrier[1].u_clock_ctrl``
     - carrier_clock_ctrl
     - 68
     - 19
     - 1,348
     -
   * - ``g_carrier[1]``, synchronizers, reset regions, clock gates
     -
     - 12
     - 10
     - 530
     -
   * - ``g_carrier[1]``, own logic
     -
     - 3
     - 3
     - 147
     -
   * - ``u_parser``
     - difi_parser
     - 7,542
     - 1,698
     - 137,620
     -
   * - ``u_dsp_timebase``
     - dsp_timebase
     - 5,067
     - 823
     - 81,448
     -
   * - ``u_ahb_regs``
     - ahb_regs
     - 3,286
     - 546
     - 51,617
     -
   * - ``u_dsp_regs``
     - dsp_regs
     - 1,361
     - 479
     - 32,187
     -
   * - ``u_summer``
     - if_summer
     - 2,390
     - 80
     - 25,982
     -
   * - ``u_time_snapshot``
     - time_snapshot
     - 313
     - 288
     - 14,446
     -
   * - ``u_ref_timebase``
     - ref_timebase
     - 758
     - 133
     - 12,591
     -
   * - ``u_ref_bridge``
     - reg_bridge
     - 169
     - 134
     - 6,949
     -
   * - ``u_dsp_bridge``
     - reg_bridge
     - 167
     - 134
     - 6,933
     -
   * - ``u_clock_monitor``
     - clock_monitor
     - 80
     - 29
     - 1,891
     -
   * - ``u_dsp_handoff``
     - reset_handoff
     - 8
     - 6
     - 310
     -
   * - ``u_ref_handoff``
     - reset_handoff
     - 8
     - 6
     - 308
     -
   * - top level, synchronizers, reset regions, clock gates
     -
     - 21
     - 20
     - 989
     -
   * - top level, own logic
     -
     - 806
     - 4
     - 7,137
     -
   * - sum
     -
     - 75,877
     - 12,330
     - 1,206,120
     - 6
   * - flat synthesis
     -
     - 75,642
     - 12,330
     - 1,204,415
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

When the branch has to discard up to a descriptor whose index lies 32 or more samples
beyond the FIFO head, it sends that index through a third toggle handshake. The buffer
stops prefetching until the FIFO is empty, sets R to the index if it lies between R
and W, so that the fill falls by the samples passed over, and answers. Meanwhile the
branch goes on discarding from the FIFO, and on the answer it continues from the
descriptor's index. The margin of 32 samples exceeds the FIFO, the two staged samples
and the prefetch during the handshake, so R has never passed the index when it jumps.
The jump takes about 0.1 us, so a descriptor that is still ahead after a late skip or
a clk_dsp stop starts at its time.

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
too short for the clock monitor to report is seen only as a tick error. In holdover
that error is slewed like any holdover return, unless the stop lost a tick (Reference
pauses). The first valid tick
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
1,000 ppm. An interval of 14 to 62 cycles between two valid ticks whose count advanced
by one (or reached 0) is taken as a pause of the interval less 12 cycles, and adds
8,333 ps a cycle to ``pause_offset``. The tick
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
software does not change the interval, so both still step. A long interval across which
the count advanced by more than one has lost ticks to a clk_dsp stop. It adds nothing
to ``pause_offset``, and the holdover that it started ends at that tick without a slew,
so its error steps the time (Step rule). ``holdover_entered`` still records it.

Reference time
--------------

``pps`` is synchronous to clk_ref. It is registered once and its rising edge is
detected. At a PPS edge the tick count is zeroed, and the seconds advance by one if
the tick count was 5,000,000 or more. The count reads 0 from the clk_ref edge that
follows the first rising edge at which ``pps`` is sampled high, because one edge
registers ``pps`` and the next zeroes the count. This fixes the block's time scale
against the PPS to one clk_ref cycle. Without PPS the tick count runs from 0 to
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
     - an interval of 14 or more cycles between two valid ticks whose count advanced
       by one (or reached 0)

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

The synchronizers, the last beacon values, the quiet counts and the stop handshake of
each clock are cleared only by that domain's reset as seen in clk_fab, and ``rst_fab_n``
clears only the two running bits. A stop longer than the window is therefore reported
once, also when ``rst_fab_n`` meets it or it begins and ends within one ``rst_fab_n``,
however soon the clock returns. A clock counts as stopped from its domain's reset until
its first beacon change, so either running bit reads 0 during and after that reset
until the beacon changes, and the reset itself is never reported as a stop.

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

The AHB register file holds the address phase of every transfer (address, write flag
and size check) in flops without reset, and a three-stage shift register without reset
records at which of the last three clk_fab edges a transfer was taken. A flop set by
``rst_fab_n`` marks the block's first edge after the synchronizer releases. At that edge
a transfer taken at one of the three edges before it is served from the held address
phase, like a transfer presented there. When the pin rises clear of an edge, these three
are the last edge while ``rst_fab_n`` is low and the first two after it rises.

While the synchronized reset is low, the port answers the bus from flops without
reset. ``ahb_hresp`` comes from one such flop in every state. ``ahb_hreadyout`` is the OR
of the running port's ready flop, which the reset clears, and a ready flop without reset
that is 0 outside the reset. The assertion of ``rst_fab_n`` therefore takes
``ahb_hreadyout`` low at once, so that a data phase which the reset cut off is held
instead of ending OKAY without its effect. A further flop without reset follows whether a
data phase of this slave is open, loading at every edge where ``ahb_hready`` is 1. In
reset, an edge with ``ahb_hready`` 1 ends the data phase on the bus with OKAY and holds a
transfer taken there with wait states. An open data phase whose transfer is no longer
among the two most recent records gives ERROR, since the shift register cannot hold it
until the block's first edge. The port therefore knows whether a data phase is open
before the release, on any bus, and the power-up state of these flops is gone by the
ninth clk_fab edge.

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
access is started or repeated by it. The far domain's reset, seen in clk_fab, also sets
the bridge's abort hold, which keeps the far side in reset as after an abort until
clk_fab sees the far side's acknowledge and alive bits low. Their synchronizers into
clk_fab have no reset, so they show the far side, which clears at its own clock edges
after the near side, and an acknowledge from before the reset is never taken for a later
access. A fabric reset leaves the abort hold as it is. The bridge's held address, write
flag and data have no reset.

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
descriptor's index (or, with no next descriptor yet, while waiting for one), by a jump
of the read index where it lies 32 or more samples ahead (Playout buffer and sample
crossing).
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

While the carrier runs, its next descriptor is checked in the clk_dsp cycle in which
the descriptor's first sample is popped from the FIFO, before that sample is shifted
into the history. This is frame phase 4 when the sample is the first of two shifted in
that frame, and phase 5 otherwise. If the sample was popped before the fifth cycle
after the one in which the branch took the descriptor, the check is made in that fifth
cycle. The presentation error ``pterr = (dsp_time + OFFSET_PS) − desc.time`` is
measured as a signed 32-bit number of ps (saturated), with the DSP time of two cycles
before the check. If ``|pterr|`` is 1,000,000 ps or less, the measurement goes to the
rate loop. Otherwise the carrier stops its stream, leaves the sample in the FIFO and
returns to WAIT with this descriptor. The compare there skips it and increments
``late_skip_count`` if it is late, and waits for it if it is early.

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
| ``integ <= integ + ((KI * e) >>> 8)``, unless the step in force is clamped in the
  direction of e
| ``corr = ((KP * e) >>> 8) + integ``, clamped to [−256, +256] (units of 2^-16)
| ``step_now = STEP + corr``, clamped to at least 0 and at most 0x10080

The step in force is formed from the previous update's ``corr`` with the current
``STEP``. The integrator holds when e > 0 and that step is clamped high (the sum for
``corr`` above +256, or ``STEP + corr`` above 0x10080), or when e < 0 and it is
clamped low (the sum for ``corr`` below −256, or ``STEP + corr`` below 0). The hold
follows the sign of e whatever the signs of the gains.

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

Releases 1.0 to 1.2 used the outline of 3,067.20 x 1,776.60 um, derived from the
synthesis of run R5 with the 5.5% growth measured on its layout. The fine clock gates of
release 1.3 remove the hold logic of each gated bit and add a 30.8 um2 gate for each
group, so the cells of release 1.3 would fill about 50.8% of that L with the growth of
release 1.0, and 51.2% with the growth measured after the gates. Release 1.3's outline
is therefore derived again at 52% from the first gated synthesis. A first layout on the
outline that 5.5% gives, 3,031.20 x 1,753.92 um, came to 52.49% routed, 6.9% over the
synthesized cells with their scan twins, and the outline below is derived with 6.9%.

.. list-table::
   :header-rows: 1

   * - cell area from the LEF footprints
     - cells
     - area
   * - synthesized, commit ``1c9622c``
     - 75,642
     - 1,204,789 um2
   * - synthesized, each flop counted as its scan twin
     - 75,642
     - 1,383,761 um2
   * - routed on the first gated layout (52.49% of its L), fill left out
     -
     - about 1,478,700 um2, 6.9% more
   * - planned, with 6.9% growth
     -
     - 1,479,241 um2
   * - routed, run R18, fill left out
     - 86,707
     - 1,479,135 um2, 6.9% more

With the 0.847 mm2 of macros the planned cells come to 2.326 mm2, and at 52% the L needs
4.473 mm2. On the grid this gives the L below, at 52.05%. The routed layout of run R18
fills 52.05% of it, and 51.28% once placed.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - releases 1.0 to 1.2
   * - bounding box
     - 3,044.16 x 1,761.48 um (5,362,227 um2)
     - 3,067.20 x 1,776.60 um (5,449,188 um2)
   * - notch (south-east)
     - 1,014.72 x 880.74 um
     - 1,022.40 x 888.30 um
   * - L area
     - 4.469 mm2
     - 4.541 mm2
   * - utilization, routed
     - 52.05% (run R18)
     - 52%
   * - cell area density outside the macros
     - (0.52 x 4.469 − 0.847) / (4.469 − 0.847) = 41%
     - 41%
   * - south edge, north edge
     - 2,029.44 um, 3,044.16 um
     - 2,044.80 um, 3,067.20 um
   * - west edge between the playout buffers
     - 1,761.48 − 2 x 336.46 = 1,088.56 um
     - 1,103.68 um
   * - band between the coefficient and sine strips
     - 1,761.48 − 2 x 191.34 = 1,378.80 um
     - 1,393.92 um
   * - notch edge above the height of the south strip
     - 880.74 − 336.46 = 544.28 um
     - 551.84 um

The rest of the floorplan stays as in release 1.0. The box keeps its proportions and the
notch stays one third wide and half high. The SRAM strips lie on the same edges, the pins
on the same edges in the same order and on the same layers, and the spare cells on the
same grid. The pins' coordinates follow the new outline, and the chip's feed points lie
on the TopMetal1 straps of the new outline (Power grid). The flow settings fix the
outline as ``OUTLINE_SIZE``, and the floorplan script still prints the outline that the
current synthesis would give, for comparison. The specification's limits bound the
bounding box at 5,460,000 um2, which the box of 5,362,227 um2 meets.

Macros
------

The SRAMs lie as strips along the north and south edges with their pins toward the
middle of the block. The kit's SRAMs have their signal pins on Metal2 along one long
edge, so the south strip is mirrored about the x axis (MX) and the north strip is
placed unmirrored (R0). On the south edge, from the west corner, lie the playout
buffer, the coefficient SRAM and the sine SRAM of carrier 0. The north edge holds the
same for carrier 1. With 10 um gaps at the west end and between the macros, both
strips end about 1,658 um from the west edge, 372 um west of the notch (387 um on the
outline of releases 1.0 to 1.2).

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
     - 1,088.56 um, 5.67 um per pin
   * - north, over the arm above the notch (x = 2,029 to 3,044 um)
     - ``clk_ref``, ``rst_ref_n``, ``pps``
     - 3
     - 1,015 um
   * - notch edge (x = 2,029 um)
     - ``clk_dsp``, ``rst_dsp_n``, ``if_data[15:0]``
     - 18
     - 544.28 um above the height of the south strip

``clk_dsp`` is the second of the notch pins from the north, below ``rst_dsp_n``, on the
side of the root at the inner corner. The supply pins are the vertical TopMetal1 straps of the power grid.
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

The block has 134 fine clock gates (Power), 82 in clk_dsp, of which 54 sit behind the
carrier root gates, 48 in clk_fab and 4 in clk_ref. Each is a cell of the tree.
Placement puts it among the registers that it clocks, and the tree builder takes it as a
node, builds the branch below it and balances that branch with the free branches of the
same clock, which hold the registers that no gate clocks. An SRAM's clock pin joins only
a leaf that leads back to its own clock and never one behind a fine gate, because the
SRAM would then be clocked only while that gate's enable is high. A gate latches its
enable at the edge that reaches it, which at the slow corner of run R18 comes 0.38 to
0.94 ns before the edge at its registers, so an enable path has that much less time
than the data of the registers behind it. The clock check of run R18 reports each
domain over all its sinks and over its free sinks alone.

.. list-table:: Clock tree, run R18
   :header-rows: 1

   * - domain
     - sinks
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - clk_dsp, all sinks
     - 6,613
     - 1.867
     - 0.147
     - 0.814
     - 0.066
   * - clk_dsp, carrier 0 branch
     - 2,497
     - 1.867
     - 0.127
     - 0.814
     - 0.056
   * - clk_dsp, carrier 1 branch
     - 2,497
     - 1.848
     - 0.131
     - 0.811
     - 0.063
   * - clk_dsp, free sinks
     - 760
     - 1.814
     - 0.071
     - 0.778
     - 0.035
   * - clk_fab, all sinks
     - 5,473
     - 1.770
     - 0.114
     - 0.781
     - 0.071
   * - clk_fab, free sinks
     - 1,742
     - 1.770
     - 0.095
     - 0.769
     - 0.052
   * - clk_ref, all sinks
     - 250
     - 1.482
     - 0.015
     - 0.667
     - 0.020
   * - clk_ref, free sinks
     - 92
     - 1.474
     - 0.005
     - 0.654
     - 0.006

Every domain and branch stays within 2.7 ns of insertion and 0.6 ns of skew. Within any
one fine gate's branch the sinks lie within 0.054 ns of each other at the slow corner.

Release 1.4 times the three trees against one another in ``capture``. On the release 1.3
layout clk_ref's mean arrival at its registers was 0.385 ns ahead of clk_dsp's at the slow
corner, and every hold miss between them at that corner came from it (run R21). The tree step
therefore delays clk_ref to clk_dsp's mean arrival at both corners, with cells between the
``clk_ref`` port and its root buffer (``CTS_BALANCE_CLOCKS``), each tried in every master and
kept only where it brings both corners closer. clk_fab is left as the tree builder makes it. Its
tree bounds the hold of the fabric inputs against a source that changes 1 ns after the clock pin
edge, as the testbench's AXI4-Stream source and AHB-Lite master do, and a clk_fab delayed by
0.13 ns failed a timing-annotated clock stop on such an input (run R22). The misses that remain
between domains, most of them at the fast corner, where the 0.35 ns of uncertainty between clocks
exceeds a flop's clock-to-output, are repaired with delay cells (Crossings).

.. list-table:: Clock tree, run R22
   :header-rows: 1

   * - domain
     - sinks
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - clk_dsp, all sinks
     - 6,613
     - 1.889
     - 0.148
     - 0.815
     - 0.066
   * - clk_dsp, free sinks
     - 760
     - 1.829
     - 0.085
     - 0.796
     - 0.052
   * - clk_fab, all sinks
     - 5,473
     - 1.572
     - 0.153
     - 0.709
     - 0.104
   * - clk_fab, free sinks
     - 1,742
     - 1.572
     - 0.152
     - 0.678
     - 0.075
   * - clk_ref, all sinks
     - 250
     - 1.818
     - 0.021
     - 0.828
     - 0.020
   * - clk_ref, free sinks
     - 92
     - 1.808
     - 0.004
     - 0.815
     - 0.006

The sign-off command's mean arrivals in run R22 are 1.808, 1.463 and 1.755 ns (clk_dsp,
clk_fab, clk_ref) at the slow corner and 0.742, 0.621 and 0.774 ns at the fast corner.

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

In ``capture`` the same paths have setup and hold checks between the aligned scan clocks. Hold
between domains is repaired in a session that reads the capture constraints alone, after the
tree and the functional repair and again at the ECO stage. A delay cell goes on the first pin
ahead of a failing end that no path inside one domain passes, so the capturing domain's own
paths keep their timing. An end that would need more than 8 such pins, a FIFO word read through
a multiplexer tree whose selects are clk_dsp registers, takes the delay at its own pin. In run
R35 the repair adds 1,172 delay cells, 510 of them from clk_fab into clk_dsp alone. The worst
func setup slack through any of them is +1.775 ns at the slow corner by the flow's own timing, so
every crossing keeps its 8.0 ns bound.

Two exceptions to the rule that no hold cell goes on a path inside one domain are kept. Each
carrier's ``sample_staged`` and resampler ``history`` read one of 16 FIFO words through that
multiplexer tree, so 46 delay cells sit at the data pins of those registers in run R35 (35 of
them drive one bit of both), and the clk_dsp paths through the tree into them are slowed as
well. Delay on the 16 word pins ahead of the tree for every such end took utilization over the
L to 52.60%, over its bound of 52.5% (run R22). The first stage of each register bridge's far
clear synchronizer (``u_far_clear_sync``) takes the far domain's reset and the near side's
abort hold through one gate, so the 2 cells that delay the clk_fab path there (run R35) delay
the far reset into that stage as well. Both exceptions are accepted because a delay cell only
adds to hold, and setup through these cells keeps at least +1.775 ns in ``func`` at the slow
corner (run R35).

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
   * - scan ports (every mode), every port in shift and capture
     - clock of the chain, 40 ns in shift and capture; ``scan_en`` and ``test_mode`` against
       clk_fab
     - 25% of the period (10 ns in shift and capture), at least 0
     - 40 − 10 − 1.2 = 28.8 ns in one domain, 40 − 10 − 1.5 = 28.5 ns into another

In ``capture`` ``scan_en`` is timed from the clk_fab edge into every flop's scan enable, the
test enable of every clock gate and the SRAM enable logic of the three domains. ``make
check-scan-enable`` gives its arrival at the sinks of each domain against the mode's windows.

.. list-table:: ``scan_en`` in capture, run R22 (arrivals from the clk_fab edge with the external delay)
   :header-rows: 1

   * - domain
     - sinks
     - slow: earliest / latest
     - slow: setup / hold slack
     - fast: earliest / latest
     - fast: setup / hold slack
   * - clk_dsp
     - 6,609 flops, 84 gates, 4 SRAMs
     - 2.686 / 19.193 ns
     - +20.541 / +0.687 ns
     - 1.054 / 13.766 ns
     - +25.254 / +0.015 ns
   * - clk_fab
     - 5,471 flops, 47 gates, 2 SRAMs
     - 1.620 / 17.515 ns
     - +22.303 / +0.346 ns
     - 0.660 / 13.060 ns
     - +26.240 / +0.079 ns
   * - clk_ref
     - 250 flops, 4 gates
     - 2.964 / 17.703 ns
     - +22.058 / +1.019 ns
     - 1.160 / 13.074 ns
     - +26.020 / +0.091 ns

The ``if_data`` budget is measured from the clock pin, so it includes the clock
insertion to the output register (about 2.6 ns), the register's clock-to-output
delay (0.45 ns) and the path to the notch edge (about 0.9 ns), about 3.95 ns in all,
which leaves about 1.1 ns.

Power
=====

Target
------

Release 1.2 draws 89.4 mW on the workload (run R16), 53.2 mW of it in the registers and
19.7 mW in the clock network. At least 7,763 register bits have a load enable and are
clocked on every edge while they hold their value (run R16). Fine clock gates stop the
clock of 6,797 register bits in 134 groups. A gated register takes the same value in
every cycle as it would on the free-running clock, so the gates change neither the
latency of 31 cycles nor the ports, the resets or the behaviour at clock stops. The
function of ``ahb_regs``, ``reg_bridge``, ``clock_monitor``, ``dsp_timebase``,
``difi_parser``, ``scheduler``, ``playout_buffer`` and ``sample_crossing`` changed after
release 1.4. Outside these units every register, from the same register values and
inputs, takes its release 1.2 value in every cycle.

The target is at most 75 mW on the workload, the goal ``power_mw`` of the sign-off
configuration. Power is taken at the typical corner (1.2 V, 25 C) with the activity of
the bench's workload run, two 15 MS/s streams, from a simulation without cell delays, so
glitch power is left out.

Fine clock gates
----------------

Each group of registers with one load condition has one gate, the ``clock_gate`` wrapper
(``sg13g2_slgcp_1``) with ``scan_en`` on its test input, so that every gated register
is clocked in shift. The gate's enable is the group's load condition, kept as one
expression, and the registers lose their hold branch. Where
a register loaded in several branches, the enable is the OR of the branch conditions and
the block keeps its selection between their values. A synchronous clear is one of the
terms. Registers whose conditions differ are never in one group. A gate is named
``u_<group>_gate``, its enable ``<group>_load`` and its clock ``<group>_clk``. Registers
behind a carrier root gate are gated again where they qualify.

Saving of a group
-----------------

A group of b bits on a clock of rate f, whose enable is high on a fraction d of the
edges, saves

``b x (E_register + E_leaf) x f x (1 − d) − E_gate x f``

where E_register is the clock energy of a holding register, E_leaf the leaf clock
network per sink and E_gate the clock pin of the gate, which is clocked on every edge.
A carrier branch's rate is clk_dsp times the share of edges that its root gate passes on
the workload, 0.996 for carrier 0 and 0.731 for carrier 1. ``flow/gating_estimate.py``
applies the rule to each group.

.. list-table:: Energies of the estimate (typical corner)
   :header-rows: 1

   * - item
     - energy a clock cycle
     - source
   * - holding ``sg13g2_sdfrbpq_1`` as the power check charges it
     - 42.9 fJ
     - median over the holding registers of run R16
   * - the CLK pin table of ``sg13g2_sdfrbpq_1``
     - 21.9 fJ
     - typical Liberty, pin CLK without a condition
   * - ``sg13g2_slgcp_1`` CLK pin
     - 15.1 fJ
     - typical Liberty
   * - leaf clock network per sink
     - 8.3 fJ
     - the leaf buffers of run R16 (11.18 mW) over their sinks' clock rates

The power check charges a holding register twice the table of its CLK pin. The
difference matches the clock-related table of its Q pin, about 21 fJ, which the check
evidently charges on every edge whether Q changes or not. The design review's 21.5 fJ
(finding G-1) is the CLK pin table alone, which is why its result of 69 to 73 mW is
high.

Selection
---------

A group is gated when it has 8 bits or more and its enable is high on under half of the
edges of its clock on the workload. The following are never gated.

* Synchronizer and reset stages (``sync_bit``, ``reset_sync``, ``reset_handoff``,
  ``reset_region``)
* The clock monitor's beacons and sampling flops
* Registers that load on every cycle by design, which are the time bases' counters, the
  NCO phase accumulator, the CIC integrators and the summer
* The SRAMs

Registers with a reset value other than zero stay on the free-running clock. The bench
holds reset low from time zero, and the simulator applies such a reset only at a clock
edge, so behind a closed gate they would stay at zero. A register on a port path may be
gated, such as the software registers of the AHB register file, which load
``ahb_hwdata``. The parser's pipeline group, whose ``advance`` is high on 99.8% of
clk_fab edges (run R16), fails the rule and stays ungated.

The table write data of the resampler and of the NCO load whenever their carrier is in
hold. On the workload that is 53.2% of carrier 0's branch edges and 36.3% of carrier 1's,
so carrier 0's two groups are gated although they load on just over half of the edges.
The estimate still gives each of them 0.09 mW.

The estimate of run R16 chose 145 groups of 6,408 bits from the enable duty of release
1.2. The RTL gates 134 groups of 6,796 bits. Each carrier's resampler history, eight
groups there, takes one gate. The counters and software registers of the AHB register
file, which the duty count of run R16 did not see as enabled, take 21 gates, and its held
address phase one more. Five groups of that estimate stay ungated. They are
``ahb_hrdata``, ``bridge_addr``, ``bridge_timer`` and ``write_addr`` of the AHB register
file and the parser's ``write_carry``. The parser's sample count of each carrier's last
packet (11 bits) meets the rule but stays on the free-running clock as well. The routed
netlist of run R35 holds 6,774 registers behind the gates, 22 fewer than the RTL's bits,
because synthesis keeps 63 of the 74 bits of the reference hold group of the time
snapshot and 62 of the 73 bits of its reference copy.

Estimate and measurement
------------------------

Over the 133 gates of release 1.3, with the enable duty of its workload run, the
estimate saves 33.66 mW, so the 89.43 mW of release 1.2 would fall to 55.8 mW. Run R18
measures 55.10 mW on the gated layout, 34.34 mW less than run R16.

.. list-table:: Power on the workload by part (mW)
   :header-rows: 1

   * - part
     - release 1.2, run R16
     - release 1.3, run R18
     - saving measured
     - saving estimated
   * - clock network and gates
     - 19.71
     - 11.52
     - 8.19
     - 5.29 (leaf network 5.50, less 0.21 for the gates)
   * - registers
     - 53.15
     - 27.45
     - 25.71
     - 28.37
   * - combinational logic and buffers
     - 8.22
     - 7.78
     - 0.44
     - not estimated
   * - SRAMs
     - 8.35
     - 8.35
     - 0.00
     - none
   * - total
     - 89.43
     - 55.10
     - 34.34
     - 33.66

The registers save 2.7 mW less than the estimate and the clock network 2.9 mW more, so
the total is within 0.7 mW of it. Run R18 meets the goal of 75 mW with 19.9 mW to spare.

Gates by unit
-------------

Duty is the share of the edges of the gate's clock on which its enable is high in the
workload run of release 1.3 (run R17). The individual gates are listed in the
integration notes on resets and clocks, Fine clock gates.

.. list-table:: Fine clock gates by unit
   :header-rows: 1
   :widths: 16 6 24 7 30 17

   * - unit
     - gates
     - registers
     - bits
     - enable
     - duty
   * - parser, clk_fab
     - 9
     - pipeline stage 0 (beat word, keep and flags), header fields of beats 0 to 3
       with the carrier's last sample count at beat 1, last-beat flags, beat count,
       each carrier's last accepted time
     - 497
     - ``advance && accept`` for stage 0, ``advance && stage0_valid`` with the beat's
       flag for the header fields and last-beat flags, ``accept`` for the beat count,
       ``carrier_open[c] && advance && end4_carrier[c] && take_packet`` for the
       last accepted time
     - 0.062 (stage 0, beat count), under 0.001 (the rest)
   * - playout buffer, each carrier, clk_fab
     - 3
     - descriptor queue (675 bits), committed write index, read index and pending count
     - 702
     - ``queue_push``, ``commit``, ``read_now | jump_move``
     - under 0.001 (queue, write index), 0.030 (read index)
   * - sample crossing, each carrier
     - 4
     - FIFO storage (512 bits) and descriptor hold in clk_fab, commit index on both
       sides
     - 623
     - ``push``, ``desc_in_valid && desc_in_ready``, ``commit_request ==
       commit_taken_seen`` (clk_fab), ``commit_request_seen != commit_taken``
       (branch)
     - 0.060 (storage), under 0.001 (descriptor), 0.203 and 0.415 (commit send),
       0.167 (commit take)
   * - AHB register file, clk_fab
     - 22
     - 16 drop counters, 2 accepted counters, ``STREAM_ID`` of each carrier,
       ``CLASS_CODE``, held address phase
     - 400
     - a write to the register, and for a counter its event while below 0xFFFF
       (``count_load``), ``transfer`` for the address phase
     - under 0.001, not measured (address phase)
   * - register bridges, each of two
     - 3
     - held address, data and write flag, response data and error in clk_fab, read
       data held on the far side
     - 114
     - ``start && idle``, ``!abort_hold && busy && !abort && (ack_sync !=
       ack_seen)``, ``request_now == request_seen && waiting && far_ack``
     - DSP bridge 0.032, 0.032, 0.027; reference bridge under 0.001
   * - DSP register file, clk_dsp
     - 19
     - ``OFFSET``, ``STEP``, ``LOOP_KP``, ``LOOP_KI``, ``FILL_TARGET``, ``NCO_FREQ`` and
       ``GAIN`` of each carrier, ``TIME_INC_LO``, ``RX_LATENCY``, the latched
       picoseconds, read data, table request
     - 461
     - ``write_strobe`` with the register's hit and offset for the registers,
       ``ps_latch_load`` and ``rdata_load`` from the access decode, ``table_start``
     - 0.027 (read data), 0.025 (table request), under 0.001 (the rest)
   * - DSP time base, clk_dsp
     - 6
     - tick capture, target, pause offset, frequency integral, slew floor,
       ``STEP_COUNT``
     - 231
     - ``toggle_change``, ``stage2``, ``offset_clear || boundary1 || invalid1 ||
       pause1``, the tracking decision or ``freq_load``, ``slew_check && (slew_first
       || (error_coarse < slew_floor))``, ``step_event && (step_count != 16'hFFFF)``
     - 0.083, 0.083, 0.046, 0.037, under 0.001, under 0.001
   * - reference time base, clk_ref
     - 2
     - read data, ``REF_SEC_LOAD``
     - 64
     - ``req``, ``sec_write``
     - 0.001, under 0.001
   * - time snapshot
     - 4
     - fabric and reference copies held in clk_dsp, fabric copy in clk_fab, reference
       copy in clk_ref
     - 294
     - ``fab_count == 4'd15``, ``ref_ack_sync == ref_request``, ``(fab_settle ==
       2'd3) && (fab_toggle_sync != fab_toggle_last)``, ``ref_request_sync !=
       ref_ack``
     - 0.062, 0.029, 0.075, 0.333
   * - carrier branch, each carrier
     - 1
     - table read data
     - 32
     - ``table_pending[2]``
     - 0.013 and 0.017
   * - scheduler, each carrier
     - 7
     - pending descriptor (84 bits), read index, position, staged sample, time error,
       underflow and late skip counters
     - 192
     - ``take``, ``fifo_rd_en | jump_answer``, ``start_go || (state == RUNNING) &
       (frame_phase == 3'd1)``, ``stage_pop``, ``measure_go``, each counter's event
       while below 0xFFFF
     - 0.050 and 0.068 (read index, position), under 0.001 (the rest)
   * - resampler, each carrier
     - 3
     - history (256 bits), output sample, coefficient write data
     - 320
     - ``start || history_shift & history_double || history_shift``, ``frame_phase ==
       3'd0``, ``hold``
     - 0.050 and 0.068, 0.125, 0.532 and 0.363
   * - CIC, each carrier
     - 7
     - comb outputs d1 to d3 and the comb delays of y and d1 to d3
     - 248
     - ``y_valid``, ``comb_strobe_1`` and ``comb_strobe_2`` for the combs, ``start``
       or the stage's strobe (``y_valid``, ``comb_strobe_1`` to ``comb_strobe_3``) for
       the delays
     - 0.050 and 0.068
   * - rate loop, each carrier
     - 7
     - measurement (fill and time offset), error sum, error, gain product,
       proportional term, integrator, correction
     - 162
     - ``measured``, ``valid_fill``, ``valid_sum``, ``valid_error | valid_kp``,
       ``valid_kp``, ``valid_ki & ~integrator_hold``, ``valid_terms``
     - under 0.001
   * - NCO, each carrier
     - 1
     - sine write data
     - 32
     - ``hold``
     - 0.532 and 0.363

Where two duties are given for a carrier's unit, the first is carrier 0's.

Power grid
==========

The grid is the cells' Metal1 rails (0.44 um), horizontal Metal5 straps, which also
cross the SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps, which
are the block's supply pins. The chip connects the block where its TopMetal2 straps
cross the TopMetal1 straps, so static drop is judged with feed points at those
crossings and not over the whole TopMetal1 grid. The block is one level, so the limit
of 3% per rail (36 mV on VDD and 36 mV on VSS at 1.2 V) is its own.

Run R18 measures 55.1 mW on the workload (Power), which is 45.9 mA at 1.2 V, or 10.3 nA
per um2 over the L of 4.469 mm2. The TopMetal1 straps are 2.2 um wide, with one VDD and
one VSS strap every 75.6 um, so a strap collects 0.78 uA per um of its length and has
9.5 mΩ per um (0.021 Ω per square). A strap fed from one end only, which is the worst
case of a chip that crosses the block with a single TopMetal2 strap, drops i·r·L²/2 =
0.78 uA/um x 9.5 mΩ/um x (1,761 um)² / 2 = 11.5 mV, and 35 mV with every column loaded
at three times the average. The Metal1 rails and Metal5 straps between TopMetal1 straps
add under 0.1 mV. The drop therefore stays under the 36 mV limit for any TopMetal2 pitch
of the chip, with little to spare only in that last case.

The sign-off configuration feeds the block where TopMetal2 straps of each net every
100 um, VSS 50 um above VDD, cross the TopMetal1 straps of release 1.3's outline, at 594
points on VDD and 563 on VSS (603 and 571 on the outline of releases 1.0 to 1.2). There
run R18 measures a static drop of 0.601 mV (0.050%) on VDD and 0.570 mV (0.0475%) on
VSS.
