=============
Design review
=============

The plan was reviewed before design work against the customer's requirements alone.
The first review hunted faults of ordinary operation, of limits and mode changes, and
of budgets, working concrete cases and recomputing the figures from the kit's Liberty
and LEF views (DR-1 to DR-10). The second review worked the time base, the resets and
the clock stops cycle by cycle (R2-1 to R2-6). Two faults found later by the crossing
check of the sign-off command on the routed netlist follow as R3-1 and R3-2. Every fix below is part of the
Sirtaki-DUC specification. Bench runs are named by their ``+test=`` name.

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

The budgets that the first review recomputed and found closing (the L and its
utilization, the SRAM reads, the port budgets, the crossings, the one-cycle loops,
the reset release, the clock insertion, the west pins and the static drop) are
derived in the Sirtaki-DUC specification, Floorplan and Clocking. They are estimates
from reading until the runs that measure them.
