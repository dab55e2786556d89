=============
Design review
=============

The plan was reviewed before design work against the customer's requirements alone.
The first review hunted faults of ordinary operation, of limits and mode changes, and
of budgets, working concrete cases and recomputing the figures from the kit's Liberty
and LEF views (DR-1 to DR-10). The second review worked the time base, the resets and
the clock stops cycle by cycle (R2-1 to R2-6). Two faults found later by the crossing
check of the sign-off command on the routed netlist follow as R3-1 and R3-2. Every fix
of these three rounds is part of the Sirtaki-DUC specification. Bench runs are named
by their ``+test=`` name.

The fourth round (R4-1 to R4-9) comes from a reading of the release 1.0 RTL against
the Sirtaki-DUC specification, the Sirtaki-DUC interface specification and the
integration notes on resets and clocks. Where the RTL's behaviour was acceptable, the
documents describe it. Release 1.1 fixes every hazard of the round except R4-8, which
needed constraints rather than RTL, kept its workaround until release 1.3 and is closed
by the capture mode of release 1.4. The failing cases below
describe release 1.0. Bench cases for the rows were run on the 1.0 RTL before the fix
(run R8), and most of the hazards were reproduced there. R4-1, R4-5 in traffic and the
torn copy of R4-9 need delays that the bench does not have, so planted faults show
instead that their cases can fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR-1
     - At 15 MS/s the step sat at a ceiling of 1.0. With clk_dsp 10 ppm slow the
       source needs a step of 1.00001, the loop could only slow down, lateness grew
       by 10 us a second and the buffer overflowed after about 7 s.
     - high
     - Step limited to 1 + 2^-10, a frame takes two samples when the position wraps
       twice, and the PI output is clamped with its integrator held.
     - rate_loop: loop on, clk_dsp 100 ppm slow, 15 MS/s, the fill settles with no
       drop or underflow
   * - DR-2
     - The coefficient and sine SRAMs are read in every cycle of run, so a bus table
       access either waited for ever or stole a read from a running carrier, and a
       stopped carrier's SRAM clock is gated.
     - high
     - Carrier states stopped, hold and run. Table access only in hold, ERROR at
       once in the other two.
     - registers: table access in each state, ERROR in stopped and run, read-back in
       hold
   * - DR-3
     - The parser compared timestamps with the DSP time and the rate loop used the
       fabric-side fill, with no crossing for either. A torn carry or seconds
       rollover made every packet look late.
     - high
     - ``time_snapshot`` crossing (held value, toggle every 16 cycles, age covered by
       the guard). Committed write index carried by a handshake, fill computed in
       the branch.
     - parser: timestamps across a picosecond carry and a seconds rollover. Crossing
       check of the sign-off run: both crossings qualified.
   * - DR-4
     - A ``s_axis_tready`` bound of one cycle in sixteen supplied 0.125 samples a
       cycle against the 0.15 needed, and back-to-back 1,024-sample packets
       underflowed the carrier.
     - medium
     - Bound derived from the rates: one read in 13.3 cycles, at most one ready drop
       in twelve, low-water mark covering the pointer round trip.
     - workload: back-to-back long packets, ready duty checked, no underflow,
       ``FIGURE carrier_msps``
   * - DR-5
     - The offset's reset value left out the filters' delay. A restarted carrier's
       first sample peaked 46 to 76 cycles late, varying with the step, against one
       output sample.
     - high
     - Four-sample history preload at a start, initial position from the frame-grid
       remainder, offset reset value of the register latency plus the 14-cycle CIC
       delay. Presentation is the response centre, and the latency counts register
       stages to the first affected IF sample (31 as built, limit 34).
     - latency (``FIGURE latency_cycles``), centre, stop_carrier: response centre
       within one IF sample at steps 1.0 and 0.5
   * - DR-6
     - A ``rst_ref_n`` pulse sent a reset reference within the holdover window and
       the DSP time stepped to it, silencing both carriers. A clk_dsp stop under 1 us
       never stepped, so a restart was hundreds of ns off. After a clk_ref stop the
       reference seconds were stale.
     - high
     - Valid bit with every tick, cleared by ``rst_ref_n`` and by a clk_ref stop and
       set at PPS with seconds from software or the DSP time. Holdover after 16
       cycles without a valid tick or at ``rst_ref_n``. Step on an error over four
       cycles, and no start on an invalid DSP time.
     - reset_ref: ``rst_ref_n`` alone mid-traffic, carriers continue. stop_dsp: stop
       under 1 us. stop_ref: stop across a PPS.
   * - DR-7
     - Nine short bursts after gaps filled the eight-entry queue, and the ninth
       needed a descriptor with no slot. Dropping the descriptor played it early,
       evicting one mistimed another, and holding ready blocked the other carrier.
     - high
     - Contiguous packets take a descriptor only while two entries are free. A gap
       packet that finds the queue full is dropped whole and counted as queue.
     - parser: nine short bursts after gaps, the ninth dropped and counted, the rest
       on time
   * - DR-8
     - An access that ended with ERROR when clk_dsp stopped stayed in the stopped
       side's synchronizer. After the restart it wrote stale, new or mixed address
       and data, and its acknowledge completed the next access.
     - high
     - ERROR resets the bridge on both sides (asynchronously on the stopped side),
       no new access until both release, the target holds its old value or that
       write's data.
     - stop_dsp: clk_dsp stopped during a table write in hold, ERROR seen, the next
       access after restart correct, the target holds one of the two values
   * - DR-9
     - In shift, regional reset flops, branch reset flops and root gate enables were
       scanned or driven by raw resets, so a shifted 0 or a reset port held low
       cleared or stalled a chain.
     - high
     - ``test_mode`` override at the last gate of every asynchronous reset net and
       on the raw inputs of reset flops. Every clock gate's test enable from
       ``scan_en``.
     - scan shift simulation through every chain with each reset port held asserted
   * - DR-10
     - With three carriers chosen at the first synthesis, nine SRAMs fit neither
       edge and utilization reaches about 77% of the planned L.
     - medium
     - A choice of three requires a new floorplan and outline at 52% before
       placement. The floorplan is drawn for two.
     - first synthesis run record: cell count at two carriers and the choice
   * - R2-1
     - In holdover the DSP time ran on the nominal increment. With clk_dsp up to
       1,000 ppm off it drifted by up to 1 us per ms against the reference, until
       every packet was late.
     - high
     - Frequency integral learnt from valid ticks, frozen in holdover and added to
       the increment. The first integral gain (e shifted left by six) was later
       found, by a cycle-by-cycle model of the loop, to leave the integral up to
       760 ppm off after each one-cycle slip of the tick capture, so a holdover
       lasted about 0.18 s. With e added unshifted and an exact e/16 proportional step
       the model gives 15 ppm worst, and the 136 us of early margin lasts about 9 s.
     - holdover: clk_dsp 700 ppm fast, the frozen integral against the offset and the
       DSP time's drift over a holdover. stop_ref: carriers keep their presentation
       times through a holdover at the nominal rate.
   * - R2-2
     - Stopping one carrier asserted its branch reset while its output still fed the
       summer. The clear-to-output path is not timed, so the running carrier's IF
       samples could be corrupted in that cycle.
     - high
     - The carrier is masked at the summer by a clk_dsp flop one cycle before its
       branch reset asserts, and unmasked after the release.
     - stop_carrier: the running carrier matches the model sample for sample through
       the other's stop and restart
   * - R2-3
     - An asynchronous reset of the flops that drive the table SRAMs, or of the
       root-gate enable, could move an SRAM input inside its hold window or cut the
       clock pulse in flight into a runt, and corrupt tables that are specified as
       kept.
     - high
     - Synchronous reset on those flops and on the gate enable, with the memory
       enable cleared no later than any other SRAM input.
     - reset_dsp and stop_carrier: tables read back unchanged after the reset and
       after the stop
   * - R2-4
     - The reference could become valid with seconds taken from a DSP time that was
       itself invalid, so every timestamp would be whole seconds off.
     - high
     - Seconds from the DSP time only while it is valid. A clk_dsp stop seen during
       holdover invalidates the DSP time. Otherwise the reference stays invalid until
       software loads the seconds.
     - reset_ref: seconds from the valid DSP time. stop_dsp: clk_dsp stopped during
       holdover, the reference invalid until ``REF_SEC_LOAD`` is written.
   * - R2-5
     - The clk_ref side captured the snapshot that changes every 16 clk_dsp cycles,
       so a capture at an update could tear seconds from picoseconds.
     - medium
     - A separate snapshot for clk_ref, held until clk_ref acknowledges its capture.
     - reset_ref and stop_ref: seconds at the PPS equal the DSP time's. Crossing
       check of the sign-off run: handshake crossing qualified.
   * - R2-6
     - The first tick after a clk_dsp restart is stale, so stepping to it left the
       DSP time up to 30 ns off, more than one output sample.
     - high
     - The first tick after reset or over the threshold only invalidates the DSP
       time, and the step uses the following tick.
     - stop_dsp and reset_dsp: the restarted carrier's first response within one IF
       sample of its presentation time
   * - R3-1
     - The carrier state for ``CARRIER_STATUS`` was decoded from two clk_dsp registers
       and synchronized bit by bit into clk_fab, so a read could show a state that the
       carrier was never in, such as stopped between hold and run.
     - low
     - The state is a clk_dsp register, and clk_fab takes the two bits only when two
       consecutive samples agree.
     - Crossing check of the sign-off run (synchronizer from one register). No bench
       run can catch the one-cycle value, so none claims to.
   * - R3-2
     - One regional flop stood between the release of ``rst_dsp_n`` or
       ``branch_run`` and about 2,500 reset pins of a carrier branch.
     - medium
     - Two flops in series in each region, the first feeding only the second. The stop
       sequence keeps the root gate open one more cycle, so the branch still sees an
       edge with its reset asserted.
     - Crossing check of the sign-off run (reset scheme). reset_dsp and
       stop_carrier: tables kept and carriers restarted on time.
   * - R4-1
     - The flops that drive the coefficient and sine SRAM pins had a synchronous
       reset, but ``rst_dsp_n`` reached their reset input through the branch reset,
       and ``rst_fab_n`` cleared the table request, address and data that fed them,
       both without regard to clk_dsp. A reset within the setup window of the edge
       that loaded a table write could leave the enable and write set while some
       address or data bits took their reset value. The SRAM then wrote a partly
       cleared word, or wrote the data into another word of the table, which is
       specified as kept.
     - medium
     - Table address and data have no reset on their whole path: the bridge's hold
       registers, the select, address, write flag and data in ``dsp_regs`` and the
       address and data flops at the SRAM pins. A reset clears only the request
       strobe and, through the branch reset at a clock edge, the SRAM enable and
       write, so a write meeting a reset completes or is dropped. ``rst_fab_n``
       reaches ``dsp_regs`` only through the reset handoff (R4-5).
     - registers: coefficient and sine writes to both carriers in hold, each met by
       a ``rst_fab_n`` fall and by a ``rst_dsp_n`` fall at 96 offsets across the
       write, every word old or written and all 2,048 read back (run R8). The bench
       has no delays, so the case passes on 1.0 as well. It fails on a planted
       register block that keeps its table request through ``rst_fab_n``.
   * - R4-2
     - The reference's copy of the DSP time was not refreshed while clk_dsp was
       stopped and stayed marked valid. If the reference was invalid at a PPS (after
       ``rst_ref_n`` or a clk_ref stop) more than half a second into a clk_dsp stop,
       that PPS took its seconds from the copy, which was behind by the stop length
       rounded to seconds. After the restart the DSP time stepped to these seconds,
       and every packet then looked whole seconds late or early.
     - medium
     - The clk_dsp stop report always clears ``dsp_time_valid``. It also clears the
       valid bit given to both snapshots asynchronously during the stop, until
       three clk_dsp edges after the report ends (E-5). The reference side
       synchronizes the report and clears its copy's valid bit while it is seen. A
       PPS that finds the reference invalid during or after a clk_dsp stop takes its
       seconds from ``REF_SEC_LOAD`` or waits for it.
     - stop_dsp, stop_ref and reset_ref: a PPS during a clk_dsp stop, and one 460 ns
       after the restart, leave the reference invalid until ``REF_SEC_LOAD`` is
       written (run R8). All three failed on 1.0, ``reset_ref`` only after the
       restart. The bench's stops last microseconds, so the cases judge the valid
       bit and not the seconds.
   * - R4-3
     - The clock monitor reports clk_ref stopped only when it pauses for more than
       about 0.22 us. A shorter pause of over 33 ns left the reference valid but
       late by the length of the pause. The next tick stepped the DSP time to the
       late reference, and the next PPS realigned the reference, so the DSP time
       stepped back. Each step ended the streams of both carriers.
     - medium
     - ``dsp_timebase`` counts the clk_dsp cycles between captured ticks. An
       interval of 14 to 62 cycles between two valid ticks adds its excess over 12
       cycles to a pause offset, which the tick error allows for, so the DSP time
       goes on tracking the reference as it was before the pause (E-1). The offset
       clears at the next tick 0, and the remainder that the PPS leaves, under
       2^18 ps, is slewed. ``DSP_STATUS`` ref_pause records the pause.
     - stop_ref: clk_ref gated for 150 ns while both carriers play, and the PPS
       30 us later: no step, both streams go on, ref_pause set (run R8). Failed on
       1.0 with two steps. The bench's clock loses exactly one edge, so a lag that is
       not a whole clk_ref period is not run.
   * - R4-4
     - A ``REF_SEC_LOAD`` pending from before a clk_ref stop survived the stop. The
       PPS edge detector kept its state through the stop, and the stop report
       reached the reference time base only in the second clk_ref cycle after the
       return, so a ``pps`` that was high then was taken as an edge that spent the
       load while the valid bit was still held clear. Otherwise the load applied at
       the first PPS after the report, later than the PPS it was written for, and
       took precedence over the DSP time, so the reference and then the DSP time
       took seconds that were behind by the PPS edges missed during the stop.
     - medium
     - The clk_ref stop report and ``rst_ref_n`` set both registers of the PPS edge
       detector, so a ``pps`` that is high at the return or the release is no edge.
       The report cancels a pending load. ``REF_STATUS`` bit 2 (load_cancelled)
       shows the cancel, is set by ``rst_ref_n`` and is cleared by a write of
       ``REF_SEC_LOAD``.
     - stop_ref: ``REF_SEC_LOAD`` written, then a clk_ref stop with ``pps`` low and
       with ``pps`` high across the return. reset_ref: the same across ``rst_ref_n``.
       The load is cancelled, shown and never taken, and the next PPS takes its
       seconds from the DSP time (run R8). Failed on 1.0, ``reset_ref`` on the
       cancel bit only.
   * - R4-5
     - ``rst_fab_n`` set the summer mask and cleared the clk_dsp register block at
       once, without regard to clk_dsp. One ``if_data`` sample could be corrupted
       when the mask or a gain changed at the edge of the product registers. If
       software had changed ``TIME_INC_LO`` or ``TIME_INC_HI`` from their reset
       values, the DSP time's increment register could capture a mix of old and
       reset bits, so the DSP time took one wrong increment of up to about 16 ns. If
       ``RX_LATENCY`` was changed as well, a step in progress at that edge could load
       a wrong time, which the next tick stepped away.
     - low
     - ``rst_fab_n`` reaches clk_dsp and clk_ref through a reset handoff. Its fabric
       side holds the request until that domain has applied it and acknowledged, and
       the bridge into that domain answers ERROR until then, so a ``rst_fab_n``
       during a clock stop is applied at the restart (E-3). In clk_dsp the
       handoff's flop resets the DSP registers, the carrier controls and both branch
       regions and sets the summer mask, all at one clock edge, and the carriers
       restart only through the start sequence.
     - reset_fab: clk_dsp stopped for 20 us with ``rst_fab_n`` pulsed for 1 us in
       the stop. ERROR until the DSP domain has applied the reset, then reset
       values, and both carriers restart (run R8). On 1.0 neither carrier
       restarted. ``if_data`` is compared with the model across ``rst_fab_n`` in
       traffic, which cannot show a corrupted sample without delays and passes on
       1.0. It fails on a planted copy without the reset term in the summer mask.
   * - R4-6
     - ``rst_dsp_n`` cleared the frequency integral, and ``FREQ_CORR`` could not be
       written, so the learnt rate of clk_dsp was lost until about 3 ms of tracking
       had learnt it again. Until then a holdover drifted at the clock's full
       offset, so at 1,000 ppm a holdover of more than about 33 us ended in a step,
       which ended the carriers' streams.
     - low
     - ``FREQ_LOAD`` (0x800) reads the integral and loads it on a write, clamped to
       ±2^24. Software writes back after ``rst_dsp_n`` the value read before it.
       ``FREQ_CORR`` stays read-only (E-2).
     - holdover: ``FREQ_CORR`` read, ``rst_dsp_n``, the value written to
       ``FREQ_LOAD``, then a 110 us holdover at 700 ppm: 0.5 ns of drift and no
       step, against 77.5 ns in 0.144 ms and a step on 1.0 (run R8). registers:
       ``FREQ_LOAD`` read back and clamped.
   * - R4-7
     - When clk_dsp returned from a reported stop during which the DSP time was in
       holdover, and the reference was valid, the stop report armed the step before
       the first tick arrived. That tick, which the fix of R2-6 otherwise discards,
       then loaded the time. It could be up to one clk_ref period old, because the
       toggle synchronizer still held its value from before the stop, so the time
       could be set up to about 80 ns behind and then stepped again. A clk_ref edge
       at the restart could also tear the tick.
     - low
     - At the edge at which the stop report is seen, the tick being captured and
       every tick in the capture, step and error pipelines are dropped. A load at
       that edge is not counted and leaves the time invalid and armed. The first
       tick used has both toggle samples taken after the restart.
     - stop_dsp: clk_dsp stopped in holdover just after a clk_ref edge, the
       reference made valid during the stop, the restart 75 ns after a clk_ref edge:
       one step, the DSP time within 30 ns, ``STEP_COUNT`` up by exactly one (run
       R8). Failed on 1.0 with two steps. That evidence depends on the restart
       phase, and on 1.1 the case is judged by ``STEP_COUNT``.
   * - R4-8
     - No mode constrains scan capture (``test_mode`` 1, ``scan_en`` 0). The shift
       and functional constraints both hold ``scan_en`` constant, so it is never
       timed as a signal, although it reaches about 12,000 flops, every clock gate and
       every SRAM enable. Paths between the three domains have no hold check in any
       mode, so a capture pulse applied to two domains at once can fail hold between
       them, and a pattern can then fail on a good part.
     - medium
     - Closed in release 1.4 without an RTL change. A third mode, ``capture``, times
       the three scan clocks together with 0.3 ns of skew between the pins and
       ``scan_en`` as an input, the tree step brings the trees' mean arrivals
       together, and delay cells repair hold between the domains. Releases 1.1 to 1.3
       kept the workaround of one domain per capture pulse and ``scan_en`` changed only
       with the clocks stopped.
     - Run R21 on the release 1.3 layout: 184 capture hold misses at the slow corner and
       700 at the fast one, all between domains or from ``scan_en``. Runs R22 and R24
       (the release run of release 1.4): the whole sign-off run in three modes passes,
       with capture hold met at every corner (+0.016 ns at the fast one), and the
       capture simulation (14 of 14) and the ``scan_en`` check pass on the layout.
   * - R4-9
     - ``rst_fab_n`` cleared the clk_dsp side of the time snapshots but not the
       reference side. If it cleared the held value at the clk_ref edge at which the
       reference captured its copy, the copy could be torn, with some bits cleared
       and the valid bit still set, for two to three clk_ref cycles. A PPS in that
       window that found the reference invalid with no load pending took wrong
       seconds, and the DSP time stepped to them. ``rst_ref_n`` could tear the
       parser's copy in the same way.
     - low
     - The clk_dsp side of both snapshots is reset by ``rst_dsp_n`` only, so neither
       ``rst_fab_n`` nor ``rst_ref_n`` clears a held value that the other side may
       be capturing. After a reset of the fabric side alone, its copy takes no
       capture until the synchronizer and the last value hold real samples of the
       flag, three clk_fab edges after the release.
     - reset_fab covers the handoff around it (run R8). The torn copy itself is not
       covered. It needs a reset inside the setup window of a capture, which the
       bench has no delays to show, and no planted fault was run for it. The fix
       removes the reset path into the held values.

