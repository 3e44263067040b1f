.. ===========================================================================
.. release-11.rst: release 1.5 from a clean checkout
.. ===========================================================================

===================================================================
Run release-11: Release 1.5 From Scratch
===================================================================

A fresh clone of commit 9821ab9, with an empty build folder, ran ``make
signoff SIGNOFF_RELEASE=1`` in 77 minutes on 15 cores. It rebuilt
the frozen base and the ECO of release 1.2 with their views, laid out the
packer tile, then built the derivative's copy with its patches and the
rename to ``huffman_packer_l8``, synthesized and laid it out at its own
grade and wrote its views. It ran the sign-off command on all seven
configurations at the release bars, the drop runs at SS and FF of the four
packer configurations and of the derivative, and every own step with its
planted faults.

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

The tiles fail only ``ir``, which is open in ``tb/pending`` as a fault of
the command. Version 1.6d again refused the block's feed points::

   error drop/VDD: power.sources: ['M7', 32.4, 23.31] lies on no wire of VDD

``make tile-check-drop``, which stands in, passed. Every own step passed:
those of the packer, the ECO and the tile as in run release-10, and the
derivative's floorplan, latency, reset, scan, SLVT, layer, outline and
view checks, the view check with each view planted with the packer's
name, the footprint check with a moved pin and a moved feed point, the
stage-clock check with a stage at 833 ps, the comparison of its hand-off
views with its sign-off run, the proof of the beat-width patch at 12
lanes, and the planted faults of the integration notes of both levels.
``make views-commit eco-views-commit l8-views-commit`` then left
``views/``, ``views/eco/`` and ``views/l8/`` unchanged, and ``make
integration-notes`` rewrote the figures of the integration notes, those of
section 13 included, without a change.

Two earlier attempts at this run stopped on faults of the new rules and
are not counted. The first (commit b50099b) stopped at the ECO's
synthesis, which did not name its top to the synthesis script (mended in
commit 5962b0e). The second (commit 010a7bf) passed every step up to the
comparison of the derivative's hand-off views, with the figures below,
and stopped there: the rule that times those views for the notes
replaced the packer's rule of the same files inside the derivative's runs
and called itself (mended in commit 9821ab9, as the rule for the
floorplan report had been in 010a7bf after a CI run showed the same).

The derivative's figures are listed below against release 1.4. They equal
those of runs l8-10 and l8-11, and the packer's four configurations gave
the figures of run release-10.

.. table:: The derivative in release-11

   ==============================  ======================  ======================
   Figure                          release-11              release-10
   ==============================  ======================  ======================
   verdict at the release bars     SIGNOFF PASS, 30        SIGNOFF PASS, 30
   top and views                   ``huffman_packer_l8``   ``huffman_packer``
   die area (goal 15,455 to        15,459.5 um2            15,459.5 um2
   15,465 um2)
   setup slack, func SS            +48.2 ps                +110.9 ps
   hold slack, FF                  +13.4 ps                +9.3 ps
   power on the workload, TT       52.89 mW                52.81 mW
   drop, VDD and VSS, SS           2.69%, 1.91%            2.69%, 1.91%
   drop, VDD and VSS, TT           2.19%, 1.56%            2.19%, 1.66%
   drop, VDD and VSS, FF           1.83%, 1.35%            1.83%, 1.60%
   synthesized cells               7,689                   8,073
   final cells                     9,485                   9,984
   standard-cell area              1,550.6 um2             1,584.4 um2
   ==============================  ======================  ======================
