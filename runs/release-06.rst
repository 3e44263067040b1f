.. ===========================================================================
.. release-06.rst: release 1.2, base and ECO signed off from a clean checkout
.. ===========================================================================

==================================================
Run release-06: Release 1.2 From Scratch
==================================================

Release 1.2 is commit be6a92d, on the frozen base of commit 033cc56. A
fresh clone of be6a92d, with an empty build folder and an empty home
folder, ran ``make signoff SIGNOFF_RELEASE=1`` in 45 minutes. It rebuilt
the frozen base to its routed GDS and views, applied the patches of
``eco/`` to a copy of the sources, synthesized the copy, ran the ECO on the
base's routed database (edit, two route passes, route check, final stage),
wrote the ECO layout's GDS and views, and ran the sign-off command at the
release bars for the base and the ECO at both grades, each with the drop
check alone at SS and FF, and then the project's own checks on both
layouts. ``make views-commit eco-views-commit`` then copied the rebuilt LEF,
Liberty and SDC files over the committed ones in ``views/`` and
``views/eco/``, and ``git status`` showed no change.

.. code-block:: text

   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       11 of 11 items passed, 180 s
   === ci: signoff-runs passed in 1817 s
   scan PASS: 16 chains of 3325 flops in all shifted 506 times at 100 MHz, 4787 bits arrived as sent (ECO layout)
   layers PASS: 0 shapes on M8 80, M9 90, V7 75, V8 85, V9 95 among 11048398 shapes on 39 layers (ECO layout)
   slvt PASS: 400 of 13776 cells are SLVT (2.9%, limit 32%)
   latency PASS: max 8 cycles, limit 9 (patched copy)
   15 passed, 0 failed

``tb/pending`` is empty, so nothing was open in any configuration. The
frozen check of each ECO configuration found no cell added, removed,
resized or moved, 76 nets rerouted (goal: at most 100), and the ports, base
layers, clock tree, pins, pin order, outline and the masks V0, V5, M6, V6
and M7 unchanged. The main figures of the ECO layout are listed below.

.. table:: Release run of 1.2, ECO layout

   ===========================  ==========================  ==========================
   Figure                       1.06 GHz (943 ps)           1.2 GHz (833 ps)
   ===========================  ==========================  ==========================
   setup slack, func SS         +122.7 ps                   +12.7 ps
   hold slack, FF               +11.5 ps                    +11.5 ps
   power on the workload, TT    73.1 mW                     82.5 mW
   static drop, SS              VDD 2.45%, VSS 2.00%        VDD 2.76%, VSS 2.25%
   static drop, TT              VDD 2.00%, VSS 1.69%        VDD 2.25%, VSS 1.90%
   static drop, FF              VDD 1.66%, VSS 1.47%        VDD 1.88%, VSS 1.66%
   mutants, all and control     100%, 100%                  100%, 100%
   coverage, lines, branches    100%, 100%                  100%, 100%
   synthesized cells            11,722                      11,722
   ===========================  ==========================  ==========================

The base's own configurations gave the figures of run release-04 again.
The release is checked out and rebuilt as follows::

   git checkout be6a92d
   make signoff SIGNOFF_RELEASE=1

Later commits add records and documents only. The DRC deck ran on a sample
of 44 of 216 windows, and its stock-rule markers were not judged.
