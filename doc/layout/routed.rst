.. ===========================================================================
.. routed.rst: routed layout of the packer, timing and sign-off
.. ===========================================================================

=======================================
Huffman Literal Packer: Routed Layout
=======================================

1. Layout
=========

This page describes the layout of release 1.1 (run layout-31). The ECO
layout, the same floorplan with spare cells, the no-gain change and the
port clear of the core reset, is pictured in ``routed_eco.png`` (release
1.8), and its figures and sign-off lines are in the README and in runs
release-06 and release-15.

The picture shows the final layout from ``make views``, with its signal
wires on M2 to M7 and without the supply straps and fillers. The read bits
of the page buffers cross them on M6 (blue), and the crossbar and the merge
unit fill the middle of the core with vertical wires on M5 and M7. Every
row is filled, and no shape lies on M8, M9 or their vias.

.. image:: routed.png
   :alt: routed packer, codebook SRAMs in the west, page buffers in the east

The layout is closed at 833 ps, the period of the 1.2 GHz grade, and is
signed off at both grades. The clock tree is built of buffers alone, with
its wires priced on M5. The SRAM clock pins are taken off the clock net
before the tree is built, and each SRAM then gets a buffer of its own on
the trunk of the register tree, so the SRAMs are clocked about 80 ps ahead
of the registers at SS. The clock gates of the literal and table input
registers are fed one level higher up the tree, the ready and valid
registers of the literal input have a clock buffer of their own, and each
scan chain is ordered by clock leaf once the tree stands. Every data port
has a buffer of its own. Hold is repaired after the tree and on the routed
layout, not on the estimate of global routes. The figures of the final
layout (run layout-31) are listed below, as the sign-off command measured
them, except the buffer counts, which are from the layout stages' reports,
and the SLVT share, which is from the project's check.

.. table:: Final layout

   ================================  ======================================
   Figure                            Value
   ================================  ======================================
   core                              169.29 x 112.86 um
   cells, without taps and fillers   13,573 (2,230.6 um2)
   utilization with taps and SRAMs   49.0%
   clock tree buffers                177, 14 SRAM clock buffers and one
                                     for the literal handshake registers
   hold buffers                      491
   clock latency at SS, TT, FF       211, 155, 125 ps (register mean)
   clock skew                        37.0 ps
   clock slew at TT                  33.6 ps (limit 60 ps)
   port register skew                26.3 ps (limit 47.2 ps at 943 ps,
                                     41.7 ps at 833 ps)
   signal wire                       138,743 um, 146,587 vias
   global route overflow             0
   router violations                 0
   antenna violations                0 (the kit states no antenna rules)
   DRC beyond stock blocks           0
   LVS                               pass, SRAMs as black boxes
   power on the workload, TT         73.2 mW at 943 ps, 82.6 mW at 833 ps
   static drop at TT, VDD and VSS    14.0 mV (2.00%), 11.8 mV (1.68%) at
                                     943 ps; 15.8 mV (2.25%), 13.3 mV
                                     (1.90%) at 833 ps
   SLVT share                        6.3% of cells
   ================================  ======================================

The timing of paths through the SRAMs rests on their typical view with a
10% derate, so every slack and the power are estimates.

2. Timing
=========

The worst slack of each mode and corner after routing is listed below for
both grades, as read by the sign-off command on its own extraction, with
5% OCV and the clock uncertainty of the specification (run layout-31).
Hold and the shift mode do not depend on the grade.

.. table:: Worst slack after routing

   =====  ======  ==================  ==================  =========  ================================================
   Mode   Corner  Setup at 943 (ps)   Setup at 833 (ps)   Hold (ps)  Worst setup path
   =====  ======  ==================  ==================  =========  ================================================
   func   SS      +123.8              +13.8               +34.5      ``lit_data[4]`` to ``u_literal.in_data[4]``
   func   TT      +180.8              +70.8               +21.7      ``lit_valid`` to ``u_literal.ready_q``
   func   FF      +209.4              +99.4               +12.8      ``lit_data[4]`` to ``u_literal.in_data[4]``
   shift  SS      +4,661.0            +4,661.0            +34.5      ``pk_tready`` to ``u_output.u_entry0_gate``
   shift  TT      +4,755.0            +4,755.0            +21.7      ``pk_tready`` to ``u_output.u_entry0_gate``
   shift  FF      +4,807.1            +4,807.1            +12.8      ``pk_tready`` to ``u_output.u_entry1_gate``
   =====  ======  ==================  ==================  =========  ================================================

The worst hold path at SS runs along a scan chain, from
``gen_lane[1].u_lane.length[0]`` to the scan input of
``gen_lane[1].u_lane.length[3]``, at TT from ``lit_valid`` to
``u_literal.ready_q``, and at FF from the port ``lit_data[65]`` to
``u_literal.in_data[65]``. Both modes share them, because the scan inputs
are timed in the functional mode too.

3. Sign-off
===========

The whole sign-off run of each grade on this layout, with the record
renewed (run layout-31), ended as follows::

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS huffman_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS huffman_packer_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop items of the whole runs (TT) and of the drop runs at SS and FF
read::

   943 ps TT drop/VDD: 1.9966 % (at most 3), 14 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   943 ps TT drop/VSS: 1.6801 % (at most 3), 11.8 mV at sram_clock2559 (53.028, 56.7)
   943 ps SS drop/VDD: 2.4498 % (at most 3), 15.4 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   943 ps SS drop/VSS: 1.9948 % (at most 3), 12.6 mV at gen_lane[9].u_lane.u_sram.u_ram (60.07, 35.28)
   943 ps FF drop/VDD: 1.6645 % (at most 3), 12.8 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   943 ps FF drop/VSS: 1.4673 % (at most 3), 11.3 mV at sram_clock2559 (53.028, 56.7)
   833 ps TT drop/VDD: 2.2534 % (at most 3), 15.8 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   833 ps TT drop/VSS: 1.8967 % (at most 3), 13.3 mV at sram_clock2559 (53.028, 56.7)
   833 ps SS drop/VDD: 2.7651 % (at most 3), 17.4 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   833 ps SS drop/VSS: 2.2513 % (at most 3), 14.2 mV at gen_lane[9].u_lane.u_sram.u_ram (60.07, 35.28)
   833 ps FF drop/VDD: 1.8787 % (at most 3), 14.5 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)
   833 ps FF drop/VSS: 1.6564 % (at most 3), 12.8 mV at sram_clock2559 (53.028, 56.7)

The command charges each SRAM with its Liberty power on top of the 1.5 mW
or 3 mW of the specification at 943 ps, and 1.70 mW or 3.40 mW at 833 ps,
which gives 65.9 mW and 74.4 mW of SRAM power at TT. The M6 supply straps
run in pairs on the rows of feed points, so that each feed point's current
leaves on four straps, and the codebook SRAMs hold the worst VDD point at
every corner, at the west edge of the core. The DRC deck ran on 44 of the
die's 216 windows, and its 34,103 markers lie in 13 rules that stock blocks
break as well, which the command does not judge.
