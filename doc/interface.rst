===================================
Sirtaki-DUC interface specification
===================================

Sirtaki-DUC takes DIFI signal data packets on a 64-bit AXI4-Stream port, plays each
carrier's samples out at their presentation time and drives one real 16-bit IF
sample per clk_dsp cycle. It is controlled through AHB-Lite registers. This document
gives everything that is seen at the ports and registers. Arithmetic, time base and
carrier sequencing are in the Sirtaki-DUC specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk_fab
     - packet data, two 32-bit DIFI words a beat
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk_fab
     - byte enables, see Beats and words
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_fab
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_fab
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_fab
     - beat taken when high with ``s_axis_tvalid``
   * - ``ahb_hsel``
     - in
     - 1
     - clk_fab
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - clk_fab
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - clk_fab
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_fab
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - clk_fab
     - transfer size, must be 3'b010
   * - ``ahb_hburst``
     - in
     - 3
     - clk_fab
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - clk_fab
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - clk_fab
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fab
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fab
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan, holds every reset off
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 1 during scan shift
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - scan chain outputs
   * - ``clk_ref``
     - in
     - 1
     -
     - station reference clock, 10 MHz
   * - ``rst_ref_n``
     - in
     - 1
     - async
     - reference reset, active low
   * - ``pps``
     - in
     - 1
     - clk_ref
     - pulse per second, rising edge marks the second
   * - ``clk_dsp``
     - in
     - 1
     -
     - converter clock, 120 MHz
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - DSP reset, active low
   * - ``if_data``
     - out
     - 16
     - clk_dsp
     - IF sample, two's complement, registered

In functional use ``test_mode`` and ``scan_en`` are 0. Port delays, pin edges and the
drive and load assumed at the ports are given in the Sirtaki-DUC specification,
Floorplan and Port budgets.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - port
     - while in reset
     - first use after the reset is released
   * - AXI4-Stream
     - ``s_axis_tready`` is 0 while ``rst_fab_n`` is asserted and until its
       synchronizer releases
     - the first cycle in which ``s_axis_tready`` is 1. The first beat taken is
       word 0 of a packet, so the rest of a packet cut by the reset is parsed as a
       packet of its own and is normally dropped as header.
   * - AHB-Lite, fabric registers
     - ``ahb_hreadyout`` is 0 from the fall of ``rst_fab_n`` to the next clk_fab
       edge. From that edge the response comes from flops that the reset does not
       hold. An IDLE or BUSY data phase, or none of this block, ends with OKAY and
       no wait state. A transfer taken while ``rst_fab_n`` is asserted, or one
       whose data phase the reset met, is held with wait states. If it cannot be
       served at the block's first edge below, it ends with ERROR during the
       reset and has no effect, except as ERROR cases give for a bridged access
       that had reached its far domain. The ERROR's first cycle follows the third
       clk_fab edge after its address phase, or the first edge of the reset if
       that is later. At power-on the outputs are not defined until the ninth
       clk_fab edge (integration notes, Resets).
     - any transfer. The block's first edge is the third rising edge of ``clk_fab``
       after ``rst_fab_n`` rises. A transfer taken at one of the three clk_fab
       edges before it, that is at the last edge while ``rst_fab_n`` is asserted
       or at the two edges after it rises, is held with wait states and completes
       at that edge. No data phase is held at the release otherwise, so an IDLE
       data phase ends with OKAY and no wait state at every edge, also where
       ``ahb_hready`` is this block's own ``ahb_hreadyout``.
   * - AHB-Lite, clk_dsp and clk_ref registers
     - a transfer ends with ERROR at once while the domain is in reset
       (``STATUS.dsp_in_reset`` or ``STATUS.ref_in_reset`` is 1)
     - the first transfer after the domain's bridge has left reset. The status bit
       clears two clk_fab edges after the pin rises, before the far side of the
       bridge has released, so a transfer still ends with ERROR at once for about
       0.1 us (clk_dsp registers) or 0.5 us (clk_ref registers) after the release of
       the domain's own reset. After ``rst_fab_n`` the refusal lasts until the
       domain has taken the reset and released it, about 0.1 us or 0.6 us (see
       ERROR cases). Such a refusal has no effect, and the transfer is retried.
       ``STATUS.ref_running`` reads 0 from the first clk_fab edge of a
       ``rst_ref_n`` pulse until the first beacon change after its release, about
       0.3 us after the pin rises, and clk_ref transfers end with ERROR at once
       until it reads 1. The pulse is not reported as a clk_ref stop.
   * - ``if_data``
     - 0 while ``rst_dsp_n`` is asserted and until carriers start again, and from
       two cycles after ``rst_fab_n`` is seen in clk_dsp. ``rst_dsp_n`` clears the
       output register through its reset synchronizer and the reset tree, so the
       clear lags the pin. With the layout's delays ``if_data`` was not yet 0 at
       the first falling clk_dsp edge after the pin fell, 3.6 ns after it, at
       either corner, and at the fast corner that sample had some bits already
       cleared (run R11). The sample presented in the clk_dsp cycle in which
       ``rst_dsp_n`` falls is therefore invalid.
     -
   * - ``pps``
     - ignored while ``rst_ref_n`` is asserted
     - the first rising edge after release

