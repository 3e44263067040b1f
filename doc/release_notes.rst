.. ===========================================================================
.. release_notes.rst: releases of the packer, their runs and figures
.. ===========================================================================

=========================================
Huffman Literal Packer: Release Notes
=========================================

The packer ``huffman_packer`` takes twelve 8-bit literals per cycle, codes
each one from its own copy of a 256-entry code table, and packs the codes
of each 4 KB page into one of two ping-pong page buffers, from which the
page leaves as a header and 128-bit payload words on an AXI4-Stream
output. It is built for ASAP7 with M8, M9 and their vias removed, with 14
SRAMs: twelve 256x32 code tables and two 256x128 page buffers. One layout
is signed off at two grades of the core clock, 1.06 GHz (943 ps) and
1.2 GHz (833 ps). The layout carries clusters of spare cells, and release
1.2 uses some of them for a change of function made in metal and vias
alone. Release 1.3 reads that block into a small test tile,
``packer_tile``, as a parent would.

``huffman_packer_l8`` is the same packer with eight lanes, for a
lower-cost engine: eight code tables, a 64-bit literal input and 512
cycles a page, signed off at 1.06 GHz on a layout of its own. Release 1.4
signed it off under the packer's own name. Release 1.5 names its top and
every view ``huffman_packer_l8``, and closes its flow at its own grade on
the footprint that release 1.4 handed off. Release 1.6 holds both blocks
side by side in one parent, ``packer_pair_tile``, signed off at 943 ps.
Release 1.7 shares the drop limit between the tiles and their blocks.
Release 1.8 keeps the port registers clear through the shortest core reset
pulse, in a second metal-only change of the ECO layout and a new layout of
the derivative.

Each release is a commit from which ``make signoff SIGNOFF_RELEASE=1``,
run from a clean checkout, rebuilt every level. The releases and their
release runs are listed below, newest first.

.. table:: Releases

   =======  =======  ============  ==============================================
   Release  Commit   Release run   Content
   =======  =======  ============  ==============================================
   1.8      7a0fddb  release-15    the port clear through a one-edge core reset,
                                   in metal on the ECO layout and in a new layout
                                   of the derivative
   1.7      e8a30ee  release-13    the drop shared between the levels, the pair
                                   tile's hold buffers by cause, a short README
   1.6      5227849  release-12    the pair tile of both blocks at 943 ps
   1.5      9821ab9  release-11    the derivative under its own name, closed at
                                   its own grade on its released footprint
   1.4      0ef72f7  release-10    the eight-lane derivative beside release 1.3
   1.3      a5d75f7  release-08    the packer tile at both grades
   1.2      be6a92d  release-06    the no-gain ECO on the frozen base 033cc56
   1.1      866f3c3  release-03    one layout at 1.06 GHz and 1.2 GHz
   1.0      1aeadf4  release-02    the packer at 1.06 GHz
   =======  =======  ============  ==============================================

1. Release 1.8
==============

Release 1.8 is commit 7a0fddb. It mends the port clear of the core reset in
both blocks. The core reset block cleared the registers behind
``lit_ready``, ``tbl_ready`` and ``pk_tvalid`` while the synchronizer output
or the last delay flop was low. After a pulse of ``rst_n`` that one
``clk`` edge alone samples low, the synchronizer output is low only in the
cycle after edge e + 1 and the last delay flop only in the cycle after
e + 3, so in the cycle between the ports took their normal next values. At
e + 4, the edge that clears the core, a beat or a table word was then
taken and dropped, and a payload word of the cut packet was sent. The port
registers are now cleared while the synchronizer output or either delay
flop is low (plan, section 7.1), so no port accepts or offers a transfer
from e + 3 to r + 3 whatever the length of the pulse. The change is the
patch ``eco/50_core_reset.patch`` of the ECO's copy, which the derivative's
copy takes too. The frozen base keeps the earlier clear.

A bench of short core reset pulses, written from the interface's section
7.1, runs mid-page with the packet before it being sent and mid-load, with
``rst_n`` low across one, two and three edges and every source offering
through the reset. It checks that the ports are 0 with no transfer from
e + 3 to r + 4, that ``tbl_ready`` rises at r + 4 and takes word 0 at
r + 5, and a reload, an enable and one page's packet. It passes on both
patched copies and on both routed netlists, and fails on the base RTL at
e + 4 (``make reset-pulse-bad``).

The packer's change is made in metal on the ECO layout, beside the no-gain
change (runs eco-07 to eco-09). The base ANDs the synchronizer output into
the three registers' next state on nets that climb to M6, which the ECO
holds, so four spare AND2s add the first delay flop next to the
registers' gates, on nets below M6, and two spare buffers carry the flop's
value over 155 um. The ECO now routes 89 nets with six more spares, and
every base cell, the clock tree, the pins and the masks V0 and V5 to M7
are as before. The derivative was laid out anew by its flow on its
footprint of release 1.4 (run l8-14), and its abstract is unchanged. Both
tiles were laid out again with the blocks' new timing models. The flat
comparison at the tiles now measures skew on a register pair where the
worst path through a pin ends at a clock gate, since the packer tile's new
output stage ends both worst paths through ``pk_tvalid`` at its two clock
gates.

The interface now also states that the first ring request after a
one-edge ring reset can rise at r + 4 (section 7.2), that the ring figures
hold at either grade with ``ring_clk`` at 10 ns (section 6.2), and that a
setting captured just before a core reset can be captured again at r + 4
(section 7.1). The plan states that the interface's rules hold at the
blocks' pins and not at the tiles' ports (sections 14.1 and 16.1).

The figures that moved are listed below, against release 1.7 (run
release-13).

.. table:: Figures of release 1.8 against release 1.7

   ================================  ==================  ==================
   Figure                            release-13          release-15
   ================================  ==================  ==================
   packer, setup at SS, 943 ps       +122.7 ps           +124.9 ps
   packer, setup at SS, 833 ps       +12.7 ps            +14.9 ps
   packer, hold at FF                +11.5 ps            +10.9 ps
   packer, mutants caught            100%                96.7% (29 of 30)
   derivative, setup at SS           +48.2 ps            +55.1 ps
   derivative, hold at FF            +13.4 ps            +14.1 ps
   derivative, synthesized cells     7,689               7,705
   derivative, SLVT share            3.8%                1.0%
   derivative, drop at SS, VDD       2.69%               2.70%
   derivative, power at TT           52.89 mW            52.85 mW
   packer tile, setup at SS, 943 ps  +115.1 ps           +130.2 ps
   packer tile, setup at SS, 833 ps  +60.1 ps            +75.2 ps
   packer tile, cell area            390.1 um2           343.7 um2
   pair tile, setup at SS            +85.0 ps            +108.4 ps
   pair tile, hold at FF             +12.7 ps            +12.3 ps
   pair tile, hold buffers           2,404               2,340
   pair tile, power at TT            127.85 mW           127.79 mW
   ================================  ==================  ==================

