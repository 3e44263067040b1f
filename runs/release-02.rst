.. ===========================================================================
.. release-02.rst: release 1.0, signed off from a clean checkout
.. ===========================================================================

============================================
Run release-02: Release 1.0 From Scratch
============================================

Release 1.0 is commit 1aeadf4. A fresh clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_RELEASE=1``. It
synthesized the RTL, built every layout stage to the routed, filled layout
and its GDS, wrote the hand-off views, ran the whole sign-off command at the
release bars (``--release``), the drop check alone at SS and at FF, and the
project's own checks on the final netlist, DEF and GDS. ``make
views-commit`` then copied the rebuilt LEF, Liberty and SDC files over the
committed ones, and ``git status`` showed no change, so every committed
view was rebuilt byte for byte. The figures equal those of run layout-18.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SS drop/VDD 2.4454 % (at most 3), 15.4 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   SS drop/VSS 2.0006 % (at most 3), 12.6 mV at gen_lane[9].u_lane.u_sram.u_ram (60.07, 35.28)
   FF drop/VDD 1.6596 % (at most 3), 12.8 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   FF drop/VSS 1.4539 % (at most 3), 11.2 mV at sram_clock1916 (53.19, 55.08)
   scan PASS: 16 chains of 3325 flops in all shifted 506 times at 100 MHz, 4787 bits arrived as sent
   reset PASS: lit_ready, tbl_ready and pk_tvalid known in 2902 core cycles and ring_so in 271 ring cycles
   layers PASS: 0 shapes on M8 80, M9 90, V7 75, V8 85, V9 95 among 11044629 shapes on 39 layers
   slvt PASS: 1207 of 13342 cells are SLVT (9.0%, limit 32%)
   outline PASS: die 172.530 x 115.020 um, width / height 1.5000; utilization 46.07%
   views PASS: 304 RTL ports; LEF 172.53 x 115.02 um, 304 signal pins; SS, TT and FF Liberty 304 pins
   latency PASS: max 8 cycles, limit 9

``signoff/pending`` is empty, so nothing was open. The main figures are
listed below.

.. table:: Release run

   ===========================  ====================================
   Figure                       Value
   ===========================  ====================================
   setup slack, func SS         +86.1 ps
   hold slack, FF               +11.4 ps
   static drop, SS              VDD 2.45%, VSS 2.00%
   static drop, TT              VDD 1.99%, VSS 1.67%
   static drop, FF              VDD 1.66%, VSS 1.45%
   placed cells, cell area      13,342, 2,180.4 um2
   router violations, DRC       0, 0
   mutants, all and control     96.7%, 100%
   coverage, lines, branches    100%, 100%
   ===========================  ====================================

The release is checked out and rebuilt as follows::

   git checkout 1aeadf4
   make signoff SIGNOFF_RELEASE=1

Later commits add this record and documents only. The DRC deck ran on a
sample of the die's windows, as it does for every die of this size, and its
33,888 stock-rule markers are counted apart and not judged. Not run here:
``make mutant-proof``, which has no answer yet (run proof-01), and a top
level that reads the views.
