.. ===========================================================================
.. pair-06.rst: hold buffers of the pair tile by cause, and one attempt
.. ===========================================================================

=====================================================================
Runs pair-06 and pair-07: Hold Buffers of the Pair Tile by Cause
=====================================================================

The pair tile's layout holds 2,404 hold buffers, more than the 2,347 cells
of its synthesized logic (run pair-01). Run pair-06 counts them by cause,
and run pair-07 makes one attempt at the largest cause in the tile's own
clock stage.

Run pair-06 is the pair tile built from commit fa4390b in a build folder
of its own, from the placed stage of a full build of the same commit. Its
stage DEFs, netlist and SPEF equal those of that full build byte for byte,
and so those of run release-12 and run pair-01. The count was made by
``scripts/pair_hold_causes.tcl`` in one OpenSTA session at FF, on the final
netlist and SPEF, both blocks' FF models and ``constraints/pair_func.sdc``.
Each buffer is counted once, with the worst hold path through it. The
stage that inserted it is the first stage database that holds it.

1. Count by cause (pair-06)
===========================

The hold buffers by the kind of path that they serve are listed below. The
skew is the capture clock's late arrival less the launch clock's early
arrival, at the launching register, at the launching block's clock pin, or
at the register to which the input delays refer. The launch is the
register's clock-to-Q, the block model's clock-to-output, or zero for a
port. The need is the delay that the path must have after its start pin to
meet hold with no margin, and the slack is that of the final layout. The
figures are medians in ps over the endpoints, with the worst skew in
brackets.

.. table:: Hold buffers of the pair tile by cause at FF (run pair-06)

   ====================  =======  =====  ===  ===  =========  =============  ======  =====  =====
   Cause                 Buffers  Tree   GR   ECO  Endpoints  Skew, ps       Launch  Need   Slack
   ====================  =======  =====  ===  ===  =========  =============  ======  =====  =====
   input ports           1,261    1,016  90   155  412        27.1 (29.8)    0.0     41.9   32.7
   packer into tile      521      145    376  0    137        121.6 (122.8)  168.1   -31.9  92.0
   derivative into tile  303      0      303  0    132        111.9 (113.3)  163.8   -37.2  71.7
   tile into a block     0        0      0    0    0
   tile to tile          319      65     221  33   194        28.6 (36.9)    37.9    -11.3  58.1
   others                0        0      0    0    0
   total                 2,404    1,226  990  188  875
   ====================  =======  =====  ===  ===  =========  =============  ======  =====  =====

The stage counts equal the repairs' own counts in the stage logs: 5 and
1,221 in the tree stage, 990 at global route and 188 in the ECO. No path
runs from one block into the other, from a tile register to an output
port or from port to port through a hold buffer. Of the input ports' 1,261
buffers, 17 end at the packer's scan inputs. Of the register to register
buffers, 80 end at scan inputs, and 239 lie between the skid and main
registers of the two output stages.

Input ports. The input delays of 0 ps count from the early arrival of the
register nearest the mean, and each capturing register is timed at its
late arrival, with no common clock path credited. The early arrivals of
the tile's data registers lie within 175 ps to 182 ps at FF, so the 27.1 ps of
skew is the 5% derate on about 190 ps of the tile's clock path, which the
balance against the blocks sets. With the hold time, 8 ps of uncertainty
and the flow's 10 ps margin an input needs about 52 ps after its port, of
which the port buffer and its wire give about 18 ps. That is three
buffers on each of the 412 endpoints.

Blocks into the tile. The models' minimum clock-to-output is longer than
the skew to the capturing registers, so these paths meet hold by 31.9 ps
and 37.2 ps with no delay at all. None of their 824 buffers is needed on
the routed layout. They were put in on the estimates of the tree stage and
of global routing, which see the tile's tree much later than extraction
does, while the short feeds to the block pins change little. The table
below gives the tile's mean register arrival and each block's clock pin at
FF in each stage's own timing. A positive difference means that the
block's registers are clocked before the tile's.

.. table:: Tile registers against the blocks at FF by estimate (run pair-06, ps)

   =====================  =========  ==========  ==========  ==========  ==========
   Timing                 Tile mean  Packer pin  Difference  Deriv. pin  Difference
   =====================  =========  ==========  ==========  ==========  ==========
   tree stage, placement  230.2      97.2        +17.5       128.9       +3.0
   global route           218.7      94.0        +9.1        122.2       -1.8
   final, extraction      193.2      91.3        -13.7       100.8       -5.9
   =====================  =========  ==========  ==========  ==========  ==========

The 17.5 ps by which the packer's registers lead the tile's at FF (plan,
section 16.5, and integration notes, section 14.3) is therefore the tree
stage's estimate. On the routed layout they follow the tile's by 13.7 ps.
At global route only 9 endpoints were below the 10 ps margin (worst
+6.2 ps), yet the repair inserted 990 buffers. A scratch session that
repeated that stage on the tree stage's database gave the same 990, and
showed 357 endpoints from the blocks between 10 ps and 40 ps before the
repair and 2 below 40 ps after it. The router's hold repair pads endpoints
that meet hold narrowly while its margin is above zero.

2. Attempt: input clock gates fed ahead (pair-07)
=================================================