The packer's setup and hold at the ports count from the register nearest
the mean clock arrival, which the new wires' load moved, and its one
mutant that escapes the sign-off command's draw is the port clear of the
base (``'~delay1_n' stuck at 0``), which the locked top-level bench cannot
see and the pulse bench catches.

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt every configuration with its committed views
unchanged and ran every own step with its planted faults (run release-15,
53 minutes on 15 cores).

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_pair_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   failed steps: signoff-runs pair-flat
   64 passed, 2 failed

Each failed step has its rows in ``tb/pending``: the three tiles' ``ir``,
which the command cannot run (tool items), and ``pair-flat``, where the
derivative's new model is also 1.02 ps optimistic at ``scan_out[2]`` hold
in the shift mode at TT, against the 1 ps bar. No limit misstates the
requirements. The known weaknesses are listed in section 10.

2. Release 1.7
==============

Release 1.7 is commit e8a30ee. It changes no released block: the packer of
release 1.2, the derivative of release 1.5, their frozen base, ECO and
committed views rebuild unchanged, and so do the layouts of both tiles.

The specification shares the drop limit between the levels of a
hierarchy, since their drops add, and the tiles' checks had held each
level to the whole 3%. The plan now derives where the drops add (sections
14.8 and 16.8). Each block's feed points take the supply from above M7,
so the blocks draw through no tile's grid, and below the feed points the
levels' grids meet only at the joins to the blocks' strap ends. Adding
each level's drop to the other's next to the joins gave at most 2.86% at
the packer tile (run tile-13) and up to 3.60% at the pair tile, where both
blocks' strap ends meet the channel between them (run pair-08). Such sums
are estimates, not bounds, as a review of the derivation showed, so both
tiles' grid stages now put a feed point of the tile at the middle of every
join, 22 a rail at the packer tile and 40 on VDD and 42 on VSS at the pair
tile. The supply above M7 then holds every join, no level's drop adds to
another's below the feed points, and each level's own run bounds its drop.
The grid stages wrote the same layouts, so only the feed points of the
sign-off configurations and of the drop checks changed (runs tile-14 and
pair-09). Each level takes at most 2.8% of the 3%, and 0.2% is kept for the
supply above M7, since the released blocks need up to 2.76% (the packer at
833 ps, VDD at SS). ``make tile-check-drop`` and ``make pair-check-drop``
hold every level to that share on each rail at SS, TT and FF, and add the
drops next to any join that holds no feed point; their planted faults lie
within 3% at each level alone and fail when added or when over the share.

The pair tile's 2,404 hold buffers were counted by cause at FF (``make
pair-hold-causes``, run pair-06): 1,261 on input ports, 521 on paths from
the packer into the tile, 303 from the derivative, 319 between tile
registers and none into the blocks. The input ports dominate, because
their minimum input delay counts from the early arrival of the register
at the tile's mean while the capturing register is timed late, with the 5%
derate on about 190 ps of tree. One attempt, feeding the input stages'
clock gates one level up the tree, cut the buffers at global route from
2,216 to 1,677 with both margins held, but made the derivative's model
1.03 ps optimistic at ``scan_out[1]`` against the 1 ps bar, so it was not
kept (run pair-07). The share of clock-gated registers is now measured
(``make gated-share``): 49.0% of the packer's ``clk`` registers and 52.0%
of the derivative's.

The README was shortened to the design, one picture, every target against
its measured figure, the open items and the releases, and its release
narratives moved here unchanged. The derivative's miss against flat
timing at its ``tbl`` pins now stands in ``tb/pending`` as ``pair-flat``.

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt every configuration with its committed views
unchanged and ran every own step with its planted faults (run
release-13, 53 minutes on 15 cores).

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_pair_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   failed steps: signoff-runs pair-flat
   59 passed, 2 failed

Each failed step has its rows in ``tb/pending``: the three tiles' ``ir``,
which the command cannot run (tool items), and ``pair-flat``. No limit
misstates the requirements. The known weaknesses are listed in section 10.

3. Release 1.6
==============

Release 1.6 is commit 5227849. It holds the packer of release 1.2 and the
derivative of release 1.5 unchanged, with their frozen base, ECO, tile,
committed views and records, and adds a parent that holds both as
hardened blocks, ``packer_pair_tile``, signed off at 943 ps, the grade
that both share. The tile's own logic stands in for both blocks'
neighbours with the register stages of the release 1.3 tile, loads both
blocks from one table port through a fork that offers each word only
while both blocks are ready, and runs one ring through the packer into the
derivative with no register between them. The blocks are stacked with
their west edges on the west channel, each block's M7 straps continued on
its own pattern and the two patterns tied through the channels' M6 strap
pairs, and each block's clock pins are balanced against its own insertion
delay. The design is described in the plan, section 16, and what a parent
of both blocks does in the integration notes, section 14.

.. image:: layout/routed_pair.png
   :width: 360
   :alt: routed pair tile, the packer north and the derivative south, both west edges on the west channel

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt the configurations of release 1.5 with their
committed views unchanged and the pair tile, and ran every own step with
its planted faults (run release-12, 89 minutes on 15 cores). ``make
views-commit eco-views-commit l8-views-commit`` and ``make
integration-notes`` then left the committed views and the integration
notes unchanged. The configurations of release 1.5 gave its figures, and
the pair tile those of run pair-02. Two steps failed: the sign-off runs,
in which the three tile configurations fail only the open drop at the
tile, and the comparison of the derivative's model with flat timing at
its ``tbl`` pins, a listed miss.

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_pair_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   failed steps: signoff-runs pair-flat
   55 passed, 2 failed

The pair tile's figures are listed below.

