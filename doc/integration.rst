====================================
Integration notes: resets and clocks
====================================

Sirtaki-DUC has three clock domains, each with its own reset pin, and any of them
may stop while the others run. clk_fab (100 MHz) carries the AXI4-Stream and
AHB-Lite ports, clk_dsp (120 MHz, from the converter clock) carries the IF output,
and clk_ref (10 MHz, from the station reference) carries ``pps``. The three clocks
are asynchronous to each other. Inside clk_dsp each carrier has its own branch
behind a root clock gate, which software stops and starts through
``CARRIER_CTRL``. The cycle-level rules are in the Sirtaki-DUC specification,
Carrier states and Clock and reset scheme, and the register behaviour in the
Sirtaki-DUC interface specification.

Resets
======

Each reset pin is active low and may be asserted at any time, with or without its
clock. It clears its domain at once and is released through a two-flop reset
synchronizer in its own clock, so a reset released while its clock is stopped ends
when the clock returns. In clk_dsp the synchronizer feeds regional reset flops, one
region for the shared DSP logic and one for each carrier branch. Each region is two
flops in series, both cleared by the raw pin, and releases two clk_dsp edges after
the synchronizer. A branch region releases only while its carrier control also sets
``branch_run``, so a stopping carrier enters reset synchronously, and ``rst_dsp_n``
resets every branch at once.

At power-on ``rst_fab_n`` must be held low for at least the first eight clk_fab
edges. The AHB port answers the bus from flops without reset while ``rst_fab_n`` is
asserted, so ``ahb_hreadyout`` and ``ahb_hresp`` are not defined before the ninth
clk_fab edge and can show a start value, an ERROR included, until then.

``rst_dsp_n`` and ``rst_ref_n`` reach every other domain through a reset synchronizer
in that domain's clock, which asserts at once and releases in that clock. Sample
crossings are reset from both of their sides in this way. ``rst_fab_n`` reaches clk_dsp
and clk_ref through a reset handoff instead. The fabric side holds a reset request
for each of them until that domain has applied the reset at an edge of its own clock
and acknowledged it, and the bridge into that domain answers ERROR until the
handshake is complete. A ``rst_fab_n`` that comes while clk_dsp or clk_ref is stopped
is therefore applied when that clock returns. The far side of each register bridge
takes its clear through two flops in the far clock and changes only at the far
clock's edges, two edges after the times below.

.. list-table:: Release after the pin rises
   :header-rows: 1

   * - pin
     - own domain
     - other domains
   * - ``rst_fab_n``
     - Fabric logic after two clk_fab edges. A transfer held through the release
       completes at the third.
     - The handoff's request falls about five clk_fab cycles after the pin, and each
       far domain releases three edges of its clock later: the DSP registers, the
       summer mask, the carrier controls and the DSP bridge in clk_dsp, the
       reference bridge in clk_ref. Accesses are answered from about 0.1 us (DSP)
       and 0.6 us (reference) after the pin. The branches and the read sides of
       their sample crossings stay in reset until each carrier's start sequence.
   * - ``rst_dsp_n``
     - Synchronizer after two clk_dsp edges, the shared region two edges later. A
       branch whose carrier is requested in hold or run is released by the start
       sequence, about ten clk_dsp cycles after the shared region.
     - ``STATUS.dsp_in_reset`` and the fabric's copy of the DSP time after two
       clk_fab edges, the DSP bridge after three. The reference's copy of the DSP
       time after two clk_ref edges. The fabric side of each carrier follows its
       branch reset through a synchronizer in clk_fab, and its parser and buffer
       one clk_fab edge later.
   * - ``rst_ref_n``
     - Reference logic and the reference's copy of the DSP time after two clk_ref
       edges.
     - ``STATUS.ref_in_reset`` after two clk_fab edges, the reference bridge after
       three.
       The holdover input of the DSP time base after two clk_dsp edges.

Each reset alone
----------------

.. list-table::
   :header-rows: 1

   * - pin
     - clears
     - keeps
     - after release
   * - ``rst_fab_n``
     - Fabric registers and counters (both carriers requested stopped), parser,
       playout buffers, descriptor queues, both sides of the sample crossings, the
       bridges and the clock monitor's running bits, except a bridge's wait for its
       far side to clear, which the far domain's own reset clears. Through the reset handoff, within three
       clk_dsp edges, the DSP registers, the carrier controls and both branches are
       reset and both carriers masked at one edge, so ``if_data`` is 0 from about the
       fifth clk_dsp edge after the pin falls. With clk_dsp stopped this happens at the
       restart.
     - DSP time, reference time, reference registers, tables, and the clock
       monitor's watch of clk_dsp and clk_ref with its stop reports. The DSP time runs on
       the reset values of ``TIME_INC_LO``, ``TIME_INC_HI`` and ``RX_LATENCY``,
       taken whole at one edge.
     - Software writes the configuration again, including the time increment and
       receive latency if they differ from their reset values, and then requests
       hold or run. DSP register writes end with ERROR until the handoff is
       complete and are repeated.
   * - ``rst_dsp_n``
     - DSP time (invalid, in holdover, frequency integral 0), step record and
       ``STEP_COUNT``, carrier controls, every branch, the summer (``if_data`` 0),
       the fabric side of each carrier (buffer and queue flushed), the DSP bridge
       and both copies of the DSP time.
     - Fabric registers including ``CARRIER_CTRL``, DSP registers, tables,
       reference time.
     - A carrier requested in hold or run runs the start sequence and opens again
       with its configuration. In run it starts at its next descriptor that is
       ahead once the DSP time is valid, two valid ticks after the release.
       Software writes ``FREQ_LOAD`` with the value of ``FREQ_CORR`` it read last
       before the reset, so a holdover does not drift at the clock's full offset for
       the 3 ms in which the integral would be learnt again. Release 1.0 needed
       clk_ref running and ``rst_ref_n`` released for those 3 ms instead.
   * - ``rst_ref_n``
     - Reference time and registers, including ``REF_SEC_LOAD`` and its pending
       flag, and the reference's copy of the DSP time. ``REF_STATUS`` shows the
       load cancelled.
     - Everything else, the fabric's copy of the DSP time included. The DSP time
       enters holdover at the next clk_dsp edge and the carriers go on
       transmitting.
     - The reference becomes valid at the first PPS that has a seconds source, a
       ``REF_SEC_LOAD`` written after the release or a valid DSP time. A ``pps``
       still high at the release is not an edge. The DSP time then resumes
       tracking, is slewed back if it is off by up to 134 us, or steps.

The DSP registers (``NCO_FREQ``, ``GAIN``, ``OFFSET``, ``STEP`` and the rest) belong
to the software on the fabric side and return to their reset values only with
``rst_fab_n``. ``rst_dsp_n`` alone keeps them, and ``CARRIER_CTRL`` keeps its
request, so a carrier left in run starts again on its own. A reset that meets a table
write lets it complete or drops it, and every other word is unchanged (Stops during a
table access or a PPS).

Carrier stop and start
======================

