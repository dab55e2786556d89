R3: crossing schemes, two crossing faults, mutants
==================================================

With every crossing of the design described by a ``[[crossing]]`` entry (commit ``730149d``),
``signoff run --only crossings`` on the layout of the same RTL found two faults that the
entries could not describe honestly.

::

  fail unlisted/func: 16 crossings with no [[crossing]] entry: g_carrier[1].u_clock_ctrl.phase[1]
      (clk_dsp) to g_carrier[1].u_state1_sync.stage1 (clk_fab), g_carrier[1].u_clock_ctrl.request[1]
      (clk_dsp) to g_carrier[1].u_state1_sync.stage1 (clk_fab)
  fail reset/rst_dsp_n: rst_dsp_n to g_carrier[0].u_branch_region.region: stage 1 of 2
      (g_carrier[0].u_branch_region.region) must feed one flip-flop of its own clock and nothing
      else, and feeds g_carrier[0].u_branch.table_pending[0], ... and 2499 more

Diagnosis
---------

The carrier state reported in ``CARRIER_STATUS`` was decoded from the phase and request
registers of ``carrier_clock_ctrl`` and sent through two bit synchronizers. A decode can
glitch, and the two bits can be caught one clk_fab cycle apart, so a status read could
show a value between two states (for example stopped between hold and run).

The regional reset flop of each carrier branch was cleared by ``rst_dsp_n`` and drove the
whole branch directly. Its D input is 0 when the raw reset is released, so it cannot go
metastable then, but the same flop also releases on ``branch_run``, and a single flop
between the release and 2,500 reset pins is not the structure that the check, or a
reviewer, accepts as a reset synchronizer.

Fix
---

- The state is a clk_dsp register, and clk_fab takes the two synchronized bits only when
  two consecutive samples agree.
- ``reset_region`` has two flops in series, the first feeding only the second. The stop
  sequence keeps the root gate open one cycle longer, so the branch still sees a clock edge
  with its reset asserted before the gate closes.

Before and after
----------------

===========================  ==========================  ==========================
Check                        before                      after
===========================  ==========================  ==========================
crossings                    OPEN, 18 of 20 items        PASS, 21 of 21 items
structure                    FAIL (pending row stale)    PASS, 7 of 7 items
mutants, general draw        25 of 30                    27 of 30
mutants, control draw        15 of 20                    16 of 20
func slow setup (own report) +0.715 ns                   +0.727 ns
func fast hold (own report)  +0.051 ns                   +0.051 ns
===========================  ==========================  ==========================

The own reset, clock, floorplan and scan checks pass on the rebuilt layout, and recovery and
removal on the regional reset nets stay above +1.78 ns and +0.26 ns at both corners
(``flow/reset_timing.tcl``). The two mutants added to the catch come from new bench checks:
descriptors 2.5 s ahead must wait and never count as late, and the workload case uses an
eight-tap kernel, so the whole coefficient product reaches the output.
