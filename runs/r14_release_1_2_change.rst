Run R14: the release 1.2 change on the release 1.1 layout
=========================================================

The change raises each carrier's upper step clamp from 0x10040 to 0x10080 on the routed release
1.1 database, with spare cells only. The base was rebuilt by ``make gds views THREADS=8`` and
the change by ``make change`` with the change stage of commit ``2a45486``, which later commits
up to ``fff728f`` leave as it is; then the whole sign-off run
of the change's configuration, ``signoff run signoff/sirtaki_duc_eco.toml --record -j 8``, the
whole run of the release 1.1 configuration on the same base, and every own check on the 1.2
layout. The bench of the whole 1.2 run was release 1.1's on the patched RTL; its bench, gate-level,
coverage and mutant checks were then run again with the 1.2 bench cases
(``--only lock,design,bench,gatesim,coverage,mutants --record``).

Base
----

``make check-base`` found the rebuilt base DEF equal to the digest in
``eco/release_1_1_def.sha256`` (``62327dab...``). That digest was written by ``make
base-digest`` from this rebuild of the release 1.1 sources; the R11 DEF itself is no longer at
hand, so its identity rests on the release 1.1 whole run of this build, whose 17 record
figures equal those of run R11 in ``runs/signoff.csv`` to the last digit (wire length 4,819,417
um, 93,939 placed cells, setup +0.724882 ns, hold +0.048258 ns). That run ended in SIGNOFF PASS
with 30 checks and its 12 faults caught.

The patch
---------

``flow/change_patch.py`` finds each carrier's clamp by function in the routed netlist. It keeps
the adder and the clamp's gates. The comparator's low term ``s[14:0] > 0x40`` becomes
``s[14:0] > 0x80``: a spare NAND2 and inverter form ``s[5:0] == 0`` from the existing terms
``s[4:0] == 0`` and ``not s5``, the AND-OR gate that formed ``not(s6 and s[5:0] != 0)`` now forms
``not(s7 and s[6:0] != 0)``, and the NAND4 that took ``not s7`` takes that term twice. The gates
in front of ``step_now[6]`` and ``step_now[7]`` change data inputs and flops, so that the clamp
value sets bit 7 and clears bit 6. Before anything is moved, the script evaluates both clamps
over every step (2^17), correction (2^10) and flag value: the 1.1 netlist must give the RTL's
next ``step_now``, ``clamped_high`` and ``clamped_low`` at 0x10040, and the patched one at
0x10080. Both hold (5.5 minutes).

::

   carrier 0: spare group spare_5_3, 212.1 um from _074028_, uses spare_5_3_nand2_1_0 (NAND2) and spare_5_3_inv_1_0 (inverter)
   carrier 1: spare group spare_6_4, 124.9 um from _073928_, uses spare_6_4_nand2_1_0 (NAND2) and spare_6_4_inv_1_0 (inverter)
   spares used: 4 of 507 spare cells (2 per carrier), nets touched: 22

Each pin that moved is in ``build/change/patch.rpt``. Group ``spare_6_3``, 156 um from carrier
0's clamp, is skipped (``CHANGE_SKIP_GROUPS``): with the other nets held, its NAND2 pair left a
Metal1 spacing fault at the pair's shared edge in three route runs (NAND2 pair 0, pair 1, and
with the patch nets routed first), and its MUX2, tried as an AND gate, two or three faults at
its own pins. Group ``spare_5_3``, and ``spare_6_4`` for carrier 1, routed with none.

Routing
-------

``flow/change_route.tcl`` reads the patched DEF in a scratch session and turns the wires of
the 93,931 other nets (1,487,609 shapes) into special wiring, so that the router cannot move
them. The 22 patch nets are routed globally on Metal4 and Metal5 and in detail with those nets
first, which keeps them to their guides' layers. A first version without that order put 1,065 um
of the patch on Metal3. In this run the detailed route took 14 s with no violation, and
``check_antennas`` found none. Every net longer than 40 um runs on Metal4 and Metal5 with at
most 3.9 um below them (``build/change/patch_layers.rpt``):

::

   _003262_                 Metal1     1.5 Metal2     1.7 Metal3     1.9 Metal4    38.5 Metal5   200.1
   _003268_                 Metal1     1.1 Metal2     1.1 Metal3     1.0 Metal4    32.1 Metal5   187.6
   eco_clamp0_low_zero      Metal1     0.0 Metal2     1.0 Metal3     1.1 Metal4    34.7 Metal5   173.0
   eco_clamp1_low_zero      Metal1     0.0 Metal2     1.0 Metal3     1.2 Metal4    53.6 Metal5    78.0