A stop request masks the carrier at the summer, clears ``branch_run`` one cycle
later, asserts the branch reset two edges after that and closes the root gate, so the
branch sees at least one clock edge in reset. A start request opens the gate, sets
``branch_run`` two cycles later, releases the branch reset two edges after that and
unmasks the carrier one cycle after the release is seen. The requested state reaches
clk_dsp through synchronizers about three clk_dsp cycles after the write, and
``CARRIER_STATUS`` returns the state from a clk_dsp register, a few clk_fab cycles
late. A stop request that reaches clk_dsp during a start sequence ends it at once,
and the carrier never opens. A start request that arrives during a stop sequence is
taken after it.

To stop a carrier:

1. Read the carrier's ``UNDERFLOW``, ``LATE_SKIP`` and ``RATE_STATUS`` if they are
   wanted, because the branch reset clears them.
2. Write 0 to ``CARRIER_CTRL``. The fabric side closes at once, and packets of the
   carrier's stream are dropped and counted in ``DROP_STOPPED`` from then on. The
   value 3 also stops the carrier, but closes the fabric side only when the stop has
   reached clk_dsp, so a packet decided in between is accepted and then flushed.
3. Read ``CARRIER_STATUS`` until it reads 0, about 0.1 us after the write. The
   carrier is then masked, its branch is in reset and its fabric side is flushed
   (``FILL`` reads 0). The root gate closes at most one clk_dsp cycle later.

To start it again:

1. Write ``STREAM_ID``, ``SAMPLE_PERIOD`` and the carrier's DSP registers. DSP
   registers can be written while the carrier is stopped, with ``STATUS.dsp_running``
   1 and ``STATUS.dsp_in_reset`` 0.
2. If a table is to change, write 1 (hold) to ``CARRIER_CTRL`` and read
   ``CARRIER_STATUS`` until it reads 0x5 (hold, open). Then write the ``COEF`` and
   ``SINE`` words. A word whose write ends with ERROR is written again.
3. Write 2 (run) to ``CARRIER_CTRL`` and read ``CARRIER_STATUS`` until it reads 0x6
   (run, open), about 0.15 us after the write from stopped and 0.1 us from hold.
4. Send the stream. Packets that arrive before ``open`` is 1 are dropped as stopped,
   and the first packet after opening passes with any packet count. The carrier
   starts at the first descriptor whose presentation time is ahead of the DSP time,
   and only while ``STATUS.dsp_time_valid`` is 1.

A running carrier's tables are changed by steps 2 and 3, since the write of hold ends
its stream. If ``CARRIER_STATUS`` has not followed a request within 1 us, clk_dsp is
stopped or in reset (``STATUS``), and the sequence completes when it returns.

Clock stops
===========

The clock monitor in clk_fab watches a beacon from each of the other domains. The
clk_dsp beacon toggles every four clk_dsp cycles and the clk_ref beacon every clk_ref
cycle, and each is held by its domain's reset. The monitor reports a clock stopped
16 (clk_dsp) or 32 (clk_ref) clk_fab cycles after the last beacon change it saw, which
is 0.15 to 0.19 us after clk_dsp stops and 0.24 to 0.35 us after clk_ref stops.
Shorter stops, under about 0.13 us of clk_dsp and 0.22 us of clk_ref (two clk_ref
cycles), are not reported. ``rst_fab_n`` neither delays nor cancels a report, so a
stop that it meets, or one that begins and ends within it, is reported in the same
way, however soon the clock returns. While ``rst_dsp_n`` or ``rst_ref_n`` is asserted,
and until the first beacon change after its release, that clock reads as stopped, and
the reset is not reported as a stop. A reported stop is handed to the stopped domain
by a four-phase handshake, so it arrives there when the clock returns, however short
the stop was.
While a clock is reported stopped, every access to its registers ends with ERROR at
once, and an access in flight ends with ERROR when the stop is reported.

.. list-table::
   :header-rows: 1

   * - stop
     - what the block does
     - what software does
   * - one carrier, by ``CARRIER_CTRL``
     - Runs the stop sequence above and flushes the carrier's fabric side. The other
       carrier, the IF sum and the DSP time go on unchanged.
     - The procedures above.
   * - clk_dsp (DAC retune), with or without ``rst_dsp_n``
     - The DSP time and both branches stop, and ``if_data`` holds its last value.
       The parser goes on receiving, the buffers fill and overflow drops are
       counted. The stop report makes the DSP time invalid at the second clk_dsp
       edge after the restart, and the first valid tick captured after that edge
       steps it, within about 0.2 us of the restart. No tick captured before the
       stop is used. The reference's copy of the DSP time is invalid from the
       report until that step. A running carrier ends its stream, skips the
       descriptors that have become late and restarts at its next descriptor that
       is ahead. A ``rst_fab_n`` during the stop is applied at the restart. The DSP
       registers take their reset values and both carriers are reset, also when
       ``CARRIER_CTRL`` was written again during the stop, and a carrier requested
       in hold or run then starts again through the start sequence.
     - Nothing. ``rst_dsp_n`` is not needed. Wait for ``STATUS.dsp_running``
       before DSP register access, and write ``REF_SEC_LOAD`` if the reference
       loses its validity during the stop (see below).
   * - clk_ref (holdover)
     - The stop report clears the reference valid bit at once and cancels a
       pending ``REF_SEC_LOAD``. The DSP time enters holdover 16 clk_dsp cycles
       after its last valid tick and runs on its increment and frozen frequency
       integral, and the carriers keep transmitting. The stop report ends within
       about 1 us of the return, and a ``pps`` that is high at the return is not an
       edge. The reference becomes valid again at the first PPS after that, and the
       DSP time then resumes tracking, is slewed back or steps.
     - Nothing while it is stopped. If ``STATUS.dsp_time_valid`` is 0 once the
       reference has returned, write ``REF_SEC_LOAD`` before the next PPS. A load
       that the stop cancelled (``REF_STATUS`` bit 2) is written again only if it
       is still wanted.

The frozen integral is within about 15 ppm of clk_dsp's offset once the reference
has been tracked for about 3 ms, by the model of the tracking loop (Sirtaki-DUC
specification, Tracking and Holdover). A holdover of up to about 2 ms therefore
resumes tracking at the return. After a longer one, up to about 9 s, the DSP time is
off by up to 134 us and is slewed back at 1 ps per clk_dsp cycle (120 ppm), which
takes about 1.1 s for 134 us. The carriers follow the slew through their rate loops
and keep transmitting. With ``LOOP_KP`` and ``LOOP_KI`` at 0 a stream's error grows
with the slew until the descriptor check ends it, and the carrier restarts at its
next descriptor that is ahead. A larger error, or one of a second or more, steps the
time, which ends the carriers' streams. In run R8 (``holdover``) a return about
150 ns off was slewed in 1,184 us, with a largest presentation error of 148 ns. In the
20 us after that slew the integral was up to 23.4 ppm off, and it comes back over a
few hundred microseconds, so a holdover that starts in that time can drift faster
than 15 ns/ms.

