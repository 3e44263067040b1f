.. ===========================================================================
.. release-03.rst: release 1.1, both grades signed off from a clean checkout
.. ===========================================================================

============================================
Run release-03: Release 1.1 From Scratch
============================================

Release 1.1 is commit 866f3c3. A fresh clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_RELEASE=1``. It
synthesized the RTL, built every layout stage to the routed, filled layout
and its GDS, wrote the hand-off views, ran the whole sign-off command at the
release bars (``--release``) for both grades, the drop check alone at SS and
at FF for both grades, and the project's own checks on the final netlist,
DEF and GDS. ``make views-commit`` then copied the rebuilt LEF, Liberty and
SDC files over the committed ones, and ``git status`` showed no change, so
every committed view, both grades' SDC included, was rebuilt byte for byte.
The figures equal those of run layout-31.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   huffman_packer      SS drop/VDD 2.4498 %, drop/VSS 1.9948 %; FF 1.6645 %, 1.4673 %
   huffman_packer_1200 SS drop/VDD 2.7651 %, drop/VSS 2.2513 %; FF 1.8787 %, 1.6564 %
   === ci: signoff-runs passed in 865 s
   scan PASS: 16 chains of 3325 flops in all shifted 506 times at 100 MHz, 4787 bits arrived as sent
   reset PASS: lit_ready, tbl_ready and pk_tvalid known in 2902 core cycles and ring_so in 271 ring cycles
   layers PASS: 0 shapes on M8 80, M9 90, V7 75, V8 85, V9 95 among 11038772 shapes on 39 layers
   slvt PASS: 856 of 13573 cells are SLVT (6.3%, limit 32%)
   outline PASS: die 172.530 x 115.020 um, width / height 1.5000; utilization 46.07%
   views PASS: 304 RTL ports; SS Liberty, tightest budget lit_data[36], 290.4 ps inside the clk period (943 ps)
   views PASS: 304 RTL ports; SS Liberty, tightest budget lit_data[36], 180.4 ps inside the clk period (833 ps)
   latency PASS: max 8 cycles, limit 9
   8 passed, 0 failed

``tb/pending`` is empty, so nothing was open at either grade. The main
figures are listed below.

.. table:: Release run

   ===========================  ==========================  ==========================
   Figure                       1.06 GHz (943 ps)           1.2 GHz (833 ps)
   ===========================  ==========================  ==========================
   setup slack, func SS         +123.8 ps                   +13.8 ps
   hold slack, FF               +12.8 ps                    +12.8 ps
   power on the workload, TT    73.2 mW                     82.6 mW
   static drop, SS              VDD 2.45%, VSS 1.99%        VDD 2.77%, VSS 2.25%
   static drop, TT              VDD 2.00%, VSS 1.68%        VDD 2.25%, VSS 1.90%
   static drop, FF              VDD 1.66%, VSS 1.47%        VDD 1.88%, VSS 1.66%
   placed cells, cell area      13,573, 2,230.6 um2         the same layout
   router violations, DRC       0, 0                        0, 0
   mutants, all and control     96.7%, 100%                 96.7%, 100%
   coverage, lines, branches    100%, 100%                  100%, 100%
   ===========================  ==========================  ==========================

The release is checked out and rebuilt as follows::

   git checkout 866f3c3
   make signoff SIGNOFF_RELEASE=1

Release 1.0 remains commit 1aeadf4 (run release-02). Its layout was rebuilt
from its sources at the start of this work with the figures of release-02
(run layout-31, section 1). Later commits add records, documents and
diagnostic scripts only. The DRC deck ran on a sample of 44 of 216 windows,
and its stock-rule markers were not judged.