The timing-annotated ``stop_dsp`` runs of release 1.0 (runs R6 and R7) passed, but the
simulator reported setup violations where reset synchronizer outputs reach data pins
of registers without reset (73 reports, 64 at the slow corner and 9 at the fast).
Each report was traced to its cause. None falls in the middle of a clk_dsp stop and
none comes from ``rst_fab_n``. The reports fall into three groups:

* An abort after a restart reset the far side of the DSP bridge asynchronously. Most
  of these registers were held in reset at the edge and not read, but in one report
  ``far_req`` cleared 1.29 ns before a clk_dsp edge and changed what ``dsp_regs``
  served at that edge (``dsp_regs.rdata[16]``, fast corner). The same path could load
  part of a configuration write, a table request or the picosecond latch. Release 1.1
  takes the far-side clear of each bridge through two flops and applies it at the far
  clock's edges. The request passes one flop more than the clear, so a toggle that a
  reset clears on the near side never repeats the last access.
* A ``rst_ref_n`` pulse reset the clk_dsp side of the time snapshot, whose registers
  were in reset at the edge. In release 1.1 ``rst_ref_n`` no longer reaches them
  (R4-9).
* A carrier stop flushed registers of its branch, crossing and playout buffer. These
  are in reset at the edge or are written again before they are read, so they stay
  listed as a known limit with that reason.