The step record in ``DSP_STATUS`` keeps what the DSP time did between two reads.
Bit 8 records a step, bit 9 a slew, bit 10 the start of a holdover and bit 11 a
clk_ref pause. Each bit stays set until software writes 1 to it, and ``STEP_COUNT``
counts the steps since ``rst_dsp_n``. A step found there explains a carrier's stream
that ended. Release 1.0 showed a step only in ``STATUS.dsp_time_valid`` for under
0.1 us and kept no record.

A clk_ref pause too short to be reported leaves the reference valid but late by the
pause until the next PPS. The DSP time measures the pause from the tick intervals
and goes on tracking the reference as it was before, and the remainder that the PPS
leaves is slewed, so the carriers keep transmitting. In run R8 (``stop_ref``) a
150 ns pause with both carriers playing cost no step, and bit 11 of ``DSP_STATUS``
recorded it.

clk_fab has no monitor. While it is stopped no register can be reached and no packet
is taken. The carriers empty their 16-entry sample FIFOs and end their streams on
underflow within about 1 us, and the DSP time goes on tracking the reference.

Stops during a table access or a PPS
====================================

A table access goes through the DSP bridge to the carrier's SRAM, and only one bus
access is in flight at a time, so a carrier stop by register can never meet one.

.. list-table::
   :header-rows: 1

   * - during a table write
     - outcome
   * - clk_dsp stops
     - The access ends with ERROR when the stop is reported, and the bridge is reset
       on both sides, its far side at the first clk_dsp edges after the restart. The
       word holds its old value or the written data, and a write already taken by
       the DSP registers completes when the clock returns. The carrier is still in
       hold after the restart, unless ``rst_fab_n`` came during the stop, so the
       word is written again once ``STATUS.dsp_running`` is 1.
   * - ``rst_dsp_n`` or ``rst_fab_n``
     - The access ends with ERROR at once (``rst_dsp_n``) or with the bus reset
       (``rst_fab_n``). A reset clears only the table request and, at a clk_dsp
       edge, the SRAM enable and write, and ``rst_fab_n`` reaches the DSP registers
       only through the reset handoff. Address and data have no reset from the
       bridge to the SRAM pins, so the write completes or is dropped, and no other
       word changes. The word is written again once the carrier is back in hold.
       Release 1.0 could
       write a partly cleared word or another word at such a reset and asked for the
       tables to be read back, which release 1.1 does not need.
   * - clk_ref stops, ``rst_ref_n``, a PPS
     - No effect on the access.

.. list-table::
   :header-rows: 1

   * - PPS edge while
     - outcome
   * - clk_ref is stopped
     - The edge is not seen. A ``pps`` still high when the clock returns is not an
       edge either, because the stop report holds the edge detector set, and the
       report cancels a seconds load pending from before the stop.
   * - ``rst_ref_n`` is asserted
     - Ignored. A ``pps`` still high at the release is not an edge.
   * - clk_dsp is stopped, or ``rst_dsp_n`` is asserted
     - The reference handles it. A valid reference stays aligned. An invalid one
       takes its seconds from a pending ``REF_SEC_LOAD`` and otherwise stays
       invalid, because its copy of the DSP time is invalid during ``rst_dsp_n``
       and from the clk_dsp stop report until the DSP time has stepped again after
       the restart.
   * - a carrier is stopped or started
     - No interaction.

Whenever the reference is invalid while the DSP time is invalid or clk_dsp is
stopped, the reference stays invalid until software writes ``REF_SEC_LOAD`` with the
second that the next PPS starts, and the DSP time cannot step before that. A clk_ref
stop or ``rst_ref_n`` cancels a pending load, which ``REF_STATUS`` bit 2 shows, so a
load is never applied at a later PPS than the one it was written for. Release 1.0
kept such a load, and software had to write it again after every clk_ref stop. The
write is made away from a PPS edge, because a write that meets an edge may apply to
that edge, and ``REF_STATUS`` bit 1 then reads 1 until the PPS.

Status registers
================

.. list-table::
   :header-rows: 1

   * - case
     - ``STATUS``
     - ``CARRIER_STATUS``, ``FILL``, counters
     - bridged registers
   * - ``rst_fab_n`` released
     - ``dsp_running`` and ``ref_running`` 0 until the monitor sees each beacon
       change, up to about 0.08 us and 0.14 us after the pin rises (two clk_fab
       edges in the reset synchronizer, then a beacon change), valid bits after two
       clk_fab cycles
     - 0, ``FILL`` 0, every counter 0
     - DSP registers at reset values once the reset handoff is complete.
       ``DSP_STATUS``, ``FREQ_LOAD``, ``STEP_COUNT`` and the reference registers
       unchanged. Accesses are refused until about 0.1 us (DSP) and 0.6 us
       (reference) after the release, and the first reference access completes
       about 1.1 to 1.4 us after it. With the far clock stopped, the refusal lasts
       until the clock returns.
   * - ``rst_dsp_n`` asserted
     - ``dsp_in_reset`` 1, ``dsp_time_valid`` 0, ``dsp_running`` 0 from the next
       clk_fab edge
     - state 0, ``open`` 0, ``FILL`` 0, ``CARRIER_CTRL`` unchanged
     - DSP registers and tables end with ERROR at once
   * - ``rst_dsp_n`` released
     - ``dsp_in_reset`` 0 after two clk_fab cycles, ``dsp_running`` 1 about 0.1 us
       after the release, ``dsp_time_valid`` 1 after two valid ticks
     - requested state with ``open`` 1 after the start sequence
     - ``DSP_STATUS`` holdover until the first valid tick, sticky bits and
       ``STEP_COUNT`` 0 until the first step sets bit 8 and counts 1, ``FREQ_CORR``
       0 until ``FREQ_LOAD`` is written, ``UNDERFLOW`` and ``LATE_SKIP`` 0
   * - ``rst_ref_n`` asserted
     - ``ref_in_reset`` 1, ``ref_time_valid`` 0, ``ref_running`` 0 from the next
       clk_fab edge
     - unchanged
     - reference registers end with ERROR at once, ``DSP_STATUS`` bit 1 (holdover)
       set, and bit 10 if the time was not in holdover
   * - ``rst_ref_n`` released
     - ``ref_in_reset`` 0 after two clk_fab cycles, ``ref_running`` 1 about 0.3 us
       after the release, ``ref_time_valid`` 1 from the first PPS with a seconds
       source
     - unchanged
     - ``REF_STATUS`` 0x4 (load cancelled) until ``REF_SEC_LOAD`` is written, bit 0
       from that PPS. Reference registers can refuse accesses for about 0.5 us after
       the release.
   * - carrier stopped by register
     - unchanged
     - ``CARRIER_CTRL`` 0, ``CARRIER_STATUS`` 0, ``FILL`` 0, ``DROP_STOPPED`` counts
       the carrier's packets
     - ``RATE_STATUS`` bit 31 (active), ``UNDERFLOW`` and ``LATE_SKIP`` 0, the
       carrier's tables end with ERROR at once
   * - clk_dsp stopped
     - ``dsp_running`` 0 after 0.15 to 0.19 us, ``dsp_time_valid`` keeps its last
       value
     - state and ``open`` keep their last values, ``FILL`` grows while packets
       arrive, ``DROP_OVERFLOW`` counts
     - DSP registers and tables end with ERROR at once
   * - clk_dsp restarted
     - ``dsp_running`` 1 within about 0.06 us, ``dsp_time_valid`` 0 from the second
       clk_dsp edge after the restart until the step, within about 0.2 us
     - unchanged
     - ``LATE_SKIP`` counts the descriptors that became late, ``RATE_STATUS`` bit 31
       is 0 until the carrier starts again, ``DSP_STATUS`` bit 8 set and
       ``STEP_COUNT`` up by one
   * - clk_ref stopped
     - ``ref_running`` and ``ref_time_valid`` 0 after 0.24 to 0.35 us
     - unchanged
     - reference registers end with ERROR at once, ``DSP_STATUS`` bits 1 and 10
       (holdover, holdover entered) set 16 clk_dsp cycles after the last valid
       tick
   * - clk_ref returned
     - ``ref_running`` 1 within about 0.13 us, ``ref_time_valid`` 1 from the first
       PPS after the stop report
     - unchanged
     - ``DSP_STATUS`` bit 1 clear from the next valid tick, bit 2 (slewing) while a
       slew runs, and bit 9 or bit 8 set by a slew or a step. ``REF_STATUS`` bit 2
       set if the stop cancelled a pending load.

