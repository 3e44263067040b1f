.. ===========================================================================
.. l8-08.rst: the derivative's flow at its own grade
.. ===========================================================================

=====================================================================
Runs l8-08 to l8-12: The Derivative's Flow at Its Own Grade
=====================================================================

The renamed derivative (run l8-07) was laid out again with its flow at
943 ps, its own grade, on the footprint of release 1.4. Every stage reads
the plain 943 ps constraints with 19 ps added to the setup uncertainty of
``clk`` ("Huffman Literal Packer: Design Plan", section 15.11). Sign-off
reads the plain constraints.

1. First layout at 943 ps (l8-08)
=================================

Synthesis met its estimate of 943 ps with the guard with 4 ps to spare and
gave 7,689 cells (8,073 at 833 ps). The stage-clock check passed on every
stage. The flow's worst setup slack at SS, above the guard, is listed
below by stage.

.. table:: Setup slack at SS against the guarded constraints (ps)

   ===============================  ===========  =========
   Stage                            Release 1.4  l8-08
                                    (at 833 ps)
   ===============================  ===========  =========
   placed, after repair             +29.9        +86.6
   clock tree, before repair        n/a          -5.7
   clock tree, after repair         +0.3         +9.1
   global route, overflow           +4.5, 0      +30.6, 0
   final                            +1.3         +22.7
   ===============================  ===========  =========

The clock tree takes most of the placed slack, as in release 1.4: the
clock gates stand high in the tree, so the enables into them, launched by
late registers, lose about 150 ps (``reports/9_clock_skew.rpt``). The
sign-off run passed (29 checks) with +45.5 ps of setup at SS, +13.1 ps of
hold at FF, 1,545.1 um2 of cells and 52.86 mW.

The floorplan check failed::

   check_floorplan: FAIL a register lies 20.6 um from the nearest spare cluster
   check_floorplan: 357 spares in 17 clusters, 4.2% of 8467 cells, every register within 20.6 um of a cluster