The same runs on the release 1.1 layout pass at both corners. Leaving out first
synchronizer stages and the first 2 us, the slow corner reports 60 violations in
``stop_dsp``, 72 in ``stop_carrier`` and 23 in ``stop_ref``, and the fast corner none
(run R9). The bridge and snapshot groups of release 1.0 are gone. Each report was traced
with probes on the pins:

* Carrier stops clear the branch through its reset tree about 4 ns after a clk_dsp
  edge, and products of the cleared registers ripple into registers that are in the
  same reset at the next edge. One read enable of a buffer SRAM glitches during the
  flush, with its write enable held off. These stay listed with that reason.
* Scan data pins of ``g_carrier[1].u_crossing.fifo_word[489]``, a branch region flop
  and ``u_dsp_bridge.waiting`` follow their chain neighbours, which reset
  synchronizers clear asynchronously. ``scan_en`` is low in these runs, so the scan
  data is never captured.
* The clk_dsp copy of ``rst_ref_n`` reached the data pins of ``holdover``,
  ``slewing`` and the holdover-entered sticky bit, with 142 ps between their arrivals,
  so an edge in that gap could set holdover without its record. The time base now
  takes that reset through a two-flop synchronizer before it starts holdover (commit
  ``9caff1b``, run R10).

The same netlist scan found two more places where an asynchronously asserted reset
copy reaches data pins of registers that the same event does not reset, with no report
in these runs and the same structure as in release 1.0. The branch reset seen in
clk_fab gates ``carrier_open_fab``, which feeds about 180 parser registers, and the
domain-in-reset bits feed bridge requests and the response registers of ``ahb_regs``.
They were traced register by register in the sixth round below.