``flow/change_splice.py`` puts the routed patch nets into the patched DEF. Its COMPONENTS,
PINS and SPECIALNETS sections equal the base's, and exactly the 22 touched nets differ (4 of
them new). Picture: ``runs/release_1_2_patch.png`` (patch nets in orange over the cells, the
other wires hidden), and the whole layout in ``runs/release_1_2_routed.png``.

Timing of the patch
-------------------

Before routing, on the release 1.1 parasitics with each touched net loaded by the flow's signal
wire capacitance over its half perimeter, the worst path through the patch had +1.85 ns of
setup slack at the slow corner (carrier 1, ``step_now[7]``) and +0.29 ns of hold slack at the
fast one. On the patched layout's own parasitics (``make change-timing``) these are +1.87 ns
and +0.28 ns. The block's worst paths lie elsewhere and did not move.

Sign-off, class by class
------------------------

Whole run of the change's configuration: SIGNOFF PASS, 31 checks, 2,712 s, with the two faults
of the change's own checks caught (a base cell moved by a site, and a clamp gate changed in the
1.1 netlist, which the patch proof rejects). Own checks: ``make change-checks`` and ``make
check-floorplan``, all pass.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (R12)
     - release 1.2 (R14)
   * - setup, func, slow / typ / fast
     - +0.725 / +2.308 / +2.965 ns
     - +0.725 / +2.308 / +2.965 ns
   * - hold, func, slow / typ / fast
     - +0.260 / +0.156 / +0.048 ns
     - +0.260 / +0.156 / +0.048 ns
   * - shift, setup / hold
     - +1.407 / +0.106 ns
     - +1.407 / +0.106 ns
   * - recovery / removal (own)
     - +2.727 / +0.239 ns
     - +2.727 / +0.239 ns
   * - electrical (slew, capacitance, fanout)
     - pass, 19 items
     - pass, 19 items
   * - clk_dsp insertion / skew (own, slow)
     - 1.613 / 0.062 ns
     - 1.616 / 0.063 ns
   * - clk_fab, clk_ref insertion (own, slow)
     - 1.121, 1.059 ns
     - 1.121, 1.059 ns
   * - port skew (sign-off)
     - 0.032 ns
     - 0.031 ns
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - DRC (main rules), LVS
     - clean, pass
     - clean, pass
   * - IR drop
     - 0.068%
     - 0.0675% (0.81 mV)
   * - power on the workload
     - 89.4 mW
     - 89.4 mW
   * - utilization over the L (own)
     - 52.39%
     - 52.39%
   * - frozen: cells added / removed / moved / resized
     - 
     - 0 / 0 / 0 / 0
   * - frozen: nets rerouted
     - 
     - 22 (goal at most 22)
   * - frozen items: placement, base layers, pins, pin order, outline, ports, clock tree
     - 
     - 7 of 7 pass
   * - equivalence with the synthesized patched RTL, RTL check
     - 
     - pass, pass (612 of 38,239 points on random cycles)
   * - LEF abstract against release 1.0 (own)
     - pass
     - pass
   * - wire length
     - 4,819,417 um
     - 4,820,526 um
   * - synthesized cells (reference)
     - 83,099
     - 83,126 (the patched RTL)

The run of the bench, gate-level, coverage and mutant checks with the 1.2 bench cases passed
all of them: bench 17 of 17, gate-level 24 of 24 (the step clamp case on the synthesized
and the routed 1.2 netlist included), coverage 98.2% of lines and 97.6% of branches, mutants
26 of 30 and 19 of 20, the same survivors as release 1.1 (3, 8, 11, 31, 90).

Own checks on the 1.2 layout: clock tree and reset timing as above, views check and abstract
pass, scan shift 8 of 8 chains, reset simulation 14 of 14, timing-annotated stop runs 6 of 6
(``stop_carrier``, ``stop_dsp``, ``stop_ref`` at both corners), ``step_count`` pass, the step
clamp case in the simulator and both closed-loop streams pass (figures in run R13).

On the rebuilt release 1.1 base the own checks of ``make signoff`` pass as well (floorplan,
final layout, clock tree, reset timing, views, abstract, scan shift, reset simulation,
timing-annotated stop runs 6 of 6, ``step_count``, rate loop model against the RTL).

``signoff run signoff/sirtaki_duc_eco.toml --release -j 12`` on the same working build: SIGNOFF
PASS, 32 checks, record 19 of 19 (the R14 figures of ``runs/signoff.csv``), faults 2 of 2.

Not run on 1.2: ``make far-reset-sdf`` and the kit's extra DRC rules with density; the fresh-clone
release run (``make signoff`` and ``--release`` from that clone).
