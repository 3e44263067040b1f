.. ===========================================================================
.. integration.rst: integration notes for the parent of the packer
.. ===========================================================================

=============================================
Huffman Literal Packer: Integration Notes
=============================================

1. Block
========

``huffman_packer`` is a hard block of one flat level, with a die of
172.53 um by 115.02 um and a core of 169.29 um by 112.86 um. It is built on
ASAP7 with M8, M9 and their vias removed, so it uses M1 to M7 alone, and it
holds 14 SRAMs. Its core clock runs at 1.06 GHz (943 ps), and the same
layout is signed off at a faster grade of 1.2 GHz (833 ps), which section
12 describes. The function of
the ports is given in "Huffman Literal Packer: Interface", and the
floorplan, grid and clocking of the block in "Huffman Literal Packer:
Design Plan".

The figures in these notes are from run layout-31, the sign-off run of
the 1.06 GHz grade on it and its two runs of the drop check alone at SS
and FF, unless a section names another source. Sections 3, 4 and 7 were
computed from those runs by ``scripts/integration_figures.tcl``,
``scripts/feed_currents.py`` and ``scripts/integration_tables.py``. Figures that rest on the SRAM models, which are
typical only, are estimates (section 9).

The views handed to the parent are listed below. The small views are
committed under ``views/``, and the others are built.

.. table:: Hand-off views

   ==========================  ==========================================  =========
   View                        File                                        Kept
   ==========================  ==========================================  =========
   layout (GDS)                ``build/flow/huffman_packer.gds``           built
   abstract (LEF)              ``views/huffman_packer.lef``                committed
   timing model, SS (Liberty)  ``views/huffman_packer_ss.lib``             committed
   timing model, TT (Liberty)  ``views/huffman_packer_tt.lib``             committed
   timing model, FF (Liberty)  ``views/huffman_packer_ff.lib``             committed
   constraints, ``func``       ``views/func.sdc``                          committed
   constraints, ``shift``      ``views/shift.sdc``                         committed
   constraints at 1.2 GHz      ``views/func_1200.sdc``,                    committed
                               ``views/shift_1200.sdc``
   gate netlist                ``build/flow/views/huffman_packer.v``       built
   parasitics (SPEF)           ``build/flow/views/huffman_packer.spef``    built
   reduced metal stack         ``flow/stack.tcl``, which writes            committed
                               ``build/stack/asap7_tech_m7.lef``
   ==========================  ==========================================  =========

2. Pins
=======

Each interface lies on one edge in bus order, and the west and east pins
keep 5 um from the corners. The pin groups are listed below with their
layer and the span of their centres in die coordinates (runs layout-18
and layout-31, which share the floorplan).
Each signal pin is a shape of 0.024 um by 0.084 um at the die edge.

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
need not relate their phase or frequency. Settings cross from the ring to
the core through a request and acknowledge handshake, with two-flop
synchronizers in both directions.

.. table:: Clocks

   ============  ===============  ================  =================  =========================
   Clock         ``func`` period  ``shift`` period  Driver at the pin  Uncertainty
   ============  ===============  ================  =================  =========================
   ``clk``       943 ps, 833 ps   10 ns             BUFx4_ASAP7_75t_R  28 ps setup, 8 ps hold
   ``ring_clk``  10 ns            10 ns             BUFx4_ASAP7_75t_R  28 ps setup, 8 ps hold
   ============  ===============  ================  =================  =========================

Timing is signed off at SS, TT and FF with 5% OCV on cells and nets. Setup
binds at SS (0.63 V, 100 C) and hold at FF. In ``func``, ``scan_en`` is held
at 0, and in ``shift`` it is held at 1.

3.2 Insertion delay
-------------------

The clock insertion delay at each corner is listed below. It was read on
the final netlist of run layout-31 with the parasitics that its sign-off
run extracted, the kit's Liberty of the corner and the functional
constraints, one corner in each timing session. The arrival of each
register is taken midway between its early and late arrival, as the port
budgets count it, and the means agree with the sign-off run to 0.1 ps.
The clock tree is the same at both grades. The
figures count from the clock edge at the port and include the modelled
driver (about 12 ps at SS).

