.. ===========================================================================
.. integration.rst: integration notes for the parent of the packer
.. ===========================================================================

=============================================
Huffman Literal Packer: Integration Notes
=============================================

1. Block
========

``huffman_packer`` is a hard block of one flat level, built on ASAP7 with
M8, M9 and their vias removed, so it uses M1 to M7 alone, and it holds 14
SRAMs. These notes describe release 1.8, commit 7a0fddb. Its layout
is the ECO layout: the frozen base of commit 033cc56, which is the layout
of release 1.1 with clusters of spare cells in its base layers, and two
changes of function made on those spares in metal and vias alone. A page
of 32,641 to 32,768 bits is sent raw and flagged in header bit 37
(release 1.2), and the port registers stay clear through a core reset
pulse that one edge alone samples low (release 1.8), as "Huffman Literal
Packer: Interface" states once patched in ``eco/``. The pins, their order
and layers, the outline, the clock tree and the place of every cell are
those of the base.

One layout is signed off at two grades of the core clock, 1.06 GHz
(943 ps, ``signoff/huffman_packer_eco.toml``) and 1.2 GHz (833 ps,
``signoff/huffman_packer_1200_eco.toml``), with the port delays outside the
block, the uncertainty, the OCV, the ring and shift clocks and every other
target the same at both. The function of the ports is given in "Huffman
Literal Packer: Interface", and the floorplan, grid and clocking of the
block in "Huffman Literal Packer: Design Plan". Section 13 describes the
eight-lane derivative ``huffman_packer_l8``, a layout of its own.

.. begin figures sources

The ECO layout has a die of 172.53 um by 115.02 um and a core of 169.29 um
by 112.86 um. The figures of sections 3, 4, 7 and 11.1 are from run
release-15, a release run: the sign-off runs ``huffman_packer_eco``
(943 ps) and ``huffman_packer_1200_eco`` (833 ps), both SIGNOFF PASS at the
release bars, and their runs of the drop check alone at SS and FF. Every
one of them judged the same ECO layout, whose final DEF has the SHA-256
checksum 06edf12dcf31256d. ``make integration-notes`` writes them into
these notes from those runs (section 10).

.. end figures sources

Figures that rest on the SRAM models, which are typical only, are estimates
(section 9).

The views handed to the parent are listed below. The small views are
committed under ``views/eco/``, and the others are built. The files directly
under ``views/`` are those of the base and serve no parent.

.. table:: Hand-off views of the ECO layout

   ==========================  ================================================  =========
   View                        File                                              Kept
   ==========================  ================================================  =========
   layout (GDS)                ``build/eco/flow/huffman_packer.gds``             built
   abstract (LEF)              ``views/eco/huffman_packer.lef``                  committed
   timing model, SS (Liberty)  ``views/eco/huffman_packer_ss.lib``               committed
   timing model, TT (Liberty)  ``views/eco/huffman_packer_tt.lib``               committed
   timing model, FF (Liberty)  ``views/eco/huffman_packer_ff.lib``               committed
   constraints at 943 ps       ``views/eco/func.sdc``, ``views/eco/shift.sdc``   committed
   constraints at 833 ps       ``views/eco/func_1200.sdc``,                      committed
                               ``views/eco/shift_1200.sdc``
   gate netlist                ``build/eco/flow/views/huffman_packer.v``         built
   parasitics (SPEF)           ``build/eco/flow/views/huffman_packer.spef``      built
   reduced metal stack         ``flow/stack.tcl``, which writes                  committed
                               ``build/stack/asap7_tech_m7.lef``
   ==========================  ================================================  =========

The LEF and the Liberty models serve both grades, because their arcs do not
depend on the period. The SDC files of the two grades differ in the period
and in the bounds that count from it (the crossing bounds, the reset bounds
and the scan and reset port delays of half a period).

2. Pins
=======

Each interface lies on one edge in bus order, and the west and east pins
keep 5 um from the corners. The pin groups are listed below with their
layer and the span of their centres in die coordinates. They were measured
on runs layout-18 and layout-31, and the frozen check of run release-15
found the pins, their order and the outline of the ECO layout unchanged
from them. Each signal pin is a shape of 0.024 um by 0.084 um at the die
edge.

.. table:: Pin groups

   =====  =====  ==============  =====================  ==================================
   Edge   Layer  Order           Span of centres (um)   Pins, in order
   =====  =====  ==============  =====================  ==================================
   west   M4     north to south  y = 110.028 to 32.268  ``lit_data[0:95]``, ``lit_valid``,
                                                        ``lit_ready``
   west   M4     north to south  y = 31.452 to 5.004    ``tbl_data[0:31]``, ``tbl_valid``,
                                                        ``tbl_ready``
   east   M4     north to south  y = 110.028 to 5.004   ``pk_tdata[0:127]``, ``pk_tvalid``,
                                                        ``pk_tlast``, ``pk_tready``
   north  M5     west to east    x = 3.612 to 168.924   ``scan_in[k]`` and ``scan_out[k]``
                                                        of chains 0 to 7, ``clk``,
                                                        ``rst_n``, ``scan_en``, chains 8
                                                        to 14, chain 15
   south  M5     west to east    x = 82.908 to 89.628   ``ring_clk``, ``ring_rst_n``,
                                                        ``ring_si``, ``ring_shift``,
                                                        ``ring_update``, ``ring_so``
   =====  =====  ==============  =====================  ==================================

The west and east pins lie on the M4 track grid about 0.8 um apart. The
north and south pins stand midway between two M5 supply straps, so that
their wires come down between the straps. ``clk`` lies at x = 81.564 um,
``rst_n`` at 86.940 um and ``scan_en`` at 90.972 um on the north edge, and
``ring_clk`` at x = 82.908 um on the south edge. The pins of chain ``k``
sit at the top of the vertical strip of the core that the chain serves.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The two clocks are listed below. They are asynchronous, and the parent
need not relate their phase, but their periods must be those of the table.
Settings cross from the ring to
the core through a request and acknowledge handshake, with two-flop
synchronizers in both directions.

.. table:: Clocks

   ============  ===============  ================  =========================
   Clock         ``func`` period  ``shift`` period  Uncertainty
   ============  ===============  ================  =========================
   ``clk``       943 ps, 833 ps   10 ns             28 ps setup, 8 ps hold
   ``ring_clk``  10 ns            10 ns             28 ps setup, 8 ps hold
   ============  ===============  ================  =========================

Timing is signed off at SS, TT and FF with 5% OCV on cells and nets. Setup
binds at SS (0.63 V, 100 C) and hold at FF. In ``func``, ``scan_en`` is held
at 0, and in ``shift`` it is held at 1. The sign-off SDC drives both clock
pins from a modelled ``BUFx4_ASAP7_75t_R``, which the parent's own tree
replaces.

3.2 Insertion delay
-------------------

The insertion delay is the mean clock arrival at the registers of the
block, counted from an ideal rising edge at the block's clock pin, without
the modelled driver, which is how the timing models count it. The arrival of
each register is taken midway between its early and late arrival, as the
port budgets count it. It was read on the final layout of each grade's
sign-off run, with the parasitics that the run extracted at the corner, the
kit's Liberty of the corner and the functional SDC without its
``set_driving_cell`` lines, one corner in each timing session. Macros and
clock gates are not counted.

.. begin figures insertion

The clock insertion delay of each grade at each corner is listed below (run
release-15).

.. table:: Clock insertion delay at the registers, run release-15 (ps)

   ======  ======  =======  =======  =======  ============  ============  ============
   Grade   Corner  ``clk``  ``clk``  ``clk``  ``ring_clk``  ``ring_clk``  ``ring_clk``
                   mean     min      max      mean          min           max
   ======  ======  =======  =======  =======  ============  ============  ============
   943 ps  SS      186.1    162.1    196.6    24.9          24.6          25.2
   943 ps  TT      140.6    123.1    151.6    19.7          19.3          20.0
   943 ps  FF      115.6    101.3    127.6    16.8          16.5          17.2
   833 ps  SS      186.1    162.1    196.6    24.9          24.6          25.2
   833 ps  TT      140.6    123.1    151.6    19.7          19.3          20.0
   833 ps  FF      115.6    101.3    127.6    16.8          16.5          17.2
   ======  ======  =======  =======  =======  ============  ============  ============

The ``clk`` figures cover 3,337 registers, of which 23 are spare
flip-flops, and the ``ring_clk`` figures 15. The two grades give the same
figures to 0.001 ps, because the period does not move the clock tree. With
the modelled driver, as the sign-off run counts them, the means at SS are
204.9 ps for ``clk`` and 38.7 ps for ``ring_clk``, 18.8 ps and 13.8 ps
more, and they equal the sign-off run's own figures within 0.1 ps at every
corner and grade. The spread of ``clk`` at SS is 34.5 ps.

.. end figures insertion

The parent balances its tree against the mean of its corner. The registers
of the parent that exchange data with the block must be clocked at the
block's mean register arrival, so the parent's tree must reach the ``clk``
pin earlier than those registers by the mean of the table. The spread of
the block's registers about the mean is already held inside the port
budgets of section 4.

3.3 SRAM clocks
---------------

The SRAM clock pins are not balanced with the registers. Each SRAM has a
separate buffer on the root net of the ``clk`` tree, so it is clocked
ahead of the registers. That gives the SRAM read the time that its address
path does not need, and keeps hold buffers off the SRAM inputs.

.. begin figures sram

How early the 14 SRAMs are clocked is listed below, read in the sessions of
section 3.2 and counted the same way (run release-15).

.. table:: SRAM clock arrival, run release-15 (ps)

   ======  ======  ==============  =================  =========
   Grade   Corner  Arrival         Ahead of the mean  Mean lead
                                   register arrival
   ======  ======  ==============  =================  =========
   943 ps  SS      100.0 to 112.7  73.5 to 86.2       80.7
   943 ps  TT      76.2 to 88.6    52.0 to 64.5       59.0
   943 ps  FF      63.1 to 75.3    40.4 to 52.5       47.3
   833 ps  SS      100.0 to 112.7  73.5 to 86.2       80.7
   833 ps  TT      76.2 to 88.6    52.0 to 64.5       59.0
   833 ps  FF      63.1 to 75.3    40.4 to 52.5       47.3
   ======  ======  ==============  =================  =========

.. end figures sram

The lead is built into the layout, and the paths into and out of the SRAMs
were closed with it. A parent needs no action for it.

3.4 What the parent declares
----------------------------

The parent creates its own clocks at its own ports and propagates them to
the ``clk`` and ``ring_clk`` pins of the block. It declares nothing between
``clk`` and ``ring_clk`` for the block. Every crossing between them lies
inside the block, which bounds each one in its own SDC and sign-off run
(``set_max_delay -ignore_clock_latency`` of one core period in each
direction, with ``set_false_path -hold``). With the block read as its
timing models, no path of the parent runs between the two clocks through
the block.