Before using a port
===================

.. list-table::
   :header-rows: 1

   * - port
     - wait for
   * - AXI4-Stream
     - ``s_axis_tready`` high. A beat may be presented at any time.
   * - AHB-Lite, fabric registers
     - ``rst_fab_n`` released. A transfer that ends with ERROR during the reset
       has no effect and can be retried (interface specification, Ports during
       reset).
   * - AHB-Lite, DSP registers
     - ``STATUS.dsp_in_reset`` 0 and ``STATUS.dsp_running`` 1, and a retry of an
       access refused within about 0.1 us of a reset
   * - AHB-Lite, reference registers
     - ``STATUS.ref_in_reset`` 0 and ``STATUS.ref_running`` 1, and a retry of an
       access refused within about 0.5 us of ``rst_ref_n`` or 0.6 us of
       ``rst_fab_n``
   * - coefficient and sine tables
     - ``CARRIER_STATUS`` showing hold (state 1) with ``open`` 1
   * - ``if_data``
     - ``STATUS.dsp_time_valid`` 1 and a carrier in run with packets ahead

``STATUS.dsp_in_reset`` and ``STATUS.ref_in_reset`` follow the reset pins through
synchronizers in clk_fab, so they clear before the far domain and its bridge have
left reset, and even while the far clock is stopped. No status bit shows a
``rst_fab_n`` that a far domain has not yet applied, so after ``rst_fab_n`` software
retries until the access completes. An access refused at once ends
with ERROR, has no effect and can simply be retried. An access that ended with ERROR
after wait states leaves its bridge recovering for a few cycles of each clock, during
which accesses to that domain are refused as well.

Test mode
=========

``test_mode`` holds every asynchronous reset inside the block off. It forces the
output of every reset synchronizer, regional and branch reset flop, cross-domain reset
synchronizer and reset handoff inactive and gates the raw reset inputs of those flops,
so a reset pin held low by the tester cannot stop a chain. ``scan_en`` drives the test
enable of every clock gate, the carrier root gates included, so every branch is
clocked in shift, and holds every SRAM enable off, so shifted values never reach a
memory. The eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) each stay within one
domain, chains 0 to 3 in clk_dsp, 4 to 6 in clk_fab and 7 in clk_ref. In functional use
both pins are tied to 0.

The block is signed off in three modes at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 12 42

   * - mode
     - clocks
     - ``test_mode``
     - ``scan_en``
     - timed between the clocks
   * - ``func``
     - clk_dsp 8.333 ns, clk_fab 10 ns, clk_ref 100 ns, asynchronous
     - 0
     - 0
     - crossings bounded to 8.0 ns, no hold check
   * - ``shift``
     - one 25 MHz scan clock (40 ns) on all three pins
     - 1
     - 1
     - bounded to 8.0 ns, no hold check; no chain crosses a domain
   * - ``capture``
     - one 25 MHz scan clock (40 ns) on all three pins
     - 1
     - switching
     - every path, setup and hold, with 0.3 ns of skew between the pins

For scan test the chip holds the following for the whole test session, shift included.

- One scan clock drives the three clock pins, whose edges reach the block's pins within
  0.3 ns of each other at either corner. ``scan_en`` falls after the last shift edge and
  rises before the first shift edge after the capture, so its timing holds only if every
  domain shifts on the same edges.
- ``scan_en``, ``scan_in[7:0]`` and every other input change within 10 ns (25% of the
  period) of the clock edge, and outputs are sampled with the same budget. ``scan_en``
  may change with the clocks running, one full period before a capture edge and after it.
- ``test_mode`` is static during the session and is changed only while all three reset
  pins are asserted, which are then released as at power-up.

With these, a capture pulse may be applied to all three clock pins at once, and no flop
needs masking. After scan test the registers and the tables are undefined, so software
configures the block and writes the tables again.

Fine clock gates
================

The block clocks 6,774 of its 12,215 registers through 134 fine clock gates, 82 in
clk_dsp (54 of them behind the carrier root gates), 48 in clk_fab and 4 in clk_ref (run
R35, Sirtaki-DUC specification, Power). A gate opens for the edges on which its group's
load condition is true, so each register takes the same value in every cycle as on the
free-running clock, and the gates change nothing at the ports. ``scan_en`` opens every
gate, so every register is clocked in shift as before. The gates are cells of the
block's clock tree, and the block's own sign-off times their enables and the insertion
and skew of their branches (Sirtaki-DUC specification, Clock tree), so the chip adds no
constraint for them.

The table lists every fine gate with its domain, its unit, the registers behind it in
the routed netlist and its duty, the share of the edges of its clock on which its enable
is high in the workload run of release 1.3 (run R17). A gate inside a carrier branch
counts the edges that the carrier's root gate passes.

.. generated from build/flow/final/gating.rpt of run R35 (flow/gating_report.py), one row per fine gate in the report's order, duty from gating.rpt of run R17

