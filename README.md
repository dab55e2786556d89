# Sirtaki-DUC

Sirtaki-DUC is a two-carrier DIFI (VITA-49.2) transmit IF regenerator, one flat block
(`sirtaki_duc`) on IHP SG13G2. DIFI signal data packets arrive on a 64-bit AXI4-Stream port
on the 100 MHz fabric clock. Each carrier buffers its samples in a 1024x64 SRAM, starts them at
their presentation time, resamples them with a 64-phase, 8-tap polyphase filter, interpolates
by eight in a CIC and mixes them to its IF with an NCO. The carriers sum into one real 16-bit
IF sample per 120 MHz clk_dsp cycle. Registers sit on AHB-Lite. The three clocks (clk_dsp,
clk_fab, clk_ref) are asynchronous and stop independently, and one carrier's branch can be
stopped while the other keeps transmitting.

![routed layout](runs/sirtaki_duc_routed.png)

The block is described in the Sirtaki-DUC specification, its ports and registers in the
Sirtaki-DUC interface specification, the findings on the design in the design review, and the
reset and clock-stop scheme for chip integrators in the integration notes, all under `doc/`.
The run records are in `runs/`, and the tools that run each step in `tools/README.rst`.

## Status

**Repairs after release 1.4, signed off**, on commit `d499985` (build inputs of `af03f6a`; runs R35 and R36).
The RTL is mended in eleven cases where release 1.4 broke the interface specification, the
specification or the requirements at its ports: six in a first round (R25), three in a second
(R28: an AHB transfer taken at an earlier edge of `rst_fab_n` ends with ERROR, the clock
monitor watches each clock through `rst_fab_n`, and the tick test compares the whole count),
one in a third (R33: the AHB port no longer answers an idle master with ERROR after the
power-up reset) and one in a fourth (R35): the AHB port answers the bus while `rst_fab_n` is
asserted, from flops without reset, so a transfer taken during a reset of all three domains
ends with ERROR and without effect instead of OKAY without effect. The specification's `parser`
run sets its `OFFSET` past its last packet and passes, and `tb/pending` is empty. The repaired
RTL is synthesized at high effort and laid out once more on the release 1.4 floorplan (run
R35, 52.31% over the L). `make signoff` from a fresh clone of `af03f6a` with an empty build
folder rebuilt that layout byte for byte (DEF digest `53821504...`, netlist `7f886793...`) and
ended in **SIGNOFF PASS**: 30 checks passed, faults 12 of 12, and every own check passed (run
R36, `runs/r35_fourth_repairs.rst`). `signoff run signoff/sirtaki_duc.toml --release` on the
same build, with the checkout moved to `d499985`, which changes no build input, ended in
**SIGNOFF PASS**, release true, with 31 checks passed (record 19 of 19) and nothing open or not
run. On the workload the block draws **55.4 mW** (target at most 75 mW). Clean-clone CI on
`d499985`: 8 passed, 0 failed, 496 s.

What changed from release 1.4, and why:

| Change | Reason |
|---|---|
| `rtl/ahb_regs.sv`: the address phase is held in registers without reset and served at the block's first live edge after `rst_fab_n` if it came in the last three edges; while `rst_fab_n` is asserted the port answers the bus from flops without reset, with OKAY and no wait state where no data phase of this block is open, wait states where one is, and ERROR during the reset once the transfer can no longer be served; the transfer control takes a transfer at the edge that raises `ahb_hreadyout` | a transfer during `rst_fab_n` or in the first cycles after it ended OKAY without its effect (cases `ahb_reset`, `ahb_reset_early`); after the power-up reset the port answered an idle master with ERROR (case `ahb_power_up`); a transfer taken during a reset of all three domains ended OKAY without its effect (case `ahb_all_reset`) |
| `rtl/reg_bridge.sv`: a far reset holds the bridge as after an abort until the far side is seen cleared, and the acknowledge and alive synchronizers have no reset | after a short `rst_ref_n` pulse the reference bridge ran one access behind (case `ref_bridge`; `dsp_bridge` checks the DSP bridge) |
| `rtl/scheduler.sv`, `playout_buffer.sv`, `sample_crossing.sv`: a discard up to a descriptor 32 or more samples ahead of the FIFO head jumps the fabric read index through a third toggle handshake | a descriptor still ahead after a late skip or a clk_dsp stop was skipped as late (cases `late_skip`, `stop_restart`) |
| `rtl/dsp_timebase.sv`: a long interval is a clk_ref pause only if the whole captured tick count advanced by one, compared when the tick is captured; a gap with lost ticks ends its holdover so that its error steps | a clk_dsp stop that hid ticks was slewed, not stepped: two ticks (case `lost_tick`), or four or eight within one `rst_fab_n`, which the test of two count bits took for one (case `lost_tick_reset`) |
| `rtl/difi_parser.sv`: each carrier keeps its last accepted time and the last packet's sample count, and the next packet forms n times the current `SAMPLE_PERIOD` | after a `SAMPLE_PERIOD` write the next packet was judged with the old period (case `period_write`) |
| `rtl/clock_monitor.sv`: each clock's synchronizers, last beacon value, quiet count and stop handshake are cleared by its own domain's reset only, and `rst_fab_n` clears only the running bits | a stop that `rst_fab_n` met or contained lost its report, also where the clock returned soon after the release (cases `dsp_stop_report`, `ref_stop_report`, `ref_stop_return`, `ref_stop_in_reset`, `dsp_stop_return`) |
| The repair cases in `tb/repair_*_cases.svh`, run by `make repair-sims` in CI, with no listed miss (`tests/repair/misses.txt`) | a case for each item, failing on the RTL before its repair; the sign-off bench takes twelve runs at most and the specification's twelve fill it |
| The specification's `parser` run sets `OFFSET` 50 us past the last of its claim-timing check's nine packets; `tb/pending` is empty | with `OFFSET` at 50 us only the check's first packet was late, and the repaired scheduler played the next descriptor on time |
| `changes/release_1_2/`: the release 1.2 change's scripts and patches, which run at `b088b73` | kept in the tree; the new layout and CI need none of them |
| `tools/synth.tcl`: synthesis at high effort | at the default effort the routed layout of the repaired RTL came to 52.53% and 52.52% over the L (runs R28, R29); at high effort the netlist is 17,226 um2 smaller and the layout 52.25% (R31) |
| `flow/eco.tcl`: a mode's ECO session reports a change only where it added, resized, moved or removed a cell | a capture hold path inside one domain at +0.029 ns, under the stage's 0.03 ns margin for paths between domains, was tried in every round without a change, and the stage failed after three rounds (run R33) |
| `flow/rc_rules.py` and `flow/corner_rc.tcl`: each corner extracted with its own rules, capacitance 1.12 times nominal at slow and 0.88 times at fast, for the views, the ECO stage and every own per-corner check | the flow read one nominal extraction at both corners, so the slow and fast views and figures rested on nominal wires |
| `make extra-drc` and the configuration's reason for leaving the extra rules out | the reason said that they passed; on the release 1.4 layout and on those of R25, R31, R33 and R35 only the 14 density rules fail (runs R26, R32, R33, R35) |
| `tools/sdf_annotation.sh` counts each selected negative delay value | it counted rows, and a fast SDF with two negative values in one row failed the check |