.. table:: Clock insertion delay at the registers (ps)

   ======  ============  ==============  =================  ==================
   Corner  ``clk`` mean  ``clk`` range   ``ring_clk`` mean  ``ring_clk`` range
   ======  ============  ==============  =================  ==================
   SS      210.8         184.5 to 221.5  39.4               39.2 to 39.6
   TT      155.0         136.6 to 164.6  28.7               28.5 to 28.9
   FF      124.9         110.2 to 134.8  23.0               22.8 to 23.2
   ======  ============  ==============  =================  ==================

The ``clk`` figures cover 3,314 registers and the ``ring_clk`` figures 15.
The spread at SS (37.0 ps) is the clock skew that the sign-off run reports.
The registers at the data ports lie within 26.3 ps of the mean at SS,
against a limit of 47.2 ps at 943 ps and 41.7 ps at 833 ps.

3.3 SRAM clocks
---------------

The SRAM clock pins are not balanced with the registers. Each SRAM has a
separate buffer on the root net of the ``clk`` tree, so it is clocked
ahead of the registers. That gives the SRAM read the time that its address
path does not need, and keeps hold buffers off the SRAM inputs. How early
the SRAMs are clocked at each corner is listed below, read in the same
sessions as section 3.2.

.. table:: SRAM clock arrival (ps)

   ======  ==============  =================  =========
   Corner  Arrival         Ahead of the mean  Mean lead
                           register arrival
   ======  ==============  =================  =========
   SS      121.6 to 134.5  76.3 to 89.3       83.3
   TT      88.6 to 101.4   53.6 to 66.5       60.5
   FF      70.9 to 83.5    41.3 to 54.0       48.2
   ======  ==============  =================  =========

The lead is built into the layout, and the paths into and out of
the SRAMs were closed with it.

4. Port budgets
===============

The port budgets that the block assumes in ``func`` are listed below with
the worst slack that remains inside the block. The minimum delays are all 0.
The slacks were read in the timing sessions of section 3.2, and they equal
the worst slack of each endpoint in the sign-off run.

.. table:: Port budgets and slack inside the block (ps)

   =============  =====  ======  =================  ===========  ============================
   Interface      Input  Output  Setup at SS,       Hold at FF,  Ports
                  delay  delay   in / out           in / out
   =============  =====  ======  =================  ===========  ============================
   literal input  613    613     123.8 / 201.0      12.8 / 43.6  ``lit_data``, ``lit_valid``,
                                                                 ``lit_ready``
   table load     470    470     206.9 / 287.9      18.9 / 67.4  ``tbl_data``, ``tbl_valid``,
                                                                 ``tbl_ready``
   packed output  425    425     179.0 / 250.2      32.5 / 51.6  ``pk_tready``, ``pk_tdata``,
                                                                 ``pk_tvalid``, ``pk_tlast``
   ring           5,000  5,000   4,788.7 / 4,777.6  17.3 / 67.4  ``ring_si``, ``ring_shift``,
                                                                 ``ring_update``, ``ring_so``
   scan           471.5  471.5   199.8 / 217.5      23.0 / 57.0  ``scan_en``, ``scan_in``,
                                                                 ``scan_out``
   =============  =====  ======  =================  ===========  ============================

In ``shift`` each port has 5 ns outside the block. ``rst_n`` and
``ring_rst_n`` are asynchronous, and the block bounds the path from each
pin to its first synchronizer stage by two periods of its clock.

The parent must meet the following.

- Port delays count from the mean clock arrival at the registers of the
  block, not from the ``clk`` pin. The registers at the other end of each
  port path must be clocked at that mean arrival, so the parent's tree
  must reach the ``clk`` pin of the block earlier by the insertion delay of
  section 3.2. The Liberty models hold the insertion delay inside their
  arcs, and the hand-off SDC names the register clock pin that the delays
  count from (section 10).
- An input must reach its pin no later than its input delay after that
  reference edge at SS, and must not change before the edge. The block
  adds the hold margin itself.
- The parent has the output delay of each output, before the next
  reference edge, to carry it to its register. An output may change from
  the reference edge on, so the parent's capture may need no hold time
  after that edge.
- Data inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and each
  output to drive 10 fF. A weaker driver or a heavier load must be timed
  with the Liberty models. Each data port is buffered inside the block.
