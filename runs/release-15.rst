.. ===========================================================================
.. release-15.rst: release 1.8 from a clean checkout
.. ===========================================================================

=============================================
Run release-15: Release 1.8 From Scratch
=============================================

A fresh clone of commit 7a0fddb, with an empty build folder, ran ``make
signoff SIGNOFF_RELEASE=1`` in 53 minutes on 15 cores. It rebuilt the frozen
base, the ECO with the no-gain change and the port clear, the derivative
with the port clear, both tiles with the blocks' new timing models, their
views and GDS, and ran the sign-off command on all eight configurations at
the release bars, the drop runs at SS and FF of the packer's four
configurations and of the derivative, and every own step with its planted
faults.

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

Every sign-off figure equals that of the second attempt of run release-14
and of the runs recorded in ``runs/signoff.csv``, and ``make views-commit
eco-views-commit l8-views-commit`` left the committed views unchanged. The
three tile configurations fail only ``ir``, where the command still refuses
the blocks' own feed points::

   error drop/VDD: power.sources: ['M7', 32.4, 23.31] lies on no wire of VDD
   error drop/VDD: power.sources: ['M7', 32.4, 131.31] lies on no wire of VDD

``make pair-flat`` failed as the listed miss, at the derivative's ``tbl``
pins and at its ``scan_out[2]`` hold::

   pair-flat FAIL: 943/func/SS u_packer_l8 tbl: worst setup: model 33.00 ps pessimistic
   pair-flat FAIL: 943/shift/TT u_packer_l8 scan: u_packer_l8/scan_out[2] hold: model 1.02 ps optimistic (model 95.16 ps, flat 94.13 ps)

Both failures have their rows in ``tb/pending``, and every row of the list
has a failure under it. The new steps passed:

.. code-block:: text

   reset-pulse PASS: 6 runs at 12 lanes (mid-page and mid-load, pulses of 1 to 3 edges) (RTL and routed netlist of the ECO)
   reset-pulse PASS: 6 runs at 8 lanes (mid-page and mid-load, pulses of 1 to 3 edges) (RTL and routed netlist of the derivative)
   reset-pulse-bad PASS: failed as it must: reset-pulse FAIL: 11 failures in 2 of 6 runs at 12 lanes; first: mid-page, pulse of 1 edge: edge e + 4 = r + 3: lit_ready is 1 with lit_valid 1, so a beat was transferred
   tile-flat PASS: 12 sessions

``make integration-notes`` rewrote the figures of the integration notes
with the run's name, from its sign-off and drop runs.