.. table:: The pair tile (run release-12)

   ======================================  =====================  ==========================================
   Target or figure                        Limit                  Result
   ======================================  =====================  ==========================================
   sign-off command, release bars          SIGNOFF PASS           every check but ``ir``, open as a tool
                                                                  item (``tb/pending``)
   core clock at SS, setup                 943 ps                 +85.0 ps slack
   hold, worst corner (FF)                 0 ps                   +12.7 ps slack
   packer's pins, setup SS and hold FF     none                   +286.0 ps (``tbl``), +32.9 ps
                                                                  (``lit_data``)
   derivative's pins, setup SS, hold FF    none                   +170.3 ps (``tbl``), +26.2 ps (ring link)
   throughput, packer and derivative       342 and 512 cycles     342 and 512 cycles, packing together
   model against flat, packer              +1 ps, -18.9 ps        +0.79 ps to -3.81 ps
   model against flat, derivative          +1 ps, -18.9 ps        +0.99 ps to -31.28 ps (``tbl`` setup,
                                                                  a miss)
   power on the workload, TT               none                   127.85 mW: packer 73.12, derivative
                                                                  52.89, tile 1.84
   static IR drop, SS (tile, blocks)       3% per rail            VDD 0.37%, 2.45%, 2.69%; VSS 0.36%,
                                                                  2.00%, 1.91%
   static IR drop, TT                      3% per rail            VDD 0.38%, 2.00%, 2.19%; VSS 0.36%,
                                                                  1.69%, 1.56%
   static IR drop, FF                      3% per rail            VDD 0.41%, 1.66%, 1.83%; VSS 0.39%,
                                                                  1.47%, 1.35%
   clock balance at SS, packer and deriv.  half a delay buffer    +8.8 ps and -6.3 ps (``clk``)
   cells of the tile's own logic           none                   2,347 synthesized, 5,770 placed
   die                                     none                   206.55 um by 242.46 um
   wire length, overflow                   0 overflow             35,366 um, 0
   M8, M9 and their vias in the GDS        no shape               none
   merged GDS                              one top, no clash      one top cell, 411 cells
   scan chains flushed                     all 16                 16 chains, 6,531 flops
   ======================================  =====================  ==========================================

Both blocks' models were compared with flat timing at the tile for the
first time. The packer's stands within every bar. The derivative's is
within the bars at every group of its pins but one: its ``tbl`` setup in
the functional mode is up to 31.3 ps more pessimistic than flat, against
a bar of 18.9 ps. That path leaves the derivative at ``tbl_ready``, passes
the fork and returns into it at ``tbl_valid``, and flat timing removes the
reconvergence pessimism of the derivative's own clock tree along it,
which the model cannot see. The miss is on the safe side, and ``make
pair-flat`` stays failed as a listed miss. The derivative's hold optimism
reaches +0.99 ps, 0.01 ps inside its bar.

The 6.9 ps by which the derivative's flow read its worst setup path below
sign-off in release 1.5 was traced (run l8-13): 5.1 ps come from gates with
tied inputs, which the router's timer reads as switching together, and
2.1 ps from the flow's own extraction, both on the pessimistic side. It is
no fault, and the layout was not changed.

Open in release 1.6: the sign-off command cannot run the drop at either
tile (``packer_tile:ir``, ``packer_tile_1200:ir`` and
``packer_pair_tile:ir`` in ``tb/pending``), because it takes no feed
point on a block's supply pins, and ``make tile-check-drop`` and ``make
pair-check-drop`` stand in. Tried again after the release (runs tile-11
to pair-05, ``runs/tile-03.rst``), it still refused them; with the tiles'
M7 drawn onto the blocks' supply pins in a trial copy of each final DEF,
it took them, but set each block's whole power at one node in its middle
and gave 11.57% (packer tile), 13.06% (at 833 ps) and 11.67% (pair tile),
the drop of a block with no grid of its own, so the rows stay open as
tool items. The derivative's model misses the pessimism
bar at its ``tbl`` pins. No limit misstates the requirements. The known
weaknesses are listed in section 10.

Earlier releases are rebuilt from their commits in the same way, for
example::

   git checkout 9821ab9
   make signoff SIGNOFF_RELEASE=1

4. Release 1.5
==============

Release 1.5 is commit 9821ab9. It holds the packer of release 1.3
unchanged, with its frozen base, ECO, tile and committed views, and the
eight-lane derivative under its own name. Its top module, LEF macro,
Liberty cells, GDS top cell, netlist, SPEF and view files are named
``huffman_packer_l8``, and every module of its copy ends in ``_l8``. Its
synthesis and layout stages time it at its own grade, 943 ps, with a setup
guard of 19 ps, where release 1.4 closed it at the packer's 833 ps. Its
die, pins, SRAM positions, grid and feed points are those of release 1.4,
checked against a committed reference (``doc/layout/l8_footprint.tsv``),
and its spare clusters were placed again. The changes are described in
the plan, sections 15.9 to 15.13, and in the integration notes, section
13, which also lists what a parent of release 1.4 changes.

.. image:: layout/routed_l8.png
   :width: 360
   :alt: routed eight-lane derivative, eight codebook SRAMs in the west, page buffers in the east

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt release 1.4's packer, ECO and tile with their
committed views unchanged, and the renamed derivative at the release bars,
and ran every own step with its planted faults (run release-11, 77
minutes on 15 cores). ``make views-commit eco-views-commit
l8-views-commit`` and ``make integration-notes`` then left the committed
views of all three layouts and the integration notes unchanged. The one
failed step is the tiles' sign-off runs, which fail only the open drop at
the tile.

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   failed steps: signoff-runs
   46 passed, 1 failed

The derivative's figures are listed below against release 1.4.

.. table:: The derivative, release 1.5 (run release-11) against release 1.4 (run release-10)

   ==================================  =====================  =======================  =======================
   Target or figure                    Limit                  Release 1.5              Release 1.4
   ==================================  =====================  =======================  =======================
   sign-off command, release bars      SIGNOFF PASS           SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
   names of the top and the views      its own                ``huffman_packer_l8``    ``huffman_packer``
   flow's period and setup guard       its grade              943 ps, 19 ps            833 ps, none
   core clock at SS, setup             943 ps                 +48.2 ps slack           +110.9 ps slack
   hold, worst corner (FF)             0 ps                   +13.4 ps slack           +9.3 ps slack
   throughput                          512 cycles a page      512 cycles               512 cycles
   die area (frozen outline)           15,455 to 15,465 um2   15,459.5 um2             15,459.5 um2
   pins, SRAMs, feed points            those of release 1.4   unchanged                the reference
   cells, synthesized                  25,500                 7,689                    8,073
   cells, final netlist                none                   9,485                    9,984
   standard-cell area                  none                   1,550.6 um2              1,584.4 um2
   SLVT share                          32% of cells at most   3.8%                     2.4%
   power on the workload, TT           none                   52.89 mW                 52.81 mW
   of it SRAMs, and leakage            none                   47.91 mW, 1.295 mW       47.91 mW, 1.294 mW
   hold buffers, of them SRAM inputs   none                   549, 13                  669, 140
   static IR drop, SS                  3% per rail            VDD 2.69%, VSS 1.91%     VDD 2.69%, VSS 1.91%
   static IR drop, TT                  3% per rail            VDD 2.19%, VSS 1.56%     VDD 2.19%, VSS 1.66%
   static IR drop, FF                  3% per rail            VDD 1.83%, VSS 1.35%     VDD 1.83%, VSS 1.60%
   global-route overflow               0                      0                        0
   ==================================  =====================  =======================  =======================