The fifth round (E-1 to E-5) is the review of the release 1.1 plan, which worked
further cases against the outcomes planned for the fourth round's rows. Every fix is
part of the release 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - E-1
     - clk_ref pauses for 150 ns, under the monitor's 0.22 us window. The reference
       stays 150 ns late until the next PPS and every tick shows the same error, so a
       rule that steps on a confirmed error steps at once and steps back at the PPS.
       Holding over until the PPS ends in a step as well, at the learnt rate's
       15 ppm.
     - medium
     - The pause is measured rather than confirmed. The tick interval in clk_dsp
       cycles gives a pause offset, and the DSP time tracks the reference less that
       offset until the PPS, whose remainder is slewed (R4-3).
     - stop_ref: a 150 ns clk_ref pause with both carriers playing, no step at the
       pause or at the PPS (run R8)
   * - E-2
     - The 1.0 checks of the registers run write ``FREQ_CORR`` and expect 0 back,
       and expect ERROR at 0x220 and at every unmapped word below 0x0800. A
       writable ``FREQ_CORR`` or a new register at the next free address fails them.
     - medium
     - ``FREQ_CORR`` stays read-only and 0x220 unmapped. ``FREQ_LOAD`` and
       ``STEP_COUNT`` lie on a new page at 0x0800, whose other words answer ERROR.
     - registers: the 1.0 map checks kept, ``FREQ_LOAD``, ``STEP_COUNT`` and ERROR
       at 0x808 to 0x8FC (run R8). The unmapped word checked above 0x07FF moves to
       0x0900.
   * - E-3
     - clk_dsp stops for a 1 ms retune and ``rst_fab_n`` pulses for 1 us inside the
       stop. If the clk_dsp registers change only at clk_dsp edges, none comes during
       the pulse, and the NCO frequency and gains keep their old values although
       ``rst_fab_n`` specifies reset values.
     - high
     - The fabric side holds its reset request until the far domain has applied it
       and acknowledged, and the bridge answers ERROR until then (reset handoff,
       R4-5).
     - reset_fab: ``rst_fab_n`` inside a 20 us clk_dsp stop, reset values read after
       the restart (run R8). A planted copy that takes ``rst_fab_n`` into clk_dsp
       through a plain two-flop synchronizer fails it.
   * - E-4
     - A table write in hold meets a ``rst_fab_n`` fall. The clk_dsp register block
       loads the table address and data straight from the bridge's clk_fab hold
       registers, which the reset clears at once while the request is cleared on
       another path, so a partly cleared word can be written to another address.
     - high
     - The bridge's hold registers and response data have no reset, and its request
       and acknowledge toggles are cleared only once the handoff shows the far side
       held in reset. Address and data have no reset up to the SRAM pins (R4-1).
     - registers: the reset sweeps across table writes (run R8), with the limits
       given for R4-1
   * - E-5
     - clk_dsp stops for 0.8 s. At the third clk_dsp edge after the restart the
       snapshot refreshes with a time 0.8 s behind and still marked valid, one edge
       before the stop report clears it. A PPS in the next 0.3 us takes seconds one
       second behind.
     - medium
     - The stop report clears the snapshots' valid bit asynchronously while clk_dsp
       is stopped, through a reset synchronizer that releases three edges after the
       report ends, by which time the report has cleared ``dsp_time_valid`` (R4-2).
     - reset_ref: a PPS 460 ns after a clk_dsp restart leaves the reference invalid
       (run R8). Failed on 1.0.