.. list-table:: Fine clock gates, run R35
   :header-rows: 1
   :widths: 46 10 32 6 6

   * - gate cell
     - domain
     - unit
     - registers
     - duty
   * - ``g_carrier[0].u_branch.u_answer_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch``
     - 32
     - 0.013
   * - ``g_carrier[0].u_branch.u_cic.u_comb_1_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 34
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_comb_2_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 36
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_comb_3_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 38
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_delay_0_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 32
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_delay_1_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 34
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_delay_2_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 36
     - 0.050
   * - ``g_carrier[0].u_branch.u_cic.u_delay_3_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_cic``
     - 38
     - 0.050
   * - ``g_carrier[0].u_branch.u_nco_mixer.u_table_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_nco_mixer``
     - 32
     - 0.532
   * - ``g_carrier[0].u_branch.u_rate_loop.u_correction_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 12
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_error_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 16
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_integrator_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 32
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_measure_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 28
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_product_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 24
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_proportional_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 32
     - 0.000
   * - ``g_carrier[0].u_branch.u_rate_loop.u_sum_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_rate_loop``
     - 18
     - 0.000
   * - ``g_carrier[0].u_branch.u_resampler.u_history_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_resampler``
     - 256
     - 0.050
   * - ``g_carrier[0].u_branch.u_resampler.u_result_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_resampler``
     - 32
     - 0.125
   * - ``g_carrier[0].u_branch.u_resampler.u_table_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_resampler``
     - 32
     - 0.532
   * - ``g_carrier[0].u_branch.u_scheduler.u_descriptor_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 84
     - 0.000
   * - ``g_carrier[0].u_branch.u_scheduler.u_index_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 12
     - 0.050
   * - ``g_carrier[0].u_branch.u_scheduler.u_late_skip_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[0].u_branch.u_scheduler.u_position_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 16
     - 0.050
   * - ``g_carrier[0].u_branch.u_scheduler.u_staged_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 32
     - 0.000
   * - ``g_carrier[0].u_branch.u_scheduler.u_time_error_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[0].u_branch.u_scheduler.u_underflow_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[0].u_buffer.u_commit_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_buffer``
     - 12
     - 0.000
   * - ``g_carrier[0].u_buffer.u_queue_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_buffer``
     - 675
     - 0.000
   * - ``g_carrier[0].u_buffer.u_read_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_buffer``
     - 15
     - 0.030
   * - ``g_carrier[0].u_crossing.u_commit_send_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_crossing``
     - 13
     - 0.203
   * - ``g_carrier[0].u_crossing.u_commit_take_gate.u_cell``
     - clk_dsp
     - ``g_carrier[0].u_crossing``
     - 13
     - 0.167
   * - ``g_carrier[0].u_crossing.u_descriptor_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_crossing``
     - 85
     - 0.000
   * - ``g_carrier[0].u_crossing.u_storage_gate.u_cell``
     - clk_fab
     - ``g_carrier[0].u_crossing``
     - 512
     - 0.060
   * - ``g_carrier[1].u_branch.u_answer_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch``
     - 32
     - 0.017
   * - ``g_carrier[1].u_branch.u_cic.u_comb_1_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 34
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_comb_2_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 36
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_comb_3_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 38
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_delay_0_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 32
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_delay_1_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 34
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_delay_2_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 36
     - 0.068
   * - ``g_carrier[1].u_branch.u_cic.u_delay_3_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_cic``
     - 38
     - 0.068
   * - ``g_carrier[1].u_branch.u_nco_mixer.u_table_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_nco_mixer``
     - 32
     - 0.363
   * - ``g_carrier[1].u_branch.u_rate_loop.u_correction_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 12
     - 0.000
   * - ``g_carrier[1].u_branch.u_rate_loop.u_error_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 16
     - 0.000
   * - ``g_carrier[1].u_branch.u_rate_loop.u_integrator_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 32
     - 0.000
   * - ``g_carrier[1].u_branch.u_rate_loop.u_measure_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 28
     - 0.000
   * - ``g_carrier[1].u_branch.u_rate_loop.u_product_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 24
     - 0.001
   * - ``g_carrier[1].u_branch.u_rate_loop.u_proportional_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 32
     - 0.000
   * - ``g_carrier[1].u_branch.u_rate_loop.u_sum_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_rate_loop``
     - 18
     - 0.000
   * - ``g_carrier[1].u_branch.u_resampler.u_history_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_resampler``
     - 256
     - 0.068
   * - ``g_carrier[1].u_branch.u_resampler.u_result_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_resampler``
     - 32
     - 0.125
   * - ``g_carrier[1].u_branch.u_resampler.u_table_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_resampler``
     - 32
     - 0.363
   * - ``g_carrier[1].u_branch.u_scheduler.u_descriptor_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 84
     - 0.000
   * - ``g_carrier[1].u_branch.u_scheduler.u_index_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 12
     - 0.068
   * - ``g_carrier[1].u_branch.u_scheduler.u_late_skip_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[1].u_branch.u_scheduler.u_position_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 16
     - 0.068
   * - ``g_carrier[1].u_branch.u_scheduler.u_staged_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 32
     - 0.000
   * - ``g_carrier[1].u_branch.u_scheduler.u_time_error_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[1].u_branch.u_scheduler.u_underflow_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_branch.u_scheduler``
     - 16
     - 0.000
   * - ``g_carrier[1].u_buffer.u_commit_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_buffer``
     - 12
     - 0.000
   * - ``g_carrier[1].u_buffer.u_queue_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_buffer``
     - 675
     - 0.000
   * - ``g_carrier[1].u_buffer.u_read_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_buffer``
     - 15
     - 0.030
   * - ``g_carrier[1].u_crossing.u_commit_send_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_crossing``
     - 13
     - 0.415
   * - ``g_carrier[1].u_crossing.u_commit_take_gate.u_cell``
     - clk_dsp
     - ``g_carrier[1].u_crossing``
     - 13
     - 0.167
   * - ``g_carrier[1].u_crossing.u_descriptor_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_crossing``
     - 85
     - 0.000
   * - ``g_carrier[1].u_crossing.u_storage_gate.u_cell``
     - clk_fab
     - ``g_carrier[1].u_crossing``
     - 512
     - 0.060
   * - ``u_ahb_regs.g_carrier[0].g_cause[0].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[0]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[1].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[1]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[2].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[2]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[3].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[3]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[4].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[4]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[5].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[5]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].g_cause[6].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0].g_cause[6]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].u_accepted_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[0].u_stream_id_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[0]``
     - 32
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[0].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[0]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[1].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[1]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[2].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[2]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[3].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[3]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[4].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[4]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[5].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[5]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].g_cause[6].u_drop_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1].g_cause[6]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].u_accepted_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1]``
     - 16
     - 0.000
   * - ``u_ahb_regs.g_carrier[1].u_stream_id_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs.g_carrier[1]``
     - 32
     - 0.000
   * - ``u_ahb_regs.u_class_code_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs``
     - 32
     - 0.000
   * - ``u_ahb_regs.u_drop_header_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs``
     - 16
     - 0.000
   * - ``u_ahb_regs.u_drop_stream_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs``
     - 16
     - 0.000
   * - ``u_ahb_regs.u_held_gate.u_cell``
     - clk_fab
     - ``u_ahb_regs``
     - 16
     - not measured
   * - ``u_dsp_bridge.u_access_gate.u_cell``
     - clk_fab
     - ``u_dsp_bridge``
     - 49
     - 0.032
   * - ``u_dsp_bridge.u_far_response_gate.u_cell``
     - clk_dsp
     - ``u_dsp_bridge``
     - 32
     - 0.027
   * - ``u_dsp_bridge.u_response_gate.u_cell``
     - clk_fab
     - ``u_dsp_bridge``
     - 33
     - 0.032
   * - ``u_dsp_regs.g_carrier[0].u_fill_target_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 12
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_gain_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_loop_ki_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_loop_kp_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_nco_freq_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 32
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_offset_ps_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 32
     - 0.000
   * - ``u_dsp_regs.g_carrier[0].u_step_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[0]``
     - 17
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_fill_target_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 12
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_gain_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_loop_ki_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_loop_kp_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 16
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_nco_freq_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 32
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_offset_ps_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 32
     - 0.000
   * - ``u_dsp_regs.g_carrier[1].u_step_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs.g_carrier[1]``
     - 17
     - 0.000
   * - ``u_dsp_regs.u_increment_low_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs``
     - 32
     - 0.000
   * - ``u_dsp_regs.u_latency_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs``
     - 32
     - 0.000
   * - ``u_dsp_regs.u_ps_latch_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs``
     - 40
     - 0.000
   * - ``u_dsp_regs.u_rdata_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs``
     - 32
     - 0.027
   * - ``u_dsp_regs.u_table_gate.u_cell``
     - clk_dsp
     - ``u_dsp_regs``
     - 43
     - 0.025
   * - ``u_dsp_timebase.u_capture_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 58
     - 0.083
   * - ``u_dsp_timebase.u_freq_corr_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 26
     - 0.037
   * - ``u_dsp_timebase.u_offset_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 24
     - 0.046
   * - ``u_dsp_timebase.u_slew_floor_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 14
     - 0.000
   * - ``u_dsp_timebase.u_step_count_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 16
     - 0.000
   * - ``u_dsp_timebase.u_target_gate.u_cell``
     - clk_dsp
     - ``u_dsp_timebase``
     - 92
     - 0.083
   * - ``u_parser.g_expected[0].u_expected_gate.u_cell``
     - clk_fab
     - ``u_parser.g_expected[0]``
     - 72
     - 0.000
   * - ``u_parser.g_expected[1].u_expected_gate.u_cell``
     - clk_fab
     - ``u_parser.g_expected[1]``
     - 72
     - 0.000
   * - ``u_parser.u_beat0_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 37
     - 0.000
   * - ``u_parser.u_beat1_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 31
     - 0.000
   * - ``u_parser.u_beat2_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 115
     - 0.000
   * - ``u_parser.u_beat3_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 63
     - 0.000
   * - ``u_parser.u_beat_count_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 11
     - 0.062
   * - ``u_parser.u_last_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 12
     - 0.000
   * - ``u_parser.u_stage0_gate.u_cell``
     - clk_fab
     - ``u_parser``
     - 84
     - 0.062
   * - ``u_ref_bridge.u_access_gate.u_cell``
     - clk_fab
     - ``u_ref_bridge``
     - 49
     - 0.000
   * - ``u_ref_bridge.u_far_response_gate.u_cell``
     - clk_ref
     - ``u_ref_bridge``
     - 32
     - 0.001
   * - ``u_ref_bridge.u_response_gate.u_cell``
     - clk_fab
     - ``u_ref_bridge``
     - 33
     - 0.000
   * - ``u_ref_timebase.u_rdata_gate.u_cell``
     - clk_ref
     - ``u_ref_timebase``
     - 32
     - 0.001
   * - ``u_ref_timebase.u_sec_load_gate.u_cell``
     - clk_ref
     - ``u_ref_timebase``
     - 32
     - 0.000
   * - ``u_time_snapshot.u_fab_hold_gate.u_cell``
     - clk_dsp
     - ``u_time_snapshot``
     - 74
     - 0.062
   * - ``u_time_snapshot.u_fab_time_gate.u_cell``
     - clk_fab
     - ``u_time_snapshot``
     - 73
     - 0.075
   * - ``u_time_snapshot.u_ref_hold_gate.u_cell``
     - clk_dsp
     - ``u_time_snapshot``
     - 63
     - 0.029
   * - ``u_time_snapshot.u_ref_time_gate.u_cell``
     - clk_ref
     - ``u_time_snapshot``
     - 62
     - 0.333