The final netlist lost 499 cells: 448 fewer rebuilt gates, 126 fewer
repair buffers and 120 fewer hold buffers, against 66 more spare cells.
The power did not fall, because the SRAMs take 90.6% of it and the clock
tree took 0.07 mW more, and the SLVT share rose, because 14 of the 23 new
spare clusters are SLVT: their flavour follows the slack at 943 ps, where
synthesis leaves most paths near their target. Routed again with the
router's second seed (run l8-12), setup moved by 0.1 ps, hold not at all
and the drop not at all to four decimals. The one attempt to trade hold
into the SRAMs against hold on the input ports raised the sum of their
hold buffers from 521 to 627 and was not kept (plan, section 15.12).

A parent that placed release 1.4 keeps its placement, pins, SRAM
keep-outs, grid joins and feed points, and reads the block again under
its new name, with its new timing models, hand-off SDC and supply
figures (integration notes, section 13). The derivative's hand-off
netlist, SPEF and SDC, timed alone, give the worst slacks of its sign-off
run within 0.09 ps at every mode and corner.

Open in release 1.5 is what was open before: the sign-off command cannot
run the drop at the tile (``packer_tile:ir`` and ``packer_tile_1200:ir``
in ``tb/pending``), and ``make tile-check-drop`` stands in. No limit
misstates the requirements. The known weaknesses are listed in section 10.

5. Release 1.4
==============

Release 1.4 is commit 0ef72f7. It holds the packer of release 1.3
unchanged, with its frozen base, ECO, tile and committed views, and the
eight-lane derivative ``huffman_packer_l8`` on its frozen outline (a die
of 152.28 um by 101.52 um, a goal of its locked limits), with its hand-off
views in ``views/l8/`` and its integration notes in section 13 of
the integration notes. The derivative is built from a copy of the
release 1.2 sources with the patches in ``l8/`` applied (plan, section
15).

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt release 1.3 and signed off the packer's four
configurations at the release bars, laid out and ran both tiles, then
synthesized and laid out the derivative, wrote its views and signed it off
at the release bars, and ran every own step with its planted faults (run
release-10, 92 minutes on 15 cores). The committed views of all three
layouts and the figures of the integration notes came out unchanged. The
one failed step is the tiles' sign-off runs, which fail only the open drop
at the tile, so make ends with that step failed.

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   39 passed, 1 failed

The derivative's targets are listed below against the figures of the
release run, beside those of the packer's ECO layout in the same run.

.. table:: Targets and results of release 1.4 (run release-10)

   ==================================  =====================  ========================  ========================  ========================
   Target                              Limit                  ``huffman_packer_l8``     packer, 943 ps            packer, 833 ps
   ==================================  =====================  ========================  ========================  ========================
   sign-off command, release bars      SIGNOFF PASS           SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
   core clock at SS, setup             the grade's period     +110.9 ps slack           +122.7 ps slack           +12.7 ps slack
   hold, worst corner (FF)             0 ps                   +9.3 ps slack             +11.5 ps slack            +11.5 ps slack
   throughput                          4096 / LANES cycles    512 cycles a page         342 cycles a page         342 cycles a page
   acceptance to accumulator           9 cycles at most       6 cycles                  8 cycles                  8 cycles
   outline                             1.5:1, long edges N S  152.28 x 101.52 um die    172.53 x 115.02 um die    the same
   die area (frozen outline)           the level's goal       15,459.5 um2              19,844.4 um2              19,844.4 um2
                                                              (15,455 to 15,465)        (19,840 to 19,850)
   static IR drop, SS                  3% per rail            VDD 2.69%, VSS 1.91%      VDD 2.45%, VSS 2.00%      VDD 2.76%, VSS 2.25%
   static IR drop, TT                  3% per rail            VDD 2.19%, VSS 1.66%      VDD 2.00%, VSS 1.69%      VDD 2.25%, VSS 1.90%
   static IR drop, FF                  3% per rail            VDD 1.83%, VSS 1.60%      VDD 1.66%, VSS 1.47%      VDD 1.88%, VSS 1.66%
   power on the workload, TT           none                   52.81 mW                  73.1 mW                   82.5 mW
   SLVT share                          32% of cells at most   2.4%                      2.9%                      2.9%
   mutants caught                      85%, control 70%       100%, control 100%        100%, control 100%        100%, control 100%
   coverage, lines and branches        90%                    100%, 100%                100%, 100%                100%, 100%
   cells, synthesized                  the level's plan       8,073                     11,722                    11,722
   M8, M9 and their vias in the GDS    no shape               none                      none                      none
   DRC, LVS, routing                   clean                  clean                     clean                     clean
   ==================================  =====================  ========================  ========================  ========================

Routed again with a second router seed (run l8-06), the derivative moved
by 0.3 ps of setup, 0.1 ps of hold and at most 0.0002 points of drop. Its
worst hold path at FF is a scan shift path between two literal registers,
launched by one that repair made SLVT for setup (run l8-05). The
derivative's synthesis and layout stages close at the packer's faster
grade, 833 ps, as the packer's flow does, though it is signed off at
943 ps alone: its final netlist holds 9,984 cells against 8,073
synthesized (plan, section 15.8). Release 1.5 moves its flow to 943 ps
(section 4).

Its first full pass needed three fixes, each a patch of the copy or a
bound of the level with its reason: the spares' share bound of the
floorplan check, a clock-tree stage that read a destroyed net, and feed
columns taken from the west edge after the drop of VSS at SS had reached
3.29% (runs l8-01 to l8-04).

Open in release 1.4 is what was open in release 1.3: the sign-off command
cannot run the drop at the tile (``packer_tile:ir`` and
``packer_tile_1200:ir`` in ``tb/pending``), and ``make tile-check-drop``
stands in.

6. Release 1.3
==============

Release 1.3 is commit a5d75f7. The packer is that of release 1.2 (commit
be6a92d, the no-gain ECO on the frozen base 033cc56): its RTL, bench,
frozen base, ECO and GDS are unchanged. What changed is what a parent
reads. A test tile, ``packer_tile`` at 1.06 GHz and ``packer_tile_1200`` at
1.2 GHz on one layout, holds one packer as a hardened block from its
hand-off views and stands in for its neighbours with register stages
across channels on the edges where the specification puts them: the
upstream match stage and the table source at the west, the memory-side
sink at the east and the ring's neighbours at the south (plan, section 14).
The tile found five faults in the views and the integration notes, each
mended in its generator (section 6.1).