Ports, pins, outline, floorplan, clocks, constraints, margins, the latency (31 cycles) and every
register address, field and reset value are those of release 1.4. The hand-off views are new
(integration notes, Views after release 1.4).

| Release | Commit | Build | Sign-off configuration |
|---|---|---|---|
| repairs after 1.4, fourth round, signed off | `d499985` (build inputs of `af03f6a`) | `make signoff` | `signoff/sirtaki_duc.toml` |
| repairs after 1.4, third round, signed off | `c7ef97f` (build inputs of `58543f9`) | `git checkout c7ef97f`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| repairs after 1.4, second round, signed off | `168c0e6` (build inputs of `f3689b2`) | `git checkout 168c0e6`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| repairs after 1.4, first round, not signed off | `e8860b1` | `git checkout e8860b1`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| 1.4 | `caaee54` (layout of `62eebdc`) | `git checkout caaee54`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| 1.3 | `ba153f6` (RTL, constraints and flow of `eccfb38`) | `git checkout ba153f6`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| 1.2 | `b088b73` | `git checkout b088b73`, `make signoff` (builds 1.1, then the change with `make change-signoff`) | `signoff/sirtaki_duc_eco.toml` of that commit |
| 1.1 | `d604fda` | `git checkout d604fda`, `make signoff` | `signoff/sirtaki_duc.toml` of that commit |
| 1.0 | `7bb98bf` | `git checkout 7bb98bf`, `make signoff` | as recorded in `runs/r7_release.rst` |

Figures of the repaired design come from run R36's `make signoff` in a fresh clone, whose
layout is run R35's byte for byte. Release 1.4's come from R24.

| Target | Limit | Repaired (R35, R36) | Release 1.4 (R24) | State |
|---|---|---|---|---|
| Power on the workload | at most 75 mW | 55.4 mW (clock 12.4, registers 26.9, logic 7.8, SRAMs 8.4) | 55.1 mW | met |
| Die area, bounding box of the L | 5,460,000 um2 | 5,362,227 um2 | 5,362,227 um2 | met |
| Utilization over the L (own) | 52% +/- 0.5 point | 52.31% | 52.49% | met |
| Setup, func, slow / typical / fast corner | 8.333 / 10 / 100 ns | +0.572 / +2.292 / +2.967 ns | +0.676 / +2.154 / +2.863 ns | met |
| Hold, func, slow / typical / fast corner | 0.05 ns uncertainty | +0.310 / +0.185 / +0.100 ns | +0.292 / +0.164 / +0.073 ns | met |
| Scan shift (25 MHz), setup / hold, worst corner | 40 ns | +1.226 / +0.100 ns | +0.842 / +0.074 ns | met |
| Scan capture (25 MHz), setup / hold, slow / typical / fast | 40 ns; 1.5 / 0.35 ns between clocks | +19.329 / +22.899 / +24.981 ns; +0.310 / +0.185 / +0.032 ns | +20.856 / +23.760 / +25.459 ns; +0.292 / +0.164 / +0.016 ns | met |
| `scan_en` into each domain, capture, worst hold slack (own) | 0 ns | +0.055 ns (fast, clk_fab); setup +19.084 ns (slow, clk_dsp) | +0.015 ns (fast, clk_dsp); setup +20.541 ns | met |
| Capture simulation, pins aligned and each clock 0.3 ns early and late, both corners (own) | no mismatch | 14 of 14 captures, no mismatch | 14 of 14 captures, no mismatch | met |
| Clock insertion and skew, each domain, gated branches included (own) | 2.7 / 0.6 ns | 1.865 ns / 0.166 ns worst (clk_dsp, slow), each corner on its own parasitics | 1.889 / 0.148 ns worst (clk_dsp, nominal wires) | met |
| Recovery and removal, every reset pin (own) | 0 ns | +1.766 / +0.224 ns | +1.652 / +0.217 ns (nominal wires) | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | 31 cycles | met |
| Carrier throughput | 15 MS/s | 15.0006 MS/s | 15.0006 MS/s | met |
| Rate loop range, 15 MS/s stream at 1,000 ppm slow | held | passes (`make rate-stream-sims`) | passes | met |
| The specification's testbench, twelve runs | every run passes | 12 of 12, on the RTL and on both netlists from three random starts and all ones | 12 of 12 | met |
| Repair cases (own, `make repair-sims`) | each passes | 20 of 20 runs, no listed miss | 9 of 11 first-round runs fail | met |
| DRC (main rules), LVS, routing, antenna, electrical in every mode | clean | clean | clean | met |
| The kit's extra DRC rules (own run) | clean | only the 14 density rules fail, 136 markers, since the block carries no fill (R35) | the same (R26) | density not met; fill is left to the chip |
| Clock stops with the layout's delays (own) | pass | 6 of 6 | 6 of 6 | met |
| Equivalence with the RTL (sign-off) | proved | pass | pass | met as the sign-off command judges it |
| Gated RTL against release 1.2 RTL (own) | proved | not applicable: the repairs change the function | proved, 12,330 registers paired | not run |
| Coverage, lines and branches | 90% | 98.5% / 98.0% | 98.5% / 97.9% | met |
| Mutants, general and control | 85% / 70% | 86.7% (26 of 30) / 90% (18 of 20) | 86.7% / 90% | met |
| Static IR drop | 3% per rail | 0.061% (VDD) / 0.048% (VSS) | 0.060% | met |
| No capture hold cell on a path inside one domain | none, accepted exceptions | 46 cells at the data pins of each carrier's `sample_staged` and resampler `history`, and 2 at the bridges' far clear synchronizers; func setup through any capture delay cell +1.775 ns or more (specification, Crossings) | 64 cells, +2.105 ns | met with the exceptions |
| Fresh-clone release run | SIGNOFF PASS, release true | SIGNOFF PASS, release true (R36); `make signoff` SIGNOFF PASS and every own check passing | SIGNOFF PASS, release true | met |

### Release 1.4

**Release 1.4**, on commit `caaee54` (run R24): `make signoff` from a fresh clone with an empty
build folder and `signoff run signoff/sirtaki_duc.toml --release` on the same build both ended in
**SIGNOFF PASS** (31 checks, lock compared, record 19 of 19, faults 12 of 12, release true,
nothing not run), and every own check passed, the scan capture simulation (14 of 14 captures)
and the `scan_en` check among them (`runs/r24_release_1_4.rst`). The layout is run R22's byte for
byte (DEF digest `f9b5aa0f...`, netlist `9e28964c...`). Release 1.4 signs off scan capture: a
third mode, `capture`, times the three scan clocks together with 0.3 ns of skew between the pins
and `scan_en` as an input, with no exception between the domains, at the slow, typical and fast
corners beside `func` and `shift`. The RTL, the function, the floorplan, the outline, the pins
and the `func` and `shift` constraints are release 1.3's. On the workload the block draws
**55.1 mW** (target at most 75 mW). Clean-clone CI on `caaee54`: 7 passed, 0 failed, 499 s.

What changed from release 1.3, and why:

