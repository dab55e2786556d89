R4: cells over the whole L, and a whole run that passes
=======================================================

Cause
-----

The routed picture of R3 showed the arm above the notch almost empty, although the floorplan
gives it to carrier 1. Counting instances from the DEF confirmed it: the arm, a fifth of the
L, held 11% of the cells and 17% of carrier 1's branch. The movable cells fill 37% of the free
area of the L (``GPL-0019 Utilization: 36.785 %``), and at a target density of 0.60 the placer
stops spreading long before the cells reach the arm.

Fix
---

``PLACE_DENSITY`` is 0.42, just above the movable cells' share (commit ``8529968``). Targets
of 0.42 and 0.50 were judged at global route first. At 0.50 the arm held 24% of the cells but
only 27% of carrier 1's branch, and its east end stayed sparse; at 0.42 it held 27% and 45%.

Before and after
----------------

=============================  ===================  ===================
Figure                         0.60 (R3)            0.42 (R4)
=============================  ===================  ===================
Cells in the arm               11%                  27%
Carrier 1 cells in the arm     17%                  45%
Global route overflow, last    3 tracks             1 track
Wire length                    4.26 m               4.93 m
Setup, func slow (own report)  +0.727 ns            +0.651 ns
Hold, func fast (own report)   +0.051 ns            +0.084 ns
Setup, func slow (sign-off)    +0.755 ns (R2)       +0.703 ns
Hold, fast (sign-off)          +0.033 ns            +0.065 ns
Static IR drop                 0.078% (R2)          0.061%
Power on the workload          87.9 mW (R2)         91.2 mW
=============================  ===================  ===================

The R3 sign-off hold figure comes from ``signoff run --only equiv,rtl,slack,clocks,electrical``
on the R3 layout. The power figures come from different benches (the R4 workload case uses an
eight-tap kernel), so part of the 3.3 mW difference is activity and part is wire.

Whole run
---------

``signoff run signoff/sirtaki_duc.toml --record -j 8`` on commit ``b07f766`` ended in SIGNOFF
PASS, with 29 checks passed and none open, in 21 minutes (``signoff_whole.txt``). The kit's
extra DRC rules were left out, as a release of over 10,000 cells does. The global router ended
with one track of overflow, which the detailed router resolved with no violation.

The project's own checks pass on the same layout (``make check-floorplan check-final
check-clocks check-resets scan-sim reset-sim``): utilization 49.4% over the L; clk_dsp
insertion 1.596 ns and skew 0.062 ns at the slow corner with its gated branches; recovery and
removal at least +1.563 and +0.210 ns on every reset pin; eight scan chains shift; the
four-state reset simulation passes its eight checks.
