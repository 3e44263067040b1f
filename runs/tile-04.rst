.. ===========================================================================
.. tile-04.rst: the drop shared between the tiles and their blocks
.. ===========================================================================

===========================================================================
Runs tile-13, tile-14, pair-08 and pair-09: Drop Shared Between the Levels
===========================================================================

The specification shares the drop limit between the levels of a
hierarchy, since their drops add. Until these runs, ``make
tile-check-drop`` and ``make pair-check-drop`` held the tile's own grid and
each block's own drop to the whole 3% each, and the README noted that
summed, the derivative's VDD at SS would read 3.06%. The plan now derives
where the drops add (sections 14.8 and 16.8): each block's feed points take
the supply from above M7, so no block draws through a tile's grid, and the
levels' grids meet only at the joins to the blocks' strap ends. The
drops of two levels can add only through those joins.

Both checks were rewritten to that. The tile's drop run
(``scripts/tile_drop.tcl``) also reports the tile's worst pin next to each
block's joins and how many joins hold a feed point, from the grid stage's
lists. ``scripts/block_join_drop.py`` takes each block's worst pin next to
its strap ends from the pin voltages of the block's own sign-off run at
that corner (``ir/VDD.voltage.csv``), and its worst pin over all, which
must equal the run's figure. ``scripts/check_tile_drop.py`` then holds,
on each rail, the sum at each level's pins to 3%: the level's own drop,
and, through every join that holds no feed point, the other levels' drops
next to the joins.

1. The packer tile (tile-13)
============================

The layout of release 1.3 as rebuilt from commit fa4390b, the same as
that of run release-12, with the sign-off runs of that build for the
block. None of the 44 joins holds a feed point, so the sums apply::

   943-SS    VDD  at tile      own  0.337  added u_packer 0.715  = 1.052%
   943-SS    VDD  at u_packer  own  2.448  added tile 0.085      = 2.533%
   833-SS    VDD  at tile      own  0.382  added u_packer 0.806  = 1.188%
   833-SS    VDD  at u_packer  own  2.763  added tile 0.096      = 2.859%
   833-FF    VSS  at u_packer  own  1.665  added tile 0.237      = 1.902%
   tile drop PASS: at the pins of every level of 6 runs, on both rails, the drops add to at most 3.0%

