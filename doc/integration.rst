====================================
Integration notes: resets and clocks
====================================

Sirtaki-DUC has three clock domains, each with its own reset pin, and any of them
may stop while the others run. clk_fab (100 MHz) carries the AXI4-Stream and
AHB-Lite ports, clk_dsp (120 MHz, from the converter clock) carries the IF output,
and clk_ref (10 MHz, from the station reference) carries ``pps``. Inside clk_dsp each
carrier has its own gated branch, which software stops and starts through
``CARRIER_CTRL``. The cycle-level rules are in the Sirtaki-DUC specification,
Carrier states and Clock and reset scheme, and the register behaviour in the
Sirtaki-DUC interface specification.

Resets
======

Each reset pin is active low and may be asserted at any time, with or without its
clock. It takes effect at once and is released through a two-flop synchronizer in
its own clock, so a reset released while its clock is stopped ends when the clock
returns. The other domains see each reset through their own synchronizers and go on
running.

.. list-table::
   :header-rows: 1

   * - pin
     - what it resets
     - what keeps running
   * - ``rst_fab_n``
     - fabric registers (both carriers requested stopped), DSP registers, counters,
       playout buffers, both sides of the sample crossings (both carriers are masked
       at once, so the IF output goes to 0)
     - DSP time, reference time, tables
   * - ``rst_dsp_n``
     - DSP time (invalid until stepped again), every carrier branch, the IF output
       (0), the fabric sides of both carriers
     - fabric and DSP registers, counters, reference time, tables
   * - ``rst_ref_n``
     - reference time (invalid until the next PPS)
     - carriers, which go on transmitting on the DSP time in holdover

The DSP registers (``NCO_FREQ``, ``GAIN``, ``OFFSET``, ``STEP`` and the rest) belong
to the software on the fabric side and return to their reset values only with
``rst_fab_n``. ``rst_dsp_n`` alone keeps them, and ``CARRIER_CTRL`` keeps its
request, so a carrier left in run starts again on its own, with its configuration, at
its next descriptor that is ahead once the DSP time is valid. After ``rst_fab_n`` both
carriers are stopped and every register holds its reset value, so software writes
the configuration again before it requests run.

Clock stops
===========

.. list-table::
   :header-rows: 1

   * - stop
     - what the integrator does
     - what the block does
   * - one carrier
     - write 0 to its ``CARRIER_CTRL``, and read ``CARRIER_STATUS`` until it shows
       state 0. To restart, write 1 or 2 and wait for ``open``.
     - masks the carrier at the summer, resets its branch, closes its root gate and
       drops its packets as stopped. The other carrier is not disturbed.
   * - clk_dsp (DAC retune)
     - nothing. ``rst_dsp_n`` may be asserted during the stop but is not needed.
       Wait for ``STATUS.dsp_running`` before DSP register access, and for
       ``STATUS.dsp_time_valid`` before expecting output.
     - answers DSP register accesses with ERROR, keeps receiving packets (overflow
       drops are counted) and re-steps the DSP time after the restart. A running
       carrier ends its stream when the DSP time becomes invalid and restarts at its
       next descriptor that is ahead, after a stop of any length over 33 ns.
   * - clk_ref (holdover)
     - nothing while it is stopped. If ``STATUS.dsp_time_valid`` is 0 when the
       reference returns, write ``REF_SEC_LOAD`` before the next PPS.
     - holds the DSP time over on its learnt frequency, keeps the carriers
       transmitting, and re-acquires the reference at the first PPS after its return.
       The learnt frequency is within about 15 ppm of clk_dsp's offset once the
       reference has been tracked for about 3 ms, so a holdover of up to about 2 ms
       resumes without a step, and packets stay in time for about 9 s. A longer
       holdover ends in a step when the reference returns, which ends the carriers'
       streams; the step shows in ``DSP_STATUS`` for under 100 ns only.

A clk_dsp or clk_ref stop is reported in ``STATUS`` within 16 or 32 clk_fab cycles.

Before using a port
===================

.. list-table::
   :header-rows: 1

   * - port
     - wait for
   * - AXI4-Stream
     - ``s_axis_tready`` high. A beat may be presented at any time.
   * - AHB-Lite, fabric registers
     - nothing. A transfer started during ``rst_fab_n`` or just after it is held
       with wait states (``ahb_hreadyout`` 0) until the reset synchronizer releases,
       and then completes.
   * - AHB-Lite, DSP registers
     - ``STATUS.dsp_in_reset`` 0 and ``STATUS.dsp_running`` 1
   * - AHB-Lite, reference registers
     - ``STATUS.ref_in_reset`` 0 and ``STATUS.ref_running`` 1
   * - coefficient and sine tables
     - ``CARRIER_STATUS`` showing hold (state 1) with ``open`` 1
   * - ``if_data``
     - ``STATUS.dsp_time_valid`` 1 and a carrier in run with packets ahead

An access that is refused ends with ERROR and has no effect, so it can simply be
retried. An access that ended with ERROR after wait states leaves its bridge
recovering for a few cycles of each clock, during which accesses to that domain are
refused as well.

Test mode
=========

``test_mode`` holds every asynchronous reset inside the block off, including the
reset synchronizers, the regional and branch reset flops and every cross-domain
synchronizer, so a reset pin held low by the tester cannot stop a chain.
``scan_en`` opens every clock gate, the carrier root gates included, and holds the
SRAM enables off so that shifted values never reach a memory. In shift the tester
drives ``test_mode`` and ``scan_en`` at 1 and all three clock pins at 25 MHz. The
eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) each stay within one clock
domain. In functional use both pins are tied to 0.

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
     - north, over the arm above the notch (from x = 2,103 um)
     - the station reference. ``pps`` is synchronous to ``clk_ref`` and arrives at
       most 40 ns after its edge.
   * - ``clk_dsp``, ``rst_dsp_n``, ``if_data[15:0]``
     - the notch edge (x = 2,103 um), ``clk_dsp`` at its north end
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
   * - ``sirtaki_duc_func.sdc``
     - functional constraints with the clock tree propagated

Each corner's timing model is written in a session with only that corner loaded,
because with both loaded the fast model would carry the slow clock-to-output delays
and hide hold misses at the chip level. The models are written from the functional
constraints without their driving cell, which the chip's own drivers replace. The
timing models leave out the exceptions that name ``-through`` or ``-to`` points (the
bounded crossings and reset paths), so they are tighter than the block itself on those
paths. The block is one level with no partitions, so no flat timing across a
hierarchy applies inside it.