The largest cause, the input ports, lies in the tile's own tree. The
packer's clock stage meets the same cause by feeding the clock gates of
its input registers one level higher up the tree (plan, section 6.4). The
pair's clock stage now does the same: the clock gates of the registers
that a literal or table input reaches through three cells (the port
buffer, the main register's multiplexer and the register) are fed from
the net above their own buffer. These are the skid and main gates of
``u_literal_stage`` and ``u_l8_literal_stage``, moved from
``clknet_leaf_0_clk`` to ``clknet_2_0__f_clk``, and those of
``u_table_stage``, moved from ``clknet_leaf_2_clk`` to
``clknet_leaf_0_clk`` (report ``7_input_gates.txt``). The stages from the
tree on were run again in a build folder of their own from the placed
database of run pair-06, on four cores. The balance then needed no delay
buffer ahead of the tile's tree::

   balance: u_packer clk tile 386.1 ps, pin 190.1 ps, block 186.1 ps, difference +9.9 ps
   balance: u_packer_l8 clk tile 386.1 ps, pin 229.8 ps, block 162.3 ps, difference -6.0 ps

The figures at global route, where the attempt is judged, and of the
final layout are listed below. The buffers at global route are those that
the tree stage and global route inserted, counted by the causes of the
final layout.

.. table:: The pair tile before and after the attempt (runs pair-06 and pair-07)

   ===============================================  =========  =========
   Figure                                           pair-06    pair-07
   ===============================================  =========  =========
   hold buffers at global route                     2,216      1,677
   of which input ports                             1,106      743
   of which packer into tile                        521        497
   of which derivative into tile                    303        206
   of which tile into the blocks                    0          0
   of which tile register to tile register          286        231
   setup at SS, global route, ps                    +62.0      +73.7
   hold at FF, global route, ps                     +11.4      +11.4
   hold at SS, global route, ps                     +41.2      +25.1
   overflow at global route                         0          0
   hold at FF, routed before the ECO, ps            +3.8       -7.6
   hold buffers in the final layout                 2,404      1,887
   of which inserted by the ECO                     188        210
   of which tile into the packer                    0          82
   input port skew at FF, median, ps                27.1       17.8
   setup at SS, final, flow, ps                     +79.9      +86.6
   hold at FF, final, flow, ps                      +13.3      +13.5
   setup at SS, final, one corner, ps               +83.0      +66.9
   cells of the tile (no taps or fillers)           5,770      5,257
   cell area, um2                                   736.3      685.0
   router markers, antenna violations               0, 0       0, 0
   ===============================================  =========  =========

Both margins of the flow (10 ps of setup and 10 ps of hold) hold at global
route, and the hold buffers there fall by 539 (24%). The clock-net repair
of the tree stage buffered the longer net to the moved gates, which made
the rest of the tree later, so at FF the input data registers now lie
16.7 ps before the other tile registers rather than the full 27 ps of the
derate. The literal and table main registers launch earlier into the
packer's pins, which took 82 buffers in the ECO (75 on ``lit_data``, 7 on
``tbl_data``). The routed layout read -7.6 ps of hold from ``scan_in[10]``
into the packer before the ECO mended it, and the worst setup at SS in a
session of that corner alone moved to ``tbl_valid`` into the table stage's
main clock gate, which is now clocked earlier (+66.9 ps).

The layout of pair-07 was then judged in full: the sign-off run at the
release bars and the pair tile's own steps::

   figures: ... cell_area_um2=684.98 wire_length_um=34696 power_mw=127.66 setup_slack_ns=0.07531 hold_slack_ns=0.01264
   SIGNOFF FAIL packer_pair_tile (not signed off): 28 passed; failed: ir, record; ...
   pair-flat FAIL: 943/shift/TT u_packer_l8 scan: u_packer_l8/scan_out[1] hold: model 1.03 ps optimistic (model 110.90 ps, flat 109.87 ps)

Setup at sign-off fell from +85.0 ps to +75.3 ps and hold stayed at
+12.6 ps. The layer check, merged-GDS check, scan flush and drop check
passed. The comparison of the derivative's model with flat timing, though,
found a new miss on the optimistic side: at the derivative's
``scan_out[1]`` its hold is 1.03 ps more optimistic than flat, against a
bar of 1 ps, where release 1.6 read 0.99 ps. The capturing tile register
of that path now sits on the moved part of the tree. A model that reads a
block's hold optimistic is the one failure that the comparison exists to
catch, and the attempt would also have needed the tile's record renewed.
The change was therefore not kept: ``flow/pair_cts.tcl`` and
``flow/pair_settings.tcl`` are as in release 1.6, and the pair tile's
layout is that of run pair-09 (the layout of release 1.6). The count of
run pair-06 stands as the pair tile's.

3. Not done or not checked
==========================

No second attempt was made, at the moved gates or elsewhere, since one
attempt was allowed.

The 824 buffers from the blocks and most of those between tile registers
stay in the layout although the routed layout does not need them. No
attempt was made at the estimates of the tree stage or at the padding of
global route, since only one attempt was made. A buffer that serves
endpoints of two causes is counted with the tighter one, and the count at
global route uses the final layout's paths. The count was also made at SS
and gave the same groups for run pair-06, with median slacks of 95 ps and
more.
The packer tile reads none of the changed files and was not rebuilt.