DIFI packets
============

Beats and words
---------------

The port takes one beat per clk_fab cycle when ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. DIFI words are 32 bits. Word 2k of a packet is
``tdata[31:0]`` of beat k and word 2k+1 is ``tdata[63:32]``. Each word is the
32-bit VITA word with bit 31 the most significant bit of its first byte on the wire,
since the packet engine orders the bytes. ``s_axis_tkeep`` is 8'hFF on every beat
but the last, and a beat with 8'hFF carries two words. On the last beat it is 8'hFF
for an even number of words and 8'h0F (one word) for an odd number. Any other
``tkeep`` on any beat drops the packet as size.

.. list-table::
   :header-rows: 1

   * - beat
     - ``tdata[31:0]``
     - ``tdata[63:32]``
   * - 0
     - word 0, header
     - word 1, stream ID
   * - 1
     - word 2, class ID word 1
     - word 3, class ID word 2
   * - 2
     - word 4, integer timestamp
     - word 5, fractional timestamp, high
   * - 3
     - word 6, fractional timestamp, low
     - word 7, payload sample 0
   * - k (k ≥ 4)
     - word 2k, payload sample 2k − 7
     - word 2k+1, payload sample 2k − 6

Packet fields
-------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - required value
   * - 0
     - [31:28]
     - packet type
     - 4'b0001
   * - 0
     - [27]
     - class ID present (C)
     - 1
   * - 0
     - [26:24]
     - indicators
     - ignored
   * - 0
     - [23:22]
     - TSI
     - 2'b01 (UTC)
   * - 0
     - [21:20]
     - TSF
     - 2'b10 (real-time picoseconds)
   * - 0
     - [19:16]
     - packet count
     - per carrier, see Drop rules
   * - 0
     - [15:0]
     - packet size in words, header included
     - 8 to 2,048
   * - 1
     - [31:0]
     - stream ID
     - selects the carrier
   * - 2
     - [23:0]
     - OUI
     - 24'h6A621E, bits [31:24] ignored
   * - 3
     - [31:0]
     - class ID word 2
     - equal to ``CLASS_CODE``
   * - 4
     - [31:0]
     - integer timestamp
     - seconds
   * - 5, 6
     - 64 bits, word 5 high
     - fractional timestamp
     - picoseconds, below 10^12
   * - 7 to size − 1
     - [31:16], [15:0]
     - payload samples
     - I and Q, two's complement

A packet carries n = size − 7 samples, from 1 to 2,041. The presentation time of its
first sample is ``{word 4, {word 5, word 6}[39:0]}`` in the time format of the
Sirtaki-DUC specification, Formats, and sample k is presented k sample periods later.

Carrier selection
-----------------

Word 1 is compared with the ``STREAM_ID`` register of every carrier, whether the
carrier is open or not. An open carrier that matches receives the packet, carrier 0
first if both match. Otherwise a carrier that matches but is not open (stopped, or
not yet released after a start) takes the packet as a drop counted in its
``DROP_STOPPED``, again carrier 0 first. A packet that matches no carrier is counted
in ``DROP_STREAM``.