A crossing of the parent's own, between two of its clocks, is bounded in
the same way: ``set_max_delay -ignore_clock_latency`` with the bound that
its synchronizer needs, and ``set_false_path -hold`` between the two
clocks. The parent must not declare ``set_clock_groups`` on clocks that
reach the block. A clock group removes every path between its groups,
bounds included, so the crossings of the parent would be left unbounded.
In a flat run, where the netlist and parasitics of the block stand in for
its timing models, the crossings of the block become paths of the parent's
run, and the parent reads the block's own bounds from its hand-off SDC.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronized
inside the block by two flip-flops of its own clock. The timing models give
each a setup arc to its own clock and no hold arc. A reset that the parent
drives from a register of the pin's clock is timed like any data input. A
reset that comes from another clock or straight from a port of the parent
is a crossing of the parent's own and takes the same bound, as the block's
SDC bounds its own reset pins: ``set_max_delay -ignore_clock_latency`` of
two periods of the pin's clock from the edge outside the block, and
``set_false_path -hold`` from the reset source.

4. Port budgets
===============

.. begin figures ports

The port delays and the worst slack that remains inside the block are
listed below for each grade, at every corner, from the sign-off run's own
timing session with the modelled drivers (run release-15). The minimum
delays are all 0.

.. table:: Port delays and slack inside the block at 943 ps, run release-15 (ps)

   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   Interface      Ports                           Delay  Setup    Setup    Setup    Hold   Hold   Hold
                                                         SS       TT       FF       SS     TT     FF
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   literal input  ``lit_data``, ``lit_valid``     613    124.9    174.0    203.4    37.1   18.5   10.9
                  ``lit_ready``                   613    204.5    233.2    248.3    74.7   53.9   40.4
   table load     ``tbl_data``, ``tbl_valid``     470    212.3    289.2    329.9    61.2   32.8   17.5
                  ``tbl_ready``                   470    259.0    318.1    351.5    144.2  100.2  74.6
   packed output  ``pk_tready``                   425    155.3    254.4    307.8    74.6   46.4   31.0
                  ``pk_tdata``, ``pk_tvalid``,    425    232.9    317.5    366.1    110.9  74.2   52.6
                  ``pk_tlast``
   ring           ``ring_si``, ``ring_shift``,    5,000  4,790.4  4,852.7  4,885.0  46.7   26.3   17.6
                  ``ring_update``
                  ``ring_so``                     5,000  4,777.5  4,845.7  4,883.1  149.1  97.1   67.4
   scan           ``scan_en``, ``scan_in[0:14]``  471.5  238.2    306.1    341.4    61.4   34.2   17.1
                  ``scan_out[0:14]``              471.5  204.7    287.8    333.7    138.6  89.4   59.3
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====

.. table:: Port delays and slack inside the block at 833 ps, run release-15 (ps)

   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   Interface      Ports                           Delay  Setup    Setup    Setup    Hold   Hold   Hold
                                                         SS       TT       FF       SS     TT     FF
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   literal input  ``lit_data``, ``lit_valid``     613    14.9     64.0     93.4     37.1   18.5   10.9
                  ``lit_ready``                   613    94.5     123.2    138.3    74.7   53.9   40.4
   table load     ``tbl_data``, ``tbl_valid``     470    102.3    179.2    219.9    61.2   32.8   17.5
                  ``tbl_ready``                   470    149.0    208.1    241.5    144.2  100.2  74.6
   packed output  ``pk_tready``                   425    45.3     144.4    197.8    74.6   46.4   31.0
                  ``pk_tdata``, ``pk_tvalid``,    425    122.9    207.5    256.1    110.9  74.2   52.6
                  ``pk_tlast``
   ring           ``ring_si``, ``ring_shift``,    5,000  4,790.4  4,852.7  4,885.0  46.7   26.3   17.6
                  ``ring_update``
                  ``ring_so``                     5,000  4,777.5  4,845.7  4,883.1  149.1  97.1   67.4
   scan           ``scan_en``, ``scan_in[0:14]``  416.5  183.2    251.1    286.4    61.4   34.2   17.1
                  ``scan_out[0:14]``              416.5  149.7    232.8    278.7    138.6  89.4   59.3
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====

The worst setup slack at a port is 124.9 ps at 943 ps and 14.9 ps at
833 ps, both on ``lit_data`` or ``lit_valid`` at SS. The worst hold slack
at a port is 10.9 ps at both grades, on ``lit_data`` or ``lit_valid`` at
FF.

.. end figures ports

In ``shift`` each port has 5 ns outside the block. ``rst_n`` and
``ring_rst_n`` are asynchronous, and the block bounds the path from each
pin to its first synchronizer stage by two periods of its clock (section
3.4).

The parent must meet the following.

- Port delays count from the mean clock arrival at the registers of the
  block, not from the ``clk`` pin. The registers at the other end of each
  port path must be clocked at that mean arrival, as section 3.2 states.
  The timing models hold the insertion delay inside their arcs, and the
  hand-off SDC names the register clock pin that the delays count from
  (section 11.1).
- An input must reach its pin no later than its input delay after that
  reference edge at SS, and must not change before the edge. The block
  adds the hold margin itself.
- The parent has the output delay of each output, before the next
  reference edge, to carry it to its register. An output may change from
  the reference edge on, so the parent's capture may need no hold time
  after that edge.
- Data inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and each
  output to drive 10 fF. A weaker driver or a heavier load must be timed
  with the timing models. Each data port is buffered inside the block.
- The literal input leaves only about 300 ps of the period inside the
  block at 943 ps and 192 ps at 833 ps, because the upstream selector
  launches late from across a channel, and the engine has no boundary
  register to spare. The west edge of the block must therefore face that
  selector.
- ``scan_en`` must be held at 0 in functional operation.

5. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized by two flip-flops in the domain of its clock. The logic behind
them uses synchronous reset, so the clock of a domain must run while its
reset is asserted. A reset pulse must be sampled low by at least one
rising edge of its clock, which a pulse held across two rising edges
ensures. The two resets are independent, and either can be asserted alone,
in mid-traffic and in any order. What each does at the ports, edge by edge,
is given in "Huffman Literal Packer: Interface", section 7, and the first
access after each reset in its sections 7.1 and 7.2. The points below need
the parent's attention.

- A core reset drops every page in flight, including a packet that is
  being sent, so ``pk_tvalid`` may fall without a transfer. The receiver
  of the packed output must be reset with the core, or must discard a
  packet that was cut short.
- A core reset returns the settings to disabled, and the packer then
  accepts no beat until a ring update enables it. The parent must send an
  enabling update after each core reset, even when the ring was not reset.
  A setting sent just before the reset can come back at ``r + 4``, so a
  parent that reloads the table after the reset offers its first word at
  ``r + 5`` or sends a disabling update first.
- A ring reset leaves the ports and settings of the core as they were, but
  an update that is in transfer when it arrives may be lost. The parent
  should repeat the last update after a ring reset.
- The code table survives both resets, but it is undefined from power-up
  until the first complete load.

No port accepts a transfer while the logic behind it is in reset. The
sequence from power-up is listed below for a single packer, with edges
named as in "Huffman Literal Packer: Interface", section 7. Rings of
several packers are chained from ``ring_so`` to the next ``ring_si``, and
take three bits for each packer.

.. table:: Start-up sequence

   ====  ======================================================================
   Step  Action
   ====  ======================================================================
   1     Run ``clk`` and ``ring_clk``, and assert ``rst_n`` and ``ring_rst_n``.
   2     Release both resets, in either order.
   3     Load the table as 256 words on ``tbl_data``. ``tbl_ready`` rises at
         core edge ``r + 4``, and the first word can be accepted at ``r + 5``.
   4     Shift the three ring bits in on ``ring_si``, ``enable`` first and
         ``table_select`` last, and then assert ``ring_update`` for one edge.
         The ring takes shifts and updates from ring edge ``r + 2``.
   5     The core takes the setting within 10 ring cycles and applies it once
         the load is complete. ``lit_ready`` then rises, and pages can be sent.
   ====  ======================================================================

6. Scan
=======

Full scan is inserted in the layout, with 16 chains. In shift mode
``scan_en`` is held at 1, both clocks run at 100 MHz, and each
``scan_in[k]`` shifts through chain ``k`` to ``scan_out[k]``. ``scan_en``
also holds the clock gates open through their test enable, and reaches the
flip-flops through a buffer tree. The chains of the ECO layout are listed
below, as the scan shift check of run release-15 traced them. It shifted
3,325 flip-flops through them.

.. table:: Scan chains

   ========================  ============  ======  =========
   Chains                    Clock         Length  Inverting
   ========================  ============  ======  =========
   0, 5, 10                  ``clk``       220     no
   1 to 4, 6 to 9, 11 to 14  ``clk``       221     yes
   15                        ``ring_clk``  13      yes
   ========================  ============  ======  =========

A chain that inverts delivers the complement of the bits shifted in. A
full load takes 221 shifts, or 2.21 us at 100 MHz. The first stages of the
four synchronizers (core reset, ring reset, request and acknowledge) and
the spare flip-flops are in no chain. No chain mixes the two clocks, and
each chain is ordered by clock leaf, so that neighbours in a chain mostly
share a leaf buffer.

Test mode is entered by holding ``scan_en`` at 1 and running both clocks at
the shift period. The project's scan shift simulation does so with both
resets released. No capture mode is constrained or signed off, and no test
patterns are handed off.

7. Power
========

7.1 Rails and feed points
-------------------------

The block has one supply rail, ``VDD``, and one ground rail, ``VSS``, at
0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The grid runs on M1 and M2
rails, M5 and M7 vertical straps and M6 horizontal straps, as given in
"Huffman Literal Packer: Design Plan", section 10. The abstract gives each
rail as 11 M7 straps at a pitch of 14.976 um, from y = 1.071 um to
113.949 um.

The block expects each rail at 24 feed points on alternate M7 straps, in a
regular array of six columns and four rows with a pitch of 29.952 um across
and 30 um up, centred on the core. Their die coordinates are those of
``power.sources`` in ``signoff/packer_eco_common.toml``, and section 7.2
lists them with their currents. The sign-off analysis takes each feed
point as an ideal source. A parent that joins the straps only at their ends
feeds the block from its edges, up to 56 um of M7 away from its middle, and
the drop figures of section 7.3 then do not hold. The parent must feed each
rail at these 24 points and count them as the sources of its own analysis.

7.2 Current at full rate
------------------------

The power is that of the sustained workload of the testbench, with each
codebook SRAM charged 1.5 mW and each page buffer 3 mW on top of its
Liberty power at 943 ps, as the specification states, and 1.70 mW and
3.40 mW at 833 ps, the specified power scaled to the faster rate. The
workload runs ``clk`` at the period of the grade. The current of each feed
point was found by adding up the currents of the grid branches that leave
it, in the current report of each drop analysis, and the 24 points of a
rail add up to the total power over the supply voltage within 1%.

.. begin figures supply

The current of each rail on the workload is listed below, with the range of
its feed points (run release-15: TT from the sign-off runs, SS and FF from
the drop runs).