Pins
====

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - driven from
   * - ``clk_fab``, ``rst_fab_n``, AXI4-Stream, AHB-Lite, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west, between the two playout buffers
     - the packet engine and the bus fabric on clk_fab, the test controller
   * - ``clk_ref``, ``rst_ref_n``, ``pps``
     - north, over the arm above the notch (from x = 2,029 um)
     - the station reference. ``pps`` is synchronous to ``clk_ref`` and arrives at
       most 40 ns after its edge.
   * - ``clk_dsp``, ``rst_dsp_n``, ``if_data[15:0]``
     - the notch edge (x = 2,029 um), ``clk_dsp`` second from the north end of the
       group, below ``rst_dsp_n``
     - the converter interface, which samples ``if_data`` on ``clk_dsp`` at the pin
   * - VDD, VSS
     - vertical TopMetal1 straps
     - the chip's TopMetal2 straps where they cross them

The port budgets, the drive and load assumed at the pins, and the static drop
allowed inside the block are given in the Sirtaki-DUC specification, Floorplan,
Clocking and Power grid.

Hand-off views
==============

``make views`` writes the views of the routed block into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sirtaki_duc.gds``
     - layout with the standard cells and SRAMs merged in
   * - ``sirtaki_duc.v``, ``sirtaki_duc.pg.v``
     - routed netlist without fill cells, the second with supply pins
   * - ``sirtaki_duc.lef``
     - abstract with pins, obstructions on every used layer, and the TopMetal1 supply
       straps
   * - ``sirtaki_duc_slow.lib``, ``sirtaki_duc_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - ``sirtaki_duc_slow.spef``, ``sirtaki_duc_fast.spef``
     - extracted parasitics
   * - ``sirtaki_duc_capture_slow.lib``, ``sirtaki_duc_capture_fast.lib``
     - timing models of the capture mode at the same corners, with ``scan_en`` timed
       against all three clocks
   * - ``sirtaki_duc_func.sdc``, ``sirtaki_duc_shift.sdc``, ``sirtaki_duc_capture.sdc``
     - constraints of the functional, scan shift and scan capture modes with the clock tree
       propagated, as the block was signed off
   * - ``sirtaki_duc_spares.csv``
     - every spare cell with its master, position, orientation and use (free, used
       or tie), for a metal-only change