Drop rules
----------

A packet is dropped for the first of the causes below that applies, and counts in
exactly one counter. A dropped packet is still taken beat by beat up to its
``tlast`` and leaves nothing in the buffer. An accepted packet counts in
``ACCEPTED``.

.. list-table::
   :header-rows: 1

   * - priority
     - cause
     - counter
     - condition
   * - 1
     - header
     - ``DROP_HEADER``
     - packet type, C, TSI or TSF wrong
   * - 2
     - stream
     - ``DROP_STREAM``
     - stream ID matches no carrier
   * - 3
     - stopped
     - ``DROP_STOPPED`` of the carrier
     - the carrier is not open when word 1 is taken, or closes before the packet
       is decided, five clk_fab cycles after its last beat
   * - 4
     - class
     - ``DROP_CLASS``
     - OUI or class ID word 2 wrong
   * - 5
     - sequence
     - ``DROP_SEQUENCE``
     - packet count differs from the expected count
   * - 6
     - size
     - ``DROP_SIZE``
     - size field outside 8 to 2,048, ``tlast`` not on word size − 1, or a
       ``tkeep`` other than the rule in Beats and words
   * - 7
     - late
     - ``DROP_LATE``
     - fractional timestamp of 10^12 or more, or presentation time earlier than the
       DSP time snapshot plus ``LATE_GUARD``
   * - 8
     - overflow
     - ``DROP_OVERFLOW``
     - n exceeds the carrier's free buffer space
   * - 9
     - queue
     - ``DROP_QUEUE``
     - a gap packet finds the descriptor queue full

A packet of fewer than eight words is never accepted. It counts in one drop counter,
but which one is not defined, since the words that the checks read are missing.

The packet count is checked per carrier. The first packet after the carrier opens
passes with any count. Every packet that reaches the sequence check (one not dropped
as header, stream, stopped or class) sets the expected count to its own count plus 1
(mod 16), whether it is then accepted or dropped. A packet whose count differs from
the expected count is dropped as sequence.

A fractional timestamp of 10^12 or more is always late. The comparison with the
DSP time is made only while the fabric's snapshot of the DSP time is valid, with the
snapshot of the cycle in which the packet's last beat is taken. Without a valid
snapshot no packet is late by time. The snapshot is at most 32 clk_dsp cycles old,
and ``LATE_GUARD`` covers that age. While clk_dsp is stopped it is not refreshed and
keeps its last value. It is invalid during ``rst_dsp_n`` and after a clk_dsp restart
until the DSP time has stepped again (Sirtaki-DUC specification, Time snapshots).

The overflow check compares n with the free space (2,048 samples less ``FILL``) in
the third clk_fab cycle after beat 3 (words 6 and 7) is taken, when the payload
write starts.

A packet is a gap packet if it is the first accepted packet since its carrier opened,
if any packet of that carrier was dropped since its last accepted packet, or if its
presentation time differs from the last accepted presentation time plus the last n
times ``SAMPLE_PERIOD`` ps by more than ``SAMPLE_PERIOD`` / 2 ps (rounded down). Any
other packet is contiguous. A gap packet needs a descriptor, and is dropped as queue
when the eight-entry queue is full. A contiguous packet pushes a descriptor only while
at least two entries are free, and is otherwise accepted without one, its samples
following the previous packet's. The queue's free count is taken when the packet is
decided, five clk_fab cycles after its last beat.

Acceptance and flow control
---------------------------

An accepted packet's samples are committed to the carrier's buffer after its last
beat, at consecutive buffer indices from the carrier's committed write index, and its
descriptor (presentation time and the index of its first sample) is pushed at the
same time. ``FILL`` then grows by n.

``s_axis_tready`` is 1 outside reset, except for single cycles in which the buffer of
the carrier being written claims its SRAM for a read. While samples flow, that
happens at most once in twelve cycles. A sample FIFO that refills from empty to its
low-water mark of eight entries takes at most four such cycles. Dropped packets are
taken at the same rate.

