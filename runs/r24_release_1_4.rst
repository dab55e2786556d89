R24: release 1.4
================

Release 1.4 signs off scan capture timing. Its layout is run R22's byte for byte. The release
commit ``caaee54`` adds to the R23 candidate the accepted exception for 64 capture delay cells
(Sirtaki-DUC specification, Crossings), an empty pending list, the capture simulation's depth
count, the fixed annotation check of that simulation, and the worst-path report. It changes no
RTL, constraint or flow setting.

Release run
-----------

``make signoff THREADS=8`` ran in a fresh clone of commit ``caaee54`` beside the
specification's locked limits, with an empty build folder, and then
``signoff run signoff/sirtaki_duc.toml --release -j 8`` on the same build. A clean-clone CI run
of the same commit ran beside the first 8 minutes of ``make signoff``, and nothing else ran on
the machine.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC, 2026-12-24)
     - result
   * - synthesis to GDS (15:15:06 to 15:17:35), hand-off views, view references and pictures
       (to 15:19:23)
     - 257 s
     - the final DEF (``f9b5aa0f...``) and the routed netlist (``9e28964c...``) have run R22's
       digests, as in R23: the layout is R22's byte for byte
   * - whole ``signoff run signoff/sirtaki_duc.toml`` (15:19:32 to about 15:54)
     - about 34 min
     - SIGNOFF PASS, 31 checks passed (frozen, rebuilt and levels not applicable): lock 3 of 3
       (compared with the locked limits, pending list empty), goals 4 of 4, record 19 of 19,
       faults 12 of 12
   * - own checks (to 16:42:08)
     - about 48 min, of which the capture simulation 32 min
     - all pass (table below)
   * - ``make signoff`` in all (to 16:42:08)
     - 5,222 s
     - exit 0
   * - ``signoff run signoff/sirtaki_duc.toml --release -j 8`` (16:42:14 to 17:12:40)
     - 1,826 s
     - exit 0, SIGNOFF PASS, 31 checks passed with the release bars (report: verdict PASS,
       release true, nothing not run); record 19 of 19, faults 12 of 12. Excerpt:
       ``signoff_release_1_4.txt``

Synthesis to GDS took under three minutes because the synthesis and layout tools reuse results
whose inputs' content they have seen before; the build folder was empty.

.. list-table::
   :header-rows: 1

   * - own check (``make signoff``)
     - result
   * - floorplan, placed and routed
     - PASS, 51.28% placed and 52.49% routed over the L (bound 52.5%); 12,330 scan flops on 8
       chains
   * - clock tree (every gate's branch)
     - PASS, insertion and skew at the slow corner: clk_dsp 1.889 / 0.148 ns, clk_fab 1.572 /
       0.153 ns, clk_ref 1.818 / 0.021 ns
   * - reset timing
     - PASS, worst recovery +1.652 ns (clk_dsp slow), worst removal +0.217 ns (clk_dsp fast)
   * - views and capture views read back, abstract
     - PASS, within 0.002 ns of the block's own timing at both corners; 215 pins with 293
       shapes and 11 obstructions as in ``flow/abstract_1.3.txt``
   * - scan shift, reset simulation
     - 8 of 8 chains, 14 of 14 checks
   * - ``make stop-sdf``
     - 6 of 6 runs
   * - ``step_count``, ``rate-loop-check``, step clamp and closed-loop runs
     - pass; ``slow_stream`` 243.3 ns, ``slew_stream`` slew 8,480 us
   * - ``make gate-equivalence``
     - the three proofs EQUIVALENT, 12,330 registers paired
   * - ``make enable-duty``, ``make gating-report``
     - PASS, mean duty 0.039 over the 6,746 registers behind the 133 fine gates
   * - ``make check-scan-enable``
     - PASS, worst hold +0.015 ns (fast, clk_dsp), worst setup +20.541 ns (slow)
   * - ``make capture-sim``
     - 14 of 14 captures, no mismatch, annotation check without fault at both corners (depth
       below)

Figures against runs R20 and R22
--------------------------------

The release run's report has 118 figures, R20's 103. All 118 equal those of R22's whole run
and of R23 to the last digit, except the bench's simulator time (R22 44.8 s, R23 41.7 s, R24
53.7 s in the whole run of ``make signoff`` and 44.8 s in the release run).
``runs/signoff.csv`` holds R22's recorded figures, and the record check matched all 19 of
them, so it is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (release 1.3)
     - R22 and R24 (release 1.4)
   * - setup, func, slow / typical / fast (ns)
     - +0.686 / +2.159 / +2.872
     - +0.676 / +2.154 / +2.863
   * - hold, func, slow / typical / fast (ns)
     - +0.287 / +0.193 / +0.097
     - +0.292 / +0.164 / +0.073
   * - setup, shift, slow / hold, shift, fast (ns)
     - +1.430 / +0.097
     - +0.842 / +0.074
   * - setup, capture, slow / typical / fast (ns)
     - not timed
     - +20.856 / +23.760 / +25.459
   * - hold, capture, slow / typical / fast (ns)
     - not timed
     - +0.292 / +0.164 / +0.016
   * - clock latency, clk_dsp, slow (ns); clock skew (ns); port skew (ns), as sign-off gives them
     - 1.792; 0.149; 0.071
     - 1.808; 0.178; 0.108
   * - power, of it clock and registers (mW)
     - 55.10, 11.52 and 27.45
     - 55.13, 11.45 and 27.46
   * - IR drop
     - 0.050%
     - 0.060%
   * - cell area (um2), placed cells
     - 1,479,135, 86,707
     - 1,498,928, 88,467
   * - wire length (um), vias
     - 4,692,227, 621,571
     - 4,700,872, 620,899
   * - timed endpoints, exceptions
     - 59,401, 30
     - 97,112, 31
   * - mutants general / control, lines, branches
     - 86.667% / 90%, 98.475%, 97.856%
     - the same