| Change | Reason |
|---|---|
| `constraints/capture.sdc`: the three clocks at 40 ns with one waveform, 1.5 / 0.35 ns of setup / hold uncertainty between clocks and 1.2 / 0.05 ns within one, `test_mode` 1, `scan_en` free with 0 to 10 ns of external delay; the mode joins the sign-off configuration | design review R4-8: no mode timed a capture cycle, `scan_en` was never timed, and paths between domains had no hold check in any mode (run R21: 184 hold misses at slow, 700 at fast) |
| The tree step delays clk_ref to clk_dsp's mean arrival with cells between its port and root buffer; clk_fab is left as built | clk_ref was 0.385 ns ahead of clk_dsp at the slow corner (R21); a delayed clk_fab failed a timing-annotated clock stop against the testbench's AXI source (R22) |
| Capture, the testbench's sources (`flow/sources.sdc`) and func are repaired in sessions of their own after the tree and again at the ECO stage; capture hold between domains is repaired with delay cells ahead of the failing ends where only crossing paths pass | design review H-1; the capture repair must see capture alone, and the capturing domain's own paths keep their timing |
| `scan_en` has a port buffer, inserted by name in placement | design review H-5 |
| The ECO and global-route repairs run only for the checks that fail | a setup repair with nothing failing added 1,596 buffers and half a point of utilization |
| Capture views (`sirtaki_duc_capture.sdc`, capture timing models at both corners, read back), own checks `make capture-sim` and `make check-scan-enable`, and `make check-modes` in CI | the hand-off and checks of the new mode; design review H-2, H-3 |
| 64 capture delay cells at each carrier's `sample_staged` and resampler `history` data pins are an accepted exception (Sirtaki-DUC specification, Crossings); the capture simulation counts its depth; `make worst-paths` reports the worst path of each mode | delay ahead of the FIFO word multiplexer took utilization over the L to 52.60% (run R22); records of the release |

Ports, pins, clocks, the functional and shift constraints, margins, the latency (31 cycles), every
register and the reset and clock-stop behaviour are those of release 1.3. The chip's scan test
changes: one scan clock to the three clock pins within 0.3 ns for the whole session, shift
included, `scan_en` and the data ports within 10 ns of external delay, `test_mode` static
(integration notes, Test mode). A capture pulse may now go to all three domains at once.

### Release 1.3

**Release 1.3**, on commit `ba153f6` (run R20): `make signoff` from a fresh clone with an empty
build folder and `signoff run signoff/sirtaki_duc.toml --release` on the same build both ended in
**SIGNOFF PASS** (31 checks, lock compared, record 19 of 19, faults 12 of 12), and every own check
passed (`runs/r20_release_1_3.rst`). The layout is run R18's byte for byte (DEF digest
`6e4bb884...`): RTL, constraints and flow are those of commit `eccfb38`, and `ba153f6` renewed the
testbench to the specification's locked bench, which added tests for the two mutants that
survived the first gated RTL. Release 1.3 recovers power by fine clock gating with the function of
release 1.2 unchanged. On the workload it draws **55.1 mW**, against 89.4 mW for release 1.2 and
the target of at most 75 mW.

What changed from release 1.2, and why:

| Change | Reason |
|---|---|
| The main line holds release 1.2's function: the step clamp in `rtl/rate_loop.sv`, its bench cases and runs in `tb/`, `model/`, `tests/cases/`, `design.json` and the Makefile. The metal-only change stage left the main line | release 1.3 starts from release 1.2's function; the locked testbench was then release 1.2's |
| 133 fine clock gates (`clock_gate`, `sg13g2_slgcp_1`) in front of 6,768 register bits with a load enable. Each enable is the group's release 1.2 load condition with its 1.2 text, and the hold branches go | 7,763 enabled bits were clocked on every edge while holding (run R16); design review G-1, G-3 |
| The L derived again at 52% from the first gated synthesis: 3,044.16 x 1,761.48 um (5,362,227 um2), same proportions, notch, SRAM strips, pin edges, order and layers; feed points on the new straps | the gates took 60,000 um2 out of the cells, and the 1.0 outline would hold them at 50.8%; design review G-2 |
| `s_axis_tready` buffered straight from the parser's stall register (flow step, `DIRECT_PORTS`) | the gated layout's tree put the port 5.39 ns after the clock edge, after the falling edge where a fabric source samples it (run R17) |
| Power goal `power_mw` at most 75 in `signoff/sirtaki_duc.toml`; `clock_power_mw` and `sequential_power_mw` recorded | the target of release 1.3 |
| The testbench renewed to the specification's locked bench, with two new cases: a holdover return after `rst_dsp_n` whose slew loses ground must step within 150 us (`holdover`), and a packet stamped at second 0 while the DSP time is invalid is accepted (`registers`) | mutants 17 and 19 of the first gated RTL survived the release 1.2 bench, and the draw stood at 24 of 30 (run R17); design review G-3 |

Ports, pin edges and order, clocks, modes, constraints, margins, the latency (31 cycles), every
register address and field, and the reset and clock-stop behaviour are those of release 1.2. The
pins keep their edges, order and layers, and their coordinates follow the new outline (integration
notes, Release 1.3 views). `make gate-equivalence` proves the gated RTL equal to the release 1.2 RTL
register by register, each fine gate taken as its registers' enable.

Figures of release 1.3 come from the release run R20 (`runs/r20_release_1_3.rst`) and the own
checks of its `make signoff`, beside release 1.2's from the release run R15 and its power from
run R16. Apart from the bench's figures they equal run R18's, whose layout R20 rebuilt byte for
byte.

| Target | Limit | Release 1.3 (R20) | Release 1.2 (R15, R16) | State |
|---|---|---|---|---|
| Power on the workload | at most 75 mW | 55.1 mW (clock 11.5, registers 27.4, logic 7.8, SRAMs 8.4) | 89.4 mW (19.7, 53.2, 8.2, 8.4) | met |
| Die area, bounding box of the L | 5,460,000 um2 | 5,362,227 um2 | 5,449,188 um2 | met |
| Utilization over the L (own) | 52% +/- 0.5 point | 52.05% | 52.39% | met |
| Setup, func, slow / typical / fast corner | 8.333 / 10 / 100 ns | +0.686 / +2.159 / +2.872 ns | +0.725 / +2.308 / +2.965 ns | met |
| Hold, slow / typical / fast corner | 0.05 ns uncertainty | +0.287 / +0.193 / +0.097 ns | +0.260 / +0.156 / +0.048 ns | met |
| Clock gating checks, setup / hold, worst corner | 0 ns | +2.034 (slow) / +0.225 ns (fast) | root gates only | met |
| Scan shift (25 MHz), setup and hold | 40 ns | +1.430 / +0.097 ns | +1.407 / +0.106 ns | met |
| Clock insertion and skew, each domain, gated branches included (own) | 2.7 / 0.6 ns | 1.867 / 0.147 ns worst (clk_dsp) | 1.616 / 0.063 ns | met |
| Recovery and removal, every reset pin (own) | 0 ns | +1.551 / +0.207 ns | +2.727 / +0.239 ns | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | 31 cycles | met |
| Carrier throughput | 15 MS/s | 15.0006 MS/s | 15.0006 MS/s | met |
| Rate loop range, 15 MS/s stream at 1,000 ppm slow | held | 243 ns largest presentation error; slew of 8.48 ms followed | the same | met |
| DRC (main rules), LVS, routing, antenna | clean | clean | clean | met |
| Clock stops with the layout's delays (own) | pass | 6 of 6 | 6 of 6 | met |
| Equivalence with the RTL (sign-off) | proved | pass; 489 of 38,239 compare points on 20,000 random cycles | the same kind | met as the sign-off command judges it |
| Gated RTL against release 1.2 RTL (own) | proved | proved, 12,330 registers paired | | met |
| Coverage, lines and branches | 90% | 98.5% / 97.9% | 98.2% / 97.6% | met |
| Mutants, general and control | 85% / 70% | 86.7% (26 of 30) / 90% (18 of 20) | 86.7% / 95% | met |
| Static IR drop | 3% per rail | 0.050% | 0.0675% | met |
| Fresh-clone release run | SIGNOFF PASS, release true | SIGNOFF PASS, release true; `make signoff` SIGNOFF PASS and every own check passing | SIGNOFF PASS, release true | met |