Registers
=========

Bus rules
---------

A transfer starts when ``ahb_hsel`` and ``ahb_hready`` are 1 and ``ahb_htrans`` is
NONSEQ or SEQ. ``ahb_hready`` must be the bus's HREADY, which is this block's own
``ahb_hreadyout`` while a data phase of this block is open, because the port follows its
data phase through it while ``rst_fab_n`` is asserted. IDLE and BUSY transfers get OKAY with no wait state. Only 32-bit word
accesses are served. Every access is a single word, and ``ahb_hburst`` and
``ahb_hprot`` are not used. Fabric registers answer with no wait state. Registers in
the clk_dsp and clk_ref domains are reached through a bridge and answer after wait
states (``ahb_hreadyout`` 0, ``ahb_hresp`` 0). An ERROR is the standard two-cycle
response, ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1 and then both 1. ``ahb_hrdata`` is
not defined in an ERROR response.

Unused bits read 0 and ignore writes. Writes to read-only registers are ignored and
get OKAY. A write of any value to a counter marked RC clears it. Every RC counter is
16 bits and stops at 0xFFFF.

Fabric registers
----------------

Global registers lie at 0x000 to 0x0FF. Carrier c has its registers at 0x100 +
0x40·c, shown below for carrier 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5D0C_0002
     - [31:8] 0x5D0C00, [7:0] number of carriers
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] dsp_running, [1] ref_running, [2] dsp_in_reset, [3] ref_in_reset,
       [4] dsp_time_valid, [5] ref_time_valid
   * - 0x008
     - ``CLASS_CODE``
     - RW
     - 0
     - [31:0] expected class ID word 2
   * - 0x00C
     - ``LATE_GUARD``
     - RW
     - 1,000,000
     - [31:0] guard of the late check, unsigned ps (up to about 4.29 ms)
   * - 0x010
     - ``DROP_STREAM``
     - RC
     - 0
     - [15:0] packets dropped as stream
   * - 0x014
     - ``DROP_HEADER``
     - RC
     - 0
     - [15:0] packets dropped as header
   * - 0x100
     - ``CARRIER_CTRL``
     - RW
     - 0
     - [1:0] requested state, 0 stopped, 1 hold, 2 run, 3 stopped with the fabric
       side closing late (see Requests that meet)
   * - 0x104
     - ``CARRIER_STATUS``
     - RO
     - 0
     - [1:0] state taken by the carrier control (0 stopped, 1 hold, 2 run),
       [2] open
   * - 0x108
     - ``STREAM_ID``
     - RW
     - 0
     - [31:0] stream ID of the carrier
   * - 0x10C
     - ``SAMPLE_PERIOD``
     - RW
     - 66,667
     - [19:0] sample period, ps
   * - 0x110
     - ``FILL``
     - RO
     - 0
     - [12:0] samples in the buffer, fabric side (0 to 2,048)
   * - 0x114
     - ``ACCEPTED``
     - RC
     - 0
     - [15:0] accepted packets
   * - 0x118
     - ``DROP_SEQUENCE``
     - RC
     - 0
     - [15:0]
   * - 0x11C
     - ``DROP_SIZE``
     - RC
     - 0
     - [15:0]
   * - 0x120
     - ``DROP_LATE``
     - RC
     - 0
     - [15:0]
   * - 0x124
     - ``DROP_QUEUE``
     - RC
     - 0
     - [15:0]
   * - 0x128
     - ``DROP_OVERFLOW``
     - RC
     - 0
     - [15:0]
   * - 0x12C
     - ``DROP_CLASS``
     - RC
     - 0
     - [15:0]
   * - 0x130
     - ``DROP_STOPPED``
     - RC
     - 0
     - [15:0]

``STATUS.dsp_running`` and ``STATUS.ref_running`` come from the clock monitor, which
reports a clock stopped after 16 (clk_dsp) or 32 (clk_ref) clk_fab cycles without a
beacon change. The in-reset bits are the domain's reset seen through a synchronizer
in clk_fab. ``CARRIER_STATUS`` follows the carrier control through synchronizers, a
few clk_fab cycles late. ``open`` is 1 while the branch is out of reset and unmasked
and ``CARRIER_CTRL`` is not 0. The state and ``open`` pass through separate
synchronizers, so while a start or stop sequence runs a read can show one of them
changed and not the other, for example 0x4 (stopped and open) during a start. The
state field is taken only when two samples agree, so it never shows a value between
two states.

