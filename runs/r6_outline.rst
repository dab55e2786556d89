R6: closure at the specification's outline
==========================================

Cause
-----

The specification's limits bound the bounding box of the L at 5,460,000 um2, which is 52%
utilization of the routed cells and macros over the L. The R5 layout had a box of
5,772,200 um2 at 49.1%, because the outline had been sized with a guessed 15% for the
clock tree and repair.

Outline
-------

The growth was measured on the R5 layout: 1,436,406 um2 of synthesized cells with their
scan twins became 1,515,104 um2 of routed cells (5.5%). The repair buffers largely replace
the buffers of synthesis, which the flow removes before placement. With that allowance
``flow/floorplan.py`` gives a box of 3,067.20 x 1,776.60 um, snapped to the nearest grid
point, and the floorplan check now holds a routed layout to 52% within half a point.

.. list-table::
   :header-rows: 1

   * - outline
     - R5
     - R6
   * - bounding box
     - 3,155.04 x 1,829.52 um
     - 3,067.20 x 1,776.60 um
   * - box area
     - 5,772,200 um2
     - 5,449,188 um2
   * - L area
     - 4.810 mm2
     - 4.541 mm2
   * - routed cells, fill left out
     - 1,515,104 um2
     - 1,513,380 um2
   * - utilization over the L
     - 49.10%
     - 51.97%

Placement of the units
----------------------

Each global placement was drawn with every unit in its own colour (``flow/unit_picture.py``;
gates take the unit of the registers they connect to). With a density target of 0.45, just
above the 39.5% fill of the free area, the units lie where the data flow puts them
(``placed_units.png``): the parser at the west end, the AHB registers, bridges and time
snapshot north of it, the DSP time base in the middle of the band, carrier 0 in the south
half, carrier 1 in the north half and the arm, and the summer at the inner corner.

Two deviations from the plan showed. The reference time base sits beside the register
bridge and the time snapshot, its main partners, and not under its pins; its only links to
the north-east are clk_ref and pps, on a 100 ns period. Carrier 1's playout buffer logic
lies in the band between the parser and its crossing, south of its SRAM, and carrier 0's
last stages run east along the south of the arm to the summer.

Regions that hold the units where the plan put them were tried at global placement
(``flow/unit_regions.py``): both carriers in their halves, the summer, the DSP time base and
the DSP registers at the inner corner, and the reference time base under its pins
(``placed_units_regions.png``), and the last two alone. The placer treats a region as a
fence, so every gate had to be assigned to its unit, and the fenced units pulled their
shared nets across the fences.

.. list-table::
   :header-rows: 1

   * - at the outline of R6
     - density 0.45
     - corner and reference regions
     - all four regions
     - R5 (old outline)
   * - placed wire (HPWL)
     - 3.93 m
     - 4.37 m
     - 7.84 m
     - 4.10 m
   * - global-route wire
     - 6.54 m
     - 7.02 m
     - 8.25 m
     - 6.73 m
   * - global-route overflow, final
     - 0
     - 1 track
     - 10 tracks
     - 0
   * - placed setup, clk_dsp
     - +0.092 ns
     - -0.039 ns
     - -3.889 ns
     - +0.225 ns
   * - placed setup, clk_fab
     - -1.254 ns
     - -0.190 ns
     - -1.781 ns
     - +0.245 ns
   * - worst crossing path, placed
     - +1.644 ns
     - +0.612 ns
     - -2.383 ns
     - +1.599 ns
   * - nets spanning the corner of the L
     - 113
     - 52
     - 82
     - 104
   * - setup at global route
     - +0.692 ns
     - +0.695 ns
     - +0.496 ns
     - +0.697 ns

Placed slack is the slow corner's with ideal clocks and placement wire estimates, before
the clock tree and its repair. The clk_fab figure at density 0.45 is the AHB address decode
from ``ahb_haddr``, which has 5.5 ns of its 10 ns in the port budget, through gates not yet
sized, and the repair after the tree brings it to a positive slack. The worst crossing
path is the clk_fab to clk_dsp group under its 8 ns bound, and a net spans the corner when
it has pins both in the part of the L south of the arm and in the arm. The regions
shortened the nets across the corner but cost wire, overflow and slack everywhere else, so
none is applied (``PLACE_REGIONS`` is empty) and the density target alone shapes the
placement.

