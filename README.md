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

Not signed off. The routed layout, its GDS and a whole sign-off run exist. The last whole run
(`signoff run signoff/sirtaki_duc.toml --record`, DRC with the main rules only) gave SIGNOFF FAIL
with 26 checks passed and three open: crossings (no [[crossing]] entries written yet), structure
(two unread AHB inputs not yet allowed) and mutants (25 of 30 in the general draw, 26 needed).
These stand in `signoff/pending`. The kit's extra DRC rules passed on the first
whole run (`runs/signoff_drc.txt`) and were left out of the last one. RTL freeze is not declared.

Figures come from the last whole sign-off run, on the layout built from commit `fd9fc4b`'s RTL and flow.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner, 5% OCV | 8.333 / 10 / 100 ns | +0.755 ns worst | whole run | met |
| Setup, func, fast corner | | +2.925 ns | whole run | met |
| Hold, slow and fast corners | 0.05 ns uncertainty | +0.269 slow, +0.028 fast | whole run | met |
| Scan shift (25 MHz), setup and hold | 40 ns | +1.878 / +0.094 ns | whole run | met |
| Clock insertion delay, each domain | 2.7 ns | 1.36 ns (clk_dsp, slow) | `make check-clocks` | met |
| Clock skew, each domain | 0.6 ns | 0.078 ns | whole run | met |
| Recovery and removal, every reset pin | 0 ns at both corners | +2.03 / +0.23 ns worst | `make check-resets` | met |
| Latency, compare to IF output | 34 cycles | 31 cycles | bench `latency` | met |
| DRC, LVS, routing, antenna | clean | clean (main DRC rules) | whole run | met |
| Stop and restart on RTL and netlists | pass | bench and gatesim pass | whole run | met |
| Carrier throughput | 15 MS/s | 15.0004 MS/s | bench `workload` | met |
| Utilization | 52% over the L | 49.2% over the L (41.8% of the core's box) | `make check-final` | below target |
| Static IR drop | 3% per rail | 0.078% (0.94 mV), 87.9 mW | whole run | met |
| Size | about 32,000 instances | 82,248 cells | R1 | over the estimate |

## Building

Required tools: the `signoff` command (the project's sign-off), synthesis, place and route,
simulation and equivalence tools, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy.
Which tool runs each step, and their versions, is in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench on the RTL with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), flow through placement with the floorplan check and equivalence, `signoff run --early` on the placed design, scan shift and reset simulations |
| `make place` | synthesis to detailed placement |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |

`build/` is the build folder; every result is rebuilt from committed files.