From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt release 1.2 and signed off its four
configurations at the release bars (SIGNOFF PASS), then laid out the tile,
ran both tile configurations at the release bars, and ran the tile's own
scan, drop, layer and levels checks and the comparison of the block's
model with flat timing (run release-08). Each tile configuration passed 27
checks and failed only power and ir, which are open in ``tb/pending``
(section 9), so the tile is not signed off and make ends with that one
step failed. Every own step passed, and the committed views and the
figures of the integration notes were rebuilt unchanged. The tile's locked
limits have since dropped their SRAM powers, since the packer counts at the
tile with the power of its own run, and power now runs and passes at both
grades (74.19 mW and 83.74 mW). The drop at the tile stays open, so at the
release bars each tile passes 28 checks and fails only ``ir`` (run
release-09).

The tile's targets are listed below against the figures of the release
run. The drop is the project's own check (``make tile-check-drop``),
because the sign-off command cannot run the drop at the tile
(section 9).

.. table:: The tile against its targets (run release-08)

   =================================  ====================  ===========================  ===========================
   Target                             Limit                 ``packer_tile`` (943 ps)     ``packer_tile_1200`` (833 ps)
   =================================  ====================  ===========================  ===========================
   setup at SS, worst                 0 ps                  +115.1 ps                    +60.1 ps
   hold at FF, worst                  0 ps                  +15.4 ps                     +15.4 ps
   throughput through the tile        342 cycles a page     342 cycles                   342 cycles
   levels (the ECO's run, same GDS)   passed                passed                       passed
   mutants caught                     85%, control 70%      100%, control 95%            100%, control 95%
   coverage, lines and branches       90%                   100%, 100%                   100%, 100%
   drop of the tile's grid, worst     3% per rail           VDD 0.37%, VSS 0.50%         VDD 0.42%, VSS 0.57%
   drop of the block, worst (SS)      3% per rail           VDD 2.45%, VSS 2.00%         VDD 2.76%, VSS 2.25%
   M8, M9 and their vias              no shape              none                         none
   scan shift through the tile        every chain           16 chains, 3,854 flops       the same layout
   DRC, LVS, routing                  clean                 clean                        clean
   tile cells (synthesized)           1,400 planned         1,349                        1,349
   =================================  ====================  ===========================  ===========================

The block's timing model against flat timing is listed below: the most
optimistic and the most pessimistic difference (model slack less flat
slack) of each group over both modes, SS, TT and FF and both grades. The
model may be at most 1 ps more optimistic and at most 2% of the period
(16.7 ps at 833 ps) more pessimistic. Every group passes, and so does every
pin on its own.

.. table:: Model against flat timing, ps (run release-08)

   ================  =================  =================
   Block pins        Setup              Hold
   ================  =================  =================
   ``lit_data``      -1.62 to -1.76     -3.46 to -3.66
   ``lit_valid``     -1.61 to -1.80     -3.51 to -3.73
   ``lit_ready``     -1.22 to -1.61     +0.75 to +0.67
   table load        -1.31 to -1.87     -3.58 to -3.81
   ``pk_tdata``      -1.29 to -1.71     +0.80 to +0.75
   ``pk_tvalid``     -1.24 to -1.72     +0.81 to +0.75
   ``pk_tready``     -1.52 to -1.68     -3.59 to -3.82
   ring              -2.19 to -2.28     +0.27 to +0.23
   scan (shift)      -1.52 to -1.68     -3.58 to -3.83
   resets            -1.51 to -2.26     no hold check
   ================  =================  =================

The flat skew between a tile boundary register and the block register on
the same path, the tile's clock arrival less the block's, lies between
-60.8 and +9.1 ps at SS, -39.1 and +32.7 ps at TT and -27.1 and +29.7 ps
at FF, within the plan's window of 90 ps either way. The widest skews are
on the control registers of the skid stages, which sit on the free branch
of the tile's tree while its data registers sit behind clock gates.

6.1 What the tile found in the views
------------------------------------

The faults below were found by the tile in the views of release 1.2, and
were mended in the generators. The committed views were renewed, and the
block's ECO configurations rebuild them unchanged.

.. table:: Faults found by the tile

   =========================================  ==============================================
   Fault                                      Change
   =========================================  ==============================================
   the abstract obstructed M7 over the        the strips between the strap ends and the
   supply straps, so no grid could join them  outline are open and the obstruction keeps
                                              0.072 um from each strap, where the GDS has
                                              no shape (runs tile-01 to tile-04)
   clock-to-output arcs underated, every      scaled by the block's own derates (tile-06)
   block output 7 to 19 ps optimistic
   checks up to 1.94 ps optimistic through    a guard of 2.5 ps on every setup and hold
   the lumped pins                            check (tile-07)
   no ``scan_en`` arcs                        the model is written with ``scan_en`` free
   insertion delay counted from the port      counted from the block's clock pin, 186.1 ps
   with the driver (210.8 ps at SS in the     at SS
   notes of release 1.1)
   =========================================  ==============================================

7. Release 1.2
==============

Release 1.2 is commit be6a92d. Its base layers are those of commit 033cc56,
the layout of release 1.1 with 23 clusters of spare cells (483 cells, 3.5%
of the cells), placed by the flow alone and closed again at 1.2 GHz (runs
layout-32 to layout-45, signed off from a clean checkout in run
release-04). On that frozen base, one change of function was made in metal
and vias alone: a page of 32,641 to 32,768 bits, whose 256 payload words
would be as long as the raw page, is now sent raw and flagged in header bit
37 (``no_gain``). The change is a set of patches in ``eco/`` to a copy of
the RTL, the testbench, the reference model and "Huffman Literal Packer:
Interface", and a scripted stage on the base's routed database (run
eco-01). From a clean checkout of the release commit, ``make signoff
SIGNOFF_RELEASE=1`` rebuilt the frozen base, applied the patches to a copy,
ran the ECO, and the sign-off command gave SIGNOFF PASS at the release bars
for the base and the ECO at both grades (run release-06).

The ECO changed the figures below. The counts of cells and nets and the
masks are those of the frozen check of the ECO's sign-off configurations.