### Release 1.2

**Release 1.2**, on commit `f5b756f` (recorded in `b088b73`): a metal-only change of release 1.1.
`make signoff` from a fresh clone with an empty build folder and `signoff run
signoff/sirtaki_duc_eco.toml --release` on the same build both ended in **SIGNOFF PASS** (run R15,
`runs/r15_release_1_2.rst`). Each carrier's rate loop clamped `step_now` at 0x10040, 977 ppm above
a step of 1.0, while clk_dsp may be up to 1,000 ppm off the reference, so a 15 MS/s stream fell
behind with clk_dsp between 975 and 1,000 ppm slow. Release 1.2 clamps at 0x10080 (1 + 2^-9,
1,953 ppm), the limit derived from a bit-exact model of the rate loop (Sirtaki-DUC specification,
Rate loop and Holdover return). The change rewired four spare cells (two per carrier) and 22 nets
on the release 1.1 routed database, with no cell added, removed, moved or resized (run R14,
`runs/r14_release_1_2_change.rst`).

### Release 1.1

**Release 1.1**, on commit `d604fda`. `make signoff` from a fresh clone with an empty build
folder and `signoff run signoff/sirtaki_duc.toml --release` on the same build both ended in
**SIGNOFF PASS** (run R12, `runs/r12_release_1_1.rst`). The layout is that of run R11, whose
whole sign-off run ended in SIGNOFF PASS with 30 checks and the 12 planted faults of the own
checks caught, and every own check passes on it.

Release 1.1 changes the RTL of release 1.0 on the same floorplan, for the hazards of the
clock-stop and reset scheme that the design review found in the 1.0 RTL (rows R4-1 to R4-7
and R4-9, E-1 to E-5 of the review of the 1.1 plan, and R5-1 to R5-4 found while tracing the
1.1 layout's timing-annotated runs), and adds spare cells for a later metal-only change.

What changed from release 1.0, and why:

| Change | Reason |
|---|---|
| `rst_fab_n` reaches clk_dsp and clk_ref through a reset handoff, applied at the far clock's edges, also after a clock stop; the bridge answers ERROR until then | R4-5, R4-9, E-3 |
| Table address and data, and the bridges' held accesses, have no reset; a reset clears strobes and toggles only | R4-1, E-4 |
| The reference's copy of the DSP time is invalid from a clk_dsp stop until the time is stepped from a tick captured after the restart | R4-2, E-5, R4-7 |
| clk_ref pauses too short for the clock monitor are measured and cost no step | R4-3, E-1 |
| A holdover return with an error up to 134 us is slewed at 1 ps per cycle (120 ppm), and both carriers keep transmitting | holdover return |
| A clk_ref stop or `rst_ref_n` cancels a pending `REF_SEC_LOAD` and presets the PPS edge detector | R4-4 |
| `FREQ_LOAD` (0x800) writes the learnt rate back after `rst_dsp_n`; `STEP_COUNT` (0x804); sticky bits in `DSP_STATUS` | R4-6, step record |
| The bridges' far sides clear at their own clock edges | the timing-annotated `stop_dsp` runs of release 1.0 |
| The DSP time base takes the reference's reset through two flops before holdover | the timing-annotated `stop_dsp` runs of R9 |
| The bus response logic takes the far in-reset bits and the bridges' idle and done through flops; bridge response data are never reset | R5-1: with the layout's delays, writes answered OKAY and lost, stale and torn reads answered OKAY |
| The parser and playout buffer see the branch reset through one flop per carrier; `s_axis_tready` comes from the stall flop | R5-2, R5-3: a packet counted twice, a claim one cycle early, a lost beat possible |
| Only a far domain's reset clears the clock monitor's stop report, and the monitor ignores beacon changes for three clk_fab edges after reset | R5-4: `rst_fab_n` inside a clock stop lost or doubled the stop report |
| 39 groups of spare cells (507 cells, 7,501 um2) on a 300 um grid, listed in the hand-off | metal-only changes after release |

Ports, pins, outline, SRAM positions, clocks, modes, constraints, margins, the latency and
every 1.0 register address and field are as released. A bridged access takes one clk_fab
cycle more than in 1.0. Each R4 and E row's bench case was run on the 1.0 RTL first (run
R8, `runs/r8_hazards_on_1_0.rst`), the R5 rows' sweeps with the layout's delays before and
after their fix (run R11, `runs/r11_clk_fab_resets.rst`), and the layout's closure by class
against release 1.0 is in `runs/r9_release_1_1_layout.rst` and against R10 in the R11 record.

