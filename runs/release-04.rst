.. ===========================================================================
.. release-04.rst: the base of release 1.2 signed off from a clean checkout
.. ===========================================================================

==================================================
Run release-04: The Base of Release 1.2
==================================================

The frozen base of release 1.2 is commit 033cc56, the layout of run
layout-44 with 23 spare-cell clusters. A fresh clone of that commit, with
an empty build folder and an empty home folder, ran ``make signoff
SIGNOFF_RELEASE=1`` in 48 minutes. It synthesized the RTL, built every
layout stage to the routed, filled layout and its GDS, wrote the hand-off
views, ran the whole sign-off command at the release bars for both grades,
the drop check alone at SS and FF for both grades, and the project's own
checks.

.. code-block:: text

   SIGNOFF PASS huffman_packer: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   === ci: signoff-runs passed in 2330 s
   scan PASS: 16 chains of 3325 flops in all shifted 506 times at 100 MHz, 4787 bits arrived as sent
   reset PASS: lit_ready, tbl_ready and pk_tvalid known in 2902 core cycles and ring_so in 271 ring cycles
   layers PASS: 0 shapes on M8 80, M9 90, V7 75, V8 85, V9 95 among 11042211 shapes on 39 layers
   slvt PASS: 400 of 13776 cells are SLVT (2.9%, limit 32%)
   outline PASS: die 172.530 x 115.020 um, width / height 1.5000; utilization 46.07%
   latency PASS: max 8 cycles, limit 9
   8 passed, 0 failed

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare there and was not applicable. It passed in
the runs made in the project's own folder, and in runs release-05 and
release-06. The rebuilt views equal the committed ones, which the rebuilt
check compared. The figures are listed below against release 1.1 (run
release-03).

.. table:: Base of release 1.2 against release 1.1

   ===========================  ==========================  ==========================
   Figure                       1.06 GHz (943 ps)           1.2 GHz (833 ps)
   ===========================  ==========================  ==========================
   setup slack, func SS         +125.1 ps (123.8)           +15.1 ps (13.8)
   hold slack, FF               +11.5 ps (12.8)             +11.5 ps (12.8)
   power on the workload, TT    73.1 mW (73.2)              82.5 mW (82.6)
   static drop, SS              VDD 2.45%, VSS 2.00%        VDD 2.76%, VSS 2.25%
                                (2.45%, 1.99%)              (2.77%, 2.25%)
   static drop, TT              VDD 2.00%, VSS 1.69%        VDD 2.25%, VSS 1.90%
                                (2.00%, 1.68%)              (2.25%, 1.90%)
   static drop, FF              VDD 1.66%, VSS 1.47%        VDD 1.88%, VSS 1.66%
                                (1.66%, 1.47%)              (1.88%, 1.66%)
   cells, cell area             13,776, 2,257.1 um2         the same layout
   ===========================  ==========================  ==========================

The base is rebuilt as follows::

   git checkout 033cc56
   make signoff SIGNOFF_RELEASE=1

Hold at FF stays 1.3 ps below release 1.1, as run layout-32 describes. The
DRC deck ran on a sample of 44 of 216 windows, and its stock-rule markers
were not judged.