.. table:: What the ECO changed

   ========================================  ==============================================
   Figure                                    Value
   ========================================  ==============================================
   spare cells used                          33, in 5 clusters (of 483 in 23)
   cells added, removed, resized, moved      0, 0, 0, 0, fill and taps included
   nets rerouted                             76 (limit of the plan: 100)
   masks changed                             M1 (pads of new V1 vias), V1 to V4, M2 to M5
   masks held                                V0, V5, M6, V6, M7, and every base layer
   clock tree, pins, pin order, outline      unchanged
   ========================================  ==============================================

7.1 Figures of the release run
------------------------------

The targets of the specification are listed below against the figures of
the release run (release-06) for the ECO layout of each grade, unless
another run is named. ``views/`` holds the hand-off LEF, Liberty and SDC
files of the base, ``views/eco/`` those of release 1.2 and ``views/l8/``
those of the derivative. The integration notes describe release 1.2 at
both grades, with their figures from run release-06, which runs release-10
and release-11 rewrote without a change, the derivative in section 13,
with its figures from run release-11, and the pair tile in section 14,
with its figures from run release-12.

.. table:: Targets and results

   ==================================  =====================  ==========================  ==========================  ==================
   Target                              Limit                  1.06 GHz (943 ps)           1.2 GHz (833 ps)            Run
   ==================================  =====================  ==========================  ==========================  ==================
   core clock at SS, setup             the grade's period     +122.7 ps slack             +12.7 ps slack              release-06
   hold, worst corner (FF)             0 ps                   +11.5 ps slack              +11.5 ps slack              release-06
   throughput                          342 cycles a page      342 cycles                  342 cycles                  release-06
   acceptance to accumulator           9 cycles at most       8 cycles                    8 cycles                    release-06, latency
   outline                             1.5:1, long edges N S  172.53 x 115.02 um die      the same                    release-06
   die area (frozen outline)           19,840 to 19,850 um2   19,844.4 um2                19,844.4 um2                release-06
   starting utilization                46%                    46.07%                      46.07%                      release-06
   SLVT share                          32% of cells at most   2.9%                        2.9%                        release-06
   power on the workload, TT           none                   73.1 mW                     82.5 mW                     release-06
   static IR drop, SS                  3% per rail            VDD 2.45%, VSS 2.00%        VDD 2.76%, VSS 2.25%        release-06, drop
   static IR drop, TT                  3% per rail            VDD 2.00%, VSS 1.69%        VDD 2.25%, VSS 1.90%        release-06
   static IR drop, FF                  3% per rail            VDD 1.66%, VSS 1.47%        VDD 1.88%, VSS 1.66%        release-06, drop
   M8, M9 and their vias in the GDS    no shape               none                        none                        release-06, layers
   DRC, LVS, routing                   clean                  clean                       clean                       release-06
   mutants caught                      85%, control 70%       100%, control 100%          100%, control 100%          release-06
   coverage, lines and branches        90%                    100%, 100%                  100%, 100%                  release-06
   cells                               36,000 synthesized     11,722 synthesized          11,722 synthesized          release-06
   ==================================  =====================  ==========================  ==========================  ==================

7.2 The base against release 1.1
--------------------------------

The base of release 1.2 against release 1.1 is listed below (runs
release-04 and release-03). The router's spread was measured by routing
the base's flow with a second seed (run layout-45): 2.4 ps of setup and
under 0.1 ps of hold.

.. table:: Base against release 1.1

   ==========================  ===========================  ===========================
   Figure                      1.06 GHz, release 1.1, base  1.2 GHz, release 1.1, base
   ==========================  ===========================  ===========================
   setup at SS                 123.8 ps, 125.1 ps           13.8 ps, 15.1 ps
   hold at FF                  12.8 ps, 11.5 ps             12.8 ps, 11.5 ps
   power at TT                 73.2 mW, 73.1 mW             82.6 mW, 82.5 mW
   static drop at SS, VDD      2.45%, 2.45%                 2.77%, 2.76%
   static drop at SS, VSS      1.99%, 2.00%                 2.25%, 2.25%
   ==========================  ===========================  ===========================

Setup is within the router's spread of release 1.1, and above it with the
flow's seed. Hold at FF is 1.3 ps below release 1.1, more than the spread
(section 10). Figures that rest on the SRAM models, which are typical only,
are estimates: the paths through the SRAMs and their share of the power
and the drop. Each run is described in ``runs/``.

8. Releases 1.1 and 1.0
=======================

Releases 1.1 (commit 866f3c3, run release-03) and 1.0 (commit 1aeadf4, run
release-02) are rebuilt from their commits in the same way::

   git checkout 866f3c3
   make signoff SIGNOFF_RELEASE=1

9. Status
=========

The RTL of the base is frozen at commit e33bed5, with a core of 169.29 um
by 112.86 um in a die of 172.53 um by 115.02 um (both 1.5:1) and a starting
utilization of 46.07%. The ECO's RTL exists only as the patch in ``eco/``.
The tile's RTL is in ``tile/rtl``.

At release 1.6 the open-items list, ``tb/pending``, held three rows, so
the release 1.3 tile's two configurations and the pair tile ended SIGNOFF
OPEN, and at the release bars SIGNOFF FAIL, with every other check passed.
The sign-off command takes no feed point on a block's supply pins
(``packer_tile:ir``, ``packer_tile_1200:ir``, ``packer_pair_tile:ir``, a
fault of the command, seen again with its version 1.6d). Fed at the tile's
own 20 points of each rail alone, in a run outside the sign-off, it gives
32.3% (943 ps) and 36.5% (833 ps) at the block, the drop of a block fed
only at its strap ends, which the chip grid does not do. It takes a feed
point only on a wire of the tile's own net: with the tile's M7 drawn onto
the blocks' supply pins in a trial copy of the final DEF (``make
tile-ir-trial`` and ``make pair-ir-trial``, no metal added), it takes the
blocks' points, but sets each block's whole power at one node in the
block's middle, and gives 11.57% (943 ps), 13.06% (833 ps) and 11.67% at
the pair tile, where the blocks' own runs give 2.00% and 2.19% at TT
(runs tile-12 and pair-05, ``runs/tile-03.rst``). ``make
tile-check-drop`` stands in: the tile's own grid, fed at its own feed
points, and the block's own drop runs are each within 3% on each rail at
SS, TT and FF. The tile's power runs under its corrected limits and
passes at both grades. At the pair tile ``make pair-check-drop`` stands in
the same way, for its own grid and both blocks.

The pair tile's RTL is in ``pair/rtl`` and reads the release 1.3 tile's
stages from ``tile/rtl``. Its own check of both blocks' models against
flat timing fails at the derivative's ``tbl`` pins (a listed miss,
section 10), so ``make signoff`` ends with that step failed besides the
tiles' sign-off runs.

