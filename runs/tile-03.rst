.. ===========================================================================
.. tile-03.rst: the drop at both tiles, tried again with the blocks' feed points
.. ===========================================================================

===================================================================
Runs tile-11, tile-12, pair-04 and pair-05: Drop at the Tiles Again
===================================================================

The sign-off command has never run the drop at a tile: it refused the
block's feed points, which the tiles' configurations list among their
sources, and the ``ir`` rows of ``tb/pending`` stay open as tool items,
with ``make tile-check-drop`` and ``make pair-check-drop`` standing in.
These runs try it again with version 1.6d of the command, on the layouts
of release 1.6 (run release-12; the final DEFs used here are the same
byte for byte), and then try it with the blocks' feed points on wires of
the tile.

1. The configurations as released (tile-11, pair-04)
====================================================

``signoff run signoff/packer_tile.toml --only power,ir``, the same for
``packer_tile_1200`` and ``packer_pair_tile``, each with its own
``--out``::

   PASS  power        4 of 4 items passed                     (each of the three)
   OPEN  ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M7', 32.4, 23.31] lies on no wire of VDD      (both tiles)
           error drop/VDD: power.sources: ['M7', 32.4, 131.31] lies on no wire of VDD     (pair tile)

The power figures are those of the release run (74.187, 83.742 and
127.85 mW). The command still refuses the first feed point of the packer.

2. Feed points on the tile's wires (tile-12, pair-05)
=====================================================

The refused points lie on the blocks' M7 supply pins, which are drawn in
the blocks' own GDS and appear in the tile's DEF only as pins of an
instance, not as wires of the tile's net. The command takes a source only
on such a wire. To see what it gives once the points lie on the tile's
wires, ``make tile-ir-trial`` and ``make pair-ir-trial`` write a copy of
each final DEF (``build/tile/ir_trial``, ``build/pair/ir_trial``) in which
the tile's M7 is drawn onto every M7 supply pin of each block, rectangle
for rectangle (flow/tile_ir_trial.tcl: 22 rectangles at the packer tile,
41 at the pair tile). No metal is added: each rectangle is one that the
block already draws. In a copy of the project whose final DEFs were these,
the same three runs gave::

   fail drop/VDD: 11.567 % (at most 3), 81 mV at u_packer (107.28, 68.31)      (packer_tile)
   fail drop/VSS: 11.567 % (at most 3), 81 mV at u_packer (99.792, 68.31)
   fail drop/VDD: 13.057 % (at most 3), 91.4 mV at u_packer (107.28, 68.31)    (packer_tile_1200)
   fail drop/VSS: 13.057 % (at most 3), 91.4 mV at u_packer (99.792, 68.31)
   fail drop/VDD: 11.665 % (at most 3), 81.7 mV at u_packer (107.28, 176.31)   (packer_pair_tile)
   fail drop/VSS: 11.613 % (at most 3), 81.3 mV at u_packer (99.792, 176.31)
   note: static, with ideal supplies: VDD at the 86 points of power.sources; VSS at the 86 points

So the command takes the blocks' feed points once they lie on the tile's
wires, and then fails. Its voltage files (``ir/VDD.voltage.csv``) hold one
node for each block, at the block's middle: ``u_packer`` at (107.28, 68.31)
in the packer tile, and ``u_packer`` at (107.28, 176.31) and
``u_packer_l8`` at (93.392, 59.40) in the pair tile, the latter at 70.3 mV
(10.04%) on VDD and 67.4 mV (9.62%) on VSS. Its script sets each
instance's power, the block's whole 73.12 mW for ``u_packer`` at 943 ps
among them, on that one node. At the packer the VDD node lies on the strap
at x = 107.28 um, which is not one of the block's feed columns, so the
block's current reaches the feed points only along that strap, 0.544 um
wide, to its ends and the channels. At the derivative the VDD node lies on
a feed column (x = 93.392 um), halfway between two feed points 15 um away,
and still reads 10.04%: the whole 75.6 mA of the block enters one strap at
one point. The block as built draws its current over its whole area, into
its own M1 to M6 grid, which ties every strap to its neighbours and to
the feed columns; the command sees none of that grid. Its own sign-off
run, fed at the same points, gives 2.00% on VDD at TT for the packer and
2.19% for the derivative.

The figures of this trial are therefore the drop of a block with no grid
of its own, drawing its current at one point, and say nothing about the
blocks as they are built. The ``ir`` rows stay open as tool items, now
with these figures in their reasons, and the stand-ins stay. Drawing the
tile's M7 onto the blocks' pins was not taken into the layouts: it adds no
metal, and it would let the command run only to give these figures.

.. table:: Drop at the tiles by the sign-off command (runs tile-11, tile-12, pair-04, pair-05)

   ==================  ===========================  =====================================
   Configuration       Feed points as released      Tile's M7 drawn onto the blocks' pins
   ==================  ===========================  =====================================
   packer_tile         refused                      11.57% VDD and VSS at u_packer
   packer_tile_1200    refused                      13.06% VDD and VSS at u_packer
   packer_pair_tile    refused                      11.67% VDD, 11.61% VSS at u_packer;
                                                    10.04% VDD, 9.62% VSS at u_packer_l8
   ==================  ===========================  =====================================

Not run: the same trial at the drop check's other corners (the command
judges the drop at TT only), and any trial with the blocks' power spread
over more nodes, which the configuration has no key for.