.. table:: Supply current on the workload, run release-15

   ======  ======  ======  =====  =====  =========  =============  =============
   Grade   Corner  Supply  Power  Rail   Mean feed  VDD feeds      VSS feeds
                   (V)     (mW)   (mA)   (mA)       (mA)           (mA)
   ======  ======  ======  =====  =====  =========  =============  =============
   943 ps  SS      0.63    71.7   113.8  4.74       1.08 to 9.53   1.34 to 10.12
   943 ps  TT      0.70    73.1   104.5  4.35       0.98 to 8.72   1.23 to 9.21
   943 ps  FF      0.77    75.2   97.7   4.07       0.91 to 8.13   1.14 to 8.54
   833 ps  SS      0.63    80.9   128.4  5.35       1.22 to 10.75  1.51 to 11.43
   833 ps  TT      0.70    82.5   117.9  4.91       1.11 to 9.84   1.38 to 10.39
   833 ps  FF      0.77    84.9   110.3  4.59       1.03 to 9.18   1.29 to 9.64
   ======  ======  ======  =====  =====  =========  =============  =============

.. end figures supply

The codebook SRAMs stand in the west 100 um of the core, so the feed
points of the two middle rows in the three western columns carry the
largest currents.

.. begin figures feeds

The current of each feed point is listed below, for VDD and then for VSS,
at the positions of section 7.1 in die coordinates (run release-15).

.. table:: VDD feed current, run release-15 (mA)

   =======  =======  ======  ======  ======  ======  ======  ======
   x (um)   y (um)   943 ps  943 ps  943 ps  833 ps  833 ps  833 ps
                     SS      TT      FF      SS      TT      FF
   =======  =======  ======  ======  ======  ======  ======  ======
   15.120   12.510   3.95    3.59    3.32    4.46    4.05    3.74
   15.120   42.510   9.42    8.56    7.88    10.63   9.66    8.90
   15.120   72.510   9.35    8.49    7.82    10.56   9.58    8.82
   15.120   102.510  4.00    3.66    3.40    4.52    4.13    3.84
   45.072   12.510   4.36    4.01    3.75    4.93    4.52    4.23
   45.072   42.510   9.53    8.72    8.13    10.75   9.84    9.18
   45.072   72.510   9.17    8.36    7.74    10.35   9.43    8.73
   45.072   102.510  4.43    4.03    3.72    5.00    4.55    4.20
   75.024   12.510   3.97    3.69    3.52    4.47    4.17    3.98
   75.024   42.510   8.99    8.27    7.75    10.15   9.34    8.75
   75.024   72.510   8.74    8.02    7.50    9.86    9.05    8.47
   75.024   102.510  3.88    3.55    3.31    4.38    4.01    3.74
   104.976  12.510   2.58    2.42    2.32    2.91    2.73    2.62
   104.976  42.510   4.77    4.46    4.27    5.39    5.04    4.82
   104.976  72.510   4.90    4.60    4.46    5.53    5.19    5.03
   104.976  102.510  2.77    2.61    2.54    3.13    2.95    2.87
   134.928  12.510   1.73    1.59    1.49    1.96    1.80    1.68
   134.928  42.510   4.52    4.14    3.85    5.11    4.67    4.34
   134.928  72.510   4.51    4.12    3.83    5.09    4.66    4.33
   134.928  102.510  1.72    1.59    1.50    1.95    1.80    1.69
   164.880  12.510   1.17    1.08    1.03    1.31    1.22    1.16
   164.880  42.510   2.20    2.03    1.92    2.48    2.29    2.17
   164.880  72.510   2.05    1.87    1.73    2.32    2.11    1.96
   164.880  102.510  1.08    0.98    0.91    1.22    1.11    1.03
   =======  =======  ======  ======  ======  ======  ======  ======

.. table:: VSS feed current, run release-15 (mA)

   =======  =======  ======  ======  ======  ======  ======  ======
   x (um)   y (um)   943 ps  943 ps  943 ps  833 ps  833 ps  833 ps
                     SS      TT      FF      SS      TT      FF
   =======  =======  ======  ======  ======  ======  ======  ======
   7.632    12.510   2.67    2.43    2.25    3.01    2.74    2.54
   7.632    42.510   7.63    6.93    6.39    8.61    7.83    7.21
   7.632    72.510   7.70    6.99    6.44    8.69    7.89    7.27
   7.632    102.510  2.69    2.47    2.30    3.04    2.79    2.60
   37.584   12.510   3.63    3.33    3.12    4.10    3.76    3.52
   37.584   42.510   10.09   9.20    8.54    11.39   10.39   9.64
   37.584   72.510   10.12   9.21    8.50    11.43   10.39   9.59
   37.584   102.510  3.44    3.13    2.90    3.88    3.54    3.27
   67.536   12.510   3.69    3.44    3.29    4.16    3.88    3.71
   67.536   42.510   9.80    8.99    8.40    11.06   10.15   9.48
   67.536   72.510   9.82    8.98    8.35    11.09   10.14   9.42
   67.536   102.510  3.35    3.07    2.87    3.79    3.47    3.23
   97.488   12.510   2.86    2.70    2.61    3.23    3.05    2.95
   97.488   42.510   5.66    5.27    5.02    6.39    5.95    5.67
   97.488   72.510   5.79    5.40    5.17    6.54    6.09    5.83
   97.488   102.510  2.77    2.60    2.51    3.12    2.93    2.83
   127.440  12.510   1.74    1.61    1.53    1.97    1.82    1.72
   127.440  42.510   4.95    4.55    4.26    5.59    5.14    4.81
   127.440  72.510   4.98    4.57    4.29    5.62    5.17    4.84
   127.440  102.510  1.79    1.67    1.59    2.02    1.88    1.79
   157.392  12.510   1.43    1.32    1.25    1.61    1.49    1.42
   157.392  42.510   2.97    2.73    2.56    3.35    3.08    2.89
   157.392  72.510   2.87    2.62    2.43    3.24    2.96    2.74
   157.392  102.510  1.34    1.23    1.14    1.51    1.38    1.29
   =======  =======  ======  ======  ======  ======  ======  ======

The largest feed current is 11.43 mA (VSS at 37.584, 72.510 um, 833 ps,
SS), and the smallest 0.91 mA (VDD at 164.880, 102.510 um, 943 ps, FF).

.. end figures feeds

7.3 Static drop
---------------

The limit is 3% of the supply on each rail, and in a hierarchy the drops of
the levels add. The drop inside the block, from its feed points to the
worst cell or SRAM pin, is therefore shared with the parent, whose own drop
from the chip supply to the feed points must fit in what the block leaves.

.. begin figures drop

The static drop inside the block and the share that it leaves to the parent
are listed below (run release-15: TT from the sign-off runs, SS and FF from
the drop runs).

.. table:: Static drop and the share left to the parent, run release-15

   ======  ======  =====  ===============  ===============  ===============  ===============
   Grade   Corner  Limit  Block, VDD       Block, VSS       Parent, VDD      Parent, VSS
                   (mV)
   ======  ======  =====  ===============  ===============  ===============  ===============
   943 ps  SS      18.9   15.42 mV, 2.45%  12.58 mV, 2.00%  3.48 mV, 0.55%   6.32 mV, 1.00%
   943 ps  TT      21.0   13.96 mV, 2.00%  11.81 mV, 1.69%  7.03 mV, 1.00%   9.19 mV, 1.31%
   943 ps  FF      23.1   12.80 mV, 1.66%  11.35 mV, 1.47%  10.30 mV, 1.34%  11.75 mV, 1.53%
   833 ps  SS      18.9   17.41 mV, 2.76%  14.20 mV, 2.25%  1.49 mV, 0.24%   4.70 mV, 0.75%
   833 ps  TT      21.0   15.76 mV, 2.25%  13.33 mV, 1.90%  5.24 mV, 0.75%   7.67 mV, 1.10%
   833 ps  FF      23.1   14.45 mV, 1.88%  12.82 mV, 1.66%  8.65 mV, 1.12%   10.28 mV, 1.34%
   ======  ======  =====  ===============  ===============  ===============  ===============

The parent's share of a rail is the limit less the block's worst drop on
that rail, as the drop check of the run judged it from the ideal feed
points to the worst cell or SRAM pin, both taken as a percentage of the
corner's supply. The smallest share is that of VDD at 833 ps and SS: 3% of
630 mV is 18.90 mV, the block's worst drop is 17.41 mV (2.76%, at
``gen_lane[0].u_lane.u_sram.u_ram``), and 1.49 mV (0.24% of VDD) remain.
That is the parent's budget for its own drop from the chip supply to the
feed points at that corner.

.. end figures drop

Where the parent lands its supply above M7 on the block's feed points, as
both test tiles do, the parent's own grid does not stand under the block,
and the drops of the two levels add below the feed points only through the
joins to the block's strap ends ("Huffman Literal Packer: Design Plan",
sections 14.8 and 16.8). Both test tiles hold every join with a feed point
of their own, so that no level's drop adds to another's there, and give
each level 2.8% of the 3% and the supply above M7 the other 0.2%, which
the block's figures above leave at every corner. A parent that leaves a
join without a feed point must solve both grids at once: adding the other
level's drop next to the joins gave at most 2.86% in the packer tile (run
tile-13), but that sum does not bound the drop.

The drop is static, and no dynamic drop was analysed. The SRAM share of the
current rests on typical models and the specified power, so these figures
are estimates.

8. Routing
==========

The block uses M1 to M7 alone, with signal wires on M2 to M7 and the grid
on M1, M2 and M5 to M7. No shape lies on M8, M9 or their vias, and the
parent is built on the same reduced stack. The abstract obstructs M1 to M7
over the whole outline but on M7 over the supply straps, so the parent can
route nothing across the block, and it must keep its cells and wires
outside the outline. Its wires reach the signal pins from outside the
edge, on M4 at the west and east edges and on M5 at the north and south
edges. Its supply connects to the M7 straps that the abstract gives as the
supply pins of the block, at the feed points of section 7.1. Each strap
ends 1.071 um inside the outline, at the top and the bottom. The abstract
leaves M7 open over the strip between each strap's end and the outline,
44 strips of the strap's width, and keeps 0.072 um (the M7 spacing of a
wide wire) clear of each strap along its length, where the GDS has no
shape. A parent strap of the same width and place may be drawn across a
strip to meet the strap's end, which is how the parent joins its grid to
the block's in metal. No other wire may enter the outline. The placement blockages and SRAM halos of the
block lie inside the outline and need nothing from the parent.

9. SRAMs
========

The block holds the kit's generated SRAMs, listed below. They block M1 to
M4 and have their pins on M4 along one edge.

.. table:: SRAMs

   =============  =====================  =====  =============  ===================================
   Use            Master                 Count  Size (um)      Instances
   =============  =====================  =====  =============  ===================================
   codebook copy  ``fakeram7_256x32``    12     8.36 x 42.00   ``gen_lane[k].u_lane.u_sram.u_ram``
   page buffer    ``fakeram_256x128``    2      16.72 x 84.00  ``u_buffer0.u_sram.u_ram``,
                                                               ``u_buffer1.u_sram.u_ram``
   =============  =====================  =====  =============  ===================================

The kit has no layout of these SRAMs, so the GDS holds each as an empty
cell named by its master, and the layout checks took them as black boxes
at their LEF pins. The parent must supply their layout when it merges the
chip GDS.

