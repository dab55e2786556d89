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

The fourth round (R4-1 to R4-9) comes from a reading of the frozen RTL against the
Sirtaki-DUC specification, the Sirtaki-DUC interface specification and the integration
notes on resets and clocks. Where the RTL's behaviour was acceptable, the documents
now describe it. The hazards listed here stay open because the RTL is frozen, so each
gives a workaround for software or for the chip in place of a fix. None of them has
been reproduced on the bench.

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
     - The flops that drive the coefficient and sine SRAM pins have a synchronous
       reset, but ``rst_dsp_n`` reaches their reset input through the branch reset,
       and ``rst_fab_n`` clears the table request, address and data that feed them,
       both without regard to clk_dsp. A reset within the setup window of the edge
       that loads a table write can leave the enable and write set while some
       address or data bits take their reset value. The SRAM then writes a partly
       cleared word, or writes the data into another word of the table, which is
       specified as kept.
     - medium
     - Open, not fixed: the RTL is frozen. Workaround: software that sees either
       reset while it writes a table reads the table back afterwards and writes the
       words that differ, or the chip holds both resets off while software writes a
       table.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-2
     - The reference's copy of the DSP time is not refreshed while clk_dsp is stopped
       and stays marked valid. If the reference is invalid at a PPS (after
       ``rst_ref_n`` or a clk_ref stop) more than half a second into a clk_dsp stop,
       that PPS takes its seconds from the copy, which is behind by the stop length
       rounded to seconds. After the restart the DSP time steps to these seconds, and
       every packet then looks whole seconds late or early.
     - medium
     - Open, not fixed: the RTL is frozen. Workaround: while ``STATUS.dsp_running``
       and ``STATUS.ref_time_valid`` are both 0, software writes ``REF_SEC_LOAD``
       with the second that the next PPS starts, which takes precedence over the
       copy. Wrong seconds already taken are corrected by the same write, at the
       next PPS, and the DSP time then steps again.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-3
     - The clock monitor reports clk_ref stopped only when it pauses for more than
       about 0.22 us. A shorter pause of over 33 ns leaves the reference valid but
       late by the length of the pause. The next tick steps the DSP time to the late
       reference, and the next PPS realigns the reference, so the DSP time steps back.
       Each step ends the streams of both carriers.
     - medium
     - Open, not fixed: the RTL is frozen. Workaround for the chip: clk_ref comes
       from a source that either runs without pauses or stops for at least about
       0.35 us. Software has nothing to do, and the carriers restart at their next
       descriptors that are ahead.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-4
     - A ``REF_SEC_LOAD`` pending from before a clk_ref stop survives the stop. The
       PPS edge detector keeps its state through the stop, and the stop report
       reaches the reference time base only in the second clk_ref cycle after the
       return, so a ``pps`` that is high then is taken as an edge that spends the
       load while the valid bit is still held clear. Otherwise the load applies at
       the first PPS after the report, later than the PPS it was written for, and
       takes precedence over the DSP time, so the reference and then the DSP time
       take seconds that are behind by the PPS edges missed during the stop.
     - medium
     - Open, not fixed: the RTL is frozen. Workaround: after a clk_ref stop, once
       ``STATUS.ref_running`` is 1, software reads ``REF_STATUS``. If a load is still
       pending, or the DSP time is invalid, it writes ``REF_SEC_LOAD`` with the second
       that the next PPS starts, away from a PPS edge.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-5
     - ``rst_fab_n`` sets the summer mask and clears the clk_dsp register block at
       once, without regard to clk_dsp. One ``if_data`` sample can be corrupted when
       the mask or a gain changes at the edge of the product registers. If software
       had changed ``TIME_INC_LO`` or ``TIME_INC_HI`` from their reset values, the
       DSP time's increment register can capture a mix of old and reset bits, so the
       DSP time takes one wrong increment of up to about 16 ns and afterwards runs on
       the reset value. If ``RX_LATENCY`` was changed as well, a step in progress at
       that edge can load a wrong time, which the next tick steps away.
     - low
     - Open, not fixed: the RTL is frozen. Workaround: software keeps the time
       increment and ``RX_LATENCY`` at their reset values where the clock allows,
       since a reset then changes none of their bits, and otherwise writes them
       again after every ``rst_fab_n``. While the reference is valid, tracking
       removes the wrong increment with no step.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-6
     - ``rst_dsp_n`` clears the frequency integral, and ``FREQ_CORR`` cannot be
       written, so the learnt rate of clk_dsp is lost. It is learnt again in about
       3 ms of tracking. Until then a holdover drifts at the clock's full offset, so
       at 1,000 ppm a holdover of more than about 33 us ends in a step, which ends
       the carriers' streams.
     - low
     - Open, not fixed: the RTL is frozen. Workaround: a converter retune stops
       clk_dsp without ``rst_dsp_n``, which keeps the integral. After a ``rst_dsp_n``
       the chip keeps clk_ref running and ``rst_ref_n`` released for about 3 ms.
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-7
     - When clk_dsp returns from a reported stop during which the DSP time was in
       holdover, and the reference is valid, the stop report arms the step before
       the first tick arrives. That first tick, which the fix of R2-6 otherwise
       discards, then loads the time. It can be up to one clk_ref period old,
       because the toggle synchronizer still holds its value from before the stop,
       so the time can be set up to about 80 ns behind. An error up to 33,333 ps
       stays until tracking removes it over a few microseconds, and it moves the
       frequency integral by a few ppm. A larger one steps the time again at the next
       tick and ends the streams a second time. Because the capture is not timed
       against the reference's update, a clk_ref edge at that moment can also tear
       the tick, and the time is then wrong until the second step.
     - low
     - Open, not fixed: the RTL is frozen. Workaround for the chip: clk_dsp is
       restarted before a stopped or reset reference is valid again, so the step uses
       a tick captured on a running clock. Software has no way to discard the tick
       short of ``rst_dsp_n``, which costs the learnt rate (R4-6).
     - None. Found by reading the RTL, not reproduced on the bench.
   * - R4-8
     - No mode constrains scan capture (``test_mode`` 1, ``scan_en`` 0). The shift
       and functional constraints both hold ``scan_en`` constant, so it is never
       timed as a signal, although it reaches about 12,000 flops, every clock gate and
       every SRAM enable. Paths between the three domains have no hold check in any
       mode, so a capture pulse applied to two domains at once can fail hold between
       them, and a pattern can then fail on a good part.
     - medium
     - Open, not fixed: the RTL is frozen. Workaround for the tester: ``scan_en``
       changes only while the scan clocks are stopped, each capture pulse is applied
       to one domain at a time, or the flops that capture from another domain are
       masked, and ``test_mode`` is lowered only while all three reset pins are
       asserted. A constraint set for capture and a timed ``scan_en`` would close
       the item without an RTL change.
     - None. Found by reading the constraints and the RTL.
   * - R4-9
     - ``rst_fab_n`` clears the clk_dsp side of the time snapshots but not the
       reference side. If it clears the held value at the clk_ref edge at which the
       reference captures its copy, the copy can be torn, with some bits cleared and
       the valid bit still set, for two to three clk_ref cycles. A PPS in that window
       that finds the reference invalid with no load pending takes wrong seconds, and
       the DSP time steps to them. ``rst_ref_n`` can tear the parser's copy in the
       same way, but a torn copy is never later than the value it replaces, so the
       late check only misses late packets, which the scheduler then skips.
     - low
     - Open, not fixed: the RTL is frozen. Workaround: the same as for R4-2.
       Whenever ``STATUS.ref_time_valid`` is 0, software writes ``REF_SEC_LOAD``
       before the next PPS, so that PPS does not use the copy.
     - None. Found by reading the RTL, not reproduced on the bench.

The budgets that the first review recomputed and found closing (the L and its
utilization, the SRAM reads, the port budgets, the crossings, the one-cycle loops,
the reset release, the clock insertion, the west pins and the static drop) are
derived in the Sirtaki-DUC specification, Floorplan and Clocking. They are estimates
from reading until the runs that measure them.