DSP registers
-------------

These registers are in clk_dsp. They return to their reset values with
``rst_fab_n``, all at one clk_dsp edge, once the reset has reached clk_dsp (see ERROR
cases), and keep their values through ``rst_dsp_n`` alone. ``DSP_STATUS``, ``DSP_SEC``,
``FREQ_CORR``, ``FREQ_LOAD`` and ``STEP_COUNT`` show the DSP time base, and
``RATE_STATUS``, ``UNDERFLOW`` and ``LATE_SKIP`` the carrier branch, which is held in
reset while its carrier is stopped, so these follow the resets of those units. Global
registers lie at 0x200 to 0x2FF and the time base loads at 0x800 to 0x8FF. Carrier c
has its registers at 0x400 + 0x100·c, shown below for carrier 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x200
     - ``TIME_INC_LO``
     - RW
     - 0x08D5_5555
     - [31:0] time increment bits [31:0], 2^-20 ps
   * - 0x204
     - ``TIME_INC_HI``
     - RW
     - 0x2
     - [1:0] time increment bits [33:32]
   * - 0x208
     - ``RX_LATENCY``
     - RW
     - 20,833
     - [31:0] mean receive latency of the reference ticks, ps
   * - 0x20C
     - ``DSP_STATUS``
     - RO, W1C
     -
     - [0] DSP time valid, [1] holdover, [2] slewing, [8] stepped, [9] slewed,
       [10] holdover_entered, [11] ref_pause. Bits [11:8] are sticky (see below).
   * - 0x210
     - ``DSP_SEC``
     - RO
     -
     - [31:0] DSP time seconds. A read latches the picoseconds of the same instant
       into ``DSP_PS_HI`` and ``DSP_PS_LO``.
   * - 0x214
     - ``DSP_PS_HI``
     - RO
     - 0
     - [7:0] latched picoseconds bits [39:32]
   * - 0x218
     - ``DSP_PS_LO``
     - RO
     - 0
     - [31:0] latched picoseconds bits [31:0]
   * - 0x21C
     - ``FREQ_CORR``
     - RO
     - 0
     - [31:0] frequency integral, signed, 2^-20 ps per cycle
   * - 0x400
     - ``OFFSET``
     - RW
     - 374,985
     - [31:0] compare offset, unsigned ps (up to about 4.29 ms)
   * - 0x404
     - ``STEP``
     - RW
     - 0x10000
     - [16:0] nominal resampler step, 1.16
   * - 0x408
     - ``LOOP_KP``
     - RW
     - 0
     - [15:0] proportional gain of the rate loop, signed, 2^-8 step units per unit
       of error
   * - 0x40C
     - ``LOOP_KI``
     - RW
     - 0
     - [15:0] integral gain of the rate loop, signed, 2^-8 step units per unit of
       error and descriptor
   * - 0x410
     - ``FILL_TARGET``
     - RW
     - 1,024
     - [11:0] fill target of the rate loop, samples
   * - 0x414
     - ``NCO_FREQ``
     - RW
     - 0
     - [31:0] NCO phase increment per clk_dsp cycle, 2^-32 turns
   * - 0x418
     - ``GAIN``
     - RW
     - 0x4000
     - [15:0] carrier gain at the summer, signed Q2.14
   * - 0x41C
     - ``RATE_STATUS``
     - RO
     - 0x0001_0000
     - [16:0] step in use (0 to 0x10080), [31] active
   * - 0x420
     - ``UNDERFLOW``
     - RO
     - 0
     - [15:0] underflows since the branch reset, stops at 0xFFFF
   * - 0x424
     - ``LATE_SKIP``
     - RO
     - 0
     - [15:0] late skips since the branch reset, stops at 0xFFFF
   * - 0x800
     - ``FREQ_LOAD``
     - RW
     - 0
     - [31:0] read: the frequency integral, as ``FREQ_CORR``. Write: loads the
       integral with the written signed value, clamped to ±2^24, in the time base's
       next cycle.
   * - 0x804
     - ``STEP_COUNT``
     - RO
     - 0
     - [15:0] steps of the DSP time since ``rst_dsp_n``, stops at 0xFFFF
   * - 0x4000 + 4·a
     - ``COEF[a]``, a < 512
     - RW in hold
     -
     - [31:16] coefficient, [15:0] difference to the next phase
   * - 0x4800 + 4·a
     - ``SINE[a]``, a < 512
     - RW in hold
     -
     - [31:16] sine, [15:0] cosine

