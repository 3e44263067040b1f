.. ===========================================================================
.. layout-31.rst: the 1.2 GHz grade closed on the release outline
.. ===========================================================================

==========================================================
Runs layout-19 to layout-31: Closing the 1.2 GHz Grade
==========================================================

The 1.2 GHz grade times the core clock at 833 ps at SS with the port delays
outside the block unchanged in picoseconds, so the literal input keeps
192 ps inside the block where it kept 302 ps. The layout of release 1.0
(run layout-18), rebuilt from the sources of release 1.0 and timed against
833 ps with ``constraints/func_1200.sdc``, missed by 23.9 ps on five
endpoints. Its hold at FF was 11.4 ps, as in release 1.0. The classes of the paths within 100 ps
of failing are listed below for that layout and the runs that followed.
Each figure is the sign-off command's own timing of the final layout of
the run (``signoff run signoff/huffman_packer_1200.toml --only timing``),
sorted by ``scripts/slack_classes.tcl``.

.. table:: Worst setup slack at SS by class, 833 ps (ps; failing / within 20 ps)

   =============  ==============  =============  ============  ============  =============  ============  =============
   Class          layout-18       layout-19      layout-20     layout-23     layout-24      layout-26     layout-31
   =============  ==============  =============  ============  ============  =============  ============  =============
   literal port   -23.9 (4 / 37)  -6.8 (1 / 79)  6.2 (0 / 12)  18.1 (0 / 1)  10.9 (0 / 25)  9.9 (0 / 27)  13.8 (0 / 20)
   table, output  46.6            32.6           38.5          87.5          73.9           73.9          69.0
   SRAM           49.8            over 100       over 100      over 100      over 100       over 100      over 100
   prefix sum     -1.6 (1 / 4)    30.5           43.1          85.9          53.3           53.3          72.6
   crossbar       64.5            48.1           over 100      over 100      over 100       over 100      over 100
   merge loop     33.4            42.2           90.5          65.4          78.7           78.7          over 100
   output stream  14.1 (0 / 1)    42.4           83.4          73.5          77.9           77.9          over 100
   other          84.4            over 100       over 100      over 100      over 100       over 100      over 100
   hold at FF     11.4            10.3           9.7           1.9           7.4            9.7           12.8
   =============  ==============  =============  ============  ============  =============  ============  =============

Only the literal port class stayed near the limit once the flow itself
worked at 833 ps. Its paths start at ``lit_valid`` and ``lit_data``, which
arrive 613 ps after the mean clock arrival, and end at the ready and valid
registers of the literal input and its 96 data registers.

1. Closing at 833 ps (layout-19)
================================

Synthesis and every layout stage now read the 1.2 GHz constraints, which
differ from the 1.06 GHz ones in the period alone. The prefix sum, the
output stream and the other internal classes then closed with 30 ps or
more, and one literal path was left: ``lit_valid`` to ``u_literal.ready_q``
at -6.8 ps, through the input buffer, an AND gate, a hold buffer and three
complex gates.

2. Port budgets at each corner (layout-20)
==========================================

The layout stages time SS and FF in one session, and the SDC's
``at_mean_arrival`` then names one register for both corners. Sign-off
times each corner alone, against that corner's own register nearest the
mean. On layout-19 the shared register stood 8.6 ps early at SS and 6.8 ps
early at FF. The flow saw the ``lit_valid`` path at +0.7 ps where sign-off
saw -6.8 ps, and saw every input's hold 6.8 ps worse than sign-off, so it
bought hold buffers that the inputs did not need, one of them on
``lit_valid`` itself::

   flow   219.5  clock network delay (propagated)   ... 0.7 slack (MET)
   signoff 0.2281 ^ u_literal.a1_lane_valid[9]$_DFF_P_/CLK ... -0.0068 slack (VIOLATED)