- The literal input leaves only about 300 ps of the period inside the
  block (190 ps at 1.2 GHz), because the upstream selector launches late from across a
  channel, and the engine has no boundary register to spare. The west edge
  of the block must therefore face that selector.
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
flip-flops through a tree of 132 buffers in two levels. The chains are
listed below (runs layout-18 and layout-31).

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
four synchronizers (core reset, ring reset, request and acknowledge) are
plain flip-flops in no chain. No chain mixes the two clocks, and each chain
is ordered by clock leaf, so that neighbours in a chain mostly share a leaf
buffer.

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
"Huffman Literal Packer: Design Plan", section 10. The block expects each
rail at 24 feed points on its M7 straps, in a regular array with a pitch of
29.952 um across and 30 um up, centred on the core. Their die coordinates
are listed below (runs layout-18 and layout-31, which share the grid).

.. table:: Feed points on M7 (um)

   =====  ================================================  ==============================
   Rail   Columns (x)                                       Rows (y)
   =====  ================================================  ==============================
   VDD    15.120, 45.072, 75.024, 104.976, 134.928,         12.510, 42.510, 72.510,
          164.880                                           102.510
   VSS    7.632, 37.584, 67.536, 97.488, 127.440,           12.510, 42.510, 72.510,
          157.392                                           102.510
   =====  ================================================  ==============================

The abstract gives each rail as 11 M7 straps at a pitch of 14.976 um, from
y = 1.071 um to 113.949 um, and the feed points lie on alternate straps.
The sign-off analysis takes each feed point as an ideal source.

7.2 Current at full rate
------------------------

The current of each rail at full rate is listed below. The power is that of
the sustained workload of the testbench, with each codebook SRAM charged
1.5 mW and each page buffer 3 mW on top of its Liberty power, as the
specification states. The current of each feed point was found by adding
up the currents of the grid branches that leave it, in the current report
of each drop analysis. The 24 points of a rail add up to the total power
over the supply voltage.

.. table:: Supply current on the workload

   ======  ======  =====  =====  ====  ===================  ===================
   Corner  Supply  Power  Rail   Mean  Largest VDD feed     Largest VSS feed
           (V)     (mW)   (mA)   feed  (mA, at x, y in um)  (mA, at x, y in um)
                                 (mA)
   ======  ======  =====  =====  ====  ===================  ===================
   SS      0.63    71.8   114.0  4.75  9.52 at 45.1, 42.5   10.13 at 37.6, 72.5
   TT      0.70    73.2   104.5  4.36  8.71 at 45.1, 42.5   9.22 at 37.6, 72.5
   FF      0.77    75.3   97.8   4.07  8.12 at 45.1, 42.5   8.53 at 37.6, 42.5
   ======  ======  =====  =====  ====  ===================  ===================

The SRAMs draw 65.9 mW of the power at TT, 24 mW of it the specified
power added to their Liberty power, and the codebook SRAMs stand in
the west 100 um of the core, so the feed points of the two middle rows in
the three western columns carry about twice the mean. SS is the corner
with the largest current, and the current of each feed point there is
listed below for VDD and then for VSS.

.. table:: VDD feed current at SS (mA)

   ==========  ====  ====  ====  =====  =====  =====
   Row y (um)  15.1  45.1  75.0  105.0  134.9  164.9
   ==========  ====  ====  ====  =====  =====  =====
   102.510     4.00  4.44  3.88  2.80   1.73   1.08
   72.510      9.36  9.18  8.74  4.99   4.51   2.05
   42.510      9.43  9.52  9.01  4.76   4.53   2.20
   12.510      3.95  4.36  3.97  2.58   1.73   1.17
   ==========  ====  ====  ====  =====  =====  =====

.. table:: VSS feed current at SS (mA)

   ==========  ====  =====  ====  ====  =====  =====
   Row y (um)  7.6   37.6   67.5  97.5  127.4  157.4
   ==========  ====  =====  ====  ====  =====  =====
   102.510     2.69  3.44   3.36  2.78  1.80   1.34
   72.510      7.71  10.13  9.84  5.86  4.99   2.87
   42.510      7.63  10.09  9.82  5.66  4.96   2.98
   12.510      2.66  3.63   3.69  2.87  1.74   1.43
   ==========  ====  =====  ====  ====  =====  =====

7.3 Static drop
---------------

The limit is 3% of the supply on each rail, and in a hierarchy the drops of
the levels add. The drop inside the block, from its feed points to the
worst cell or SRAM pin, is listed below with what it leaves to the parent
between the chip supply and each feed point. The TT figures are from the
sign-off run of layout-31, and the SS and FF figures from its drop runs.

