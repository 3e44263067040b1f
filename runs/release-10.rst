.. ===========================================================================
.. release-10.rst: release 1.4 from a clean checkout
.. ===========================================================================

===================================================================
Run release-10: Release 1.4 From Scratch
===================================================================

A fresh clone of commit 0ef72f7, with an empty build folder, ran ``make
signoff SIGNOFF_RELEASE=1`` in 92 minutes on 15 cores. It rebuilt the
frozen base and the ECO of release 1.2 with their views, laid out the
packer tile, then synthesized the derivative ``huffman_packer_l8`` from its
patched copy, laid it out and wrote its views. It ran the sign-off command
on all seven configurations at the release bars, the drop runs at SS and
FF of the four packer configurations and of the derivative, and every own
step with its planted faults.

.. code-block:: text

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL packer_tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   SIGNOFF FAIL packer_tile_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   failed steps: signoff-runs
   39 passed, 1 failed

The tiles fail only ``ir``, which is open in ``tb/pending`` as a fault of
the command. Version 1.6d again refused the block's feed points::

   error drop/VDD: power.sources: ['M7', 32.4, 23.31] lies on no wire of VDD

``make tile-check-drop``, which stands in, passed. Every own step passed:
those of the packer, the ECO and the tile as in run release-09, the
derivative's floorplan check, latency, reset, scan, SLVT, layer, outline
and view checks with their planted faults, the proof of the beat-width
patch at 12 lanes, and the planted faults of the integration notes of both
levels. ``make views-commit eco-views-commit l8-views-commit`` then left
``views/``, ``views/eco/`` and ``views/l8/`` unchanged, and ``make
integration-notes`` rewrote the figures of the integration notes, those of
section 13 included, without a change.

The derivative's figures are listed below. They equal those of runs l8-04
and l8-05, and the packer's four configurations gave the figures of run
release-09 to the last digit of the report.

.. table:: The derivative in release-10

   ==============================  ==================================
   Figure                          ``huffman_packer_l8`` (943 ps)
   ==============================  ==================================
   verdict at the release bars     SIGNOFF PASS, 30 checks
   die area (goal 15,455 to        15,459.5 um2
   15,465 um2)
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

.. table:: The packer in release-10

   ==============================  ==============  ==============  ==============  ==============
   Figure                          base, 943 ps    base, 833 ps    ECO, 943 ps     ECO, 833 ps
   ==============================  ==============  ==============  ==============  ==============
   setup slack, func SS            +125.1 ps       +15.1 ps        +122.7 ps       +12.7 ps
   hold slack, FF                  +11.5 ps        +11.5 ps        +11.5 ps        +11.5 ps
   power on the workload, TT       73.1 mW         82.5 mW         73.1 mW         82.5 mW
   drop, VDD and VSS, SS           2.45%, 2.00%    2.76%, 2.25%    2.45%, 2.00%    2.76%, 2.25%
   drop, VDD and VSS, FF           1.66%, 1.47%    1.88%, 1.66%    1.66%, 1.47%    1.88%, 1.66%
   ==============================  ==============  ==============  ==============  ==============

The tiles gave +115.1 and +60.1 ps of setup, +15.4 ps of hold and 74.19 and
83.74 mW, as in release-09.