Worst paths
-----------

``make worst-paths`` (``flow/worst_paths.py``) on the release run's timing reports writes
``worst_paths_1_4.txt``. Setup is at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns)
     - from, to (clocks)
     - what makes the delay
   * - func, setup
     - +0.676
     - carrier 1's sine ROM macro to ``u_nco_mixer.sine_data[2]`` (clk_dsp to clk_dsp)
     - the SRAM's read, 6.808 of the 6.977 ns data path, with 0.25 ns of uncertainty and 0.335 ns
       of setup
   * - func, hold
     - +0.073
     - ``u_parser.buf_wr_data[42]`` to carrier 1's playout buffer SRAM (clk_fab to clk_fab)
     - a 0.572 ns path (clock-to-output 0.181 ns and two inverters) against the SRAM's hold of
       0.367 ns, its clock pin 0.111 ns after the launching flop's
   * - shift, setup
     - +0.842
     - ``u_dsp_bridge.addr_hold[2]`` to ``u_dsp_regs.rdata[4]`` (clk_fab to clk_dsp)
     - the register read multiplexer, 15 stages in 6.677 ns against the crossing's 8.0 ns
       bound; the flop's clock-to-output into a fanout of four (0.914 ns), an AOI stage
       (0.917 ns) and a NAND stage (0.676 ns) are the largest
   * - shift, hold
     - +0.074
     - ``u_nco_mixer.phase[1]`` to ``phase[3]`` of carrier 1 (clk_dsp to clk_dsp)
     - one stage, the flop's 0.151 ns clock-to-output, with the capturing clock pin 0.153 ns
       later
   * - capture, setup
     - +20.856
     - ``scan_en`` to carrier 0's ``u_nco_mixer.sine_data[4]`` (clk_fab to clk_dsp)
     - 10 ns of external delay and the 24-stage ``scan_en`` tree (7.337 ns), with 1.5 ns of
       uncertainty between clocks
   * - capture, hold
     - +0.016
     - carrier 1's ``u_clock_ctrl.state[1]`` to ``u_state1_sync.stage1`` (clk_dsp to clk_fab)
     - the flop's 0.134 ns and one delay cell's 0.084 ns, against 0.35 ns of uncertainty
       between clocks; the launching clock pin is 0.050 ns after the capturing one

Capture simulation depth
------------------------

The capture simulation of ``make signoff`` now counts, for each capture, the flops that
unloaded a value other than their load ("changed") and the flops whose clock rose and whose D
changed after the edge ("D moved"), where a hold race would show. It also counts both among
the hold endpoints that run R21 found on the release 1.3 layout (``tests/capture/``, 184 at the
slow corner and 698 at the fast one, all on the chains), which judge nothing. The 12,330 chain
flops are compared at every capture. The counts are the same at both corners, since no flop
failed, and the seed is that of R23, whose records give the same counts.

.. list-table::
   :header-rows: 1

   * - clock pins
     - took D
     - changed
     - D moved
     - R21 ends changed / D moved, slow (of 184)
     - R21 ends changed / D moved, fast (of 698)
   * - aligned
     - 4,740
     - 1,608
     - 1,684
     - 4 / 7
     - 32 / 27
   * - clk_dsp 0.3 ns early
     - 6,620
     - 2,195
     - 1,506
     - 31 / 7
     - 86 / 46
   * - clk_dsp 0.3 ns late
     - 5,300
     - 1,743
     - 1,738
     - 36 / 18
     - 73 / 29
   * - clk_fab 0.3 ns early
     - 6,935
     - 3,217
     - 2,494
     - 76 / 61
     - 195 / 117
   * - clk_fab 0.3 ns late
     - 4,079
     - 1,215
     - 718
     - 4 / 4
     - 62 / 12
   * - clk_ref 0.3 ns early
     - 4,828
     - 1,365
     - 893
     - 18 / 19
     - 37 / 29
   * - clk_ref 0.3 ns late
     - 7,092
     - 2,620
     - 2,407
     - 20 / 8
     - 112 / 42

So one capture changes 10% to 26% of the chain flops and moves D at 6% to 20% of them. At the
fast corner a capture moves D at 12 to 117 of R21's 698 ends (1.7% to 16.8%), which is why one
pattern a setting is no substitute for the timing sign-off of every path.

The simulation's annotation check did not run in R23: the simulator script took the SDF's
counts in a subshell, and the check then stopped on an unset count and reported no fault
(tools commit ``48f4383``). In R24 it ran at both corners and found no fault, and run by hand on
R23's two annotation summaries it finds none either.

Not run
-------

- The kit's extra DRC rules with density: the release run leaves them out for a block of this
  size, and they last ran on the R18 layout (``signoff_drc.txt``).
- ``make far-reset-sdf``: not one of the own checks; it last ran on the R18 layout
  (``far_reset_sdf_1_3.txt``).
