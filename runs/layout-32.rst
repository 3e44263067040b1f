.. ===========================================================================
.. layout-32.rst: spare cells in the base layers, closed again at 833 ps
.. ===========================================================================

===============================================================
Runs layout-32 to layout-45: Spare Cells in the Base Layers
===============================================================

The base of release 1.2 is the layout of release 1.1 with 23 clusters of
spare cells (483 cells and 23 tie cells, section 13 of the plan), placed by
the flow after scan stitching. The RTL, the testbench and the outline are
unchanged. Each figure below is the sign-off command's own slack of the
final layout (``--only slack``) unless it is marked as the flow's, which
times the inputs' hold 7 ps beyond sign-off. Release 1.1 (run release-03)
had 13.8 ps of setup at 833 ps and 12.8 ps of hold at FF.

1. Overflow at a codebook gap (layout-32)
=========================================

The first run with spares stopped at global routing with two overflowing
gcell edges, at x = 55.3 to 56.4 um and y = 57.6 to 58.1 um::

   violation type: Horizontal congestion
       comment: capacity:20 usage:21 congestion:1
       bbox = (55.2900, 57.5700) - (55.8600, 58.1400) on Layer -

That is the west mouth of the 2 um gap between the two SRAMs of lane 3's
column, through which the lane wires cross the codebook block. A cluster
of 21 cells stood at (48.4, 55.2) um in the lane channel and pushed lane
logic into the mouth. Clusters now keep a box of 8 um beyond the SRAM
edges and 4 um beyond the gap clear at each of the six gaps.

2. The clock tree with spare flip-flops (layout-33 to layout-37)
================================================================

With the mouths clear the layout routed, but sign-off failed the electrical
check: 12 literal inputs (``lit_data[14]`` and others) met their registers
with no buffer, because repair at global routing had removed the port
buffers to win back setup. The cause was a tree 50 ps later than release
1.1's (mean arrival 274 ps against 223 ps at SS after the tree). The spare
flip-flops had joined the tree builder's sinks, its branches came out one
level shallower, and the SRAM clock feeds and the literal input's clock
gate, which climb a fixed number of levels above their leaf, reached the
``clk`` port net itself. Ten extra loads there slowed the root buffer from
50 to 93 ps.

The fixes were made in turn. Holding the port buffers (dont_touch) kept
them but cost the resizing that repair needs (layout-34, flow setup
2.2 ps), and was dropped. A feed now stops below the port net (layout-35).
The spare flip-flops leave the clock net while the tree is built and join
their nearest leaf after it, so the tree is shaped by the design's own
registers (layout-36 with held port buffers, layout-37 without). In
layout-37 every port has its buffer again and the mean arrival is 206 ps.

3. Hold at the literal input (layout-38 to layout-44)
=====================================================

The literal input's setup and hold window is the narrowest in the block at
833 ps. In layout-37 the spare clusters left it 3.3 ps narrower than in
release 1.1: hold at FF fell to 10.6 ps on ``lit_data[55]``. The flow's last
repair reached its hold margin of 5 ps, and the new routes then took 0.5 ps
back. Raising the inputs' hold margin in every stage or in the last repair
alone bought hold with setup on the same shared paths. Two things worked:
hold is mended to 7 ps, 2 ps above the repair margin, by a buffer where a
pin has 40 ps of setup, and again after the new routes by
threshold-voltage steps alone, which move no cell or wire and keep setup at
its worst slack. The step on ``lit_data[55]``'s port buffer was::

   u_literal.in_data[55]$_DFF_P_/D   input2465 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L   6.1   36.3

Placing the literal input's extra cluster at its farthest register instead
of the mean (layout-39) split the ready and valid registers across two
clock leaves, which the tree stage refuses, so it was dropped. The runs
are listed below.

.. table:: Runs of the base with spares at 833 ps (ps)

   ==========  ====================================================  ==========  ===========
   Run         Change                                                Setup, SS   Hold, FF
   ==========  ====================================================  ==========  ===========
   release-03  release 1.1, no spares                                13.8        12.8
   layout-33   spares, tree with the spare flip-flops                electrical  check fails
   layout-34   port buffers held                                     2.2 flow    6.2 flow
   layout-35   clock feeds below the port net                        -0.1 flow   0.3 flow
   layout-36   spare flip-flops off the tree while it is built       5.3 flow    4.8 flow
   layout-37   port buffers free again                               12.7        10.6
   layout-38   layout-37, route seed 2                               15.0        10.8
   layout-40   inputs' hold margin 9 ps in every stage               7.7         12.8
   layout-41   the same at the last repair alone                     2.3         12.8
   layout-42   threshold-voltage mend after the new routes, 5 ps     12.7        11.2
   layout-43   the same, 7 ps                                        12.7        11.5
   layout-44   mend to 7 ps before and after the new routes          15.1        11.5
   ==========  ====================================================  ==========  ===========

4. The base of release 1.2 (layout-44)
======================================

Layout-44 passes every check of the sign-off command at both grades but
``rebuilt``, whose committed views were then renewed. Its figures against
release 1.1 are listed below, with the same flow routed with seed 2
(layout-45) to show the router's spread.

.. table:: Base against release 1.1 (ps; power in mW at TT)

   ==========================  ===========  ===========  ==============
   Figure                      release-03   layout-44    layout-45
   ==========================  ===========  ===========  ==============
   setup at SS, 833 ps         13.8         15.1         12.7
   setup at SS, 943 ps         123.8        125.1        122.7
   hold at FF                  12.8         11.5         11.5
   power, 833 ps               82.6         82.5
   power, 943 ps               73.2         73.1
   cell area (um2)             2,230.6      2,257.1
   cells of the final netlist  13,573       13,775
   SLVT share                  6.3%         2.9%
   ==========================  ===========  ===========  ==============

The router's spread over the two seeds is 2.4 ps of setup and under
0.1 ps of hold. Setup lies within it at both grades, and above release
1.1 with the seed of the flow. Hold at FF is 1.3 ps below release 1.1,
more than that spread, on ``lit_data[21]``, whose port buffer and hold
buffer are already RVT and whose setup leaves no room for another buffer.
This is listed in the release notes, section 9. The cell area holds
35 um2 of spares, and the SLVT share fell because repair chose fewer SLVT
cells on this placement; 210 of the 401 SLVT cells are spares.
