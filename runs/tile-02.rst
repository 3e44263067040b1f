.. ===========================================================================
.. tile-02.rst: power and drop of the tile under its corrected limits
.. ===========================================================================

============================================================
Runs tile-09 and tile-10: Tile Power under Corrected Limits
============================================================

The tile's locked limits no longer give SRAM powers, since at the tile the
packer counts with the power of its own run of the grade, SRAMs included.
The layouts of release 1.3 were rebuilt from commit 5310559 (the limits
copied in) by ``make signoff`` on a new build, which signed off the
packer's four configurations again. Both tile configurations were then run
again with ``--only power,ir`` after the two power rows of ``tb/pending``
were removed (tile-09)::

   PASS  power        ... figures: power_mw=74.187       (packer_tile)
   PASS  power        ... figures: power_mw=83.742       (packer_tile_1200)
   OPEN  ir           0 of 2 items passed
           error drop/VSS: power.sources: ['M7', 24.912, 23.31] lies on no wire of VSS

Power passes at both grades with the figures that the runs outside the
sign-off gave in release-08. Version 1.6d of the command still takes no
feed point on the block's supply pins.

To see what the command gives when it runs, a copy of each tile
configuration outside the repository listed only the tile's own 20 feed
points of each rail (tile-10). It ran, and failed::

   fail drop/VDD: 32.305 % (at most 3), 226 mV at u_packer (107.28, 68.31)     (943 ps)
   fail drop/VDD: 36.466 % (at most 3), 255 mV at u_packer (107.28, 68.31)     (833 ps)

With no source on the block, its whole current enters at the ends of its
M7 straps, which is not the arrangement of a chip grid, whose points lie
above the block. The figure says nothing about the block as it will be fed,
so the ``ir`` rows stay open as a fault of the command, with ``make
tile-check-drop`` standing in.

.. table:: Tile power and drop, release-08 and tile-09/10

   ==========================  ======================  ======================
   Item                        release-08              tile-09, tile-10
   ==========================  ======================  ======================
   power, 943 ps               did not run (limits)    74.19 mW, passed
   power, 833 ps               did not run (limits)    83.74 mW, passed
   drop, block's points        refused                 refused
   drop, tile's points alone   not run                 32.3% / 36.5%, failed
   ==========================  ======================  ======================