RTL freeze was declared at commit `730149d`. The changes since name their reasons: `f05a400`
(the time base's integral gain, design review R2-1), and for release 1.1 `eb9b2a9`,
`c0f5263` and `9caff1b` (the R4 and E rows, the utilization check and the timing-annotated
runs), `cbd798c`, `632308a` and `67b4b53` (R5-1 to R5-4, each from a failing run).

Release 1.0 stays buildable from its commit: `git clone` this repository, `git checkout
7bb98bf`, and `make signoff` in that checkout rebuilds and signs it off as recorded in
`runs/r7_release.rst`.

Figures come from the release run R12 (commit `d604fda`, the R11 layout) unless the row
says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Die area, bounding box of the L | 5,460,000 um2 | 5,449,188 um2 (3,067.20 x 1,776.60 um, as 1.0) | R12 | met |
| Utilization over the L | 52% +/- 0.5 point | 52.39% | R12 `make check-final` | met |
| Setup, func, slow corner, 5% OCV | 8.333 / 10 / 100 ns | +0.725 ns worst | R12 | met |
| Setup, func, typical and fast corners | | +2.308 / +2.965 ns | R12 | met |
| Hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.260 / +0.156 / +0.048 ns | R12 | met |
| Scan shift (25 MHz), setup and hold | 40 ns | +1.407 / +0.106 ns worst | R12 | met |
| Clock insertion delay, each domain and branch | 2.7 ns | 1.613 ns worst (clk_dsp, slow) | R12 `make check-clocks` | met |
| Clock skew, each domain and branch | 0.6 ns | 0.062 ns (own check), 0.032 ns port skew (sign-off) | R12 | met |
| Recovery and removal, every reset pin | 0 ns at both corners | +2.727 / +0.239 ns worst | R12 `make check-resets` | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | R12 bench `latency` | met |
| Carrier throughput | 15 MS/s | 15.0006 MS/s | R12 bench `workload` | met |
| Holdover return slew | both carriers keep transmitting | 1,112 us for 150 ns, largest presentation error 147 ns, no step | R12 bench `holdover` | met |
| DRC, LVS, routing, antenna | clean | clean (main rules) | R12 | met |
| Stop and restart on RTL and routed netlist | pass | every scenario passes (table below) | R12 | met |
| Crossings, structure | every crossing listed | 23 of 23, 7 of 7 items | R12 | met |
| Coverage | 90% lines and branches | 98.1% / 97.5% | R12 | met |
| Mutants | 85% general, 70% control | 86.7% (26 of 30) / 95% (19 of 20) | R12 | met |
| Static IR drop | 3% per rail | 0.068% (0.81 mV) | R12 | met |
| Power on the workload | | 89.4 mW (clock 19.7 mW, SRAMs 8.4 mW) | R12 | measured |
| Size | about 32,000 instances planned | 83,099 synthesized cells, 93,939 placed (507 spares included) | R12 | planned size corrected |

### Clock trees and resets per domain

Own checks on the R18 layout (`make check-clocks`, `make check-resets`), in ns; run R20 gave the same figures on the same layout. Skew is the
spread of the arrivals over all the domain's sinks, those behind the 133 fine gates included;
`make check-clocks` also reports every gate's branch.

| Domain | Sinks | Insertion slow | Skew slow | Insertion fast | Skew fast |
|---|---|---|---|---|---|
| clk_dsp, all sinks | 6,613 | 1.867 | 0.147 | 0.814 | 0.066 |
| clk_dsp, carrier 0 branch (root gate) | 2,497 | 1.867 | 0.127 | 0.814 | 0.056 |
| clk_dsp, carrier 1 branch (root gate) | 2,497 | 1.848 | 0.131 | 0.811 | 0.063 |
| clk_dsp, sinks behind no gate | 760 | 1.814 | 0.071 | 0.778 | 0.035 |
| clk_fab | 5,473 | 1.770 | 0.114 | 0.781 | 0.071 |
| clk_ref | 250 | 1.482 | 0.015 | 0.667 | 0.020 |

| Domain | Reset pins | Recovery slow | Removal slow | Recovery fast | Removal fast |
|---|---|---|---|---|---|
| clk_dsp | 6,346 | +1.551 | +0.592 | +5.395 | +0.207 |
| clk_fab | 2,811 | +4.067 | +0.756 | +6.404 | +0.275 |
| clk_ref | 204 | +4.955 | +0.649 | +6.694 | +0.232 |

### Clock stop and restart

Each scenario stops a clock in mid-traffic; the running carrier is compared with the model
sample for sample, and a restarted carrier's first scheduled sample must leave within one IF
sample of its presentation time. RTL and gate-level results are the whole run's bench and
gatesim checks, and the SDF runs are `make stop-sdf` on the routed netlist with the routed
layout's delays (run R18, and again in run R20).

| Scenario | RTL bench | Synthesized netlist | Routed netlist | Routed, SDF slow | Routed, SDF fast |
|---|---|---|---|---|---|
| `stop_carrier`: one carrier's branch stopped and restarted | pass | pass | pass | pass | pass |
| `stop_dsp`: all of clk_dsp stopped and restarted | pass | pass | pass | pass | pass |
| `stop_ref`: clk_ref stopped and restarted | pass | pass | pass | pass | pass |

The other nine bench runs (`workload`, `latency`, `parser`, `registers`, `rate_loop`,
`reset_fab`, `reset_dsp`, `reset_ref`, `holdover`) pass on the RTL and on both netlists in the
same run. The gate-level runs start from four initial states each. On the first gated layout
(run R17) `stop_carrier` failed at the slow corner on `s_axis_tready`'s delay, which the flow
now takes straight from its register (run R18).

`make far-reset-sdf` runs `reset_dsp`, `reset_ref` and `stop_carrier` the same way with 40
offsets in their reset and stop sweeps; it is not one of the own checks of `make signoff`.

## Hand-off

`make views` builds the hand-off views of the routed block into `build/flow/views/`, `make
check-views` reads them back in a fresh session against the block's own timing, and `make
check-abstract` compares the abstract with release 1.0's (`flow/abstract_1.0.txt`: pin edges,
order and layers, obstruction kinds) and with the derived outline, and shape by shape with
release 1.3's own summary (`flow/abstract_1.3.txt`). The integration notes give the new
abstract, the fine gate list and the power table.

| File | Contents |
|---|---|
| `sirtaki_duc.gds` | routed layout with the cells and SRAMs merged |
| `sirtaki_duc.lef` | abstract: signal pins on Metal3 and Metal4 on release 1.0's edges and in its order, supply pins on TopMetal1 |
| `sirtaki_duc_slow.lib`, `sirtaki_duc_fast.lib` | timing models at the slow and fast corners, each written with one corner and its own parasitics loaded |
| `sirtaki_duc_capture_slow.lib`, `sirtaki_duc_capture_fast.lib` | timing models of the capture mode at the same corners, with `scan_en` timed into all three clocks |
| `sirtaki_duc_slow.spef`, `sirtaki_duc_fast.spef` | extracted parasitics of each corner, every capacitance 1.12 (slow) and 0.88 (fast) times the nominal extraction, as sign-off times them |
| `sirtaki_duc.v`, `sirtaki_duc.pg.v` | routed netlist without and with supply connections |
| `sirtaki_duc_func.sdc`, `sirtaki_duc_shift.sdc` | constraints of the functional and shift modes as signed off |
| `sirtaki_duc_capture.sdc` | constraints of the capture mode, written as the shift ones |
| `sirtaki_duc_spares.csv` | spare cells: instance, master, position and orientation |

The integration notes list what the timing models leave out (the `-to` exceptions of the
crossing and reset paths) and what the chip's constraints must hold in each mode.

## Known limits and open points

- Repairs after release 1.4. What stands:
  - The general mutant draw catches 26 of 30, one above its bar, and the control draw 18 of 20
    (runs R31, R33 and R36). The survivors are 3, 11, 28 and 31 (general) and 91 and 109 (control); 109 is the
    `stream_id` select that release 1.3's survivor 108 was, and the others are explained below.
    Mutant 0, `guard_seconds` in the parser never reset, changes no output, since the late
    check reads what it leads to only once `threshold_valid` is 1. The sign-off command proved it
    equivalent on the RTL of runs R29 to R36 (and of R25, in a measurement without the `parser`
    run), but on the RTL of R28, and on a first form of the fourth repair that gated
    `ahb_hreadyout` with the synchronized reset, its proof ran out of its time and counted it a
    survivor, and the draw fell to 25 of 30. Any RTL change that makes that proof harder can do
    the same.
  - The clock tree's slew reaches 149.81 ps at one clk_dsp coefficient register at the typical
    corner, against sign-off's limit of 150 ps (run R35).
  - The repair runs are not in the sign-off bench, whose twelve runs the specification's bench
    fills, so they count for neither coverage nor mutants. They run in the simulator in CI
    (`make repair-sims`, not part of `make signoff`). `ahb_reset`, `ahb_reset_early` and
    `ahb_all_reset` force the bench's `hready` net for one address phase, which in Verilator
    would also force the block's own response flop, so they run in the event simulator only.
    The three `ahb_power_up` runs (resets released together, `rst_fab_n` first, `rst_fab_n`
    last, 0.6 us apart) start the AHB register block and the reset synchronizers at 1 with the
    simulator's two-state start (`tools/README.rst`), and test that one start value only; in the
    far domains `rst_dsp_n` and `rst_ref_n` are released together.
  - `ahb_all_reset` asserts the three resets together or the far two ahead, and lets `rst_fab_n`
    rise 2 to 25 edges after the address phase, so every one of its 288 transfers ends with
    ERROR. A transfer that is served at the first edge after the release is tested with
    `rst_fab_n` alone (`ahb_reset`, `ahb_reset_early`), not with the far resets also asserted.
    The cases print the number of wait states before the ERROR and do not judge it.
  - No case tests a fabric register transfer whose zero wait state data phase `rst_fab_n` meets
    between two edges, where the assertion takes `ahb_hreadyout` low at once. A reset that meets
    an ERROR's second cycle shows its first cycle again, `ahb_hresp` 1 with `ahb_hreadyout` 0,
    before the second; no case has that timing.
  - `dsp_bridge` passes on release 1.4 too: the DSP bridge's far side is cleared by the clk_dsp
    reset synchronizer before the near side counts it idle, so the fault of the reference bridge
    was not found there, and the case stands as a check of the repaired bridge. On release 1.4
    `dsp_stop_report` failed 1 of its 16 trials, since which stop loses its report depends on
    fine timing.
  - A clk_dsp stop that loses ticks sets `holdover_entered` as before, and neither `lost_tick`
    nor `lost_tick_reset` judges that bit. `dsp_stop_return` failed on the RTL before the repairs
    only where the tick test also misread the gap (4 of 30 stops), so it alone would not tell the
    clock monitor's repair from the tick test's; `ref_stop_return` and `ref_stop_in_reset` do.
  - Each carrier's last sample count in the parser (11 bits) is on the free-running clock with a
    load enable. The gate tables give the duties of release 1.3's workload run (R17).
  - With each corner on its own parasitics, the flow's own setup at the slow corner reads below
    sign-off's on the same layout: +0.499 against +0.532 ns in run R33, +0.530 against +0.615 ns
    in run R31, 0.11 to 0.17 ns lower in run R25 (R25's record).
  - `make gate-equivalence` holds for the RTL of releases 1.3 and 1.4 and is not run on the
    repaired RTL, whose function differs on purpose.
- Mutants of release 1.3: the locked testbench was renewed with the two tests that answered the
  first gated RTL's new survivors 17 and 19. Both now stand in `tb/`: `slew_lost_after_dsp_reset`
  in `tb/time_cases.svh` (run `holdover`: a holdover return soon after `rst_dsp_n`, whose slew
  loses ground, must end in a step within 150 us) and `no_late_without_time` in
  `tb/sirtaki_duc_tb.sv` (run `registers`: a packet stamped at second 0 while the DSP time is
  invalid is accepted, not dropped as late). With them the general draw catches 26 of 30
  (86.7%, bar 85%) and the control draw 18 of 20 (90%) (run R20, `runs/r20_release_1_3.rst`).
  The survivors are 3, 12, 28 and 31 (general) and 91 and 108 (control). Control survivor 108
  (`write_addr[5:2] == REG_STREAM_ID` stuck at 1 in `stream_id`'s data select) has no test: the
  gate of `stream_id` opens only on a write to `STREAM_ID` while `scan_en` is low, so the mutant
  differs only with `scan_en` high, which the bench never drives. The others are release 1.2's
  survivors (explained below under their release 1.2 numbers 3, 11, 8, 31 and 90).
- Registers whose reset value is not zero stay ungated (the playout buffers' `desc_free`, the
  parser's `late_guard_ps` and `sample_period_ps`, 88 bits). The bench holds reset low from time
  zero, and the simulator applies such a reset only at a clock edge, so behind a closed gate
  they would start at zero.
- The power check charges a holding register 42.9 fJ a cycle, twice its CLK pin's table. With
  the table alone the estimate's register saving halves, and release 1.3 would come to about
  68 mW by the same estimate, still under 75 mW (Sirtaki-DUC specification, Power).
  Glitch power is left out, as the activity comes from a run without cell delays.
- `make enable-duty DUTY_BY=enables` finds load enables the way Yosys's `opt_dff` does, so
  registers that hold through a next-value function (the AHB register file's counters) are
  not counted as enabled in run R16.
- `make gate-equivalence` proves functional mode only (`scan_en` and `test_mode` at 0), takes
  each gate as an ideal enable (its latch timing is left to the timing checks), and compares
  22 time snapshot bits that synthesis drops as unread only in the jobs of each synthesis
  against its RTL.
- The clock tree step hangs each SRAM's clock pin on a leaf of its output registers that
  lies on the SRAM's own clock and has room under the fanout limit of 8; where no leaf has
  room the step stops with an error (seen once, on a placement that was not kept).
- `make rate-loop-check` replays only the first stream of the release 1.2 bench's `rate_loop`
  run; the step clamp cases that follow restart both carriers.
- The closed-loop runs (`slow_stream`, `slew_stream`) run on the RTL only, in the simulator;
  the step clamp case runs on the RTL and both netlists. The renewed bench's twelve runs took 41 to 52 s of
  simulator time in run R20 (51 s with no other job on the machine, 42 s in CI), against the
  sign-off command's 40 s guide.
- `make far-reset-sdf` on the layout of run R25 (`runs/far_reset_sdf_repairs.txt`) ends as on
  releases 1.1 to 1.3: `reset_dsp` fails at both corners on the torn `if_data` sample, and
  `reset_ref` and `stop_carrier` pass. It reports setup shortfalls of up to 61 ps at the
  reference bridge's `abort_hold`, `ack_seen`, `busy`, `done`, `request` and alive synchronizer
  after `rst_ref_n`, whose far reset handling the repairs changed; these were not traced. It
  was not run on the release 1.4 layout, nor on the layout of run R31. On the layout of run R33
  (`runs/far_reset_sdf_third_repairs.txt`) it ends the same way: `reset_dsp` fails at both corners
  on the torn `if_data` sample, and `reset_ref` and `stop_carrier` pass; its setup reports at the
  bridges and at the AHB register file's flops that take the far in-reset, idle and done bits
  were not traced. On the layout of run R35 (`runs/far_reset_sdf_fourth_repairs.txt`)
  `reset_dsp` fails at the slow corner on the torn `if_data` sample and passes at the fast one,
  `reset_ref` and `stop_carrier` pass, and the OKAY and ERROR counts of the far reset trials are
  R33's; its setup reports were not traced.
- `make far-reset-sdf` on the release 1.3 layout (run R18, `runs/far_reset_sdf_1_3.txt`) ends as
  on releases 1.1 and 1.2: `reset_dsp` fails at both corners on the torn `if_data` sample
  (below), `reset_ref` and `stop_carrier` pass, and every trial count equals release 1.2's. Its
  reports at fine gates' enable pins and at registers behind them were traced: the registers
  were in reset at that edge or cleared before the next, or the value was not used, or the word
  was written again before it was read. A `rst_ref_n` that meets the DSP time base's capture
  while `pub_valid` is 1 could tear both the tick and its valid bit; no run has that case, and
  the capture path is release 1.2's.
- The kit's extra DRC rules with density (`make extra-drc`, `runs/signoff_drc.txt`): on the
  layout of run R35 (3,066 s, 136 markers), on that of run R33 (3,666 s, 137 markers, 11 windows
  of `M1Fil.h` where the others have 10), on
  that of run R31 (run R32, 3,260 s), on R25's and on release 1.4's (run R26) 3 of 17 items
  pass, and only the 14 density rules have markers, 136 on each, as on the R11, release 1.2 and
  release 1.3 layouts (below).

- Scan capture (release 1.4 and the repaired layout). R4-8 of the design review is closed by the
  capture mode. What stands:
  - Two exceptions to the rule that no capture hold cell goes on a path inside one domain are
    accepted (Sirtaki-DUC specification, Crossings). Each carrier's `sample_staged` and resampler
    `history` read one of 16 FIFO words through a multiplexer tree with clk_dsp selects, and 46
    delay cells at those registers' data pins slow the clk_dsp paths through the tree too (run
    R35; 51 in R33, 67 in R31, 55 in R25, 64 in release 1.4). Delay ahead of the tree for every such end took
    utilization over the L to 52.60%, over its bound of 52.5% (run R22). The first stage of each
    register bridge's far clear synchronizer takes the far reset and the near side's abort hold
    through one gate, so 2 cells on the clk_fab path there delay the far reset too (R35; 4 in
    R33, 5 in R31, 2 in R25, which its record did not name). Setup through any capture delay cell
    keeps at least +1.775 ns in `func` at the slow corner by the flow's own timing (run R35;
    +2.783 ns in R33).
  - Utilization over the L is 52.31% (run R35). Capture hold at the fast corner is +0.032 ns at
    sign-off, from `u_dsp_bridge.rdata_hold[16]` (clk_dsp) into `u_dsp_bridge.rdata[16]` (clk_fab)
    through one delay cell (`runs/worst_paths_fourth_repairs.txt`; +0.022 ns in R33, +0.030 ns in R31). The ECO
    stage repairs capture hold between domains to 0.03 ns by the flow's own timing; sign-off's
    parasitics can read a crossing lower. `scan_en` hold is +0.055 ns into clk_fab
    (run R35; +0.024 ns into clk_ref in R33).
  - The capture simulation draws one pattern for each clock pin setting. In run R35 a capture
    changes 1,665 to 2,966 of the 12,215 chain flops, and D changes after the edge at 1,435 to
    2,305 of them, where a hold race would show; of the 694 fast-corner ends that R21 lists on
    the chains, 30 to 108 change and D moves at 19 to 64 in a capture (run R24: 1,215 to 3,217
    of 12,330, and 32 to 195 of R21's ends). On the release 1.3 layout it exposed
    122 of those 698 flops at the fast corner and none at the slow corner, so the timing
    sign-off, not the simulation, covers every path. It changes
    `scan_en` 5 ns after the shift edge, 35 ns before the capture edge, so `scan_en`'s own hold
    window is covered by the timing check alone, and it holds the data inputs and leaves the
    outputs unstrobed. Its capture SDF leaves the arcs that `test_mode` holds constant at zero.
  - `flow/sources.sdc` repairs the fabric and reference inputs' hold against a source that
    changes 1 ns after the clock pin edge, as the testbench's sources do. Sign-off reads only
    the functional constraints, which count port delays from the mean clock arrival, so it
    does not judge this margin (+0.031 ns at the slow corner and +0.067 ns at the fast one in
    run R35 by the flow's own timing, +0.034 and +0.029 ns in run R33, +0.031 ns at the slow corner in run R31, +0.032 ns in run R25,
    +0.213 ns in run R22, −0.041 ns on the release 1.3 layout).
  - The clock gating checks pass within the slack check of every mode; runs R22 to R36 give
    no separate gating figure.
  - The capture simulation's annotation check did not run in the R23 candidate run, without
    showing it; it has run since run R24 and finds no fault on either corner's SDF.
- Bench limits of release 1.1: the partly written table word (R4-1), a corrupted sample at
  `rst_fab_n` (R4-5) and a torn copy of the DSP time (R4-9) need delays that the bench does
  not have. Their cases pass on 1.0 as well, and planted faults show that they can fail;
  the torn copy has no case. clk_ref lags of 150 and 110 ns off its grid are run
  (`stop_ref`), but not a lag whose remainder the tracking loop would take without a slew,
  nor one close to the monitor's 0.22 us window. `STEP_COUNT` at 0xFFFF is driven in an own
  run (`make step-count-sim`, 13 ms simulated, too long for the sign-off bench), and a sticky
  bit meeting its clearing write in the `registers` run, whose sweep relies on two delays
  taken from the RTL (the clear reaches the bit at the fifth clk_dsp edge after the request
  toggle, the pause event at the fourth after the clk_ref edge), since the ports do not fix
  the cycle.
- Timing-annotated runs (R11 layout): `make stop-sdf` passes, and its setup reports outside
  synchronizer first stages are carrier stops, whose registers are in reset at the edge or
  are written again before they are read, and scan data pins with `scan_en` low (design
  review, after the R4 table). In `make far-reset-sdf` the reports left are at the sampling
  flops of R5-1 and R5-2, the bridges' held access (loaded again with the next request) and
  the parser's late-threshold copies of the time snapshot (its carriers are closed by the
  same reset), each traced in the R11 record.
- `if_data` when `rst_dsp_n` falls: with the layout's delays the output register clears
  later than the first falling clk_dsp edge after the pin, 3.6 ns after it in the
  `reset_dsp` run, and at the fast corner the sample of that cycle was seen with some bits
  already cleared. The bench's check that `if_data` is 0 at that edge fails in `make
  far-reset-sdf` at both corners (run R11). The interface specification's Ports during reset
  now states this, and that the sample of that cycle is invalid; no run measured when the
  output reaches 0.
- A `rst_ref_n` pulse shorter than about 0.25 us stops the reference's beacon long enough
  for the clock monitor to report clk_ref stopped about 0.3 us after the pulse, so accesses
  into clk_ref end with ERROR again for a while (interface specification, Ports during
  reset). A `REF_SEC_LOAD` write that the report ends with ERROR after wait states can still
  be taken in clk_ref at the edge that takes the report or later, and its load then stays
  pending with the written value (`REF_STATUS` 0x2). Software that writes the load again
  after the ERROR is not affected (interface specification, Requests that meet). No bench
  case covers it.
- Rate loop range: releases 1.0 and 1.1 clamp the step at 1 + 2^-10 (977 ppm), which holds a
  15 MS/s source with clk_dsp up to 975 ppm slow only; release 1.2 clamps at 1 + 2^-9 and
  holds the whole 1,000 ppm with the stated gains (run R13 shows both). The range holds only
  with `LOOP_KP` 0x3000 to 0x7FFF and `LOOP_KI` 0x10 to 0x800 and `FILL_TARGET` within 13
  samples of the fill seen at a descriptor check; the 1.1 bench gains (0x100, 0x10) stop a
  stream late at 1,000 ppm slow with a cleared integrator and the fill 12 under target (model,
  design review F-2). By the model, a forward slew longer than about 10 ms stops a stream
  whose commits lie within the slew's travel of its checks (a 100 ms slew with the
  `rate_loop` run's lead stopped after 38.6 ms), whatever the gains (Sirtaki-DUC
  specification, Holdover return). The rate loop model leaves out the sample FIFO and the
  DSP time's tracking noise, and its closed-loop figures were compared with the bench over
  the `rate_loop` run's 1 ms only.
- Holdover: the frozen rate is within about 15 ppm of clk_dsp's offset by the tracking-loop
  model. In the 20 us after a slew ends, `FREQ_CORR` was up to 23.4 ppm off in the bench
  (run R8, `holdover`), back within 15 ppm after a few hundred microseconds, so a holdover
  starting then drifts faster than the specification's 15 ns per ms.
- Surviving mutants, each with its reason (numbers of run R11): 3, the rate loop integrator
  hold of carrier 1 (the integrator adds 0 when the error is 0); 11, carrier 1's
  clock-control phase after a
  start withdrawn during the start sequence (a one-cycle state that `CARRIER_STATUS`
  filters); 31, the positive limit of carrier 1's presentation error (a descriptor more
  than a second away stops the stream whichever limit it takes); 90, the clk_dsp register
  block's error for an unmapped address (the fabric side refuses every such address
  first); 8, the DSP bridge's acknowledge copy while idle (it differs only after an abort
  or a far-side clear, when the idle condition holds the next access until both agree;
  540 scratch accesses met by resets and stops showed no difference at the ports).
- The `rtl` check's comparison of RTL and synthesized netlist rests on 20,000 random
  cycles for 485 of 38,212 compare points (the multiplier products), as in release 1.0.
- A weakness of the own checks, seen while planting their faults: the reset timing check
  cannot see a synchronizer with one stage removed, which the sign-off crossings check
  covers.
- The latency figure is the centre of the step 0.5 response with `OFFSET` at 0, taken
  against the DSP time read at its compare. Over 30 start delays covering a whole phase
  cycle (`+start_delay_us`, 0 to 212 us) it lay 44.99 to 45.00 cycles after the
  presentation time, 31 cycles at every phase. No timing-annotated run measures it.
- The timing models in the hand-off views leave out the `-to` exceptions of the crossing and
  reset paths, so they are tighter than the block on those paths (integration notes,
  What the timing models leave out).
- DRC: the sign-off runs check the kit's main rules. Runs of their own with the extra rules
  and the density rules on the R11, release 1.2, release 1.3, release 1.4, R25, R31, R33 and R35 layouts
  (`runs/signoff_drc.txt`) found markers of density rules only, the same on each: the block carries no Activ or metal fill, so the global densities of Activ,
  Metal1 to Metal5 and TopMetal1 and TopMetal2, and the 800 um window coverage of Activ and
  Metal1 to Metal5 in the middle and east of the L, are under the kit's minimums. Fill is
  left to the chip; no fill step was written for the block. The sign-off configuration's
  comment on the extra rules still names the layout of run R31, whose result R35's repeats.
- Size: the planned size of about 32,000 instances was an estimate made before the RTL; the
  block has 74,012 synthesized cells after the repairs (run R35, synthesis at high effort;
  74,284 in run R33, 74,307 in run R31, 76,125 in run R25, 75,642 in releases 1.3 and 1.4,
  83,126 in release 1.2) with `CARRIERS` at
  its minimum of 2, within the specification's limit (specification, Size).

## Building

Required tools: the `signoff` command (the project's sign-off), synthesis, place and route,
simulation and equivalence tools, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests (the block and the rate loop), bench on the RTL with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`, which ends partial with the `parser` run and the coverage and mutants behind it open, as `tb/pending` lists), the repair runs (`make repair-sims`), flow through placement with the floorplan check and equivalence, `signoff run --early` on the placed design, scan shift and reset simulations, and the `step_count` run |
| `make place` | synthesis to detailed placement |
| `make gds` | every stage to GDS, the ECO stage included |
| `make signoff` | every stage to GDS and the hand-off views, then the whole `signoff run` and every own check: floorplan, clock tree with every gate's branch, reset timing, views, abstract, scan shift, reset simulation, clock stops with SDF, scan capture with SDF, `step_count`, the rate loop model against the RTL, the step clamp and closed-loop stream runs, and the gating report with the gates' enable duty |
| `make rate-loop-check` | the rate loop model against `rate_loop.sv` on random updates, and against the bench's `rate_loop` run |
| `make step-clamp-sim`, `make rate-stream-sims` | the bench's `rate_loop` run with the step clamp cases, and the closed-loop `slow_stream` and `slew_stream` runs at 1,000 ppm slow |
| `make repair-sims` | the runs of the repairs after release 1.4 (`design.json`, `bench.repair_plusargs`) in the simulator, with the listed misses of `tests/repair/misses.txt` |
| `make extra-drc` | the kit's extra and density DRC rules on a copy of the routed layout (about an hour on 4 threads; not part of `make signoff`) |
| `make gate-equivalence` | the gated RTL of releases 1.3 and 1.4 proved equal to the release 1.2 RTL (commit `2ec4a1d`), register by register; not for the repaired RTL |
| `make enable-duty`, `make gating-report` | the enable duty of every clock gate on the workload run (`DUTY_BY=enables`: of every load enable group of the RTL), and the registers behind each gate counted on the routed netlist |
| `make power-units`, `make gating-estimate`, `make power-sources` | power by part and unit from a sign-off run's instance table; the saving that a duty table predicts against an ungated power run; the feed points of the power check from the routed DEF |
| `make views`, `make check-views`, `make check-abstract` | the hand-off views of the routed block, their check, and the abstract against release 1.0's edges and order and release 1.3's summary |
| `make check-scan-enable` | `scan_en` in the capture mode on the routed layout at each corner: its earliest and latest arrival at the sinks of each domain, their number and the worst setup and hold slack into each domain; one of the own checks of `make signoff` |
| `make check-modes` | each mode's constraints on the placed layout: constraints that match nothing, registers without a clock (spares excepted), ports without delays and endpoints without a check; part of the flow step of `make ci` |
| `make size-table` | cells, registers and area of each unit |
| `make capture-sim` | scan capture on the routed netlist with the layout's delays at both corners: the chains loaded with drawn data, one capture pulse with the clock pins aligned and with each clock 0.3 ns early and late, each flop's unloaded value against its data input or its load, by whether its own clock pin rose; `CAPTURE_FAILING_PATHS` sorts mismatches onto a timing run's failing endpoints (about 30 minutes on 4 threads) |
| `make far-reset-sdf` | the far-reset and carrier-stop sweeps of `reset_dsp`, `reset_ref` and `stop_carrier` on the routed netlist with the layout's delays at both corners, 40 offsets each, with the timing check reports grouped by register (about 20 minutes on 4 threads; not part of `make signoff`) |

`build/` is the build folder; every result is rebuilt from committed files.