The sixth round (R5-1 to R5-4) traced the two places above register by register and
ran new sweeps with the layout's delays. An asynchronously asserted reset copy can
fall at any point of a clk_fab cycle, so two flops that take a decision from it at the
next edge can disagree. Most of the registers that such a copy reaches are forced or
reloaded before they are read, or are held in reset themselves, and only the rows
below had an effect. Each fix is part of the release 1.1 RTL (commits ``cbd798c``, ``632308a`` and
``67b4b53``). The sweeps put the reset at 8 offsets across one clk_fab period in the
bench and at 40 in ``make far-reset-sdf``, which runs ``reset_dsp``, ``reset_ref`` and
``stop_carrier`` on the routed netlist with the layout's delays at both corners.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R5-1
     - ``rst_dsp_n`` or ``rst_ref_n`` falls while an access into that domain is
       decoded, waiting or completing. The in-reset bit and the bridge's near side,
       which the reset clears at once, fed the response flops of ``ahb_regs``
       directly, so an access could end with OKAY without being made, a read could
       return the previous or a torn word with OKAY, and an ERROR could last one
       cycle.
     - medium
     - The response logic takes the in-reset bits and the bridge's idle and done
       through one flop each. The bridge's error and read data load at completion
       and are never reset, so a torn word is never taken.
     - reset_dsp and reset_ref: bridged writes and reads swept against the reset at
       decode, in the wait states and at completion, with a read of ``ID`` pipelined
       behind each. On the R10 layout with its delays both runs failed at both
       corners (writes lost with OKAY, stale and torn reads with OKAY). On the R11
       layout none failed and the response flops had no report (run R11).
   * - R5-2
     - A carrier stops, or ``rst_dsp_n`` falls, while a packet for it is written
       below its buffer's low-water mark. The buffer reset drops the read claim at
       any point of the cycle, and the parser's stall flop and ``s_axis_tready``
       flop took opposite values from that one net. With both at 1, a beat was
       taken and lost, which could belong to the other carrier's next packet.
     - medium
     - ``s_axis_tready`` is the inverse of the stall flop, and the parser and the
       buffer take the branch reset through one flop per carrier
       (``branch_seen_n``).
     - stop_carrier: carrier 1 stopped by ``CARRIER_CTRL`` 0 and 3 while a long
       packet for it is written below its low-water mark, swept against its last
       claim. reset_dsp: ``rst_dsp_n`` swept around the claim. Carrier 0's packets
       are compared with the model. On the R10 layout with its delays, claims were
       raised a cycle early at the fast corner and a packet of carrier 0 went to
       ``DROP_STREAM``. No beat was lost in those runs, but a planted fault that lets
       the two flops disagree fails the case. None failed on the R11 layout (run R11).
   * - R5-3
     - The same reset at the edge where a packet is decided: the accept and the
       stopped-drop flops took opposite sides, so the packet counted in both
       ``ACCEPTED`` and ``DROP_STOPPED``, or in neither.
     - low
     - As R5-2: the parser sees the carrier close one edge after the reset, from a
       flop. A packet decided at that edge is accepted and flushed, and counts once.
     - reset_dsp: ``rst_dsp_n`` swept around the decision of a packet, and the
       counters of each carrier must add up to the packets sent. On the R10 layout
       with its delays three trials counted a packet twice, none on the R11 layout
       (run R11).
   * - R5-4
     - ``rst_fab_n`` pulses inside a clk_ref or clk_dsp stop. It cleared the clock
       monitor's stop report before the far clock returned, so the reference never
       cancelled a pending ``REF_SEC_LOAD`` (R4-4) and the DSP time base never
       dropped a tick captured before the stop (R4-7). Once the report was kept, a
       clk_dsp beacon held high by the stop looked like a change to the monitor's
       synchronizers, which restart from 0, so the stop was reported twice and the
       DSP time stepped twice.
     - medium
     - Only the far domain's own reset clears a stop report, and the monitor takes
       no beacon change in its first three clk_fab edges after reset.
     - reset_fab: ``rst_fab_n`` inside a clk_ref stop, the load cancelled after the
       restart. It failed once the accesses took one more cycle (``REF_STATUS``
       0x2), and passes with the fix. reset_fab: ``rst_fab_n`` inside a clk_dsp
       stop in holdover, at both levels of the clk_dsp beacon, with a tick captured
       just before the stop and with the reference invalid at the restart. It failed
       on ``632308a`` (``STATUS.dsp_running`` 1 during the stop and two steps) and on
       ``671c474`` (the stale tick slewed), and passes from ``67b4b53``.