Summed whole, the tile's worst VDD pin at 833 ps and SS (0.38%) and the
block's (2.76%) would read 3.14%, over the limit. The tile's worst pin is
a clock buffer in the east channel (``clkbuf_leaf_2__0665_`` at 199.7,
67.2), 58 um from the nearest join, and next to the joins the tile drops
at most 0.10% on VDD there. The sums stay within 3% at every rail, corner
and grade, the tightest leaving 0.14% (VDD, 833 ps, SS). A review of the
derivation then showed that these sums are estimates, not bounds: each
level's own run leaves the other's grid out, and a tile path between two
strap ends of different drop can raise the block's worst pin above its own
figure (the block's strap ends differ by up to 0.71% at SS). It also
showed that the plan set no share for the supply above M7. Both are
mended in section 4.

2. The pair tile as released (pair-08)
======================================

The layout of release 1.6, with both blocks' sign-off runs of that build.
None of the 82 joins (40 on VDD, 42 on VSS) holds a feed point::

   SS  VDD  at tile         own  0.369  added u_packer 0.715 + u_packer_l8 1.032  = 2.116%
   SS  VDD  at u_packer     own  2.448  added tile 0.122 + u_packer_l8 1.032      = 3.602%
   SS  VDD  at u_packer_l8  own  2.693  added tile 0.070 + u_packer 0.715         = 3.478%
   SS  VSS  at u_packer     own  1.998  added tile 0.102 + u_packer_l8 0.924      = 3.024%
   tile drop FAIL: 3 sums over 3.0%

The packer's south strap ends and the derivative's north strap ends meet
the channel between the blocks, 8.64 um high, whose straps of both
patterns the M6 strap pair ties. Each block's drop next to its strap ends
(0.72% for the packer and 1.03% for the derivative, VDD at SS) therefore
reaches the other block through the tile's grid, and the bound at the
packer's pins reaches 3.60%. The tile's own grid, 0.37% at its worst pin,
is not the cause.

3. Every join held (pair-09)
============================

The fix is at the tile's grid: the grid stage puts a feed point of the
tile at the middle of every join (``flow/pair_power_grid.tcl``), 40 on VDD
and 42 on VSS, and the sign-off configuration lists them after the tile's
other 42 a rail. The supply above M7 then holds each join, every path
between two levels passes a join, and no level's drop adds to another's.
The grid stage wrote the same DEF byte for byte, so no later stage of the
layout ran again, and the layout is that of release 1.6::

   SS  VDD  at tile         own  0.369  added nothing, joins held  = 0.369%
   SS  VDD  at u_packer     own  2.448  added nothing, joins held  = 2.448%
   SS  VDD  at u_packer_l8  own  2.693  added nothing, joins held  = 2.693%
   tile drop PASS: at the pins of every level of 3 runs, on both rails, the drops add to at most 3.0%

The tile's own drop is unchanged by the new feed points at its worst pin
(0.37% on VDD at SS, at the clock root buffer ``clkbuf_0__1211_``), since
that pin draws from the strap beside it.

.. table:: Worst sum at each level's pins on VDD at SS, before and after (%)

   ==================  ==================  ==================
   Pins                pair-08 (release)   pair-09 (joins
                                           held)
   ==================  ==================  ==================
   tile                2.12                0.37
   packer              3.60                2.45
   derivative          3.48                2.69
   ==================  ==================  ==================

The pair tile's whole sign-off run at the release bars, with the new
sources in its configuration (``make signoff-layout-packer_pair_tile
SIGNOFF_RELEASE=1``), gave release 1.6's figures again, and the command
still refuses the blocks' own feed points, so the ``ir`` row stays open::

   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M7', 32.4, 131.31] lies on no wire of VDD
   figures: ... power_mw=127.85 period_ns=0.943 setup_slack_ns=0.084971 hold_slack_ns=0.012739
   SIGNOFF FAIL packer_pair_tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

``make integration-notes`` rewrote the pair tile's feed point and drop
tables of the integration notes (section 14.5) from this run.

4. Every join held at the packer tile (tile-14)
===============================================

The packer tile's grid stage now puts a feed point of the tile at the
middle of each of its 44 joins, 22 on each rail
(``flow/tile_power_grid.tcl``), and its sign-off configurations list them
after the tile's other 20 a rail. The grid stage wrote the same DEF byte
for byte, so the layout is that of release 1.3. The check now holds every
level to 2.8% of the 3%, keeping 0.2% for the supply above M7, and
``make tile-check-drop-bad`` adds a held block at 2.9% that must fail::

   833-SS    VDD  at tile      own  0.382  added nothing, joins held  = 0.382%
   833-SS    VDD  at u_packer  own  2.763  added nothing, joins held  = 2.763%
   tile drop PASS: at the pins of every level of 6 runs, on both rails, the drops add to at most 2.8%, leaving 0.2% of 3.0% above M7
   tile-check-drop-bad-above PASS: failed as it must: ... its own 2.900% and the drops next to the joins add to 2.900%, over the levels' share of 2.8% of the 3.0%

The tile's own drop is unchanged at its worst pins, and next to the joins
it fell from 0.10% to 0.08% on VDD at SS (833 ps). The packer tile's
sign-off runs with the new sources were made in the release run.

5. Not checked
==============

Both grids were not solved at once, which the sign-off command cannot do
at a tile (``tb/pending``), so where a join holds no feed point the check's
sums are estimates. With every join held, each level's own run bounds its
drop below the feed points, on the assumption that the supply above M7
holds each feed point ideally. Its own drop, within the 0.2% kept for it,
depends on the feed points' currents, which are not derived here.