The spare stage had reported the same distance (``spares: every register
within 20.8 um of a cluster's tie cell``). Its cover places each site
within 18 um of the registers that it takes, and legalizing the cluster
then moved a tie cell 2.8 um from its site, beyond the 2 um that the check
allows. In release 1.4 the same cover ended at 17.8 um by chance. The
cover now stops 2 um short of the reach (plan, section 15.10), see l8-10.

2. Hold into the SRAMs, the one attempt (l8-09)
===============================================

In l8-08 the flow counted 27 hold buffers on cells into SRAM pins (140 in
release 1.4) and 494 on port paths (321). Clock arrivals at FF, the mean
of early and late from a timing session on each final database with the
sign-off SDC, are listed below.

.. table:: Clock arrival at FF (ps)

   ===========================  ===========  ======  ======
   Registers or pins            Release 1.4  l8-08   l8-09
   ===========================  ===========  ======  ======
   every register               111.3        108.9   109.3
   literal input registers      116.6        125.1   129.4
   table-load registers         102.1        107.9   128.4
   codebook SRAM clock pins     85.7         87.0    86.9
   ===========================  ===========  ======  ======

The literal input registers sit behind a clock gate on the root net, and
the tree builder puts a root buffer of its own behind the gate, which the
gate's weak output drives in 47 to 58 ps at FF. The attempt at the
clock-tree stage removed that buffer behind each fed-ahead input gate, to
clock the input registers earlier. The gates then drove the wires of their
loads themselves and came later instead. The SRAM buffers fell from 27 to
0, the port buffers rose from 494 to 627, and the sum rose from 521 to
627, so the change was not kept (plan, section 15.12). Sign-off was not
run on l8-09.

3. Spare cover and the routed stages' price of area (l8-10)
===========================================================

With the spare cover 2 um short of the reach, the stage placed 23 clusters
(14 SLVT, 9 LVT), 483 spare cells, every register within 16.3 um of a tie
cell, and the floorplan check passed with the spares at 5.6% of 8,590
placed cells under the bound of 6%. With the packer's settings of the
routed stages, that layout ended the flow at +42.7 ps above the guard with
1,556.0 um2 of cells. Repair at the clock tree had taken setup from -4.5
to +29.2 ps and at global route from +27.1 to +43.2 ps, well past its
10 ps margin, because the packer's routed stages let repair spend up to 20
times the share of the period in area. The derivative's routed stages
price area at the tool's default and give spare slack back to area and
power (``tools/layout_hook_l8.tcl``): the flow then ended at +22.3 ps with
1,550.6 um2. That layout is the release layout. The sign-off run with
``--record`` passed 29 checks and wrote the new figures.

4. Release bars (l8-11) and the router's spread (l8-12)
=======================================================

With the views committed under ``views/l8/``, the whole run with
``--release`` gave::

   PASS  rebuilt      6 of 6 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_page_cycles=512 synth_cells=7689 die_area_um2=15459 core_area_um2=14809 cell_area_um2=1550.6
            wire_length_um=89073 power_mw=52.894 period_ns=0.943 setup_slack_ns=0.048217 hold_slack_ns=0.013439
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults

The worst setup path at SS runs from ``lit_valid`` into
``u_literal.ready_q``, the literal handshake whose window is the narrowest
of the block. The worst hold path at FF is a scan shift path from
``u_output.next_buffer`` into ``u_buffer0.end_held``, +13.4 ps. The setup
slack at sign-off is 29 ps above the guard. Repair at the clock tree
works to a margin of 10 ps above the guard and stopped at +15.5 ps, global
route ended at +22.9 ps, and the flow's final report gives the same
``lit_valid`` path at +22.3 ps, 6.9 ps less than sign-off. That difference
was not traced. The path holds a hold buffer of 31.6 ps at SS, since its
window is narrow at both ends.

``make l8-route-seed2`` routed the same flow with the router's seed 2:
setup at SS +48.3 ps (+0.1), hold at FF +13.4 ps (0.0), and the drop of
each rail at SS, TT and FF equal to four decimals.

.. table:: Drop of each rail (sign-off and its drop runs)

   ======  ===============  ===============  ===============
   Corner  Release 1.4      l8-11            l8-12, seed 2
   ======  ===============  ===============  ===============
   SS      2.69%, 1.91%     2.69%, 1.91%     2.69%, 1.91%
   TT      2.19%, 1.66%     2.19%, 1.56%     2.19%, 1.56%
   FF      1.83%, 1.60%     1.83%, 1.35%     1.83%, 1.35%
   ======  ===============  ===============  ===============

5. Against release 1.4
======================

The layout of l8-10 and l8-11 is set against that of run release-10
below. The cells by kind come from ``scripts/cell_kinds.py`` on the two
final netlists, the hold buffers from the flow's
``reports/14_hold_buffers.txt``, the power from the sign-off runs' power
check at TT.

.. table:: Release 1.5 layout against release 1.4

   ====================================  ==============  ==============
   Figure                                release-10      l8-11
   ====================================  ==============  ==============
   cells from synthesis, kept            7,331           7,416
   gates rebuilt by repair               668             220
   repair buffers                        433             307
   port buffers                          253             264
   hold buffers                          669             549
   of them into SRAM pins                140             13
   of them on port paths                 321             398
   clock tree and SRAM clock buffers     119             131
   ``scan_en`` tree                      71              92
   spare cells and ties                  440             506
   final cells                           9,984           9,485
   standard-cell area                    1,584.4 um2     1,550.6 um2
   SLVT share                            2.4%            3.8%
   leakage at TT                         1.294 mW        1.295 mW
   power on the workload at TT           52.81 mW        52.89 mW
   of it SRAMs                           47.91 mW        47.91 mW
   setup at SS                           +110.9 ps       +48.2 ps
   hold at FF                            +9.3 ps         +13.4 ps
   global-route overflow                 0               0
   ====================================  ==============  ==============

The SLVT share, the spare cells and the power got worse. The causes are
given in plan section 15.13: the spare cover, the flavours at 943 ps and
the clock tree over the new placement.

6. Not checked
==============

The derivative's timing model was still not compared with flat timing in a
parent. The attempt of l8-09 was judged by the flow's counts and the
timing session alone, without a sign-off run.