Their Liberty views are typical only, and each corner used the same file.
The sign-off therefore derated the SRAM cells by 10% (0.90 early, 1.10
late) in place of the 5% of the standard cells, which puts the typical
read of 218 ps at 240 ps. The paths that touch an SRAM, the Liberty models
of the block on those paths, the SRAM power and the drop are therefore
estimates. With corner models of the real SRAMs, the parent must time the
block again from its netlist, parasitics and constraints.

10. Rebuilding the views and these notes
========================================

The views of the ECO layout are rebuilt from a clean checkout and the
installed tools, as run release-15 rebuilt them from commit 7a0fddb.
The make targets are listed below, and
each builds what it needs first.

.. table:: Targets

   =====================  ===============================================================
   Target                 Result
   =====================  ===============================================================
   ``stack``              the reduced technology LEF, derived from the kit by removing
                          M8, M9 and their vias
   ``final``              the routed layout of the frozen base (``build/flow/14_final.def``)
                          and its GDS
   ``eco-source``         the copy of the sources with the patches of ``eco/`` applied
   ``eco-final``          the ECO layout (``build/eco/flow/14_final.def``)
   ``eco-views``          its GDS and the other views under ``build/eco/flow/views/``
   ``eco-views-commit``   its LEF, Liberty and SDC files copied into ``views/eco/``
   ``eco-check-views``    the view check of section 11.4 on the views of the ECO layout
   ``signoff``            the views, then the sign-off runs of the base and the ECO at
                          both grades with their drop runs at SS and FF, and the
                          project's own checks on the final netlists, DEF and GDS files
   ``integration-notes``  the marked figures of these notes, rewritten from the sign-off
                          and drop runs of the ECO in ``build/signoff``, and those of
                          the derivative (section 13.14)
   =====================  ===============================================================

``make -j 4 integration-notes`` loads each timing session of both ECO
grades twice, as signed off and without the modelled drivers, reads the
current report and the drop of every rail, and rewrites the sections that
these notes mark as figures. It checks that every run judged the same
final DEF, that both sign-off runs passed at the release bars, and that the
sessions as signed off give the runs' own register arrival within 0.1 ps.
It names the run from ``INTEGRATION_RUN`` (``release-15``), which must be
changed with the runs in ``build/signoff``. It takes about two minutes with
four jobs. ``make integration-notes-bad`` shows it stopping on damaged
copies of its figures, of these notes, of a run's report and of the
constraints.

The views are written from the routed layout as follows.

- The GDS merges the routed DEF with the kit's cell layouts, and the SRAMs
  stay empty cells.
- The abstract obstructs M1 to M7 over the outline and keeps the signal
  pins and the M7 supply straps. ``flow/views_lef.py`` then opens the M7
  obstruction over the join strips and the straps' clearance (section 8),
  after checking in the GDS that no M7 or V6 shape lies there, and stops
  without writing the abstract otherwise.
- Each Liberty model is written from the routed database and its extracted
  parasitics, at one corner in each session. Its arcs count from the
  ``clk`` and ``ring_clk`` pins, so they hold the insertion delay.
- The gate netlist is that of the routed layout, with the scan chains. The
  SPEF is one extraction, because the kit has one set of RC rules for all
  corners.
- Each SDC holds the constraints of its mode from ``constraints/`` as plain
  commands with their values written out. The port delays count from the
  clock pin of one named register, moved by its distance from the mean
  clock arrival at SS, TT and FF (section 11.1), so the file reads alone.

The sign-off runs of the ECO hold the committed LEF, Liberty and SDC files
under ``views/eco/`` equal to those that ``make eco-views`` rebuilds.

11. Constraints and timing models
=================================

The hand-off SDC and timing models are described below, with the check
that the project holds the views to.

11.1 Constraints
----------------

The hand-off SDC of each mode is written from the mode's own SDC in
``constraints/``, with every variable, loop and product resolved and every
comment kept. It sources nothing, so a timer reads it with the netlist and
the SPEF alone.

The block's own SDC counts each port budget from the clock pin of the
register nearest the mean clock arrival, which the sign-off command's own
Tcl finds in each timing session, one corner at a time. That register can
differ between SS, TT and FF. The hand-off SDC therefore names the register
whose distance from each corner's choice varies least over the corners, and
moves each port delay by the middle of that distance: by the late distance
in maximum delays and by the early one in minimum delays, earlier at inputs
and later at outputs, because the timer takes the reference's late arrival
for maximum delays and its early arrival for minimum ones. The comment
above the port delays names the register and both distances.

.. begin figures reference

On the ECO layout the register is
``u_crossbar.gen_shift[6].shifted[4]$_DFF_P_``, whose clock arrives 3.10 ps
(early) and 2.96 ps (late) after each corner's choice, within 0.65 ps, so
the literal input's 613 ps reads as 610.04 ps for inputs and 615.96 ps for
``lit_ready``. The port delays of ``ring_clk`` count from
``u_ring.pending[2]$_DFFE_PP_``, which is each corner's choice. The
hand-off SDC of both grades names the same registers with the same
distances (run release-15).

.. end figures reference

The SDC is in ps and fF, and says so with ``set_units``. The kit's cell
libraries use the same units, and the SRAM libraries use ns and pF, so a
cell library must be read first.

11.2 Timing models
------------------

Each timing model is written in a session that holds its corner alone,
because with several corners loaded the fast model took the slow
clock-to-output. The session reads the hand-off parasitics and the
functional SDC without its ``set_driving_cell`` lines, so that the driver
of the clock port is not counted into every arc.

The macro entry of a hardened block takes one timing model per corner, and
the parent times both of its modes with it. The functional model therefore
also carries the scan shift arcs (``scan_en``, ``scan_in`` and
``scan_out``), so that a parent can time shift mode at 100 MHz from the
same model. It is written with ``scan_en`` left free, which adds only the
arcs of ``scan_en``, since ``scan_in`` and ``scan_out`` pass the same cells
in either mode. A parent holds ``scan_en`` by case analysis in each mode,
which also holds those arcs.

The model carries the block's own derates of 0.95 and 1.05 on every arc.
The model writer derates the setup and hold arcs as the SDC asks, but
leaves the clock-to-output arcs at their underated delays, so the generator
scales those by the same derates, the early arc by 0.95 and the late one
by 1.05. A parent must therefore derate the block's instance by 1.00. Each
setup and hold check also carries a guard of 2.5 ps, because a lumped pin
cannot hold what the parent's driver does to the slew on the block's own
wire behind it, which left checks up to 1.94 ps optimistic against flat
timing at the tile (section 12). The treatment of each kind of port is
listed below.

.. table:: Arcs of the timing models

   ================================  ============================================================
   Ports                             Arcs
   ================================  ============================================================
   ``clk``, ``ring_clk``             clock pins, with minimum period and pulse width
   data inputs of either clock       setup and hold to the rising edge of their clock
   ``rst_n``, ``ring_rst_n``         setup to their own clock only, because their hold is a
                                     false path
   ``scan_in``                       setup and hold, to ``ring_clk`` for bit 15 and to ``clk``
                                     for the others
   ``scan_en``                       setup and hold to ``clk`` and ``ring_clk``, for scan shift
   every output, ``scan_out`` too    two clock-to-output arcs, the one with an ``sdf_cond``
                                     holding the early times
   ================================  ============================================================

The models leave out the exceptions that have ``-to`` or ``-through``, so
the crossing bounds and the hold false paths between the two clocks are not
in them. Those paths lie inside the block (section 3.4).

11.3 Timing the block flat
--------------------------

OpenSTA gave the sign-off run's worst slacks from the hand-off netlist,
SPEF and SDC within 0.08 ps at both grades, in both modes at SS, TT and FF,
on the layout of release 1.1 (run views-04). That comparison was not
repeated on the ECO layout for these notes. ``make views-timing`` repeats
it at every mode and corner on the views of its layout folder.

The kit's clock gate cells carry a condition on their clock arc that
OpenSTA does not reduce to true while ``scan_en`` is held at 1. In shift
mode it then stops the clock at every gate and leaves the registers behind
them untimed. Such runs must read copies of the sequential libraries
without that condition, as ``make views`` makes them in the ``liberty``
folder beside the views.

11.4 View check
---------------

``make eco-check-views`` checks the views of the ECO layout in
``build/eco/flow/views``, and ``make check-views-bad`` shows the check
failing on small generated views, each with one fault. The rules are
listed below.

.. table:: View check

   ===============  ============================================================================
   View             Rule
   ===============  ============================================================================
   LEF              size 172.53 um by 115.02 um, every port of the RTL as a pin of its direction,
                    every shape of a pin on the pin's edge, no shape above M7 or on a layer
                    that the kit does not define, no M7 obstruction over a join strip, and
                    the M7 obstruction, the straps and their clearance covering the outline
   each Liberty     every port of the RTL as a pin of its direction, and the arcs of section 11.2
   SS Liberty       for each input with a port budget, the largest setup value of its tables
                    plus the budget at most the period of its clock (943 ps and 833 ps,
                    each in a run of its own, or 10 ns)
   ===============  ============================================================================

A view that cannot be read, or a line of it that the check does not
understand, fails the check.

12. The packer tile
===================

12.1 What the tile reads
------------------------

The packer tile (section 14 of "Huffman Literal Packer: Design Plan") holds
the block as a parent does. It reads the abstract and the timing models of
``views/eco``, the GDS of the ECO layout as make builds it, and the report
of the ECO's sign-off run of its own grade, which the sign-off command's
levels check requires to have passed on the same GDS and RTL. Its clock
tree reads the block's mean register arrival of section 3.2. The project's
comparison of the model with flat timing reads the block's final netlist
and parasitics from the same run, with the block's own derates and the
crossing and reset bounds of its hand-off SDC.

12.2 What the tile found in the views
-------------------------------------

The tile found the faults below in the views of release 1.2. Each was
mended in the view's generator, and the committed views were renewed with
``make views-commit eco-views-commit``. The block's layout, GDS and RTL did
not change.

.. table:: Faults found by the tile

   ======================================  ==========================================  ==========================================
   Fault                                   Seen at the tile                            Change
   ======================================  ==========================================  ==========================================
   the abstract obstructed M7 over the     22 M7 shorts, each along a strap, once the  the strips between strap ends and outline
   whole outline, the supply straps too    tile's straps met the strap ends            are open, and the obstruction keeps
                                                                                       0.072 um from each strap, where the GDS
                                                                                       has no shape (section 8)
   clock-to-output arcs underated          every block output 7 to 19 ps optimistic    scaled by the block's own derates
                                           against flat timing                         (section 11.2)
   lumped pins                             setup and hold checks up to 1.94 ps         a guard of 2.5 ps on every check
                                           optimistic against flat timing              (section 11.2)
   no ``scan_en`` arcs                     scan shift at the tile untimed at the       the model is written with ``scan_en``
                                           block's scan enable                         free (section 11.2)
   insertion delay counted from the port   a tree balanced to it feeds the block's     counted from the block's clock pin
   with the modelled driver (release 1.1   pin 24.7 ps too early at SS                 (section 3.2)
   notes)
   ======================================  ==========================================  ==========================================