The seventh round (F-1 to F-4) is the review of the release 1.2 plan, which raises each
carrier's upper step clamp as a metal-only change on the release 1.1 layout. It read the
1.1 RTL, the specification, the spare cell list and the sign-off command's notes on frozen
checks and changes after release. Checked with no fault found: at 0x10080 the start position
``step_now * 1007`` stays below 2^27 and a frame shifts at most two samples, the frozen
check's keep list allows rewiring, no spare flop is needed (so scan and the clock tree stay),
and the release 1.1 layout rebuilds exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - F-1
     - Cones copied from a new synthesis share only register names with the layout,
       so the cone of ``step_now[7:0]`` and ``clamped_high`` reaches back through the
       19-bit adder: about 65 cells per carrier against 20 two-input gates in the four
       nearest spare groups and 39 MUX2 in the whole L.
     - high
     - The patch is a difference against the routed 1.1 netlist
       (``flow/change_patch.py``). It keeps the adder, moves the comparator's low term
       from ``s[14:0] > 0x40`` to ``s[14:0] > 0x80`` with one spare NAND2 and one spare
       inverter per carrier, and swaps the data inputs and outputs of the gates in
       front of ``step_now[6]`` and ``step_now[7]``. The spares and tie nets used have
       ``dont_touch`` cleared and set again.
     - ``make change``: the patch is proved over every step, correction and flag value
       against the RTL's clamp (the 1.1 netlist at 0x10040, the patched one at
       0x10080), timed on the 1.1 parasitics before routing, and the sign-off
       command's equivalence check passes against the synthesized patched RTL (run
       R14).
   * - F-2
     - No model covers the rate loop. With the bench gains (``LOOP_KP`` 0x100,
       ``LOOP_KI`` 0x10), clk_dsp 1,000 ppm slow, a cleared integrator and the fill 12
       samples under target, the lag peaks near 16 samples (1.07 us), past the 1 us
       descriptor check, although the step never reaches the clamp.
     - high
     - A per-descriptor model of the rate loop, bit for bit (``model/rate_loop.py``),
       checked against ``rtl/rate_loop.sv`` and the bench's ``rate_loop`` run. The
       limit and the gains for which the range holds come from its worst case
       (Sirtaki-DUC specification, Rate loop).
     - ``python3 model/test_rate_loop.py``; the closed-loop runs at 1,000 ppm slow use
       the derived gains (run R13 on 1.1, run R14 on 1.2).
   * - F-3
     - The 1.1 ``rate_loop`` run sends 1.02 ms of packets. At 1,000 ppm slow the 1.1
       clamp loses 24 ns per ms, about 18 ns in that window, buried in the loop's
       transient, and its checks (mean step, ``step_high`` below 0x10040) are written
       for 100 ppm and fail a correct 1.2 too.
     - high
     - A short sample-exact case with both gains at 0 and ``STEP`` at 0x10060,
       0x10080, 0x10081 and 0x100A0, and closed-loop runs at 1,000 ppm slow over 45 ms
       and with a forward slew of over 7 ms, with checks of their own.
     - Run R13: each fails on the 1.1 RTL. Run R14: each passes on the 1.2 RTL, the
       sample-exact case also on both netlists.
   * - F-4
     - The stock change route reroutes neighbours and the clock trunks, and the frozen
       check's clock tree item compares cells, not wires, while fast hold slack is
       0.048 ns and no hold buffer may be added. A long patch net can break an antenna
       rule, and the only repair, a diode, is a new cell.
     - medium
     - Only the patch nets are routed, every other net held as special wiring in a
       scratch session and the patch spliced back (``flow/change_route.tcl``,
       ``flow/change_splice.py``). The patch's global route runs on Metal4 and Metal5.
       A goal holds rerouted nets to the patch's 22.
     - Run R14: 22 nets rerouted, no cell added, removed, moved or resized, the DEF's
       components, pins and special nets equal to the base, no antenna violation, and
       fast hold slack unchanged at +0.048 ns.

