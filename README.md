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

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst`, and the reset and clock-stop notes for integrators in
`doc/integration.rst`. The run records are in `runs/`.

## Status

Signed off: the whole `signoff run signoff/sirtaki_duc.toml --record` on commit `db37f9a`
ended in **SIGNOFF PASS**, with 29 checks passed and no open item (run R5, excerpt in
`runs/signoff_whole.txt`). DRC ran the kit's main rules, as a release of over 10,000 cells
does; the extra rules were run separately on the R5 layout and passed (`runs/signoff_drc.txt`).
The project's own checks pass on the same layout. `signoff/pending` is empty.

RTL freeze is declared at commit `730149d`, made for the two crossing faults of run R3. One
RTL change has been made since: commit `f05a400` cuts the DSP time's integral gain, for a
review of the time base that found the rate frozen in holdover up to 760 ppm off (design
review R2-1, run R5). Any later RTL change names its reason from a report, a review or a
failing test.

Figures come from run R5 (commit `db37f9a`) unless the row says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 5% OCV | 8.333 / 10 / 100 ns | +0.687 ns worst | R5 whole run | met |
| Setup, func, fast and typical corners | | +2.951 / +2.219 ns | R5 whole run | met |
| Hold, slow, typical and fast corners | 0.05 ns uncertainty | +0.255 / +0.154 / +0.083 ns | R5 whole run | met |
| Scan shift (25 MHz), setup and hold | 40 ns | +1.549 / +0.083 ns worst | R5 whole run | met |
| Clock insertion delay, each domain | 2.7 ns | 1.424 ns (clk_dsp with gated branches, slow) | R5 `make check-clocks` | met |
| Clock skew, each domain | 0.6 ns | 0.081 ns (sign-off), 0.068 ns (own check) | R5 | met |
| Recovery and removal, every reset pin | 0 ns at both corners | +2.399 / +0.222 ns worst | R5 `make check-resets` | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | R5 bench `latency` | met |
| Carrier throughput | 15 MS/s | 15.0006 MS/s | R5 bench `workload` | met |
| DRC, LVS, routing, antenna | clean | clean (main rules in the whole run, extra rules in their own run) | R5 | met |
| Stop and restart on RTL and netlist | pass | bench and gatesim pass (12 runs) | R5 whole run | met |
| Crossings, structure | every crossing listed | 21 of 21, 7 of 7 items | R5 whole run | met |
| Coverage | 90% lines and branches | 97.9% / 97.2% | R5 whole run | met |
| Mutants | 85% general, 70% control | 90% (27 of 30) / 95% (19 of 20) | R5 whole run | met |
| Static IR drop | 3% per rail | 0.077% (0.93 mV) | R5 whole run | met |
| Power on the workload | | 90.7 mW (clock 19.7 mW, SRAMs 9.1 mW) | R5 whole run | measured |
| Holdover, learnt rate | | FREQ_CORR 3.0 ppm off, 3.3 ns drift in 1 ms | R5 bench `holdover` | measured |
| Utilization | 52% over the L | 49.1% over the L (41.7% of the core's box) | R5 `make check-final` | below target |
| Size | about 32,000 instances | 82,290 synthesized cells | R5 whole run | over the estimate |

## Known limits and open points

- Size: the block has 2.6 times the customer's estimate of about 32,000 instances, within
  the specification's limit. Registers dominate (12,294 scan flops), and a third carrier
  would not bring the count nearer the estimate (run R1).
- Holdover: the frozen rate of the DSP time is within about 15 ppm of clk_dsp's offset by
  the tracking-loop model, so the 136 us by which a full playout buffer can lead lasts
  about 9 s of holdover at the worst error, and a holdover of over about 2 ms at that
  error ends in a step when the reference returns, which ends the carriers' streams
  (Sirtaki-DUC specification, Time base). A step shows in `DSP_STATUS` for under 100 ns
  and leaves no sticky record, so software sees it only as a carrier's stream ending.
- Surviving mutants, each with its reason: rate loop integrator hold of carrier 1 (the
  integrator adds 0 when the error is 0, so holding it changes nothing at the ports);
  carrier 1's clock-control phase after a start withdrawn during the start sequence (a
  one-cycle hold state that `CARRIER_STATUS` filters by design); the positive limit of
  carrier 1's presentation error (a descriptor more than a second away stops the stream
  whichever limit it takes); the clk_dsp register block's error for an unmapped address
  (the fabric side refuses every such address first).
- The latency figure is the rounded centre of the response, 0.12 cycles above the rounding
  point, so a change of the bench's clock phases could move it by one cycle.
- The timing models in the hand-off views leave out the `-through` and `-to` exceptions, so
  they are tighter than the block on the bounded crossings and reset paths
  (`doc/integration.rst`, Hand-off views).
- The global router ends with one track of overflow, which the detailed router resolves with
  no violation (runs R4 and R5).

## Building

Required tools: the `signoff` command (the project's sign-off), synthesis, place and route,
simulation and equivalence tools, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench on the RTL with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), flow through placement with the floorplan check and equivalence, `signoff run --early` on the placed design, scan shift and reset simulations |
| `make place` | synthesis to detailed placement |
| `make signoff` | every stage to GDS and the hand-off views, then the whole `signoff run` and the project's own checks |
| `make views` | GDS, netlists, LEF abstract, Liberty and SPEF per corner, and SDC of the routed block |

`build/` is the build folder; every result is rebuilt from committed files.