Once the tree and the parasitics are in place, each layout stage now writes
each corner's nearest register and every register's arrival, and reads
each mode again from the plain SDC that the hand-off views use: one
register for both corners, with the port delays moved by its distance from
each corner's own pick. The flow's worst slack then agreed with sign-off
within 1.3 ps, the literal class closed with 6.2 ps, and nothing failed.
Hold at FF fell to 9.7 ps, below release 1.0's 11.4 ps, because the flow
no longer over-repaired the inputs.

3. Sizing with area to spare (layout-23)
========================================

The repair reported that it stopped where a share of the period cost more
than 2.7 times that share of the area. The outline is set by the SRAMs and
the cells take about 11% of the core, so repair may now rebuild cones of
logic and spend up to 20 shares of area on a share of the period. The
literal class rose to 18.1 ps and every other class to 65 ps or more. Hold
at FF fell to 1.9 ps on ``lit_valid`` to ``u_literal.in_valid``: the faster
logic left the short path short, and hold repair put its buffer on
``lit_valid``, which the setup path of ``ready_q`` shares.

4. The literal input's window (layouts 21 to 31)
================================================

Every path from ``lit_valid`` has about 192 ps inside the block at SS and
must take at least about 38 ps at FF (8 ps uncertainty, the hold time and
the clock's OCV on the insertion delay), and a buffer on the data path
costs about 2.2 ps of setup at SS for each ps of hold at FF. A higher hold
margin everywhere (layout-21, 12 ps at every repair) set 672 hold buffers
and left hold at 2.3 ps in the flow, and at the ECO alone (layout-22) it
set 454 more buffers. Neither was signed off. The hold was then bought only
where it was needed:

- The layout stages time the inputs' hold with 7 ps more than sign-off
  asks, by lowering the minimum input delays of their own copy of the SDC
  (layout-24). Every ``lit_data`` bit came to 12.8 ps or more, and the two
  ``lit_valid`` endpoints stayed at 7.4 and 8.4 ps.
- The ECO mends hold that repair leaves short, at one load pin of the
  shortest path that has room for a buffer, else by slower threshold
  voltages on that path where setup keeps 5 ps (layout-26: 9.7 ps), and by
  a faster endpoint register (layout-30: 9.1 ps on ``ready_q``, which is
  SLVT already).
- The ready and valid registers hang on a leaf buffer that drives 21
  registers over a long net. Its delay changes little from FF to SS, so
  they sat early at SS and late at FF against the mean, which costs both
  setup and hold. They now get an RVT clock buffer of their own, fed from
  the net above that leaf (layout-31). Its delay is nearly all cell delay,
  which moves them a little earlier at SS and more at FF. Setup on the
  literal class rose to 13.8 ps and hold at FF to 12.8 ps, and the ECO
  had nothing left to mend.

Three other ideas were tried and dropped. SLVT clock buffers (layout-28)
put the data registers of the literal input 53 ps before the mean at SS,
over the port skew limit of 41.7 ps at 833 ps. Clusters of 40 registers a
leaf (layout-29, judged after the tree) gave a tree one level shallower
but 5 ps later. A setup floor of 2 ps for the mends (layout-27) reached
9.9 ps of hold at 3.1 ps of setup.

The route seed does not move these figures: layout-20 routed with seed 2
gave the same worst slacks to 0.01 ps at both grades.

5. Sign-off of both grades (layout-31)
======================================

``make views`` rebuilt the hand-off views of layout-31, and ``make
views-commit`` renewed the committed Liberty and SDC files and added the
1.2 GHz grade's SDC (the LEF did not change). The whole sign-off run of
each grade, with ``--record``, and the drop runs of each grade at SS and FF
then passed::

   SIGNOFF PASS huffman_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS huffman_packer_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   huffman_packer_1200 setup/func/SS 0.01377 ns (at least 0), lit_data[4] to u_literal.in_data[4]
   huffman_packer_1200 hold/func/FF 0.012832 ns (at least 0), lit_data[65] to u_literal.in_data[65]
   huffman_packer_1200 SS drop/VDD 2.7651 % (at most 3), 17.4 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 79.68)