The tile's power counts the block with the power of the block's own run
of the grade, its SRAMs included, and passes at both grades (74.19 mW at
943 ps and 83.74 mW at 833 ps). The sign-off command does not run the
drop at the tile, because it takes no feed point on the block's supply
pins (seen again with its version 1.6d). Fed at the tile's own points
alone, it gives 32.3% at 943 ps and 36.5% at 833 ps at the block, whose
straps are then fed only at their ends. A parent must keep the block's 24
feed points of each rail as sources. The tile's own grid and the block's
own drop are each held by the project's check to the share of 2.8%, with a
feed point of the tile on every join so that neither adds to the other
(plan section 14.8): the worst is the block's 2.76% on VDD at 833 ps and
SS, and 0.2% is kept for the supply above M7 (run tile-14). The command takes
a feed point only on a wire of the parent's own net: with the tile's M7
drawn onto the block's M7 supply pins in a trial copy of its DEF, it took
the block's points, but set the block's whole power at one node in its
middle and gave 11.57% at 943 ps and 13.06% at 833 ps (runs tile-11 and
tile-12). A parent whose drop solver does the same judges its own grid and
the block's own drop apart, and holds the joins with feed points, as this
tile does.

12.3 Figures
------------

The tile's own figures are listed below, from its sign-off runs of release
1.3 and, for the clock tree, from the tree stage of its layout (run
release-08).

.. table:: The tile on the block's views

   ========================================  =========================  =========================
   Figure                                    943 ps                     833 ps
   ========================================  =========================  =========================
   setup at SS, worst                        +115.1 ps                  +60.1 ps
   hold at FF, worst                         +15.4 ps                   +15.4 ps
   block's pin clock at SS, tree stage       130.8 ps, 3 delay buffers  the same
   tile's registers at SS, tree stage        315.7 ps (mean)            the same
   model against flat, most optimistic       +0.81 ps (``pk_tvalid``)   +0.81 ps (``pk_tvalid``)
   model against flat, most pessimistic      3.83 ps (scan, shift)      3.83 ps (scan, shift)
   flat skew, tile less block                -60.8 to +32.7 ps          -60.8 to +32.7 ps
   drop of the tile's own grid, worst        0.50% (VSS, FF)            0.57% (VSS, FF)
   scan chains shifted through the block     16, 3,854 flops            the same layout
   ========================================  =========================  =========================

The model stands within 1 ps on the optimistic side of flat timing at
every group of pins, corner, mode and grade, and within 3.9 ps on the
pessimistic side, of which 2.5 ps is its guard. A parent that times the
block by the model therefore needs no margin of its own for the model, and
loses under 4 ps to it.

13. The eight-lane derivative
=============================

13.1 Block
----------

``huffman_packer_l8`` is the packer with eight lanes, for a lower-cost
engine. It is a layout of its own, built from a copy of the ECO's sources
with the derivative's patches applied ("Huffman Literal Packer: Design
Plan", section 15), and its function is that of the ECO layout. Its top
module, the macro of its abstract, the cell of each timing model, the top
cell of its GDS and the design of its netlist and SPEF are all named
``huffman_packer_l8``, and every module below the top takes the suffix
``_l8``, so that a parent can hold the packer and the derivative side by
side, as RTL or as views. The ports keep the packer's names and edges,
with a 64-bit ``lit_data``, and ``LANES`` is 8 by default in the copy. It
holds 10 SRAMs and is signed off at one grade, 1.06 GHz (943 ps,
``signoff/huffman_packer_l8.toml``), with the packer's port delays,
uncertainty, OCV, ring and shift clocks and drop limit. Sections 1 to 11
hold for the derivative except where this section says otherwise.

These notes describe release 1.8 of the derivative. Its layout keeps the
footprint of release 1.4, and its logic is placed and routed again by a
flow that closes at the derivative's own grade (section 13.4), with its
spare cells placed again (section 13.13). Release 1.8 laid it out anew
with the port clear of the core reset, and its abstract is that of
release 1.5. The name, the footprint and the
flow are planned in "Huffman Literal Packer: Design Plan", sections 15.9
to 15.11.

.. begin figures l8-sources

The derivative's layout has a die of 152.28 um by 101.52 um and a core of
149.04 um by 99.36 um. The figures of sections 13.5, 13.7, 13.11, 13.12 and
13.14 are from run release-15: the sign-off run ``huffman_packer_l8``
(943 ps), SIGNOFF PASS at the release bars, and its runs of the drop check
alone at SS and FF. Every one of them judged the same layout, whose final
DEF has the SHA-256 checksum 589555a48528f24f. ``make integration-notes``
writes them into these notes from those runs (section 13.14).

.. end figures l8-sources

What a parent sees differently at eight lanes is listed below.

.. table:: The derivative against the packer of release 1.2

   ===========================  =======================  =================================
   Item                         Packer                   Derivative
   ===========================  =======================  =================================
   name of the block            ``huffman_packer``       ``huffman_packer_l8``, and
                                                         ``_l8`` on every module below it
   ``lit_data``                 96 bits                  64 bits, lane ``k`` is
                                                         ``lit_data[8k+7:8k]``
   beats and cycles a page      342                      512
   ``lit_ready`` inside a page  low for one cycle after  high from the first beat to the
                                a beat that completes    last
                                both accumulator halves
   grades                       943 ps and 833 ps        943 ps
   die                          172.53 um x 115.02 um    152.28 um x 101.52 um
   codebook SRAMs               12                       8
   feed points a rail           24, centred on the core  20, on the west set of straps
   ===========================  =======================  =================================

A parent that placed release 1.4 of the derivative keeps its floorplan,
its wiring to the pins and its supply joins, but must read the block
again under its new name. What changes and what does not is listed below.

.. table:: Release 1.5 against release 1.4 of the derivative

   ====================================  ==========================================  =====================================
   Item                                  Release 1.5                                 Parent's action
   ====================================  ==========================================  =====================================
   module of the instance, LEF macro,    ``huffman_packer_l8``, was                  rename the instance's cell in the
   Liberty cell, GDS top cell, SPEF      ``huffman_packer``                          netlist, floorplan and GDS merge
   design
   modules below the top                 each with the suffix ``_l8``                rename any that the parent's own
                                                                                     files name
   view files                            named ``huffman_packer_l8`` (section        read the new files, and drop those
                                         13.2)                                       of release 1.4
   timing models                         written again from the new layout           read again
   hand-off SDC                          new reference registers and distances       read again
                                         (section 13.7)
   insertion delay and SRAM clock lead   new figures (section 13.5)                  balance the parent's tree again
   port slack inside the block           new figures (section 13.7)                  none, the port budgets are unchanged
   feed currents and drop share          new figures (sections 13.11 and 13.12)      check the parent's own drop again
   spare cells                           placed again (section 13.13)                none
   die, pin names, layers and positions  unchanged                                   none
   SRAM positions and orientations, and  unchanged                                   none
   the keep-outs around them
   supply straps, their join strips and  unchanged                                   none
   the 20 feed points of each rail
   ====================================  ==========================================  =====================================

The unchanged items are held by a check of the project's own.
``make l8-check-footprint`` compares the final DEF of each new layout, and
the feed points that its grid stage lists, with a reference written from
the layout of release 1.4 (run release-10) and committed as
``doc/layout/l8_footprint.tsv``. It fails on another die, or on a pin,
supply strap, SRAM or feed point that has moved or changed, and
``make l8-check-footprint-bad`` shows it failing on a pin moved by one M4
track and on a feed point moved by one M7 track.

13.2 Views
----------

The views of the derivative are written by the generators of the packer's
views (sections 10 and 11) from the derivative's layout, at its one grade.
They are listed below. The small views are committed under ``views/l8/``,
and the others are built.

.. table:: Hand-off views of the derivative

   ==========================  ================================================  =========
   View                        File                                              Kept
   ==========================  ================================================  =========
   layout (GDS)                ``build/l8/flow/huffman_packer_l8.gds``           built
   abstract (LEF)              ``views/l8/huffman_packer_l8.lef``                committed
   timing model, SS (Liberty)  ``views/l8/huffman_packer_l8_ss.lib``             committed
   timing model, TT (Liberty)  ``views/l8/huffman_packer_l8_tt.lib``             committed
   timing model, FF (Liberty)  ``views/l8/huffman_packer_l8_ff.lib``             committed
   constraints at 943 ps       ``views/l8/func.sdc``, ``views/l8/shift.sdc``     committed
   gate netlist                ``build/l8/flow/views/huffman_packer_l8.v``       built
   parasitics (SPEF)           ``build/l8/flow/views/huffman_packer_l8.spef``    built
   reduced metal stack         ``flow/stack.tcl``, which writes                  committed
                               ``build/stack/asap7_tech_m7.lef``
   ==========================  ================================================  =========

``make l8-views`` builds them in ``build/l8/flow/views``, and ``make
l8-views-commit`` copies the LEF, Liberty and SDC files into ``views/l8/``.
The files of release 1.4, named ``huffman_packer``, are no longer
committed. The Liberty models and the SDC carry the treatment of sections
11.1 and 11.2 unchanged.

13.3 Pins
---------

The pins are those of release 1.4, which the footprint check holds
(section 13.1).

.. begin figures l8-pins

The pin groups keep the edges, layers and order of section 2, with 64
literal pins in place of 96. They are listed below with the span of their
centres in die coordinates, as the final DEF of the layout that run
release-15 judged places them. Each signal pin is a shape of 0.024 um by
0.084 um at the die edge.

.. table:: Pin groups of the derivative

   =====  =====  ==============  ====================  ===================================
   Edge   Layer  Order           Span of centres (um)  Pins, in order
   =====  =====  ==============  ====================  ===================================
   west   M4     north to south  y = 96.540 to 36.444  ``lit_data[0:63]``, ``lit_valid``,
                                                       ``lit_ready``
   west   M4     north to south  y = 35.484 to 5.004   ``tbl_data[0:31]``, ``tbl_valid``,
                                                       ``tbl_ready``
   east   M4     north to south  y = 96.540 to 5.004   ``pk_tdata[0:127]``, ``pk_tvalid``,
                                                       ``pk_tlast``, ``pk_tready``
   north  M5     west to east    x = 3.564 to 148.716  ``scan_in[k]`` and ``scan_out[k]``
                                                       of chains 0 to 7, ``clk``,
                                                       ``rst_n``, ``scan_en``, chains 8 to
                                                       14, chain 15
   south  M5     west to east    x = 72.108 to 78.828  ``ring_clk``, ``ring_rst_n``,
                                                       ``ring_si``, ``ring_shift``,
                                                       ``ring_update``, ``ring_so``
   =====  =====  ==============  ====================  ===================================

The west pins stand about 0.92 um apart and the east pins about 0.70 um
apart. ``clk`` lies at x = 72.108 um, ``rst_n`` at x = 76.140 um and
``scan_en`` at x = 80.172 um on the north edge, and ``ring_clk`` at
x = 72.108 um on the south edge.

.. end figures l8-pins

13.4 Clocks
-----------

The clocks are those of section 3.1 at the one grade, as listed below.

