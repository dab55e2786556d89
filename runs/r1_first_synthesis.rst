R1: first synthesis and placement
=================================

The first synthesis of the full RTL (commit ``32e4adf``, ``make synth``) maps the block at the slow
corner against ``constraints/func.sdc``.

==============================  ==============
Figure                          Value
==============================  ==============
Cells                           82,248
Registers                       12,275
Cell and macro area             2,101,617 um2
SRAM area (6 macros)            846,772 um2
Logic area                      1,254,845 um2
One carrier branch alone        about 19,400 cells
==============================  ==============

Carrier count
-------------

The plan sets ``CARRIERS`` to 2 or 3, whichever brings the synthesized cell count nearest
32,000. Two carriers already give 82,248 cells, and a third carrier would add about 19,400 cells
of branch logic plus its playout buffer and crossing, so ``CARRIERS`` stays at 2 and the floorplan
keeps its six SRAMs. The count is 2.6 times the customer's estimate of about 32,000 instances,
and within the specification's size limit (files.synth may hold 1.5 times the 64,000 cells of the
limits). Registers dominate: 12,275 scan flops at 64 um2 each are about 0.79 mm2 of the 1.25 mm2 of
logic.

Outline
-------

The L outline is derived from this area at 52% utilization over the L, counting the logic with the
scan-flop growth and a 15% allowance for the clock tree and repair, with the macros. That gives a
bounding box of 3,154 x 1,830 um with a south-east notch of 1,051 x 915 um (4.81 mm2), in place
of the plan's estimate of 2,520 x 1,460 um (3.07 mm2).

Placement
---------

Detailed placement holds 89,839 cells and the six SRAMs at 48.3% over the L. Timing with ideal
clocks and estimated wires (``build/flow/placed/timing_func.rpt``):

==========  =========  =========
Group       Setup WNS  Hold WNS
==========  =========  =========
clk_dsp     +0.138     -0.501
clk_fab     +0.910     -0.222
clk_ref     +54.734    +0.482
recovery    +1.929     +0.594
crossings   +1.531     not timed
==========  =========  =========

The hold misses end at SRAM inputs (1.4 ns of input hold at the slow corner) and are left to hold
repair after the clock tree. The worst recovery path runs from a carrier's branch reset flop
through a string of about twenty buffers to 5.86 ns of the 8.33 ns cycle; the reset net needs a
tree of its own before the clock tree stage.