At release 1.6 the derivative left nothing open in ``tb/pending``. Its
RTL exists only as the patches in ``eco/`` and ``l8/`` and the rename step
of its copy, its outline is frozen by the die-area goal of its locked
limits, and its pins, SRAMs and feed points by the reference of release
1.4.

At release 1.7 the open-items list holds four rows: the three tiles'
``ir`` rows, whose stand-ins now hold every level to its share of 2.8%
with every join held by a feed point, and ``pair-flat``, the derivative's
miss against flat timing at its ``tbl`` pins.

At release 1.8 the ECO's RTL is the two patches of ``eco/`` for the
output stream and the core reset, and its layout the two edit lists. The
open-items list holds the same four rows, and ``pair-flat`` also names the
derivative's new model's 1.02 ps of optimism at ``scan_out[2]``.

10. Known weaknesses
====================

The weaknesses known at release 1.8 are listed below. Only the
derivative's model at the fork's loop fails a check.

.. table:: Known weaknesses

   ==============================================  ================================================
   Weakness                                        Reason or extent
   ==============================================  ================================================
   hold of the base 1.3 ps below release 1.1       11.5 ps at FF on ``lit_data[21]``, against
                                                   12.8 ps, more than the router's spread of under
                                                   0.1 ps; its port and hold buffers are RVT
                                                   already and its setup leaves no room for
                                                   another buffer (run layout-32)
   setup and hold of the ECO below its base        14.9 ps of setup at 833 ps on ``lit_valid``
                                                   (0.2 ps below the base) and 10.9 ps of hold at
                                                   FF on ``lit_data[21]`` (0.6 ps below), paths
                                                   that the ECO does not touch: the new wires'
                                                   load moved the register nearest the mean clock
                                                   arrival, from which the port budgets count
                                                   (runs eco-01 and eco-09)
   M1, M5 and V4 are not held                      M1 carries the pads of the new V1 vias; M5 and
                                                   V4 change, since the net of header bit 37 and
                                                   the crossing flag into the lit-ready gate have
                                                   jogs on them in the base; three length bits
                                                   reach M7 through their scan-chain leg and were
                                                   given branches, not new routes (run eco-01)
   ECO mapping tied to the frozen base             the edit list names pins and nets of the base's
                                                   netlist, so a change of the base's flow needs a
                                                   new mapping
   changed logic found by random states            ``scripts/eco_diff.py`` compares next-state
                                                   functions over 65,536 random states, which hit
                                                   ``send_raw`` in only 5; the proof is the
                                                   sign-off command's equivalence check
   word 255 of a page buffer is never read         a no-gain page is raw, so a fault on that word
                                                   cannot be seen at the output
   no-gain pages in one bench run                  one seed and ring phase, no page with a beat
                                                   that completes both halves, and 8 lanes only
                                                   by hand (not in make)
   the port clear's mutant survives the ECO's      ``'~delay1_n' stuck at 0`` is the base's clear,
   sign-off draw                                   which only a pulse that one edge samples low
                                                   shows; the locked top-level bench has none,
                                                   and the bench of short reset pulses, which
                                                   the sign-off command does not run, catches it
                                                   (29 of 30 caught, run release-15)
   the short reset pulses in one bench             one position per case (beat 100 of a page,
                                                   word 100 of a load), pulses of one to three
                                                   edges, none inside a setup window, with the
                                                   output stalled, at a page boundary, in an
                                                   input stall or with a ring request open; its
                                                   Verilator runs were made by hand
   the tiles' stages leave reset before the        found by reasoning and not simulated: a
   blocks                                          tile's stages are cleared from their own
                                                   two-flop synchronizer, so after a reset they
                                                   can take up to two beats or words while the
                                                   block's core is still in reset, and hand them
                                                   on once the block takes them
   timing models carry no guard on output arcs     the checks carry 2.5 ps, the output arcs only
                                                   the derates; at the pair tile the derivative's
                                                   ``scan_out[2]`` hold in the shift mode at TT
                                                   reads 1.02 ps optimistic against flat, 0.02 ps
                                                   beyond the bar (run release-15)
   mutant 30 survives the base's sign-off draw     rotate bit 234 stuck at 1 is always overwritten
                                                   at 12 lanes; the equivalence checker gave no
                                                   answer (run proof-01), and the testbench kills
                                                   it only at 8 and 10 lanes
   SRAM figures are estimates                      the SRAM timing and power views are typical
                                                   only
   DRC on a sample of windows                      the deck ran 44 of 216 windows, and stock-rule
                                                   markers (about 34,000) are counted apart
   narrow literal input at 1.2 GHz                 ``lit_data`` and ``lit_valid`` keep 12.7 ps of
                                                   setup at SS and 11.5 ps of hold at FF
   245 hold buffers on input ports                 the layout stages time input hold 7 ps beyond
                                                   the constraints; 369 hold buffers in all, 491
                                                   in release 1.1 (run layout-44)
   drop left to the parent at SS                   see section 6.1; the parent keeps what the block
                                                   leaves of 3% between the chip supply and the
                                                   feed points
   timing models leave out some exceptions         the crossing bounds and the hold false paths
                                                   between the clocks, which lie inside the block
   timing models carry a guard of 2.5 ps           each setup and hold check, so a parent reads the
                                                   block up to 3.9 ps pessimistic against flat
                                                   timing (run release-08)
   the tiles' drop not signed off                  the sign-off command cannot run it at either
                                                   tile (``tb/pending``); the own checks solve each
                                                   tile's grid with every data net toggling at half
                                                   the cycles, an estimate, not the workload, and
                                                   judge the tile's grid and each block's own drop
                                                   apart (summed, the derivative's VDD at SS would
                                                   read 3.06%)
   tile skew of its skid control registers         up to 60.8 ps from the block's registers at SS,
                                                   within the plan's window of 90 ps, because they
                                                   sit on the free branch of the tile's tree and
                                                   its data registers behind clock gates
   tile bench survivors                            mutant 104 (``next_buffer`` inverted) starts a
                                                   packet up to one cycle later, which the
                                                   interface leaves free, and the packer's own
                                                   bench passes on it too. With another draw
                                                   (seed 3), mutant 24 (a tail write into an
                                                   overflow page's unread buffer) moves a header
                                                   by one edge in the same way, and mutant 97 (a
                                                   full merge queue with a push and a pop) needs a
                                                   state that the design never reaches: a property
                                                   proof of the merge unit, run outside the
                                                   repository with its neighbours as free inputs,
                                                   showed the queue never above two entries and
                                                   never full with a push and a pop; that proof
                                                   is not part of the build
   the tile's stages in reset                      ``lit_ready`` and ``tbl_ready`` fall at the
                                                   third edge after ``rst_n`` falls, and a beat
                                                   taken at that edge is lost in the tile, as in
                                                   the packer; ``pk_tlast`` after a reset is not
                                                   checked
   the tile's flow repeats parts of the block's    the scan swap, the loader, the stitch and the
                                                   repair steps are copies with the tile's settings,
                                                   because the block's flow scripts stay as
                                                   released; a fix in one is not made in the other
   the pair's loader, settings, floorplan, grid    they generalize the release 1.3 tile's to two
   and clock stage repeat parts of the tile's      blocks and repeat parts of them, since the
                                                   tile's layout must rebuild unchanged; the other
                                                   eight stages run the tile's own scripts
   no capture mode                                 only scan shift is constrained and signed off,
                                                   and no test patterns are handed off
   bench stops predicting settings at times        after updates less than 8 ring cycles apart, a
                                                   ring reset while a request is raised, or a core
                                                   reset just after a capture, until the next
                                                   well-spaced update
   ring runs within the bench's 12-run cap         the table run has the swinging ring clock only
   page end to header time                         neither specified nor checked by the bench
   equal clock edges in the bench                  a ring edge on a ``clk`` edge counts for the
                                                   next edge, so the synchronizer's setup window is
                                                   never exercised
   the bench runs ``clk`` at 943 ps                only the power workload of the 1.2 GHz grade
                                                   runs at 833 ps; the cycle-based checks do not
                                                   depend on the period
   the derivative's power did not fall             52.85 mW against 52.81 mW in release 1.4 on
                                                   the workload at TT: the SRAMs take 90.6% and
                                                   did not change, and its clock tree took
                                                   0.07 mW more (plan, section 15.13)
   406 hold buffers on the derivative's ports      321 in release 1.4: its literal input
                                                   registers are clocked later against the mean
                                                   arrival, which moved hold from the SRAM inputs
                                                   (13 buffers, 140 before) onto the literal
                                                   ports; the one attempt to move it back raised
                                                   the sum and was not kept (plan, section 15.12)
   the derivative's model at the fork's loop       at the pair tile its ``tbl`` setup reads up to
                                                   33.0 ps more pessimistic than flat, against a
                                                   bar of 18.9 ps, on the path that leaves it at
                                                   ``tbl_ready`` and returns at ``tbl_valid``;
                                                   the model cannot remove the reconvergence
                                                   pessimism of the block's own tree; ``make
                                                   pair-flat`` fails on it (run release-15)
   banners of the ECO's views                      they say that make views-commit copies them
                                                   into ``views/``, where make eco-views-commit
                                                   copies them into ``views/eco/``, because the
                                                   committed copies must rebuild unchanged
   a repeated tokenizer                            ``scripts/pair_registers.py`` repeats a
                                                   15-line helper of ``scripts/check_slvt.py``
   the derivative's spares                         21 clusters, 462 cells, 5.1% of its placed
                                                   cells under a bound of 6%, because its cover
                                                   stops short of the 18 um reach; 4 of the 21
                                                   are SLVT at 943 ps, and its SLVT share is 1.0%
                                                   (plan, section 15.10, run release-15)
   the derivative's flow against sign-off          its final stage reads its worst setup path
                                                   6.9 ps below sign-off's once the guard is
                                                   counted: 5.1 ps from gates with tied inputs,
                                                   which the router's timer reads as switching
                                                   together, and 2.1 ps from its extraction, both
                                                   pessimistic; left as it is (run l8-13)
   growth the derivative's recovery left           11 more input port buffers and 21 more
   unexplained                                     ``scan_en`` buffers than release 1.4; not
                                                   traced (plan, section 15.13)
   the derivative's patches of the flow            the clock-tree mend, the feed columns from the
                                                   west edge, the spare cover, the stage clock
                                                   reports and the flow's grade are made in its
                                                   copy only, since the packer's flow stays as
                                                   released
   the beat-width patch at 12 lanes                in a copy with 12 lanes the two skid queue
                                                   clock gates would take their generate block's
                                                   name, though every register keeps its own;
                                                   the packer itself never takes the patch
   the derivative's bench at 8 lanes               no beat completes both halves, so the doubles,
                                                   the skid queue and the ready gap go untested;
                                                   other draws (seeds 1 to 8) leave up to one
                                                   survivor each, such as a packet started one
                                                   cycle later or a ring update taken before the
                                                   acknowledge falls, which the interface leaves
                                                   free
   2,340 hold buffers in the pair tile             1,296 on input ports, 364 and 369 from the
                                                   packer and the derivative, 311 between tile
                                                   registers (run release-15); the 733 from the
                                                   blocks are not needed on the routed layout,
                                                   where the blocks' registers are clocked after
                                                   the tile's, and the one attempt at the input
                                                   ports was not kept (run pair-07)
   the supply above M7 keeps 0.2% of the drop      each level takes at most 2.8% below its feed
                                                   points; a parent's supply above M7 must stay
                                                   within 0.2% at every feed point, whose currents
                                                   come from each level's own runs and were not
                                                   derived here
   the drops at a tile are not solved at once      each level's own run bounds its drop only
                                                   because a feed point holds every join, with the
                                                   feed points taken as ideal; where a join holds
                                                   none, the check's sum is an estimate
   the derivative's reset pin in the pair tile     370 ps from the ``rst_n`` port through eight
                                                   buffers; it meets the tile's bound of two
                                                   periods by 782 ps, and would miss by 12.8 ps as
                                                   an ordinary input with half the period outside
   the pair tile's bench repeats the tile's        its per-block scoreboard is the release 1.3
                                                   tile's, made a module for both blocks, while
                                                   the tile's bench stays as released; a fix in
                                                   one is not made in the other
   a surplus delay buffer in the packer tile       its ``ring_clk`` keeps two delay buffers ahead
                                                   of its tree where its stage meant to keep one,
                                                   because the removal matched no name (plan,
                                                   section 14.4); left, since that layout must
                                                   rebuild unchanged
   the P3 hazard in simulation                     both blocks take every ring update at the same
                                                   edge in RTL, so the review's exact case of one
                                                   block's ``tbl_ready`` falling a cycle early
                                                   cannot occur; the bench puts the blocks in
                                                   different states instead, and a mutant that
                                                   raises one block's ``tbl_ready`` early at the
                                                   end of a reset is hidden by the fork (draw of
                                                   seed 2)
   ==============================================  ================================================