.. table:: Clocks of the derivative

   ============  ===============  ================  =========================
   Clock         ``func`` period  ``shift`` period  Uncertainty
   ============  ===============  ================  =========================
   ``clk``       943 ps           10 ns             28 ps setup, 8 ps hold
   ``ring_clk``  10 ns            10 ns             28 ps setup, 8 ps hold
   ============  ===============  ================  =========================

The sign-off run reads the packer's constraints (``constraints/func.sdc``
and ``constraints/shift.sdc``), and the hand-off SDC holds the same
crossing and reset bounds at 943 ps. A parent therefore declares what
section 3.4 states, and nothing between ``clk`` and ``ring_clk`` for the
block.

The derivative's own flow closes at the same grade. Synthesis and every
layout stage, the final repair on the routed database included, read
copies of those constraints (``build/l8/constraints/func.sdc`` and
``shift.sdc``) in which the setup uncertainty of ``clk`` carries a guard of
19 ps, 2% of the period, on top of its 28 ps. Sign-off and the views read
the plain constraints, so the guard remains as setup slack, room for a
later change of function at this grade, and no view that a parent reads
carries it. Release 1.4 was laid
out at the packer's 1.2 GHz constraints instead, so its logic was sized
for a period 110 ps shorter than the one it is signed off at.
``make l8-check-stage-clocks`` reads the clocks that synthesis and each
layout stage report in each mode, and fails on a stage that timed ``clk``
at another period or without the guard.

13.5 Insertion delay and SRAM clocks
------------------------------------

The insertion delay is counted as in section 3.2, from an ideal edge at
the block's clock pin without the modelled driver, on the final layout of
the derivative's sign-off run.

.. begin figures l8-insertion

The clock insertion delay at each corner is listed below (run release-15).

.. table:: Clock insertion delay at the registers, run release-15 (ps)

   ======  ======  =======  =======  =======  ============  ============  ============
   Grade   Corner  ``clk``  ``clk``  ``clk``  ``ring_clk``  ``ring_clk``  ``ring_clk``
                   mean     min      max      mean          min           max
   ======  ======  =======  =======  =======  ============  ============  ============
   943 ps  SS      161.0    139.4    175.5    22.8          22.6          23.0
   943 ps  TT      121.2    106.4    133.6    17.6          17.4          17.9
   943 ps  FF      99.6     88.1     111.0    14.8          14.6          15.1
   ======  ======  =======  =======  =======  ============  ============  ============

The ``clk`` figures cover 2,295 registers, of which 21 are spare
flip-flops, and the ``ring_clk`` figures 15. With the modelled driver, as
the sign-off run counts them, the means at SS are 185.5 ps for ``clk`` and
33.3 ps for ``ring_clk``, 24.5 ps and 10.6 ps more, and they equal the
sign-off run's own figures within 0.1 ps at every corner. The spread of
``clk`` at SS is 36.0 ps.

.. end figures l8-insertion

The parent balances its tree against these means, as section 3.2 states.
They are lower than the packer's, because the derivative's clock tree is
built on a smaller core. A parent that holds both blocks must balance each
against its own figures, and a parent of release 1.4 must take these
figures in place of that release's, because the clock tree was built
again.

Each SRAM clock pin has a separate buffer on the root net of the ``clk``
tree, as in the packer, so the SRAMs are clocked ahead of the registers. A
parent needs no action for it.

.. begin figures l8-sram

How early the 10 SRAMs are clocked is listed below, read in the sessions of
section 13.5 and counted the same way (run release-15).

.. table:: SRAM clock arrival, run release-15 (ps)

   ======  ======  ==============  =================  =========
   Grade   Corner  Arrival         Ahead of the mean  Mean lead
                                   register arrival
   ======  ======  ==============  =================  =========
   943 ps  SS      107.9 to 122.5  38.5 to 53.1       46.4
   943 ps  TT      82.1 to 97.0    24.2 to 39.2       32.3
   943 ps  FF      68.1 to 82.8    16.7 to 31.5       24.7
   ======  ======  ==============  =================  =========

.. end figures l8-sram

13.6 Literal input and throughput
---------------------------------

``lit_data`` is 64 bits wide, and lane ``k`` is ``lit_data[8k+7:8k]``. A
4 KB page is 512 beats, and its last beat has all eight lanes valid. A beat
carries at most ``11 x 8 = 88`` bits of codes, which never exceeds 128, so
no beat completes both halves of the accumulator. The derivative's copy of
the RTL therefore does not build the skid queue, the busy cycle or the
ready gap of the literal input, and ``lit_ready`` stays high inside a page
from its first beat to its last, unless the core is reset (section 5). The
input never stalls inside a page, and with ``lit_valid`` and ``pk_tready``
held at 1 and the packer enabled, a page is accepted every 512 cycles
(``bench_page_cycles`` of the sign-off run). A stalled output still holds
the input at a page boundary, as "Huffman Literal Packer: Interface",
section 3.3 states. The codes of a beat reach the accumulator 6 cycles
after it is accepted.

An upstream stage that was built for the packer's one-cycle gap needs no
change, because the gap never occurs.

13.7 Port budgets
-----------------

The port delays are those of section 4, and the parent must meet the rules
that section lists.

.. begin figures l8-ports

The port delays and the worst slack that remains inside the block are
listed below at every corner, from the sign-off run's own timing session
with the modelled drivers (run release-15). The minimum delays are all 0.

.. table:: Port delays and slack inside the block at 943 ps, run release-15 (ps)

   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   Interface      Ports                           Delay  Setup    Setup    Setup    Hold   Hold   Hold
                                                         SS       TT       FF       SS     TT     FF
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====
   literal input  ``lit_data``, ``lit_valid``     613    55.1     131.6    172.1    72.8   38.1   19.3
                  ``lit_ready``                   613    112.3    172.9    208.0    148.3  99.8   72.4
   table load     ``tbl_data``, ``tbl_valid``     470    209.5    290.4    331.0    66.3   37.3   21.1
                  ``tbl_ready``                   470    205.6    281.4    324.4    195.8  132.9  97.9
   packed output  ``pk_tready``                   425    118.7    236.7    298.8    73.7   45.6   27.0
                  ``pk_tdata``, ``pk_tvalid``,    425    220.6    314.5    367.7    132.3  85.0   58.1
                  ``pk_tlast``
   ring           ``ring_si``, ``ring_shift``,    5,000  4,795.9  4,856.4  4,888.3  42.3   23.2   15.3
                  ``ring_update``
                  ``ring_so``                     5,000  4,784.0  4,850.1  4,886.2  142.1  92.7   64.3
   scan           ``scan_en``, ``scan_in[0:14]``  471.5  198.0    285.1    329.5    66.6   39.1   22.4
                  ``scan_out[0:14]``              471.5  201.4    279.8    324.6    155.7  102.4  70.3
   =============  ==============================  =====  =======  =======  =======  =====  =====  ====

The worst setup slack at a port is 55.1 ps, on ``lit_data`` or
``lit_valid`` at SS. The worst hold slack at a port is 15.3 ps, on
``ring_si`` or ``ring_shift`` or ``ring_update`` at FF.

.. end figures l8-ports

The hand-off SDC counts the port delays from one register, as section
11.1 describes. The register and its distances are found again on each
layout, so a parent of release 1.4 must read the SDC of this release.

.. begin figures l8-reference

On the derivative's layout the register is ``u_output.entry0[22]$_DFF_P_``,
whose clock arrives 0.20 ps (early) and 0.06 ps (late) before each corner's
choice, within 0.40 ps, so the literal input's 613 ps reads as 613.06 ps
for inputs and 612.94 ps for ``lit_ready``. The port delays of ``ring_clk``
count from ``u_ring.pending[1]$_DFFE_PP_``, which is each corner's choice.
The sign-off run read this hand-off SDC (run release-15).

.. end figures l8-reference

13.8 Resets and start-up
------------------------

The resets behave as section 5 states, and the start-up sequence of that
section holds unchanged, ring bits included. The copy's reset
synchronizers, ring, table loader, literal input and output stream are the
ECO's files, changed only in their module names, which take the suffix
``_l8``. The copy's testbench runs the packer's reset cases at eight
lanes, and the sign-off run passed them.

13.9 Scan
---------

Full scan is inserted as in section 6, with 16 chains, 15 on ``clk`` and
one on ``ring_clk``. The scan pins are those of release 1.4, but the
chains are stitched again on each placement, so their members and order
differ from those of release 1.4. ``make l8-check-scan`` traces the chains
through the final DEF and shifts through every one of them in the
simulator.

.. begin figures l8-chains

The chains of the derivative's layout are listed below, as the scan check
traced them through the final DEF that run release-15 judged
(``make l8-check-scan``). The trace ends each chain at its own ``scan_in``
pin and finds every flip-flop of chain 15 on ``ring_clk`` and those of the
others on ``clk``.

.. table:: Scan chains of the derivative

   ========================  ============  ======  =========
   Chains                    Clock         Length  Inverting
   ========================  ============  ======  =========
   0, 1, 3, 5, 7, 9, 11, 13  ``clk``       151     yes
   2, 4, 6, 8, 10, 12, 14    ``clk``       152     no
   15                        ``ring_clk``  13      yes
   ========================  ============  ======  =========

The chains hold all 2,285 scan flip-flops of the layout. A full load takes
152 shifts, or 1.52 us at 100 MHz. The first stages of the four
synchronizers and the 21 spare flip-flops are in no chain.

.. end figures l8-chains

13.10 Rails and feed points
---------------------------

The rails and their voltages are those of section 7.1, and the grid keeps
the packer's structure, layers, widths and pitches. The abstract gives VDD
as 9 M7 straps and VSS as 10, at a pitch of 14.976 um, from
y = 1.071 um to 100.449 um. The straps and the feed points are those of
release 1.4, which the footprint check holds (section 13.1).

The block expects each rail at 20 feed points on alternate M7 straps, in
an array of five columns and four rows with a pitch of 29.952 um across
and 30 um up, on the rows y = 5.760, 35.760, 65.760 and 95.760 um. The
columns are not centred on the core as in the packer. Each rail takes the
set of alternate straps that starts nearer the west edge, where the
codebook SRAMs draw most of the current: VDD from x = 16.208 um and VSS
from x = 8.720 um. Their die coordinates are those of ``power.sources`` in
``signoff/huffman_packer_l8.toml``, and section 13.11 lists them with their
currents. With the set nearer the core's centre, which the packer's grid
takes, the drop of VSS at SS was 3.29% at the SRAM of lane 0 (run l8-03).
The chip grid must therefore join the block's straps at exactly these
points and count them as the sources of its own analysis. A parent that
joins the straps only at their ends feeds the block from its edges, up to
about 50 um of M7 away from the middle of a strap, and the drop figures of
section 13.12 then do not hold.

13.11 Current at full rate
--------------------------

The power is that of the sustained workload of the derivative's testbench
at 943 ps, with each of the 8 codebook SRAMs charged 1.5 mW and each page
buffer 3 mW on top of its Liberty power, 18 mW in all. The feed currents
are found as in section 7.2. They change with every layout, so a parent of
release 1.4 must take them again.

.. begin figures l8-supply

The current of each rail on the workload is listed below, with the range of
its feed points (run release-15: TT from the sign-off run, SS and FF from
the drop runs).