.. table:: Static drop of the block and the share left to the parent

   ======  ==========  ==============  ==============  ==============  ==============
   Corner  Limit (mV)  Block, VDD      Block, VSS      Parent, VDD     Parent, VSS
   ======  ==========  ==============  ==============  ==============  ==============
   SS      18.9        15.4 mV, 2.45%  12.6 mV, 1.99%  3.5 mV, 0.55%   6.3 mV, 1.01%
   TT      21.0        14.0 mV, 2.00%  11.8 mV, 1.68%  7.0 mV, 1.00%   9.2 mV, 1.32%
   FF      23.1        12.8 mV, 1.66%  11.3 mV, 1.47%  10.3 mV, 1.34%  11.8 mV, 1.53%
   ======  ==========  ==============  ==============  ==============  ==============

The parent's VDD drop to the feed points at SS, 3.5 mV, is the binding
figure. The worst VDD point at each corner is at the codebook SRAM of lane
0, by the west edge. The drop is static, and no dynamic drop was analysed.
The SRAM share of the current rests on typical models and the specified
power, so these figures are estimates.

8. Routing
==========

The block uses M1 to M7 alone, with signal wires on M2 to M7 and the grid
on M1, M2 and M5 to M7. No shape lies on M8, M9 or their vias, and the
parent is built on the same reduced stack. The abstract obstructs M1 to M7
over the whole outline, so the parent can route nothing across the block,
and it must keep its cells and wires outside the outline. Its wires reach
the signal pins from outside the edge, on M4 at the west and east edges
and on M5 at the north and south edges. Its supply connects to the M7
straps that the abstract gives as the supply pins of the block, at the
feed points of section 7.1. The placement blockages and SRAM halos of the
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

10. Rebuilding the views
========================

The views are rebuilt from a clean checkout and the installed tools. The
make targets are listed below, and each builds what it needs first.

.. table:: Targets

   ====================  ===============================================================
   Target                Result
   ====================  ===============================================================
   ``stack``             the reduced technology LEF, derived from the kit by removing
                         M8, M9 and their vias
   ``final``             the routed layout (``build/flow/14_final.def``) and its GDS
   ``views``             the GDS and the other views under ``build/flow/views/``
   ``views-commit``      the LEF, Liberty and SDC files copied into ``views/``
   ``views-timing``      the worst slacks of the hand-off views alone, in OpenSTA
   ``check-views``       the view check of section 11.4
   ``signoff``           the views, then the sign-off run and the project's own checks
                         on the final netlist, DEF and GDS
   ====================  ===============================================================

The views are written from the routed layout as follows.

- The GDS merges the routed DEF with the kit's cell layouts, and the SRAMs
  stay empty cells.
- The abstract obstructs M1 to M7 over the outline and keeps the signal
  pins and the M7 supply straps.
- Each Liberty model is written from the routed database and its extracted
  parasitics, at one corner in each session, in ``func``. Its arcs count
  from the ``clk`` and ``ring_clk`` pins, so they hold the insertion delay.
- The gate netlist is that of the routed layout, with the scan chains. The
  SPEF is one extraction, because the kit has one set of RC rules for all
  corners.
- Each SDC holds the constraints of its mode from ``constraints/`` as plain
  commands with their values written out. The port delays count from the
  clock pin of one named register, moved by its distance from the mean
  clock arrival at SS, TT and FF (section 11.1), so the file reads alone.

The sign-off run holds the committed LEF, Liberty and SDC files equal to
those that ``make views`` rebuilds.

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
Tcl finds in each timing session, one corner at a time. On the layout of
run layout-31 that register differs between SS, TT and FF, and no single
register lies within 1 ps of all three. The hand-off SDC therefore names
the register whose distance from each corner's choice varies least over
the corners, and moves each port delay by the middle of that distance: by
the late distance in maximum delays and by the early one in minimum
delays, earlier at inputs and later at outputs, because the timer takes
the reference's late arrival for maximum delays and its early arrival for
minimum ones. The comment above the port delays names the register and
both distances. On layout-31 the register is
``u_crossbar.gen_shift[7].shifted[74]``, 4.11 ps (early) and 4.28 ps
(late) after each corner's choice within 0.07 ps, so the literal input's
613 ps reads as 608.72 ps for inputs and 617.28 ps for ``lit_ready``. The
hand-off SDC of the 1.2 GHz grade names the same register with the same
distances, because the period does not move the clock tree.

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