Also found while checking the plan: the lock compares a configuration's limits only when a
locked limits file of its name exists, so the change's configuration has its own,
``sirtaki_duc_eco.limits.toml``, with the block's limits unchanged.

The eighth round (G-1 to G-4) is the review of the release 1.3 plan, which recovers power
by fine clock gating with the function of release 1.2 unchanged. Each fix is part of
release 1.3 (Sirtaki-DUC specification, Power and Outline).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - G-1
     - The plan takes the saving of a gated bit as the clock pin energy of a holding
       flop, about 21.5 fJ a cycle. The useful bits then save 12 to 16 mW, and release
       1.3 would draw 69 to 73 mW against the plan's goal of 67 mW.
     - high
     - The goal is 75 mW. The specification derives each group's saving, and the run
       record compares the estimate with the measured figure. A register on a port
       path may be gated within the sign-off window.
     - Run R16: release 1.2 draws 89.43 mW, and 145 groups would save 31.9 mW with the
       42.9 fJ that the power check charges a holding register (18.7 mW with the CLK
       pin table alone). Run R18: the goal ``power_mw`` passes at 55.1 mW, against
       55.8 mW estimated over the 133 gates of the RTL.
   * - G-2
     - Each gated bit loses its hold logic and each gate adds 30.8 um2, so utilization
       over the release 1.0 outline falls below 52% by half a point or more, and the
       abstract check and the feed points of release 1.0 fail by construction.
     - medium
     - The L is derived again at 52% from the first gated synthesis. The abstract check
       compares pin edges, order and layers and the kinds of obstruction with release
       1.0, the outline with the derived plan and the shapes with release 1.3's own
       summary. The feed points lie on the new straps.
     - Run R18: the project's floorplan check gives 52.05% routed on the outline of
       3,044.16 x 1,761.48 um, and the static drop at the new feed points is 0.601 mV
       on VDD. The abstract check passes both parts on the views of runs R17 and R18.
   * - G-3
     - The mutant draw caught 26 of 30 in release 1.2, exactly the bar. Rewriting about
       400 load conditions draws those mutants again, one new survivor gives 25 of 30,
       and with the bench locked no test can answer it.
     - medium
     - Each load condition stays one expression with its release 1.2 text. The mutant
       check runs on the first gated RTL, a new survivor gets its test as a patch
       against the bench, and the release waits for the renewed bench.
     - The mutant check on the first gated RTL caught 24 of 30 in the general draw and
       18 of 20 in the control draw (run R17). Survivors 17 and 19 were new. The
       testbench was renewed with a test for each, and in run R20 (the release run of
       release 1.3) the general draw catches 26 of 30 and the control draw 18 of 20.
       Control survivor 108, also new, differs only with ``scan_en`` high and has no
       test.
   * - G-4
     - The plan's counts of registers per branch are counts of the synthesized netlist,
       while the routed tree has other sink counts.
     - low
     - The gating report takes its counts from the netlist that it reads.
     - The gating report of run R17, on the routed netlist: 6,746 registers behind the
       133 fine gates, and 2,495 registers behind each carrier's root gate, 1,496 of
       them clocked by it directly.