The tables of carrier c lie at 0x4000 + 0x2000·c (coefficients) and 0x4800 + 0x2000·c
(sine). Their contents are not reset, and are kept through every clock stop and every
reset while the supply is on. The two halves of the time increment are not written
together, so between the two writes the increment holds one new and one old half.

The sticky bits of ``DSP_STATUS`` are set by their events: [8] when the DSP time is
loaded from a tick, [9] when a holdover-return slew starts, [10] when holdover is
entered and [11] when a long tick interval shows a clk_ref pause. A write clears each
bit written as 1 and leaves each bit written as 0, and bits [2:0] ignore writes. An
event in the cycle of a clearing write leaves its bit set. ``rst_dsp_n`` clears the
bits, so the first step after it sets bit 8. ``FREQ_LOAD`` is written after
``rst_dsp_n`` with a value read before it, so that the learnt rate is not lost.

Each carrier's rate loop (Sirtaki-DUC specification, Rate loop) adds a correction of
at most ±256 step units (2^-16) to ``STEP`` at each descriptor check and clamps the
step in use to 0 to 0x10080, 1,953 ppm above a step of 1.0. Release 1.1 clamped it at
0x10040. The error counts one unit per sample of fill against ``FILL_TARGET`` and per
65.536 ns of presentation error. With a 15 MS/s source (``STEP`` 0x10000) in packets of
128 samples, streams keep within the descriptor check with clk_dsp from 0 to 1,000 ppm
slow, from a start with the integrator cleared and through a holdover-return slew of up
to 30 ms, for ``LOOP_KP`` from 0x3000 to 0x7FFF with ``LOOP_KI`` from 0x10 to 0x800. The
values 0x4000 and 0x100 are recommended. This holds while ``FILL_TARGET`` is within 12
samples of the fill at a descriptor check, which is the number of samples committed
ahead of the descriptor's presentation time less one, and while no commit comes within
a slew's travel of a check (Sirtaki-DUC specification, Holdover return). At the reset
values the loop is off and the step in use is ``STEP``, clamped. ``LOOP_KP`` 0x100 with ``LOOP_KI`` 0x10 does not hold
1,000 ppm slow with the fill 12 samples under its target.

Reference registers
-------------------

These registers are in clk_ref and return to their reset values with ``rst_ref_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x300
     - ``REF_SEC_LOAD``
     - RW
     - 0
     - [31:0] the second that the next PPS starts, which that PPS takes as the
       reference seconds. A write sets the load pending, and a read returns the
       last value written.
   * - 0x304
     - ``REF_TICK_LOAD``
     - WO
     -
     - [23:0] tick count, 100 ns units, loaded in the next clk_ref cycle. Reads 0.
   * - 0x308
     - ``REF_STATUS``
     - RO
     - 0x4
     - [0] reference valid, [1] seconds load pending, [2] load cancelled
   * - 0x30C
     - ``REF_SEC``
     - RO
     - 0
     - [31:0] reference seconds

``REF_STATUS.load_cancelled`` is set by ``rst_ref_n``, which cancels any pending
load, and when a clk_ref stop report finds a load pending, which it cancels. A write
of ``REF_SEC_LOAD`` clears it.

Every address not listed, and every table or carrier address of a carrier that the
block does not have, is unmapped. This includes 0x220 and every word of 0x808 to
0x8FF.

Table access
------------

