R25: repairs after release 1.4, and their layout
================================================

Release 1.4's RTL broke the interface specification, the specification or the requirements
in six cases that show at the ports with legal input, and two of the flow's own checks were
weaker than the documents claimed. This run lays out the repaired RTL once, on the release 1.4
floorplan, with each corner timed on its own parasitics in the flow.

Repairs and their cases
-----------------------

Each repair has a case in ``tb/repair_fabric_cases.svh`` or ``tb/repair_time_cases.svh``,
written from the documents apart from the RTL change and run by ``make repair-sims`` in the
simulator. The sign-off bench takes twelve runs at most and the specification's twelve fill
it, so the repair runs are listed in ``design.json`` as ``bench.repair_plusargs`` and are not
part of the sign-off command's bench, coverage or mutants.

.. list-table::
   :header-rows: 1

   * - case
     - cause, in the release 1.4 RTL
     - release 1.4 RTL
     - repaired RTL
   * - ``ahb_reset``
     - the transfer control took an address phase only while ``ahb_hreadyout`` was 1
     - 20 of 20 reads and writes at edges −1 to 3 (two pin phases) end OKAY without their
       effect
     - edges 0 to 5 pass; edge −1 (more than one edge before ``rst_fab_n`` rises) still
       ends OKAY without its effect, a listed miss (``tests/repair/misses.txt``)
   * - ``ref_bridge``
     - the near side cleared at once on a far reset while the far side cleared later, so
       the old acknowledge completed the next access
     - fails from the first trial (a read 12 clk_fab edges after a 40 ns pulse returns 1,
       not 0)
     - passes, 28 trials
   * - ``dsp_bridge``
     - the same window, checked on the DSP bridge
     - passes (the clk_dsp reset synchronizer clears the far side first)
     - passes, 24 trials
   * - ``dsp_stop_report``, ``ref_stop_report``
     - the monitor reported only a change from running to stopped, and ``rst_fab_n``
       cleared the running bits
     - 1 of 16 clk_dsp trials, and 7 of 9 clk_ref trials, fail
     - pass
   * - ``late_skip``, ``stop_restart``
     - samples before a descriptor's index were discarded one at a time through the sample
       FIFO, at about 60 a microsecond
     - every round fails (``LATE_SKIP`` +2, B never played; the descriptor 1.41 us ahead of
       a restart skipped)
     - pass; B and the restarted descriptor within one cycle of their times
   * - ``lost_tick``
     - every interval of 14 to 62 cycles between valid ticks was taken as a clk_ref pause
     - 24 of 24 stops read ``DSP_STATUS`` 0xE05 with no step
     - pass, one step each
   * - ``period_write``
     - the next packet's expected time was formed with the previous packet's period
     - fails (the contiguous packet under the new period dropped as queue)
     - passes

The runs above are those of the simulator on the branch of each change and on the merged RTL
(commit ``70d5592``): ``make repair-sims`` reports 10 runs, 0 failed, 1 listed miss.

The flat synthesis has 76,125 cells and 12,216 registers against release 1.4's 75,642 and
12,330. The parser's repair removes 152 registers, since it keeps the last accepted time in
place of the expected time and its two pipeline copies, and the others add 38.

The parser run
--------------

The specification's ``parser`` run fails on the repaired scheduler, as it does on the
synthesized and routed netlists. Its claim-timing check sets ``OFFSET`` to 50 us and takes
every descriptor as late. Only the 600-sample packet ahead of the eight 160-sample packets is
late: the next descriptor's compare point lies 10 us after that packet is sent. The release
1.4 scheduler discarded the 600 samples one at a time over about 10 us, which made every later
descriptor late. The repaired one jumps to that descriptor and plays it on time with a full
FIFO, so ``LATE_SKIP`` ends at 1 and packets 1 to 4 see no stall. The check contradicts the
Frame and scheduler section and the restart requirement, so the run stands in ``tb/pending``.
Coverage and mutants need every run to pass and cannot run.

As an own measurement outside the sign-off, a copy of the project with the parser run taken
out of ``design.json`` ran ``signoff run --only coverage,mutants``: coverage passes (3 of 3),
and the draws catch their bars with survivors 3, 11, 28 and 31 (general) and 91, 105, 108 and
110 (control). Survivor 105 is new: the carrier select of the parser's last sample count,
inverted, which only contiguous streams of different packet sizes on the two carriers show.
The repair case ``carrier_counts``, written after this run, drives them: it passes on the
repaired RTL and on release 1.4's, and fails with the mutant planted (simulator, commit
``e8860b1``).

Per-corner parasitics
---------------------

The flow extracted the layout once with the kit's nominal rules and read that extraction at
both corners. Sign-off writes its slow parasitics with every capacitance at 1.12 times the
nominal and its fast ones at 0.88 times, resistance unchanged. ``flow/rc_rules.py`` now writes
each corner's rules with the coupling and fringe columns scaled, and ``flow/corner_rc.tcl``
extracts each corner with its own. On the release 1.4 layout, unchanged, the flow's own
figures moved toward sign-off's (ns):

.. list-table::
   :header-rows: 1

   * - figure
     - one nominal extraction
     - each corner's
     - sign-off
   * - capture hold, fast
     - +0.030
     - +0.014
     - +0.016
   * - func hold, fast
     - +0.086
     - +0.077
     - +0.073
   * - func setup, slow
     - +0.646
     - +0.502
     - +0.676

The flow's slow setup now reads 0.11 to 0.17 ns below sign-off's on the same layout; its
nominal extraction holds 642.50 pF where sign-off's holds 624.51 pF.

Layout
------

The floorplan, outline and pins are release 1.4's. The ECO stage found capture hold at −0.015
ns at the fast corner and added 137 delay cells, and 8 for the sources' hold, and nothing in
``func``. Global route ended with no overflow, and the detailed router and the antenna check
with no violation. Final DEF ``fd6c2120...``, routed netlist ``9ef68b17...``.

The whole ``signoff run signoff/sirtaki_duc.toml -j 8 --record`` on this build (commit
``4dee18a``'s flow and RTL, 02:46:52 to 03:15:03 UTC) passed 26 checks. ``bench``, ``coverage``
and ``mutants`` were open on the parser run, and ``gatesim`` failed on the same run before its
rows were added to ``tb/pending``. It wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (R24)
     - R25
   * - setup, func, slow / typical / fast (ns)
     - +0.676 / +2.154 / +2.863
     - +0.685 / +2.204 / +2.933
   * - hold, func, slow / typical / fast (ns)
     - +0.292 / +0.164 / +0.073
     - +0.293 / +0.177 / +0.090
   * - shift, setup slow / hold fast (ns)
     - +0.842 / +0.074
     - +1.325 / +0.090
   * - capture, setup slow / hold fast (ns)
     - +20.856 / +0.016
     - +20.972 / +0.0065
   * - utilization over the L (own check)
     - 52.49%
     - 52.42%
   * - power on the workload (mW)
     - 55.1
     - 54.5
   * - synthesized cells
     - 75,642
     - 76,125

The worst capture hold path at the fast corner runs from ``u_dsp_handoff.applied`` into its
synchronizer in clk_fab, +0.0065 ns at sign-off, where the flow's own extraction gave +0.030
after its repair.
