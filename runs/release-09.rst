.. ===========================================================================
.. release-09.rst: release 1.3 and the derivative's pass from a clean checkout
.. ===========================================================================

===================================================================
Run release-09: Release 1.3 and the Derivative From Scratch
===================================================================

A fresh clone of commit 4e83701, with an empty build folder, ran ``make
signoff SIGNOFF_RELEASE=1`` in 69 minutes on 15 cores. It rebuilt the
frozen base and the ECO of release 1.2 with their views, laid out the
packer tile, then synthesized the derivative ``huffman_packer_l8`` from its
patched copy, laid it out and wrote its views. It ran the sign-off command
on all seven configurations (the derivative without the release bars, as
its first pass), the drop runs at SS and FF of the four packer
configurations and of the derivative, and every own step.

.. code-block:: text

   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL packer_tile (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, goals, faults
   failed steps: signoff-runs
   37 passed, 1 failed

The tiles' power now runs under their corrected limits and passes, and its
figure was not yet in ``runs/signoff.csv``, so the record failed at both
tiles. The figure was recorded (commit 3a6852e), and both tile
configurations were run again with the release bars in the same build,
see below. Their ``ir`` is open in ``tb/pending`` as a fault of the
command, which the release bars fail.

Every own step passed: the packer's, the ECO's and the tile's as in run
release-08, and the derivative's floorplan check and its spare bound, the
latency (6 cycles), the four-state reset, the scan shift through 16 chains
of 2,285 flops, the SLVT share (2.4%), the layer check, the outline, the
view check at its size, the proof of the beat-width patch at 12 lanes, and
the planted faults of each. ``make views-commit eco-views-commit`` then
left ``views/`` and ``views/eco/`` unchanged, and ``make
integration-notes`` rewrote the figures of the integration notes without a
change.

The derivative's figures equal those of run l8-04, to the last digit of
the report.

.. table:: The derivative in release-09

   ==============================  ==================================
   Figure                          ``huffman_packer_l8`` (943 ps)
   ==============================  ==================================
   setup slack, func SS            +110.9 ps
   hold slack, FF                  +9.3 ps
   power on the workload, TT       52.81 mW
   drop, VDD and VSS, SS           2.69%, 1.91%
   drop, VDD and VSS, TT           2.19%, 1.66%
   drop, VDD and VSS, FF           1.83%, 1.60%
   mutants, all and control        100%, 100%
   coverage, lines, branches       100%, 100%
   synthesized cells               8,073
   ==============================  ==================================

The packer's four configurations gave the figures of release-08: setup
+125.1 and +15.1 ps for the base, +122.7 and +12.7 ps for the ECO, hold
+11.5 ps at FF, and the tile +115.1 and +60.1 ps, hold +15.4 ps, power
74.19 and 83.74 mW.

With the tiles' power figure recorded (commit 3a6852e), both tile
configurations were run again at the release bars in the same build. make
ran the ECO runs of their grade first, which passed as before::

   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults

Each tile now fails only the drop, which is open in ``tb/pending`` as a
fault of the command (the block's feed points refused), with ``make
tile-check-drop`` standing in. Without the release bars that item is
open, as the runs of power and ir alone showed (tile-09), and no whole
run of a tile without the release bars was made.