A table word is read or written over the bus only while its carrier is in hold, with
``CARRIER_STATUS`` showing state 1 and ``open`` 1. The coefficient and sine SRAMs are
read in every cycle of run, and a stopped carrier's SRAM clock is gated, so in those
states a table access ends with ERROR at once. The fabric side refuses the access
when ``CARRIER_CTRL`` does not request hold. On the DSP side the access ends with
ERROR after the bridge's wait states while the carrier control there still sees run.
Once it sees hold, the access goes to the branch. A branch that the start sequence
has not yet released gives no acknowledge, and the access ends with ERROR after a
timeout in clk_dsp, still within the bridge's wait states. A branch released in the
last cycles of the start sequence serves the access before ``CARRIER_STATUS`` shows
hold. A table write that ends with OKAY is read back unchanged in hold, and is kept
when the carrier later runs or stops and through clock stops and resets.

ERROR cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - ``ahb_hsize`` not 3'b010, or ``ahb_haddr[1:0]`` not 0
     - ERROR at once
   * - unmapped address
     - ERROR, at once or after the far side answers
   * - table access while ``CARRIER_CTRL`` does not request hold
     - ERROR at once
   * - table access while the DSP side still sees run, or before the start
       sequence has released the branch
     - ERROR after wait states
   * - transfer taken while ``rst_fab_n`` is asserted, or whose data phase
       ``rst_fab_n`` met, that cannot be served at the block's first edge after
       the release (see Ports during reset)
     - ERROR after wait states, given during the reset, its first cycle after the
       third clk_fab edge after the address phase or the first edge of the reset
   * - bridged access while its domain is in reset (``STATUS`` bit 2 or 3)
     - ERROR at once, or after one wait state for a transfer at the first clk_fab
       edge after the bit sets
   * - bridged access after ``rst_fab_n`` before its domain has taken the reset and
       acknowledged it
     - ERROR at once
   * - bridged access while its clock is reported stopped (``STATUS`` bit 0 or 1)
     - ERROR at once
   * - bridged access while its bridge is still recovering from an earlier ERROR,
       or has not yet left reset (see Ports during reset)
     - ERROR at once
   * - bridged access whose domain stops or enters reset during the access
     - ERROR one clk_fab cycle after the monitor or the reset synchronizer reports
       it, unless the access completed first
   * - bridged access not acknowledged within 64 clk_fab cycles (clk_dsp) or 256
       clk_fab cycles (clk_ref), counted from its address phase
     - ERROR at the end of that count

An access refused at once has no effect in any domain and leaves both bridges as they
are. Only a bridged access that was started into its far domain and ends with ERROR
resets that bridge on both sides. The far side takes the abort through two flops and
clears at edges of its own clock. The bridge refuses new accesses until both sides
have released, which takes a few cycles of each clock once the far clock runs. The
register or table word targeted by a write that ended with ERROR holds either its old
value or that write's data, never the data of another access. This holds as well for a
write that meets ``rst_fab_n`` or ``rst_dsp_n`` at any moment, so every other table
word is unchanged. A read that ended with ERROR has no effect, except that a read of
``DSP_SEC`` may have latched the picoseconds. A bridged access that meets a reset of
its far domain at any moment ends with OKAY only when it was made, a read with the
register's value, and otherwise ends with ERROR in two cycles.