``make check-views`` loads the LEF and both timing models in a fresh session and
compares them with the block's own timing. On the views of run R18 it found the 213
signal pins on Metal3 and Metal4 and the supply pins on TopMetal1 only, the same pins in
both models, and setup, hold and clock-to-output figures at eight ports within 1.1 ps of
the block's timing at the same corner (0.7 ps on the release 1.1 views of run R11).
``test_mode``, ``scan_en`` and the unread ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` have no arc.

The capture models are written and read back the same way, each corner in a session of its
own, against the block's timing in ``capture``. On the views of run R22 both read-backs pass,
and the capture models carry setup and hold arcs of ``scan_en`` against all three clocks.

``s_axis_tready`` is driven from the parser's stall register through one buffer. In the
timing models of run R18 its clock-to-output from the clk_fab pin is 2.503 ns late and
2.181 ns early at the slow corner, and 1.066 ns and 0.924 ns at the fast corner.

Each corner's timing model is written in a session with only that corner loaded,
because with both loaded the fast model would carry the slow clock-to-output delays
and hide hold misses at the chip level. The models are written from the functional
constraints without their driving cell, which the chip's own drivers replace. The
block is one level with no partitions, so no flat timing across a hierarchy applies
inside it.

Release 1.2 views
-----------------

Release 1.2 is a metal-only change of release 1.1 (Sirtaki-DUC specification, Rate
loop). Its views are built from commit ``b088b73`` by ``make change-signoff`` into
``build/change/flow/views/`` under the same names. The outline, pins, obstructions, cells and their places are those
of release 1.1, so the LEF abstract is unchanged and a chip floorplanned on 1.1 takes
1.2 without change. Four spare cells are used, two per carrier, and the spare list marks
them ``used``:

.. list-table::
   :header-rows: 1

   * - spare
     - carrier
     - drives
   * - ``spare_5_3_nand2_1_0`` (NAND2)
     - 0
     - ``eco_clamp0_low_or``
   * - ``spare_5_3_inv_1_0`` (inverter)
     - 0
     - ``eco_clamp0_low_zero``
   * - ``spare_6_4_nand2_1_0`` (NAND2)
     - 1
     - ``eco_clamp1_low_or``
   * - ``spare_6_4_inv_1_0`` (inverter)
     - 1
     - ``eco_clamp1_low_zero``

The spares nearest carrier 0's rate loop, in group ``spare_6_3``, are not used, because
their NAND2 pair left a Metal1 spacing fault at its shared edge in every route with the
other nets held. 503 spare cells remain free for a later change. The 22 nets that the
change rewired are listed in ``build/change/patch.rpt`` with every pin that moved.

Release 1.3 views
-----------------

Release 1.3 has its own outline, derived again at 52% after the fine clock gates
(Sirtaki-DUC specification, Outline), so its abstract differs from that of releases 1.0
to 1.2, and a chip floorplanned on 1.2 changes with it. Every signal pin keeps its edge,
its order along the edge and its layer, and the obstructions cover the same layers. The
views are built from commit ``ba153f6`` by ``make views`` into ``build/flow/views`` under the
same names (release run R20; the layout is that of run R18 byte for byte).

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.2
     - release 1.3 (run R17)
   * - outline
     - 3,067.20 x 1,776.60 um
     - 3,044.16 x 1,761.48 um
   * - notch (south-east), inner corner
     - 1,022.40 x 888.30 um, at (2,044.80, 888.30)
     - 1,014.72 x 880.74 um, at (2,029.44, 880.74)
   * - 192 west pins, Metal3, centres
     - y = 647.64 to 1,128.96 um
     - y = 640.08 to 1,121.40 um, each 7.56 um lower
   * - 18 notch pins, Metal3, on x = notch edge
     - y = 596.82 to 639.66 um
     - y = 593.04 to 635.88 um, each 3.78 um lower and 15.36 um west
   * - 3 north pins, Metal4, on y = outline height
     - x = 2,535.84 to 2,576.16 um
     - x = 2,516.64 to 2,556.96 um, each 19.20 um west and 15.12 um lower
   * - VDD straps, TopMetal1, 2.2 um wide
     - 40, from x = 65.68 um every 75.6 um
     - 40 at the same x. The strap at x = 2,031.28 um now lies over the notch and
       starts at the arm (y = 882.38 um).
   * - VSS straps, TopMetal1, 2.2 um wide
     - 41, from x = 27.88 um every 75.6 um
     - 40 at the same x. The strap at x = 3,051.88 um lies outside the new outline.
   * - north ends of the straps
     - 11.12 um inside the north edge (y = 1,765.48 um)
     - the same (y = 1,750.36 um)
   * - feed points signed off (TopMetal2 each net every 100 um)
     - 603 on VDD, 571 on VSS
     - 594 on VDD, 563 on VSS
   * - obstructions
     - 11 layers, each over the whole box
     - the same 11 layers over the new box

``make check-abstract`` compares the abstract with release 1.0's summary
(``flow/abstract_1.0.txt``) on the edge, order and layers of every pin, the layers of
the supply pins and the kinds of obstruction, and the outline with the derived plan
(``build/flow/floorplan/plan.json``). It then compares every shape with release 1.3's
own summary (``flow/abstract_1.3.txt``). On the views of runs R17 and R18 both parts pass, with
192 pins on the west edge, 18 on the notch edge and 3 on the north edge.

A chip that takes release 1.3 in place of 1.2 changes the following.

* The block's place in the floorplan, for the smaller box and notch.
* The routes to every pin, since each pin has moved with its edge by the amounts above.
  No pin changes edge, order or layer, and no port is added or removed.
* Its TopMetal2 straps, which cross the new TopMetal1 straps. The block is signed off
  with feed points every 100 um of each net (Sirtaki-DUC specification, Power grid).
* The views that it reads, which are the LEF, the timing models, the parasitics, the
  netlists, the constraints and the spare cell list.
* The power budget of the block, 55.1 mW on the workload (run R18) against 89.4 mW for
  release 1.2 (run R16).

Ports, registers, resets, clocks, the eight scan chains with their domains and the
constraints that the chip applies stay those of release 1.2.

Release 1.4 views
-----------------

Release 1.4 adds the capture mode on the release 1.3 floorplan with no RTL change. The outline,
pins, obstructions and supply straps are release 1.3's, and ``make check-abstract`` compares
the abstract shape by shape with release 1.3's summary and passes, so a chip floorplanned on
1.3 takes 1.4 without change. The views are built by ``make views`` into ``build/flow/views``
from commit ``caaee54`` (release run R24, whose layout is that of run R22 byte for byte). The netlist, parasitics and
timing models are new: the tree step delays clk_ref to clk_dsp's mean arrival, and about 1,500
cells hold capture timing between the domains and repair the ``scan_en`` tree. The capture
constraints and the capture timing models join the views. The chip's scan test changes as the
section Test mode gives, and its functional constraints stay those of release 1.3.

Views after release 1.4
-----------------------

The repairs after release 1.4 change the RTL of eight units and lay it out again on the release
1.4 floorplan. The outline, pins, obstructions and supply straps are unchanged, and ``make
check-abstract`` compares the abstract shape by shape with release 1.3's summary and passes,
so a chip floorplanned on 1.3 or 1.4 takes these views without change. The views are built by
``make views`` into ``build/flow/views`` from commit ``af03f6a`` (run R36, whose layout is that
of run R35 byte for byte). The netlist, parasitics and timing models are new. Each corner's
parasitics are extracted on their own, with every capacitance 1.12 times the nominal at the
slow corner and 0.88 times at the fast one, as the block's sign-off times them, so the slow
and fast parasitics and timing models differ in their wires as well as in their cells. The
constraints and the chip's obligations are those of release 1.4.

What the timing models leave out
--------------------------------

The timing models describe the block at its pins only. Every path inside it,
including every clock crossing, is timed by the block's own sign-off. The model
writer drops each exception that names a ``-to`` or ``-through`` point, and warns
that the model may then be too tight. In the functional constraints these are the
crossing exceptions, a ``set_max_delay`` of 8.0 ns with ``-ignore_clock_latency``
and a ``set_false_path -hold`` for each ordered pair of the three clocks, and there
is no ``-through`` exception. The reset pins carry a ``set_max_delay`` of 8.0 ns and
a ``set_false_path -hold`` from the pins. In the models each reset pin has a setup
check against each of the three clocks, because it reaches reset synchronizers in all
three domains, and no hold check, and the 8.0 ns bound is not in them. In the functional models
``test_mode`` and ``scan_en`` have no arc, because they are written with both at 0. The capture
models time ``scan_en`` against the three clocks, which they take as one scan clock with no
exception between them, and the shift mode has no model.

The crossing bound keeps the skew between the bits of a Gray pointer or a held value
under one clk_dsp period, and a hold check between unrelated edges has no meaning.
The reset bound brings the raw pin to every flop that it clears directly within one
clk_dsp period, ahead of the synchronized release, and the release is retimed inside,
so there is no removal check on the pin. A chip that times the block flat from its
netlist and parasitics applies these exceptions as the SDC view gives them. With
the timing models the chip's constraints hold the following.

.. list-table::
   :header-rows: 1

   * - item
     - functional mode
     - scan shift and capture
   * - ``clk_dsp``, ``clk_fab``, ``clk_ref``
     - 8.333 ns, 10 ns and 100 ns, three asynchronous clock groups, with the
       chip's logic on each port clocked by the same clock
     - one 40 ns scan clock from the tester on all three pins, whose edges reach the pins
       within 0.3 ns of each other for the whole session
   * - ``rst_fab_n``, ``rst_dsp_n``, ``rst_ref_n``
     - asynchronous, asserted and released at any time. The model's checks on each
       pin are cut (``set_false_path`` to the pin), except that the check against
       the pin's own clock may be kept where the chip releases the reset in that
       clock. Each pin is driven from a flop or a reset synchronizer, never from a
       gate that can glitch.
     - held off by ``test_mode``, not timed
   * - ``test_mode``
     - 0, static
     - 1, static, changed only with all three resets asserted
   * - ``scan_en``
     - 0, static
     - 1 in shift; in capture it falls after the last shift edge and rises after the
       capture edge with the clocks running, within 10 ns of external delay against the
       scan clock (the capture models give its arcs)
   * - ``scan_in``, ``scan_out``
     - not used
     - 10 ns of external delay on each side (25% of the period) against the chain's
       clock
   * - data ports
     - timed against their own clock from the models, within the budgets of the
       Sirtaki-DUC specification, Port budgets
     - 10 ns of external delay, as for the scan ports

The block's shift timing is signed off with the same crossing bounds and no hold check
between the scan clocks, and its capture timing with every path between the aligned scan
clocks timed for setup and hold (run R35: shift setup +1.226 ns and hold +0.100 ns, capture
setup +19.329 ns and hold +0.032 ns, each the worst corner). The chip times its scan ports
against the budget above and relies on that sign-off for the block's inside.

Measured figures
================

The figures below are those of release 1.3. They come from the gated layout of commit
``eccfb38``, from the project's clock and reset checks on that layout (``make
check-clocks`` and ``make check-resets``) and from the whole sign-off run on it, together
run R18. The release run R20 (commit ``ba153f6``) rebuilt the same layout byte for byte and
gave the same figures. Release 1.4's clock tree, which delays clk_ref to clk_dsp's mean
arrival, is given in the Sirtaki-DUC specification, Clock tree (run R22): clk_dsp 1.889 ns of
insertion and 0.148 ns of skew at the slow corner, clk_fab 1.572 and 0.153 ns, clk_ref 1.818
and 0.021 ns, and worst recovery and removal +1.652 and +0.217 ns. Its port skew is 0.108 ns.
The layout of the repaired RTL, timed on each corner's own parasitics (run R35), has clk_dsp
1.865 ns of insertion and 0.166 ns of skew at the slow corner, clk_fab 1.779 and 0.111 ns,
clk_ref 1.721 and 0.030 ns, worst recovery and removal +1.766 and +0.224 ns, and a port skew
of 0.062 ns. The limits are those of the Sirtaki-DUC specification, Clock
tree and Clock and reset scheme.

Insertion delay is the latest arrival of the rising clock edge at a register or SRAM
clock pin, and skew is the spread of the arrivals midway between early and late.
Every domain and branch has a limit of 2.7 ns of insertion and 0.6 ns of skew. Free
sinks are the registers and SRAMs that no gate clocks. The sign-off command's port skew
check puts the worst skew among the port registers at 0.071 ns (run R18, 0.032 ns in run
R11).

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
   * - clk_ref, all sinks
     - 250
     - 1.482
     - 0.015
     - 0.667
     - 0.020

The fine gates make the clk_dsp tree 0.25 ns longer than release 1.1's (1.613 ns at the
slow corner in run R11) and its skew 0.085 ns larger.

Recovery and removal are checked on every asynchronous reset pin in the functional
constraints, and the limit is a slack of 0 ns at both corners. Registers without a
reset have their reset pin tied off (263 in clk_dsp, 2,660 in clk_fab, 46 in clk_ref)
and are not counted. The sign-off command's own figures on the same layout are
+1.437 ns of recovery and +0.214 ns of removal, worst over the domains and corners. The
report is written by ``make check-resets`` to ``build/flow/final/reset_timing.rpt``.

.. list-table:: Reset timing, run R18
   :header-rows: 1

   * - domain
     - corner
     - reset pins
     - recovery slack (ns)
     - removal slack (ns)
   * - clk_dsp
     - slow
     - 6,346
     - +1.551
     - +0.592
   * - clk_dsp
     - fast
     - 6,346
     - +5.395
     - +0.207
   * - clk_fab
     - slow
     - 2,811
     - +4.067
     - +0.756
   * - clk_fab
     - fast
     - 2,811
     - +6.404
     - +0.275
   * - clk_ref
     - slow
     - 204
     - +4.955
     - +0.649
   * - clk_ref
     - fast
     - 204
     - +6.694
     - +0.232

Power is computed at the typical corner (1.2 V, 25 C) with the activity of the
workload bench run, taken from a simulation without cell delays, so glitch power is
left out. The clock network includes the root gates and, in release 1.3, the fine gates.

.. list-table:: Power on the workload by part
   :header-rows: 1

   * - part
     - release 1.2 (run R16), cells
     - release 1.2, power (mW)
     - release 1.3 (run R18), cells
     - release 1.3, power (mW)
   * - clock network and gates
     - 2,181
     - 19.71
     - 2,577
     - 11.52
   * - registers
     - 12,408
     - 53.15
     - 12,408
     - 27.45
   * - combinational logic and buffers
     - 79,435
     - 8.22
     - 71,721
     - 7.78
   * - SRAMs
     - 6
     - 8.35
     - 6
     - 8.35
   * - total
     -
     - 89.43
     -
     - 55.10