The treatment of each kind of port is listed below.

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
   every output, ``scan_out`` too    two clock-to-output arcs, the one with an ``sdf_cond``
                                     holding the early times
   ``scan_en``                       none, because the functional mode holds it at 0
   ================================  ============================================================

The models leave out the exceptions that have ``-to`` or ``-through``, so
the crossing bounds and the hold false paths between the two clocks are not
in them. Scan shift is not modelled, and is timed from the netlist, the
SPEF and ``shift.sdc``.

11.3 Timing the block flat
--------------------------

OpenSTA gives the sign-off run's worst slacks from the hand-off netlist,
SPEF and SDC within 0.08 ps at both grades, in both modes at SS, TT and FF,
on layout-31 (run views-04).
``make views-timing`` repeats that comparison at every mode and corner.

The kit's clock gate cells carry a condition on their clock arc that
OpenSTA does not reduce to true while ``scan_en`` is held at 1. In shift
mode it then stops the clock at every gate and leaves the registers behind
them untimed. Such runs must read copies of the sequential libraries
without that condition, as ``make views`` makes them in
``build/flow/views/liberty``.

11.4 View check
---------------

``make check-views`` checks the committed kind of views in
``build/flow/views`` (``VIEWS_DIR``), and ``make check-views-bad`` shows it
failing on small generated views, each with one fault. The rules are listed
below.

.. table:: View check

   ===============  ============================================================================
   View             Rule
   ===============  ============================================================================
   LEF              size 172.53 um by 115.02 um, every port of the RTL as a pin of its direction,
                    every shape of a pin on the pin's edge, no shape above M7 or on a layer
                    that the kit does not define
   each Liberty     every port of the RTL as a pin of its direction, and the arcs of section 11.2
   SS Liberty       for each input with a port budget, the largest setup value of its tables
                    plus the budget at most the period of its clock (943 ps and 833 ps,
                    each in a run of its own, or 10 ns)
   ===============  ============================================================================

A view that cannot be read, or a line of it that the check does not
understand, fails the check.

12. The 1.2 GHz grade
=====================

The same layout, netlist and GDS are signed off with ``clk`` at 833 ps at
SS (``signoff/huffman_packer_1200.toml``), with the port delays outside the
block, the uncertainty, the OCV, the ring and shift clocks and every other
target unchanged. Its hand-off SDC files, ``views/func_1200.sdc`` and
``views/shift_1200.sdc``, differ from those of the 1.06 GHz grade in the
period and in the bounds that count from it (the crossing bounds, the reset
bounds and the scan and reset port delays of half a period). The LEF and
the Liberty models serve both grades, because their arcs do not depend on
the period. The clock insertion delay and the SRAM clock lead are those of
sections 3.2 and 3.3.

The port budgets at 833 ps and the slack that remains inside the block are
listed below, from the sign-off run of the 1.2 GHz grade on layout-31.

.. table:: Port budgets and slack inside the block at 1.2 GHz (ps)

   =============  =====  ======  =================  ===========  ============================
   Interface      Input  Output  Setup at SS,       Hold at FF,  Ports
                  delay  delay   in / out           in / out
   =============  =====  ======  =================  ===========  ============================
   literal input  613    613     13.8 / 91.0        12.8 / 43.6  ``lit_data``, ``lit_valid``,
                                                                 ``lit_ready``
   table load     470    470     96.9 / 177.9       18.9 / 67.4  ``tbl_data``, ``tbl_valid``,
                                                                 ``tbl_ready``
   packed output  425    425     69.0 / 140.2       32.5 / 51.6  ``pk_tready``, ``pk_tdata``,
                                                                 ``pk_tvalid``, ``pk_tlast``
   ring           5,000  5,000   4,788.7 / 4,777.6  17.3 / 67.4  ``ring_si``, ``ring_shift``,
                                                                 ``ring_update``, ``ring_so``
   scan           416.5  416.5   144.8 / 162.5      23.0 / 57.0  ``scan_en``, ``scan_in``,
                                                                 ``scan_out``
   =============  =====  ======  =================  ===========  ============================