.. table:: Supply current on the workload, run release-15

   ======  ======  ======  =====  ====  =========  ============  ============
   Grade   Corner  Supply  Power  Rail  Mean feed  VDD feeds     VSS feeds
                   (V)     (mW)   (mA)  (mA)       (mA)          (mA)
   ======  ======  ======  =====  ====  =========  ============  ============
   943 ps  SS      0.63    51.8   82.3  4.12       1.26 to 9.14  1.46 to 9.46
   943 ps  TT      0.70    52.9   75.5  3.77       1.15 to 8.29  1.34 to 8.61
   943 ps  FF      0.77    54.3   70.5  3.53       1.06 to 7.63  1.26 to 7.95
   ======  ======  ======  =====  ====  =========  ============  ============

.. end figures l8-supply

.. begin figures l8-feeds

The current of each feed point is listed below, for VDD and then for VSS,
at the positions of section 13.10 in die coordinates (run release-15).

.. table:: VDD feed current, run release-15 (mA)

   =======  ======  ======  ======  ======
   x (um)   y (um)  943 ps  943 ps  943 ps
                    SS      TT      FF
   =======  ======  ======  ======  ======
   16.208   5.760   4.08    3.70    3.41
   16.208   35.760  9.14    8.29    7.63
   16.208   65.760  9.09    8.24    7.58
   16.208   95.760  4.17    3.81    3.53
   46.160   5.760   3.72    3.40    3.15
   46.160   35.760  7.56    6.91    6.41
   46.160   65.760  7.44    6.79    6.29
   46.160   95.760  4.00    3.65    3.39
   76.112   5.760   2.04    1.88    1.77
   76.112   35.760  3.90    3.67    3.55
   76.112   65.760  4.26    4.09    4.05
   76.112   95.760  2.28    2.14    2.06
   106.064  5.760   1.48    1.36    1.28
   106.064  35.760  4.30    3.96    3.71
   106.064  65.760  4.45    4.10    3.85
   106.064  95.760  1.50    1.39    1.32
   136.016  5.760   1.31    1.21    1.14
   136.016  35.760  3.18    2.91    2.71
   136.016  65.760  3.15    2.87    2.65
   136.016  95.760  1.26    1.15    1.06
   =======  ======  ======  ======  ======

.. table:: VSS feed current, run release-15 (mA)

   =======  ======  ======  ======  ======
   x (um)   y (um)  943 ps  943 ps  943 ps
                    SS      TT      FF
   =======  ======  ======  ======  ======
   8.720    5.760   2.49    2.27    2.09
   8.720    35.760  7.80    7.08    6.51
   8.720    65.760  7.68    6.96    6.40
   8.720    95.760  2.69    2.46    2.29
   38.672   5.760   3.02    2.75    2.55
   38.672   35.760  9.46    8.61    7.95
   38.672   65.760  9.31    8.47    7.81
   38.672   95.760  3.20    2.91    2.70
   68.624   5.760   2.17    2.00    1.88
   68.624   35.760  4.76    4.45    4.25
   68.624   65.760  5.00    4.72    4.59
   68.624   95.760  2.39    2.23    2.13
   98.576   5.760   1.48    1.37    1.29
   98.576   35.760  3.46    3.22    3.06
   98.576   65.760  3.57    3.36    3.24
   98.576   95.760  1.62    1.51    1.45
   128.528  5.760   1.46    1.34    1.26
   128.528  35.760  4.71    4.30    3.98
   128.528  65.760  4.53    4.12    3.82
   128.528  95.760  1.51    1.38    1.29
   =======  ======  ======  ======  ======

The largest feed current is 9.46 mA (VSS at 38.672, 35.760 um, 943 ps, SS),
and the smallest 1.06 mA (VDD at 136.016, 95.760 um, 943 ps, FF).

.. end figures l8-feeds

13.12 Static drop
-----------------

The limit of 3% on each rail is shared between the block and the parent
as in section 7.3.

.. begin figures l8-drop

The static drop inside the block and the share that it leaves to the parent
are listed below (run release-15: TT from the sign-off run, SS and FF from
the drop runs).

.. table:: Static drop and the share left to the parent, run release-15

   ======  ======  =====  ===============  ===============  ==============  ===============
   Grade   Corner  Limit  Block, VDD       Block, VSS       Parent, VDD     Parent, VSS
                   (mV)
   ======  ======  =====  ===============  ===============  ==============  ===============
   943 ps  SS      18.9   17.00 mV, 2.70%  12.04 mV, 1.91%  1.90 mV, 0.30%  6.86 mV, 1.09%
   943 ps  TT      21.0   15.39 mV, 2.20%  10.93 mV, 1.56%  5.61 mV, 0.80%  10.07 mV, 1.44%
   943 ps  FF      23.1   14.10 mV, 1.83%  10.27 mV, 1.33%  9.00 mV, 1.17%  12.83 mV, 1.67%
   ======  ======  =====  ===============  ===============  ==============  ===============

The parent's share of a rail is the limit less the block's worst drop on
that rail, as the drop check of the run judged it from the ideal feed
points to the worst cell or SRAM pin, both taken as a percentage of the
corner's supply. The smallest share is that of VDD at 943 ps and SS: 3% of
630 mV is 18.90 mV, the block's worst drop is 17.00 mV (2.70%, at
``gen_lane[4].u_lane.u_sram.u_ram``), and 1.90 mV (0.30% of VDD) remain.
That is the parent's budget for its own drop from the chip supply to the
feed points at that corner.

.. end figures l8-drop

The drop is static, and the SRAM share of the current rests on typical
models and the specified power, so these figures are estimates.

13.13 Routing, SRAMs and spare cells
------------------------------------

Routing is as section 8 states. The abstract obstructs M1 to M7 over the
outline but on M7 over the supply straps and their clearance, and leaves
M7 open over the 38 strips between the strap ends and the outline.

The derivative holds 8 codebook SRAMs (``gen_lane[k].u_lane.u_sram.u_ram``,
``k`` from 0 to 7) and the two page buffers of section 9, with the same
masters, derates and empty GDS cells, at the positions and orientations of
release 1.4.

The spare cells are not part of the footprint, because a parent never
sees them. The spare-cell stage placed them again on this layout, from its
placed registers, and chose the flavour of each cluster from the setup
slack at 943 ps with the flow's guard: SLVT where the worst slack of the
registers within 18 um is below 100 ps, LVT where it is below 250 ps,
and RVT elsewhere.

.. begin figures l8-spares

The layout carries 21 clusters of spare cells for later changes in metal
and vias alone, each with the 21 cells and the tie cell of "Huffman Literal
Packer: Design Plan", section 13.1, so 441 spare cells and 462 with the
ties. They are listed below by flavour, with the worst setup slack of the
registers within reach of each cluster when it was placed.

.. table:: Spare clusters of the derivative

   =======  ========  ===========  ==================
   Flavour  Clusters  Spare cells  Worst slack within
                                   reach (ps)
   =======  ========  ===========  ==================
   SLVT     4         84           81.3 to 97.0
   LVT      16        336          102.2 to 217.0
   RVT      1         21           619.3 to 619.3
   =======  ========  ===========  ==================

The floorplan check of the placed layout found every register within
16.4 um of a cluster, and the spares 5.1% of the 8,604 placed cells. The
final DEF that run release-15 judged holds the same clusters.

.. end figures l8-spares

No change has been made on the spare cells.

13.14 Timing of the views and rebuilding
----------------------------------------

The derivative's timing models were not compared with flat timing in a
parent. The comparison of "Huffman Literal Packer: Design Plan", section
14.7 was made at the packer tile with the packer's views of release 1.2,
which the same generators wrote. The view check of section 11.4 holds the
derivative's views to its own die, its port table at eight lanes, its one
grade and its name, and ``make l8-check-views-bad-name`` shows it failing
on each view renamed in turn to ``huffman_packer``.

The hand-off netlist, SPEF and SDC are timed alone against the sign-off
run, as section 11.3 describes for the packer. ``scripts/views_slack.py``
reads the worst slacks of each kind of endpoint that ``make
l8-views-timing`` gives at every mode and corner, and those of the slack
check in the sign-off run's report. It stops when the hand-off SDC is not
the one that the run judged, when a mode, corner or kind of endpoint is
missing on either side, or when two slacks differ by more than 1 ps, which
covers the move of the port delays to the reference register (section
11.1).

.. begin figures l8-handoff

The hand-off netlist, SPEF and SDC were timed alone in OpenSTA at every
mode and corner (``make l8-views-timing``), and their worst slacks are
compared below with those of the sign-off run (run release-15). Setup and
hold are the worst of the register and the output endpoints, and the
difference is the largest of the four kinds of endpoint.

.. table:: Worst slack of the hand-off views against run release-15 (ps)

   =====  ======  ========  =======  ========  =====  ==========
   Mode   Corner  Setup,    Setup,   Hold,     Hold,  Largest
                  sign-off  views    sign-off  views  difference
   =====  ======  ========  =======  ========  =====  ==========
   func   SS      55.1      55.2     34.2      34.2   0.21
   func   TT      131.6     131.2    23.2      23.2   0.40
   func   FF      172.1     172.5    14.1      14.1   0.39
   shift  SS      4,600.7   4,600.8  34.2      34.2   0.21
   shift  TT      4,718.7   4,718.3  23.2      23.2   0.39
   shift  FF      4,780.8   4,781.1  14.1      14.1   0.35
   =====  ======  ========  =======  ========  =====  ==========

The views give the sign-off run's worst slacks within 0.40 ps (``setup`` in
``func`` at TT), and the comparison stops at a difference above 1 ps or a
mode or corner that either side does not give.

.. end figures l8-handoff

The make targets of the derivative are listed below, and each builds what
it needs first.

.. table:: Targets of the derivative

   ==============================  ==========================================================
   Target                          Result
   ==============================  ==========================================================
   ``l8-source``                   the copy of the sources with the ECO's patches and then
                                   those of ``l8/`` applied, every module renamed with
                                   ``_l8`` (``build/l8/src``)
   ``l8-final``                    the derivative's layout (``build/l8/flow/14_final.def``)
                                   and its GDS
   ``l8-check-footprint``          the footprint check of section 13.1 on the final DEF
   ``l8-check-stage-clocks``       the check of section 13.4 on the clocks of every stage
   ``l8-check-floorplan``          the floorplan check, which measures the spare clusters
                                   (``build/l8/flow/check_floorplan.txt``)
   ``l8-check-scan``               the scan trace and shift, which give the chains
                                   (``build/l8/checks/scan/chains.txt``)
   ``l8-views``                    the views under ``build/l8/flow/views/``
   ``l8-views-commit``             the LEF, Liberty and SDC files copied into ``views/l8/``
   ``l8-check-views``              the view check on the derivative's views
   ``l8-check-views-bad-name``     the view check failing on each view of the packer's name
   ``l8-views-timing``             the worst slacks of the hand-off netlist, SPEF and SDC
                                   alone, at every mode and corner
                                   (``build/l8/flow/views/timing.txt``)
   ``l8-views-slack``              those slacks compared with the sign-off run's
                                   (``build/integration/handoff/huffman_packer_l8.tsv``)
   ``integration-notes``           the marked figures of these notes, the derivative's among
                                   them, from the sign-off and drop runs in
                                   ``build/signoff``, the layout and its reports
   ``l8-integration-notes-bad``    the derivative's figures stopped on damaged inputs
   ==============================  ==========================================================