``record`` wrote the figures of both grades into ``runs/signoff.csv``.
OpenSTA on the hand-off netlist, SPEF and SDC alone (``make
views-timing``, run views-04) gave every worst slack of both runs within
0.08 ps. The figures of both grades are listed below beside release 1.0.

.. table:: Sign-off figures (layout-31 against release 1.0)

   ==============================  ================  ================  ================
   Figure                          release 1.0,      layout-31,        layout-31,
                                   1.06 GHz          1.06 GHz          1.2 GHz
   ==============================  ================  ================  ================
   setup slack, func SS            86.1 ps           123.8 ps          13.8 ps
   setup slack, func TT            147.7 ps          180.8 ps          70.8 ps
   setup slack, func FF            184.1 ps          209.4 ps          99.4 ps
   hold slack, FF                  11.4 ps           12.8 ps           12.8 ps
   port skew                       20.6 ps           26.3 ps           26.3 ps
   power on the workload, TT       73.2 mW           73.2 mW           82.6 mW
   drop SS, VDD / VSS              2.45% / 2.00%     2.45% / 1.99%     2.77% / 2.25%
   drop TT, VDD / VSS              1.99% / 1.67%     2.00% / 1.68%     2.25% / 1.90%
   drop FF, VDD / VSS              1.66% / 1.45%     1.66% / 1.47%     1.88% / 1.66%
   hold buffers                    367               491               491
   placed cells                    13,342            13,573            13,573
   cell area                       2,180.4 um2       2,230.6 um2       2,230.6 um2
   SLVT share                      9.0%              6.3%              6.3%
   synthesized cells               11,748            11,704            11,704
   ==============================  ================  ================  ================

At 1.06 GHz the new layout gains 37.7 ps of setup and 1.4 ps of hold over
release 1.0. Its drop is the same to 0.01 points except VSS at TT (+0.01)
and at FF (+0.02 points, 0.1 mV), which is more than the router's spread:
two route seeds gave the same layout figures (section 4). The rise follows
the 50 um2 of cells that repair at 833 ps and the hold work added, 124 of
them hold buffers. At 1.2 GHz the block leaves the parent 1.5 mV of VDD drop
at SS.

The workload power and the static drop of each rail at each corner, with
what the drop leaves to the parent between the chip supply and the feed
points (3% of the supply less the block's drop), are listed below. The SS
and FF figures are from the drop runs and the TT figures from the whole
runs. The 1.2 GHz workload runs ``clk`` at 833 ps, and its SRAMs are
charged 1.70 mW and 3.40 mW on top of their Liberty power.

.. table:: Power and drop of both grades (layout-31)

   =====  ======  ==========  ================  ================  ================  ================
   Grade  Corner  Power (mW)  Block, VDD        Block, VSS        Parent, VDD       Parent, VSS
   =====  ======  ==========  ================  ================  ================  ================
   943    SS      71.8        15.4 mV, 2.45%    12.6 mV, 1.99%    3.5 mV, 0.55%     6.3 mV, 1.01%
   943    TT      73.2        14.0 mV, 2.00%    11.8 mV, 1.68%    7.0 mV, 1.00%     9.2 mV, 1.32%
   943    FF      75.3        12.8 mV, 1.66%    11.3 mV, 1.47%    10.3 mV, 1.34%    11.8 mV, 1.53%
   833    SS      81.0        17.4 mV, 2.77%    14.2 mV, 2.25%    1.5 mV, 0.23%     4.7 mV, 0.75%
   833    TT      82.6        15.8 mV, 2.25%    13.3 mV, 1.90%    5.2 mV, 0.75%     7.7 mV, 1.10%
   833    FF      85.0        14.5 mV, 1.88%    12.8 mV, 1.66%    8.6 mV, 1.12%     10.3 mV, 1.34%
   =====  ======  ==========  ================  ================  ================  ================

The faster rate raised the power by 12.8% at every corner and the drop by
about an eighth, and the grid passed at 833 ps without a change.

The DRC deck ran on 44 of the die's 216 windows, as in release 1.0, and
its 34,103 markers in rules that stock blocks break too (33,888 on
layout-18) were not judged.