The literal input keeps 192 ps inside the block, and its worst endpoint,
``u_literal.in_data[4]``, has 13.8 ps of setup slack at SS. Everything the
parent must meet in section 4 holds at this grade too.

The SRAMs are charged 1.70 mW for each codebook SRAM and 3.40 mW for each
page buffer on top of their Liberty power, the specified power scaled to
the faster rate, and the workload runs ``clk`` at 833 ps. The power and
current at each corner are listed below.

.. table:: Supply current on the workload at 1.2 GHz

   ======  ======  =====  =====  ====  ===================  ===================
   Corner  Supply  Power  Rail   Mean  Largest VDD feed     Largest VSS feed
           (V)     (mW)   (mA)   feed  (mA, at x, y in um)  (mA, at x, y in um)
                                 (mA)
   ======  ======  =====  =====  ====  ===================  ===================
   SS      0.63    81.0   128.6  5.36  10.74 at 45.1, 42.5  11.44 at 37.6, 72.5
   TT      0.70    82.6   118.0  4.92  9.83 at 45.1, 42.5   10.40 at 37.6, 72.5
   FF      0.77    85.0   110.4  4.60  9.16 at 45.1, 42.5   9.63 at 37.6, 42.5
   ======  ======  =====  =====  ====  ===================  ===================

The power is 12.9% above that of the 1.06 GHz grade at TT (82.6 mW
against 73.2 mW), and the SRAMs draw 74.4 mW of it. The static drop and
what it leaves to the parent are listed below, the TT figures from the
sign-off run of the 1.2 GHz grade and the SS and FF figures from its drop
runs.

.. table:: Static drop at 1.2 GHz and the share left to the parent

   ======  ==========  ==============  ==============  ==============  ==============
   Corner  Limit (mV)  Block, VDD      Block, VSS      Parent, VDD     Parent, VSS
   ======  ==========  ==============  ==============  ==============  ==============
   SS      18.9        17.4 mV, 2.77%  14.2 mV, 2.25%  1.5 mV, 0.23%   4.7 mV, 0.75%
   TT      21.0        15.8 mV, 2.25%  13.3 mV, 1.90%  5.2 mV, 0.75%   7.7 mV, 1.10%
   FF      23.1        14.5 mV, 1.88%  12.8 mV, 1.66%  8.6 mV, 1.12%   10.3 mV, 1.34%
   ======  ==========  ==============  ==============  ==============  ==============

At 1.2 GHz the block leaves the parent only 1.5 mV of VDD drop at SS
between the chip supply and the feed points, which a parent grid must be
built for. The grid of the block is that of the 1.06 GHz grade.

13. Release 1.2
===============

Release 1.2 is the layout of release 1.1 with spare cells in its base
layers ("Huffman Literal Packer: Design Plan", section 13), and one change
of function made on them in metal and vias alone: a page of 32,641 to
32,768 bits is sent raw and flagged in header bit 37 ("Huffman Literal
Packer: Interface" as patched in ``eco/``). The pins, their order and
layers, the outline, the clock tree and every cell's place are those of
the base, so a parent floorplanned for release 1.1 takes release 1.2 with
new views alone. The figures of the sections above were measured on
release 1.1 (run layout-31) and were not renewed for release 1.2. Its own
figures are in the README and in runs release-04 and release-06.

The views of release 1.2 are listed below. They are written by the same
rules as those of section 10, on the ECO layout, and the ECO's sign-off
configurations hold them equal to what ``make eco-views`` builds.

.. table:: Views of release 1.2

   ======================================  ==============================================
   File                                    Content
   ======================================  ==============================================
   ``views/eco/huffman_packer.lef``        abstract of the ECO layout
   ``views/eco/huffman_packer_ss.lib``,    timing models at SS, TT and FF
   ``_tt.lib``, ``_ff.lib``
   ``views/eco/func.sdc``, ``shift.sdc``   hand-off constraints of the 1.06 GHz grade
   ``views/eco/func_1200.sdc``,            hand-off constraints of the 1.2 GHz grade
   ``shift_1200.sdc``
   ======================================  ==============================================

The port delays of the release 1.2 SDC count from the clock pin of
``u_output.entry2[71]``, the register nearest the mean clock arrival of
the ECO layout. Those of the base count from ``spare_14_dffhqn_0``, a spare
flip-flop, which hangs on a leaf of the clock tree like any register, so
the rule that picks the register nearest the mean takes it too.