``make integration-notes`` writes the derivative's figures after the
packer's into the blocks of these notes whose names begin with ``l8-``, and
leaves the packer's blocks as they stand in that pass. It reads the
sign-off run ``huffman_packer_l8`` and its drop runs at SS and FF, the
final DEF, the hand-off SDC, the spare report of the layout
(``build/l8/flow/reports/7_spares.txt``), the floorplan check, the scan
trace and the comparison of the views with the sign-off run. It checks
that every run judged the derivative's final DEF, that the sign-off run
passed, that its timing sessions find 64 bits of ``lit_data``, and that
the registers which the hand-off SDC names are cells of that DEF. It also
checks that every pin of the DEF lies on its edge and layer in the order
of its group, that the traced chains hold every scan flip-flop of the DEF,
that the spare report, the floorplan check and the DEF hold the same
clusters with the same flavours and cell counts, and that the views agree
with the sign-off run within 1 ps. It names the run from
``L8_INTEGRATION_RUN`` (``release-15``), which must be changed with the runs
in ``build/signoff``.

14. Both blocks in one parent
=============================

14.1 What the parent reads
--------------------------

The pair tile (section 16 of "Huffman Literal Packer: Design Plan") holds
the packer's ECO layout and the derivative of release 1.8 as a parent
does, at 943 ps. It reads the abstracts and timing models of ``views/eco``
and ``views/l8``, the GDS of both layouts as make builds them, and the
reports of both blocks' sign-off runs of 943 ps, which the sign-off
command's levels check requires to have passed on the same GDS and RTL.
Its RTL elaborates both blocks' sources together: every module of the
derivative carries the suffix ``_l8``, so no module is defined twice. A
parent counts each block with the power of its own run.

14.2 Table fork and ring
------------------------

A parent that loads both blocks from one table source must offer each
word to both blocks only in a cycle in which both blocks' ``tbl_ready``
are high, so that both take it at one edge or neither does. Each block
synchronizes its ring settings on its own and can drop ``tbl_ready`` one
cycle before the other, and a word taken by one block alone leaves the
other's load waiting for ever. A load is made while both blocks are
disabled, and it still takes 256 cycles. The fork joins each block's
``tbl_ready`` to both blocks' ``tbl_valid`` through two gates, a path from
a block back into itself that each block's model times with the pessimism
of its own clock tree (section 14.7).

Both blocks share one ring. The packer's ``ring_so`` drives the
derivative's ``ring_si`` directly, and both take ``ring_shift`` and
``ring_update`` from the same parent registers. A parent must not put a
register between the blocks: its register loads at every ``ring_clk`` edge
while the blocks shift only with ``ring_shift`` high, so the ring would
gain a bit only when shifts come on consecutive edges. The ring then holds
three bits a block, the packer's first. The link has 10 ns of setup.

14.3 Clock balance
------------------

Each block's ``clk`` and ``ring_clk`` pins are sinks with that block's own
mean register arrival behind them (sections 3.2 and 13.5), and the
parent's tree clocks each block's pin that much earlier than its own
registers. The derivative's insertion delay is the smaller, so its pin is
clocked later than the packer's. The parent balances at SS, where setup
binds, and reads the skew at FF, where hold is judged.

.. begin figures pair-clocks

The balance of the tile's trees against each block is listed below, from
the tree stage of the layout that run release-15 judged. The tile's
registers are counted at their mean arrival, each block's pin from the
clock port, and each block's mean register arrival behind its pin. A
positive difference means that the block's registers are clocked before the
tile's.

.. table:: Clock balance against each block, run release-15 (ps)

   ============  ======  ==========  =========  =====  =====  ==========  =======
   Clock         Corner  Block       Tile       Block  Block  Difference  Delay
                                     registers  pin    mean               buffers
   ============  ======  ==========  =========  =====  =====  ==========  =======
   ``clk``       SS      packer      386.7      212.1  186.1  -11.5       5
   ``clk``       SS      derivative  386.7      227.9  161.0  -2.2        1
   ``clk``       FF      packer      229.7      112.3  115.6  +1.8        5
   ``clk``       FF      derivative  229.7      130.2  99.6   -0.1        1
   ``ring_clk``  SS      packer      313.9      279.6  24.9   +9.5        3
   ``ring_clk``  SS      derivative  313.9      280.5  22.8   +10.7       0
   ``ring_clk``  FF      packer      181.4      162.4  16.8   +2.2        3
   ``ring_clk``  FF      derivative  181.4      160.7  14.8   +5.9        0
   ============  ======  ==========  =========  =====  =====  ==========  =======

At SS every difference lies within 11.5 ps. The derivative's ``clk`` pin is
clocked 15.8 ps after the packer's, where the two insertion delays alone
ask 25.1 ps, and the rest lies within half a delay buffer.

.. end figures pair-clocks

14.4 Straps and ties
--------------------

.. begin figures pair-straps

Both blocks repeat their M7 straps every 14.976 um per rail. Their
patterns, counted from each block's corner, and the joins that the tile
draws to their strap ends in the layout of run release-15 are listed below.

.. table:: M7 strap patterns of the blocks, run release-15

   ==========  ===============  =========  =========  ===============  =====
   Block       Corner, um       First VDD  First VSS  VDD strap        Joins
                                strap, um  strap, um  in the tile, um
   ==========  ===============  =========  =========  ===============  =====
   packer      17.280, 118.800  15.120     7.632      32.400           44
   derivative  17.280, 8.640    16.208     8.720      33.488           38
   ==========  ===============  =========  =========  ===============  =====

The two patterns stand 1.088 um apart in the tile, which no corner on the
1.728 um step closes. Each channel continues the pattern of the block
beside it, and the M6 strap pairs of the channels tie the two. A parent
that moves both blocks together keeps these ties, and one that places them
apart must draw ties of its own.

.. end figures pair-straps

14.5 Feed points and drop
-------------------------

.. begin figures pair-feeds

The feed points of each rail are listed below, from the grid stage of the
layout of run release-15. They are the sources of the sign-off
configuration, one for one. Each block keeps its own points at the places
of its own sign-off moved by its corner, and the tile adds its own on the
channel straps of both patterns and one at the middle of every join to a
block's strap end.

.. table:: Feed points of each rail, run release-15

   ==========  ===  ===
   Owner       VDD  VSS
   ==========  ===  ===
   packer      24   24
   derivative  20   20
   tile        82   84
   ==========  ===  ===

.. end figures pair-feeds

.. begin figures pair-drop

The static drop of each rail is listed below in percent of the supply: the
tile's own grid fed at its own points with the blocks drawing nothing
there, each block's own drop from its runs of 943 ps, fed at its own
points, and the joins to each block's straps (packer, then derivative) that
a feed point of the tile holds (run release-15).

.. table:: Static drop of each rail, run release-15 (%)

   ======  ====  ====  ======  ==========  =====================
   Corner  Rail  Tile  Packer  Derivative  Joins held
   ======  ====  ====  ======  ==========  =====================
   SS      VDD   0.37  2.45    2.70        22 of 22 and 18 of 18
   SS      VSS   0.37  2.00    1.91        22 of 22 and 20 of 20
   TT      VDD   0.38  2.00    2.20        22 of 22 and 18 of 18
   TT      VSS   0.39  1.69    1.56        22 of 22 and 20 of 20
   FF      VDD   0.41  1.66    1.83        22 of 22 and 18 of 18
   FF      VSS   0.41  1.47    1.33        22 of 22 and 20 of 20
   ======  ====  ====  ======  ==========  =====================

Every join is held by a feed point, so no level's drop adds to another's,
and every rail stays within the levels' share of 2.8% at each level, the
worst at 2.70%, which leaves 0.2% of the 3% to the supply above M7. The
sign-off command takes no feed point on a block's supply pins, so these are
the project's own figures.

.. end figures pair-drop

The sign-off command takes a feed point only on a wire of the parent's own
net, so it refuses the blocks' feed points, which lie on their supply
pins. With the tile's M7 drawn onto both blocks' M7 supply pins in a trial
copy of the final DEF (no metal added), it took them, but set each block's
whole power at one node in the block's middle, and gave 11.67% on VDD and
11.61% on VSS at the packer and 10.04% and 9.62% at the derivative at TT
(run pair-05): the drop of blocks without their own grids. A parent whose
drop solver places a block's power so judges its own grid and each block's
own drop apart, as above. Where the two blocks stand side by side, each
one's drop reaches the other through the channel between them unless every
join holds a feed point: with the joins of release 1.6, the sums reached
3.60% at the packer's pins and 3.48% at the derivative's on VDD at SS (run
pair-08), and the tile now holds every join with a feed point (plan section
16.8).

14.6 Scan order
---------------

.. begin figures pair-chains

Chain ``i`` runs from ``scan_in[i]`` through the packer's chain ``i``, the
derivative's chain ``i`` and the tile's own flops to ``scan_out[i]``. Chain
15 shifts on ``ring_clk``. The chains that the scan check traced through
the layout of run release-15 are listed below.

.. table:: Scan chains through both blocks, run release-15

   =======  =============  ==========  ==========
   Chains   Blocks' flops  Tile flops  Length
   =======  =============  ==========  ==========
   0 to 14  371 to 373     49 to 75    420 to 448
   15       26             5           31
   all      5,610          921         6,531
   =======  =============  ==========  ==========

.. end figures pair-chains

14.7 Models against flat timing
-------------------------------

.. begin figures pair-flat

Each block's model was compared with flat timing at the tile in both modes
at SS, TT and FF (run release-15). The model may be at most 1 ps more
optimistic and at most 2% of the period more pessimistic than flat at every
group of its pins.

.. table:: Models against flat timing at the tile, run release-15 (ps)

   ==========  =====================  ================  ============================
   Block       Most optimistic        Most pessimistic  Groups beyond a bar
   ==========  =====================  ================  ============================
   packer      +0.81 (``pk_tdata``)   3.83 (``scan``)   none
   derivative  +0.99 (``pk_tvalid``)  33.01 (``tbl``)   ``scan`` hold, ``tbl`` setup
   ==========  =====================  ================  ============================

Beyond a bar: the derivative's ``scan`` hold, the derivative's ``tbl``
setup. A path that leaves a block and returns into it, as the fork's path
from each block's ``tbl_ready`` to its ``tbl_valid`` does, keeps in the
model the pessimism of the block's own clock tree, which flat timing
removes as common to launch and capture.

.. end figures pair-flat

``make integration-notes`` writes these figures after the blocks' with
``scripts/pair_notes.py``. It checks that the sign-off run
``packer_pair_tile`` judged the final DEF, that the sources of the sign-off
configuration are the grid's feed points one for one, and that the scan
trace and the stitch report hold the same 16 chains. It names the run from
``PAIR_INTEGRATION_RUN``, which must be changed with the runs in
``build/signoff``. ``make pair-integration-notes-bad`` plants faults in
copies of its inputs, each of which must stop it.