Earlier records gave R4 and R5 one track of overflow at global route. That was the count
before the router's last extra iteration. The final congestion report of both runs, like
that of R6, shows no overflow, and R6 starts detailed routing with none.

Violations by class
-------------------

The layout was built from a clean flow folder on commit ``0a94410`` and closed without a
change of any stage's settings. Each class was read at its stage and in the whole run.

.. list-table::
   :header-rows: 1

   * - class
     - where it stood
     - result
   * - setup, func
     - after the tree -0.842 ns at the slow corner (AHB address decode, 6 endpoints), sized
       to +0.681 ns
     - +0.718 ns
   * - hold, SRAM inputs first
     - after the tree 451 endpoints at -0.777 ns, 610 buffers; at global route 17 endpoints
       on SRAM data inputs, 36 more buffers
     - +0.075 ns (fast)
   * - setup and hold, shift
     - no repair needed
     - +1.157 / +0.099 ns
   * - recovery and removal
     - no repair needed
     - +2.616 / +0.223 ns
   * - slew, capacitance, fanout
     - worst 0.312 ns, 46.5 fF and 8 at the slow corner
     - 0 over
   * - clock gates, clock slew
     - gate enables timed by the gate cells' setup and hold arcs; sink slew 79.8 ps at the
       typical corner (at most 150 ps)
     - 0 over
   * - insertion and skew (own check)
     - 1.421 ns and 0.061 ns at the slow corner
     - met
   * - global-route overflow
     - 2,142 tracks at the first routes, 0 at the end
     - 0
   * - router violations
     - 0 after the first pass
     - 0
   * - antennas
     - 0 at global route and after routing
     - 0
   * - DRC and LVS, main rules
     - whole run
     - clean
   * - static IR drop
     - 0.058% on VDD, 0.059% on VSS
     - met

No margin was changed: the uncertainties, the 5% OCV, the port budgets and the exceptions
are those of run R5.

ECO stage
---------

The new ``eco`` stage between routing and fill read the routed database with extracted
parasitics at both corners, found no setup, hold, slew, capacitance or fanout violation,
and wrote the database unchanged::

  nothing failed at either corner, so nothing was changed: the database is the routed one as read
  setup  slow      0.712    0.712
  hold   fast      0.085    0.085
  0 added cells (master, x and y in um)
  0 resized cells (old and new master)

On a copy of the R5 layout with 20 planted cells (a dozen strong buffers on the worst
clk_dsp paths swapped for delay cells, and hold delay cells swapped for plain buffers,
setup -0.730 ns and hold -0.243 ns), the stage added 880 cells, resized 49, rerouted 1,619
nets with no router violation and ended at +0.161 ns setup and +0.137 ns hold. Most of the
added cells are hold buffers placed to reach the flow's hold margin of 0.1 ns.

Whole run
---------

``signoff run signoff/sirtaki_duc.toml --record -j 8`` on commit ``797f15d`` ended in
SIGNOFF PASS with 30 checks passed (``signoff_whole.txt``), the die area goal met at
5,449,188 um2 and the nine planted faults of the own checks caught. An earlier whole run
on the same layout (commit ``0a94410``) failed only the IR check, whose supply points had
been written for the R5 straps, and the goals check, which found the die area row of the
open list already met.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - setup, func, slow / typical / fast
     - +0.687 / +2.219 / +2.951 ns
     - +0.718 / +2.208 / +2.917 ns
   * - hold, func, slow / typical / fast
     - +0.255 / +0.154 / +0.083 ns
     - +0.251 / +0.146 / +0.075 ns
   * - setup and hold, shift, worst
     - +1.549 / +0.083 ns
     - +1.157 / +0.099 ns
   * - recovery and removal, worst
     - +2.399 / +0.222 ns
     - +2.616 / +0.223 ns
   * - port skew, worst clock
     - 0.081 ns
     - 0.031 ns
   * - routed wire length
     - 4.91 m
     - 4.75 m
   * - static IR drop, worst rail
     - 0.077%
     - 0.059%
   * - power on the workload
     - 90.7 mW
     - 90.7 mW
   * - die area (bounding box)
     - 5,772,200 um2
     - 5,449,188 um2

