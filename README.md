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

**Release 1.0**, on commit `7bb98bf`. From a fresh clone with an empty build folder, `make
signoff` rebuilt every stage to GDS, the hand-off views, the whole sign-off command
(**SIGNOFF PASS**, 31 checks, the record and the 11 planted faults of the own checks included)
and every own check, and `signoff run signoff/sirtaki_duc.toml --release` on the same build
ended in **SIGNOFF PASS** with the release bars, 31 checks passed (run R7,
`runs/r7_release.rst`). The release rebuilt the layout of run R6 (the same DEF, byte for
byte), which was signed off at the specification's outline with the die area goal met
(`runs/r6_outline.rst`). DRC ran the kit's main rules, as a release of over 10,000 cells
does. `signoff/pending` is empty: nothing is open against the specification's limits. What
remains open is listed under Known limits.

RTL freeze is declared at commit `730149d`, made for the two crossing faults of run R3. One
RTL change has been made since: commit `f05a400` cuts the DSP time's integral gain, for a
review of the time base that found the rate frozen in holdover up to 760 ppm off (design
review R2-1, run R5). Any later RTL change names its reason from a report, a review or a
failing test.

Figures come from the release run R7 (commit `7bb98bf`), which equal those of run R6 (commit
`797f15d`) on the same layout, unless the row says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Die area, bounding box of the L | 5,460,000 um2 | 5,449,188 um2 (3,067.20 x 1,776.60 um) | R7 whole run | met |
| Utilization over the L | 52% | 51.97% | R7 `make check-final` | met |
| Setup, func, slow corner, 5% OCV | 8.333 / 10 / 100 ns | +0.718 ns worst | R7 whole run | met |
| Setup, func, typical and fast corners | | +2.208 / +2.917 ns | R7 whole run | met |
| Hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.251 / +0.146 / +0.075 ns | R7 whole run | met |
| Scan shift (25 MHz), setup and hold | 40 ns | +1.157 / +0.099 ns worst | R7 whole run | met |
| Clock insertion delay, each domain and branch | 2.7 ns | 1.421 ns worst (clk_dsp, slow) | R7 `make check-clocks` | met |
| Clock skew, each domain and branch | 0.6 ns | 0.061 ns (own check), 0.031 ns port skew (sign-off) | R7 | met |
| Recovery and removal, every reset pin | 0 ns at both corners | +2.616 / +0.223 ns worst | R7 whole run | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | R7 bench `latency` | met |
| Carrier throughput | 15 MS/s | 15.0006 MS/s | R7 bench `workload` | met |
| DRC, LVS, routing, antenna | clean | clean (main rules) | R7 whole run | met |
| Stop and restart on RTL and routed netlist | pass | every scenario passes (table below) | R7 | met |
| Crossings, structure | every crossing listed | 21 of 21, 7 of 7 items | R7 whole run | met |
| Coverage | 90% lines and branches | 97.9% / 97.2% | R7 whole run | met |
| Mutants | 85% general, 70% control | 90% (27 of 30) / 95% (19 of 20) | R7 whole run | met |
| Static IR drop | 3% per rail | 0.059% (0.71 mV) | R7 whole run | met |
| Power on the workload | | 90.7 mW (clock 19.8 mW, SRAMs 9.1 mW) | R7 whole run | measured |
| Holdover, learnt rate | | FREQ_CORR 3.0 ppm off, 3.3 ns drift in 1 ms | R5 bench `holdover` (RTL unchanged since) | measured |
| Size | about 32,000 instances planned | 82,290 synthesized cells, 92,265 routed | R7 whole run | planned size corrected |

### Clock trees and resets per domain

Own checks of the release run R7 (`make check-clocks`, `make check-resets`), in ns, equal to those of R6 on the same layout.

| Domain | Sinks | Insertion slow | Skew slow | Insertion fast | Skew fast |
|---|---|---|---|---|---|
| clk_dsp, all sinks | 6,599 | 1.421 | 0.061 | 0.641 | 0.048 |
| clk_dsp, branch 0 | 2,458 | 1.421 | 0.053 | 0.641 | 0.045 |
| clk_dsp, branch 1 | 2,458 | 1.405 | 0.041 | 0.632 | 0.037 |
| clk_dsp, shared logic at the root | 1,683 | 1.405 | 0.056 | 0.630 | 0.029 |
| clk_fab | 5,456 | 1.095 | 0.046 | 0.530 | 0.043 |
| clk_ref | 245 | 0.899 | 0.010 | 0.431 | 0.008 |

| Domain | Reset pins | Recovery slow | Removal slow | Recovery fast | Removal fast |
|---|---|---|---|---|---|
| clk_dsp | 6,421 | +2.724 | +0.799 | +5.871 | +0.294 |
| clk_fab | 2,958 | +4.135 | +0.828 | +6.419 | +0.307 |
| clk_ref | 245 | +4.841 | +0.631 | +6.651 | +0.224 |

### Clock stop and restart

Each scenario stops a clock in mid-traffic; the running carrier is compared with the model
sample for sample, and a restarted carrier's first scheduled sample must leave within one IF
sample of its presentation time. RTL and gate-level results are the whole run's bench and
gatesim checks, and the SDF runs are `make stop-sdf` on the routed netlist with the routed
layout's delays, all in the release run R7.

| Scenario | RTL bench | Synthesized netlist | Routed netlist | Routed, SDF slow | Routed, SDF fast |
|---|---|---|---|---|---|
| `stop_carrier`: one carrier's branch stopped and restarted | pass | pass | pass | pass (160 s) | pass (148 s) |
| `stop_dsp`: all of clk_dsp stopped and restarted | pass | pass | pass | pass (152 s) | pass (147 s) |
| `stop_ref`: clk_ref stopped and restarted | pass | pass | pass | pass (90 s) | pass (83 s) |

