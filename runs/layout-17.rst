.. ===========================================================================
.. layout-17.rst: SRAM grid vias, hold buffers and the drop at every corner
.. ===========================================================================

=====================================================================
Run layout-17: SRAM Grid Vias, Hold Buffers and Drop at Every Corner
=====================================================================

Run layout-16 passed sign-off with three faults left in its layout. The grid
stage dropped 220 VSS vias between M4 and M5 with a warning, hold took 1,219
buffers (8.6% of the cells) with 6.1 ps left at FF, and the static drop was
judged at the typical corner only. Layout-17 is the layout rebuilt from the
grid stage on, from commits 39564a9 (grid) and f9fba5b (clock tree and scan
order).

Grid vias
=========

The macro grid set its M5 straps from a fixed offset and snapped them to the
M5 tracks, so their place on each SRAM followed the SRAM's own position. On
the SRAMs of lanes 4, 5, 10 and 11 the last VSS strap overhung the east ends
of the M4 supply stripes by 2 to 10 nm, and the grid stage left out its via
on each of their 55 VSS stripes (``PDN-0195``). Each SRAM master now gets a
grid whose straps are centred on the span of its stripes and stand at least
0.1 um clear of the ends, at 30 M5 tracks (1.44 um) per rail, the pitch that
the snapping had already given. The floorplan check now counts, for every
SRAM supply pin, the M5 straps that cross an M4 stripe and the crossings
that hold a via, and fails on any crossing without one. On the placed layout
of layout-16 it failed as it must::

   check_floorplan: supply gen_lane\[10\].u_lane.u_sram.u_ram   VSS  330 crossings  275 with vias
   check_floorplan: supply gen_lane\[11\].u_lane.u_sram.u_ram   VSS  330 crossings  275 with vias
   check_floorplan: FAIL 220 crossings of an M5 strap and an SRAM supply stripe have no via

On layout-17 every crossing has its via. The counts for each SRAM supply pin
are listed below (one via array of two cuts on each crossing).

.. table:: M4 to M5 vias of the SRAM supply pins

   =======================================  ==========  ==========
   SRAMs                                    VDD vias    VSS vias
   =======================================  ==========  ==========
   each of the 12 codebook SRAMs            330         330
   each of the 2 page buffers               1,308       1,210
   =======================================  ==========  ==========

Hold buffers
============

Each hold buffer of the final layout was followed back through buffers to
its source and forward to its first load, and counted by the class of that
load. The classes of layout-16 pointed at two causes.

- Scan inputs along the chains took 721 buffers. The chains were stitched
  by location before the tree existed, so that neighbours in a chain hung on
  different leaf buffers and clock gates, with up to 21 ps between their
  clocks at FF. Once the tree is built, each chain is now grouped by the
  leaf net of its flip-flops, first and last flip-flops kept, so its length,
  ports and clock stay. The leaf changes along the 15 core chains fell from
  1,643 to 381.
- Input ports took 437 buffers. Their registers sit behind the clock gates
  of the literal and table inputs, whose branch reached them about 20 ps
  (FF) after the register that the port budgets count from, so that every
  input needed three to five buffers, in the setup path of the same input.
  The two gates (``u_literal.u_data_gate``, ``u_loader.u_data_gate``) are
  now fed one level higher up the tree. At FF their registers now lie 1.6 ps
  before the reference register instead of 22 ps after it.

No hold buffer lies at an SRAM input in either run, because the SRAM clocks
are fed ahead of the registers. The counts by class are listed below.

.. table:: Hold buffers by load class

   ==========================================  ==========  ==========
   Class                                       layout-16   layout-17
   ==========================================  ==========  ==========
   input ports (to registers and logic)        437         299
   scan inputs along the chains                721         106
   scan inputs from ``scan_in`` ports          38          24
   SRAM inputs                                 0           0
   other registers, logic and outputs          23          79
   total                                       1,219       508
   ==========================================  ==========  ==========

The input ports still hold 299 buffers, about three on each literal and
table bit. With the final parasitics these paths keep 29 to 37 ps of hold
slack at FF with their buffers, where one would do. The buffers were set at
global route, whose estimate put the wire from the root buffer to the moved
gates 18 ps longer than extraction does, and in shift mode the port budgets
count from a register 11 ps earlier than in the functional mode. The other
registers gained 56 buffers, mostly on paths from the literal registers,
which are now launched earlier.

Results
=======

The layout was rebuilt from the grid stage, and the sign-off command was run
on it in full. Every check passed but ``record``, which failed only because
setup and cell area moved by more than 2% from runs/signoff.csv (the record
was renewed later in the release run). The drop was then judged at SS and FF
by runs of the drop check alone (``make signoff-drop-SS signoff-drop-FF``),
with the same workload and SRAM power. The figures are listed below.

.. table:: Sign-off figures before and after

   ==============================  ================  ================
   Figure                          layout-16         layout-17
   ==============================  ================  ================
   setup slack, func SS            57.7 ps           88.1 ps
   hold slack, FF                  6.1 ps            8.6 ps
   hold buffers                    1,219             508
   placed cells                    14,223            13,483
   cell area                       2,252.3 um2       2,193.2 um2
   port skew                       7.4 ps            20.5 ps
   SRAM supply vias missing        220               0
   drop TT, VDD / VSS              1.99% / 1.73%     1.99% / 1.67%
   drop SS, VDD / VSS              not run           2.45% / 2.00%
   drop FF, VDD / VSS              not run           1.66% / 1.45%
   ==============================  ================  ================

The worst points of each rail at each corner are listed below.

.. table:: Worst static drop of layout-17

   ======  =====  ===============  ==============================================
   Corner  Rail   Drop             Worst point
   ======  =====  ===============  ==============================================
   SS      VDD    15.4 mV, 2.45%   ``gen_lane[0].u_lane.u_sram.u_ram`` (5.8, 79.68)
   SS      VSS    12.6 mV, 2.00%   ``gen_lane[9].u_lane.u_sram.u_ram`` (60.07, 35.28)
   TT      VDD    14.0 mV, 1.99%   ``gen_lane[0].u_lane.u_sram.u_ram`` (5.8, 79.68)
   TT      VSS    11.7 mV, 1.67%   ``sram_clock1916`` (53.19, 55.08)
   FF      VDD    12.8 mV, 1.66%   ``gen_lane[0].u_lane.u_sram.u_ram`` (5.8, 79.68)
   FF      VSS    11.2 mV, 1.45%   ``sram_clock1916`` (53.19, 55.08)
   ======  =====  ===============  ==============================================

The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, so the limit is
18.9, 21.0 and 23.1 mV. The drop is largest at SS, where the 3% limit is
smallest in millivolts, and the cell power there still comes from SS
Liberty, with the SRAMs charged as at every corner.

The worst setup path at SS is now ``lit_valid`` to the ready register of
the literal input, and the literal data bits follow it, with no hold buffer
left in the worst of them. The shift mode keeps more than 4.6 ns of setup
slack at every corner. The port skew rose to 20.5 ps, within the limit,
because the literal and table registers now lie at the mean arrival.

The DRC deck again drew 44 of the 216 windows and found 33,767 markers in
13 rules that stock blocks break as well. The SRAM power and the SRAM timing
rest on typical-only models, so the drop and the paths through the SRAMs
are estimates.