The ninth round (H-1 to H-5) is the review of the release 1.4 plan, which times scan
capture. Each fix is part of release 1.4 (Sirtaki-DUC specification, Clocks and modes and
Clock tree, and the integration notes on resets and clocks, Test mode).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - H-1
     - The capture hold repair was to read the capture constraints in the tree step's
       session after the functional ones. The functional case analysis on ``scan_en`` and
       the exceptions between the clocks would stay, because a clock of the same name is
       redefined in place, so the repair would see no hold check between domains and add
       nothing, and sign-off, which reads each mode alone, would report every miss.
     - high
     - After the tree and the functional repair, capture and func are repaired in turn,
       each in a session that reads its own constraints alone, until capture meets hold
       and func finds nothing to repair (``flow/repair_modes.sh``). The ECO stage judges
       and repairs each mode in a session of its own in the same way
       (``flow/eco_modes.sh``).
     - Run R22: one round at the tree step (capture repaired, func clean), two rounds at
       the ECO stage, and the whole sign-off run in three modes passes. The added cells
       are listed by clock pair in the record of run R22.
   * - H-2
     - The capture simulation expected every flop to take its D input, but a flop behind
       a closed carrier root gate or fine gate gets no capture edge, so a good layout
       would show about a thousand mismatches. The plan's failing case at the slow corner
       with the pins aligned was also wrong, because the launching flop's clock-to-output
       covers the 0.385 ns lead of clk_ref.
     - medium
     - A flop is expected to take its D input only where its own clock pin rose, and to
       keep its loaded value otherwise. On release 1.3 a mismatch counts only on a flop
       that ends a path that R21 lists. The failing case is stated with the 0.3 ns pin
       skew and at the fast corner.
     - The capture simulation at both corners with the pins aligned and each clock 0.3 ns
       early and late: on the release 1.3 layout 129 mismatches at the fast corner, all on
       R21's endpoints (record R21); on the release 1.4 layout 14 of 14 captures pass (runs
       R23 and R24).
   * - H-3
     - The locked limits named only ``func`` and ``shift`` in each clock and port row, so
       the capture mode would have found no period row and failed every port budget.
     - medium
     - The limits give ``capture`` the rows of ``shift``.
     - ``signoff run --early`` in CI and the sdc check of the whole run in ``capture``
       (run R22).
   * - H-4
     - A chip that shifts with the scan clocks skewed and aligns only the capture pulse
       lowers ``scan_en`` after the last shift edge of one domain but before that of
       another, whose chains then lose their last shift.
     - low
     - The 0.3 ns alignment of the three clock pins holds for the whole test session,
       shift included, and the integration notes state it.
     - The integration notes' test mode table, and the capture simulation, which lowers
       ``scan_en`` with the clocks running.
   * - H-5
     - ``scan_en`` had no port buffer, because the placement stage skips ports under case
       analysis, so in ``capture``, where it switches, passing the rule of a buffer at
       each switching port rested on the loads that repair left on the port net.
     - low
     - The placement stage inserts the port buffer of ``scan_en`` by name.
     - The electrical check of the whole run in ``capture`` (run R22), and the
       ``scan_en`` check, whose nine fast-corner hold misses of R21 sat on the
       unbuffered port net.

The budgets that the first review recomputed and found closing (the L and its
utilization, the SRAM reads, the port budgets, the crossings, the one-cycle loops,
the reset release, the clock insertion, the west pins and the static drop) are
derived in the Sirtaki-DUC specification, Floorplan and Clocking. They are estimates
from reading until the runs that measure them.