The other nine bench runs (`workload`, `latency`, `parser`, `registers`, `rate_loop`,
`reset_fab`, `reset_dsp`, `reset_ref`, `holdover`) pass on the RTL and on both netlists in the
same run. The gate-level runs start from four initial states each.

## Hand-off

`make views` builds the hand-off views of the routed block into `build/flow/views/`, and
`make check-views` reads them back in a fresh session against the block's own timing.

| File | Contents |
|---|---|
| `sirtaki_duc.gds` | routed layout with the cells and SRAMs merged |
| `sirtaki_duc.lef` | abstract: signal pins on Metal3 and Metal4, supply pins on TopMetal1 |
| `sirtaki_duc_slow.lib`, `sirtaki_duc_fast.lib` | timing models at the slow and fast corners, each written with one corner loaded |
| `sirtaki_duc_slow.spef`, `sirtaki_duc_fast.spef` | extracted parasitics |
| `sirtaki_duc.v`, `sirtaki_duc.pg.v` | routed netlist without and with supply connections |
| `sirtaki_duc_func.sdc`, `sirtaki_duc_shift.sdc` | constraints of both modes as signed off |

The integration notes list what the timing models leave out (the `-to` exceptions of the
crossing and reset paths) and what the chip's constraints must hold in each mode.

## Known limits and open points

- Size: the planned size of about 32,000 instances was an estimate made before the RTL; the
  block has 82,290 synthesized cells with `CARRIERS` at its minimum of 2, within the
  specification's limit. Registers dominate (12,294 scan flops). The cells, registers and
  area of each unit are in the specification's Size section.
- Holdover: the frozen rate of the DSP time is within about 15 ppm of clk_dsp's offset by
  the tracking-loop model, so the 136 us by which a full playout buffer can lead lasts
  about 9 s of holdover at the worst error, and a holdover of over about 2 ms at that
  error ends in a step when the reference returns, which ends the carriers' streams
  (Sirtaki-DUC specification, Time base). A step shows in `DSP_STATUS` for under 100 ns
  and leaves no sticky record, so software sees it only as a carrier's stream ending
  (run R5).
- Open hazards from reading the frozen RTL (design review R4, none reproduced on the bench),
  each with its workaround there: a reset asserted at the clk_dsp edge of a table write can
  write a partly cleared word (R4-1); stale reference seconds after a clk_dsp stop of over
  half a second (R4-2); clk_ref pauses between 33 ns and about 0.22 us go unreported and
  cost two time steps (R4-3); a pending `REF_SEC_LOAD` across a clk_ref stop (R4-4);
  `rst_fab_n` can corrupt one `if_data` sample and one time increment (R4-5); `rst_dsp_n`
  clears the learnt clock rate for about 3 ms (R4-6); the first tick after a clk_dsp restart
  in holdover can set the time up to about 80 ns behind (R4-7); scan capture mode and
  `scan_en` are not timed (R4-8); `rst_fab_n` can tear the reference's copy of the DSP time
  (R4-9).
- In the timing-annotated `stop_dsp` runs, reset synchronizer outputs that assert in the
  middle of a clk_dsp stop feed data pins of registers that are not reset (time snapshot
  hold registers, the DSP bridge's read data) and break their setup checks. Those registers
  are loaded again before they are read and the runs pass, but the paths are listed as an
  open point (runs R6 and R7).
- Surviving mutants, each with its reason: rate loop integrator hold of carrier 1 (the
  integrator adds 0 when the error is 0, so holding it changes nothing at the ports);
  carrier 1's clock-control phase after a start withdrawn during the start sequence (a
  one-cycle hold state that `CARRIER_STATUS` filters by design); the positive limit of
  carrier 1's presentation error (a descriptor more than a second away stops the stream
  whichever limit it takes); the clk_dsp register block's error for an unmapped address
  (the fabric side refuses every such address first).
- A weakness of the own checks, seen while planting their faults: the reset timing check
  cannot see a synchronizer with one stage removed, which the sign-off crossings check
  covers. The two others found then (the reset simulation looked only for unknown values,
  and the model self-test did not cover the CIC rounding) were closed on commit `71ef2f9`.
- The latency figure is the rounded centre of the response, 0.12 cycles above the rounding
  point, so a change of the bench's clock phases could move it by one cycle (31 cycles in
  the bench run `latency`, run R7).
- The timing models in the hand-off views leave out the `-to` exceptions of the crossing and
  reset paths, so they are tighter than the block on those paths (integration notes,
  What the timing models leave out).
- The release runs check the kit's main DRC rules only, as a release of over 10,000 cells
  does. The extra rules were run on their own on the release layout and passed, as they did
  on R4 and R5 (`runs/signoff_drc.txt`). Density was not checked in either.

## Building

Required tools: the `signoff` command (the project's sign-off), synthesis, place and route,
simulation and equivalence tools, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench on the RTL with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), flow through placement with the floorplan check and equivalence, `signoff run --early` on the placed design, scan shift and reset simulations |
| `make place` | synthesis to detailed placement |
| `make gds` | every stage to GDS, the ECO stage included |
| `make signoff` | every stage to GDS and the hand-off views, then the whole `signoff run` and every own check (floorplan, clock tree, reset timing, views, scan shift, reset simulation, clock stops with SDF) |
| `make views`, `make check-views` | the hand-off views of the routed block, and their check |
| `make size-table` | cells, registers and area of each unit |

`build/` is the build folder; every result is rebuilt from committed files.