Own checks
----------

On the same layout the floorplan check (51.97% over the L), the clock tree and reset
timing checks, the views check, the scan shift simulation of all eight chains, the reset
simulation and the three clock stop scenarios on the routed netlist with SDF at the slow
and fast corners all pass.

.. list-table::
   :header-rows: 1

   * - scenario
     - corner
     - result
     - seconds
   * - stop_carrier
     - slow
     - BENCH PASS
     - 163
   * - stop_carrier
     - fast
     - BENCH PASS
     - 157
   * - stop_dsp
     - slow
     - BENCH PASS
     - 151
   * - stop_dsp
     - fast
     - BENCH PASS
     - 129
   * - stop_ref
     - slow
     - BENCH PASS
     - 92
   * - stop_ref
     - fast
     - BENCH PASS
     - 84

The simulator reports timing-check violations without turning outputs to X, so the runs
pass on the bench's own checks. Beside those at the synchronizers' first stages, during
the bench's opening reset and on scan data pins with scan off, the stop_dsp runs show
setup violations on registers that are not being reset, when a reset synchronizer's
output asserts asynchronously in the middle of a clk_dsp stop and feeds their data
(``u_time_snapshot`` hold registers and the DSP bridge's read data). Those registers are
loaded again before they are read, and the bench passes, but the paths are listed as an
open point.

The views check read the LEF abstract and both Liberty models in a fresh session: 213
signal pins on Metal3 and Metal4 and the supply pins on TopMetal1 only, the same pins in
both models, and 32 setup, hold and clock-to-output figures at eight ports within 0.6 ps
of the block's own timing at the same corner on the R5 views and within 1.7 ps on the R6
views, against a tolerance of 10 ps (``views_check.txt``, from the release run R7).

Clock trees and resets per domain
---------------------------------

``make check-clocks`` on the R6 layout, in ns (insertion is the latest arrival of the rising
edge at a register or SRAM clock pin, skew the spread of the arrivals)::

  domain           corner  sinks  insertion     skew
  clk_dsp          slow     6599      1.421    0.061
  clk_dsp branch 0 slow     2458      1.421    0.053
  clock tree check: PASS

.. list-table::
   :header-rows: 1

   * - domain
     - sinks
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - clk_dsp, all sinks
     - 6,599
     - 1.421
     - 0.061
     - 0.641
     - 0.048
   * - clk_dsp, branch 0
     - 2,458
     - 1.421
     - 0.053
     - 0.641
     - 0.045
   * - clk_dsp, branch 1
     - 2,458
     - 1.405
     - 0.041
     - 0.632
     - 0.037
   * - clk_dsp, shared logic at the root
     - 1,683
     - 1.405
     - 0.056
     - 0.630
     - 0.029
   * - clk_fab
     - 5,456
     - 1.095
     - 0.046
     - 0.530
     - 0.043
   * - clk_ref
     - 245
     - 0.899
     - 0.010
     - 0.431
     - 0.008

``make check-resets`` on the R6 layout, in ns; every domain has recovery and removal checks
at both corners, and a domain without one now fails the check::

  domain   corner   pins   tied  timed   recovery    removal
  clk_dsp  slow     6421    174   6421   2.724469   0.799276
  clk_ref  fast      245      0    245   6.651124   0.224244
  reset timing check: PASS

.. list-table::
   :header-rows: 1

   * - domain
     - reset pins
     - recovery, slow
     - removal, slow
     - recovery, fast
     - removal, fast
   * - clk_dsp
     - 6,421
     - +2.724
     - +0.799
     - +5.871
     - +0.294
   * - clk_fab
     - 2,958
     - +4.135
     - +0.828
     - +6.419
     - +0.307
   * - clk_ref
     - 245
     - +4.841
     - +0.631
     - +6.651
     - +0.224

Not run in the whole run
------------------------

The kit's extra DRC rules were not part of the whole run; their own run on the R6 layout
passed (``signoff_drc.txt``, 7,286 s on a shared machine). Density was not checked. The
timing-check reports of the SDF runs are sorted, not judged.
