.. ===========================================================================
.. routed.rst: routed layout of the packer, timing and sign-off
.. ===========================================================================

=======================================
Huffman Literal Packer: Routed Layout
=======================================

1. Layout
=========

The picture shows the final layout from ``make views``, with its signal
wires on M2 to M7 and without the supply straps and fillers. The read bits
of the page buffers cross them on M6 (blue), and the crossbar and the merge
unit fill the middle of the core with vertical wires on M5 and M7. Every
row is filled, and no shape lies on M8, M9 or their vias.

.. image:: routed.png
   :alt: routed packer, codebook SRAMs in the west, page buffers in the east

The clock tree is built of buffers alone, with its wires priced on M5. The
SRAM clock pins are taken off the clock net before the tree is built, and
each SRAM then gets a buffer of its own on the trunk of the register tree,
so the SRAMs are clocked about 80 ps ahead of the registers at SS. The
clock gates of the literal and table input registers are fed one level
higher up the tree, so that those registers lie at the mean arrival, and
each scan chain is ordered by clock leaf once the tree stands. Every data
port has a buffer of its own. Hold is repaired after the tree and on the
routed layout, not on the estimate of global routes. The figures of the
final layout (run layout-18) are listed below, as the sign-off command measured them, except
the buffer counts, which are from the final database, and the SLVT share,
which is from the project's check.

.. table:: Final layout

   ================================  ======================================
   Figure                            Value
   ================================  ======================================
   core                              169.29 x 112.86 um
   cells, without taps and fillers   13,342 (2,180.4 um2)
   utilization with taps and SRAMs   48.8%
   clock tree buffers                157, and 14 SRAM clock buffers
   hold buffers                      367
   port buffers                      287
   clock latency at SS, TT, FF       204, 151, 122 ps (register mean)
   clock skew                        36.8 ps
   clock slew at TT                  33.4 ps (limit 60 ps)
   port register skew                20.6 ps (limit 47.2 ps)
   signal wire                       136,186 um, 144,726 vias
   global route overflow             0
   router violations                 0
   antenna violations                0 (the kit states no antenna rules)
   DRC beyond stock blocks           0
   LVS                               pass, SRAMs as black boxes
   power on the workload, TT         73.2 mW, 65.9 mW of it in the SRAMs
   static drop at TT, VDD and VSS    13.9 mV (1.99%), 11.7 mV (1.67%)
   SLVT share                        9.0% of cells
   ================================  ======================================

The timing of paths through the SRAMs rests on their typical view with a
10% derate, so every slack and the power are estimates.

2. Timing
=========

The worst slack of each mode and corner after routing is listed below, as
read by the sign-off command on its own extraction, with 5% OCV and the
clock uncertainty of the specification (run layout-18).

.. table:: Worst slack after routing

   =====  ======  ==========  =========  ======================================================
   Mode   Corner  Setup (ps)  Hold (ps)  Worst setup path
   =====  ======  ==========  =========  ======================================================
   func   SS      +86.1       +25.4      ``lit_valid`` to ``u_literal.ready_q``
   func   TT      +147.7      +17.6      ``lit_valid`` to ``u_literal.ready_q``
   func   FF      +184.1      +11.4      ``lit_valid`` to ``u_literal.ready_q``
   shift  SS      +4,611.3    +25.4      ``u_ring.shadow[0]`` to ``scan_out[15]``
   shift  TT      +4,732.5    +17.6      ``u_ring.shadow[0]`` to ``scan_out[15]``
   shift  FF      +4,799.3    +11.4      ``u_ring.shadow[0]`` to ``scan_out[15]``
   =====  ======  ==========  =========  ======================================================

The worst hold path at SS and TT runs along a scan chain, from
``u_prefix.a3_offsets[76]`` to the scan input of ``u_prefix.a3_offsets[75]``,
and at FF from the port ``lit_data[92]`` to ``u_literal.in_data[92]``. Both modes share them, because the
scan inputs are timed in the functional mode too.

3. Sign-off
===========

The whole sign-off run on this layout, with the record renewed (run
layout-18), ended as follows::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  drc          3 of 3 items passed, 497 s
   PASS  ir           2 of 2 items passed, 516 s
   SIGNOFF PASS huffman_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop items of the whole run (TT) and of the drop runs at SS and FF
read::

   TT drop/VDD: 1.992 % (at most 3), 13.9 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   TT drop/VSS: 1.6673 % (at most 3), 11.7 mV at sram_clock1916 (53.19, 55.08)
   SS drop/VDD: 2.4454 % (at most 3), 15.4 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   SS drop/VSS: 2.0006 % (at most 3), 12.6 mV at gen_lane[9].u_lane.u_sram.u_ram (60.07, 35.28)
   FF drop/VDD: 1.6596 % (at most 3), 12.8 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   FF drop/VSS: 1.4539 % (at most 3), 11.2 mV at sram_clock1916 (53.19, 55.08)

The command charges each SRAM with its Liberty power on top of the 1.5 mW
or 3 mW of the specification, which gives 65.9 mW of SRAM power. The M6
supply straps run in pairs on the rows of feed points, so that each feed
point's current leaves on four straps, and the codebook SRAMs hold the
worst VDD point at every corner, at the west edge of the core. The DRC deck
ran on 44 of the die's 216 windows, and its 33,888 markers lie in 13 rules
that stock blocks break as well, which the command does not judge.