``rst_fab_n`` is handed to clk_dsp and to clk_ref as a request that the fabric side
holds until that domain has applied the reset and acknowledged it. Until the
handshake is complete, every access through the bridge into that domain ends with
ERROR at once. With the far clock running this lasts until about 0.1 us (clk_dsp)
or 0.6 us (clk_ref) after the release, and the first access then completes after its
own wait states, about 0.2 us or 1.1 to 1.4 us after the release. A ``rst_fab_n``
that comes while the far clock is
stopped is applied when the clock returns, so the DSP registers take their reset
values then, and the bridge answers with ERROR until they have.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - counter event and a clearing write in the same cycle
     - the clear wins and the event is lost
   * - ``DSP_STATUS`` sticky event and a write of 1 to its bit in the same cycle
     - the bit stays set
   * - ``FREQ_LOAD`` write and a tracking update of the integral in the same cycle
     - the written value is loaded and the update is lost
   * - parser write and buffer prefetch read on one carrier's SRAM
     - the write wins, unless the sample FIFO is below its low-water mark of eight
       entries, in which case the read wins and ``s_axis_tready`` is 0 for that
       cycle. The other carrier's buffer is not affected.
   * - descriptor push by the parser and descriptor taken by the branch in one cycle
     - both happen. A descriptor taken in the cycle in which a packet is decided may
       or may not count as free for that packet (order free).
   * - packet in flight and a write of 0 to its carrier's ``CARRIER_CTRL``
     - the carrier closes in that cycle and the packet is dropped as stopped
   * - packet in flight and a write of 3 to its carrier's ``CARRIER_CTRL``
     - the fabric side closes only when the stop has reached clk_dsp and come back,
       about 0.1 us later. A packet decided in between is accepted and then flushed
       with the buffer.
   * - packet in flight and ``rst_dsp_n``, or a branch reset of its carrier
     - the fabric side closes the carrier and clears its buffer at the clk_fab edge
       after the reset asserts. A packet decided at that edge is accepted and then
       flushed with the buffer. Each packet counts once, and the other carrier's
       packets and samples are not affected.
   * - packet in flight and a write of ``CLASS_CODE``, ``LATE_GUARD``,
       ``STREAM_ID`` or ``SAMPLE_PERIOD``
     - the packet is judged with the old or the new value (order free). Later
       packets use the new value.
   * - ``FILL`` read and a commit or prefetch in the same cycle
     - the value before or after the change (order free)
   * - table access and a running or stopped carrier
     - ERROR at once, no SRAM access, the running carrier's samples unchanged
   * - ``CARRIER_CTRL`` written while the carrier's start or stop sequence runs
     - a stop that reaches clk_dsp during a start sequence ends it at once, and the
       carrier never opens. A start during a stop sequence is taken once the stop
       sequence has finished. A change between hold and run applies at once.
   * - ``CARRIER_CTRL`` written from hold to run
     - the carrier may start from its next frame-phase-0 compare
   * - bridged write of a DSP register that a running carrier uses
     - the new value applies from a cycle between the far-side write and the OKAY.
       The sample at which it applies is not defined.
   * - bridge timeout and a late acknowledge
     - the access ends with ERROR. The late acknowledge is discarded by the bridge
       reset and never completes a later access. A write target holds its old value
       or that write's data.
   * - bridged access and a clock stop or reset of its far domain
     - ERROR, with the write outcome above. The next access after the domain
       returns and the bridge is idle completes with its own address and data.
   * - ``rst_fab_n`` and a clk_dsp or clk_ref stop
     - the reset is applied in the stopped domain when its clock returns, and the
       bridge into that domain answers ERROR until then
   * - ``REF_TICK_LOAD`` write and a PPS edge in the same clk_ref cycle
     - the tick count is 0 or the loaded value (order free). Where it is 0, the
       seconds advance on the count as it stood before the load.
   * - ``REF_SEC_LOAD`` write and a PPS edge in the same clk_ref cycle
     - the load applies at this PPS or stays pending for the next one (order free)
   * - ``REF_SEC_LOAD`` write and a clk_ref stop
     - a load written before the stop report is taken in clk_ref is cancelled, and
       ``REF_STATUS`` shows it cancelled. A write that the report ends with ERROR
       after wait states can still be taken in clk_ref at the edge that takes the
       report or later, and its load then stays pending with the written value.
       Software that writes the load again after the ERROR is not affected.
   * - pending seconds load at a PPS while the reference is already valid
     - the seconds are loaded and the pending flag clears
   * - ``DSP_SEC`` read while the DSP time advances
     - seconds and latched picoseconds belong to one clk_dsp cycle
   * - PPS edge and the reference's own DSP time snapshot updating
     - the snapshot is held until clk_ref has captured it, so the seconds come from
       one whole snapshot
   * - two bus accesses
     - AHB-Lite has one access at a time, so requests never meet inside a bridge
