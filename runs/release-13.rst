.. ===========================================================================
.. release-13.rst: release 1.7 from a clean checkout
.. ===========================================================================

===================================================================
Run release-13: Release 1.7 From Scratch
===================================================================

A fresh clone of commit e8a30ee, with an empty build folder, ran ``make
signoff SIGNOFF_RELEASE=1`` in 53 minutes on 15 cores. It rebuilt the
frozen base and the ECO of release 1.2 with their views, laid out the
packer tile with a feed point on each of its joins, built, laid out and
wrote the views of the derivative of release 1.5, then synthesized and
laid out the pair tile, also with a feed point on each join, and merged
its GDS. It ran the sign-off command on all eight configurations at the
release bars, the drop runs at SS and FF of the four packer configurations
and of the derivative, and every own step with its planted faults.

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

Every figure of the sign-off runs equals that of run release-12, but the
simulation times. The layouts of both tiles are those of release 1.6: their
grid stages now list a feed point on every join, and wrote the same DEFs.
The three tile configurations fail only ``ir``, where the command still
refuses the blocks' own feed points::

   error drop/VDD: power.sources: ['M7', 32.4, 23.31] lies on no wire of VDD
   error drop/VDD: power.sources: ['M7', 32.4, 131.31] lies on no wire of VDD

``make pair-flat`` failed as in run release-12, at the derivative's
``tbl`` pins only (31.28 ps pessimistic at SS against 18.86 ps), and its
planted faults failed as they must. These two failures have their rows in
``tb/pending``: ``packer_tile:ir``, ``packer_tile_1200:ir``,
``packer_pair_tile:ir`` and ``pair-flat``, and every row of the list has a
failure under it.

The own steps new in this release passed, each with its planted faults:

.. code-block:: text

   tile drop PASS: at the pins of every level of 6 runs, on both rails, the drops add to at most 2.8%, leaving 0.2% of 3.0% above M7
   clk             3,337    1,634      49.0           25      (huffman_packer, ECO layout)
   clk             2,297    1,194      52.0           19      (huffman_packer_l8)
   input_port        1261     1016  90      155  17    412   (pair tile hold buffers by cause)
   from_u_packer     521      145   376     0    0     137
   from_u_packer_l8  303      0     303     0    2     132
   tile_to_tile      319      65    221     33   80    194

``make views-commit eco-views-commit l8-views-commit`` then left
``views/``, ``views/eco/`` and ``views/l8/`` unchanged, and ``make
integration-notes PAIR_INTEGRATION_RUN=release-13`` rewrote the pair
tile's figures of the integration notes with the run's name and no other
change of figure.
