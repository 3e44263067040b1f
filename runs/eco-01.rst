.. ===========================================================================
.. eco-01.rst: the no-gain change as a metal-only ECO on the frozen base
.. ===========================================================================

======================================================
Runs eco-01 to eco-06: The No-Gain Change in Metal
======================================================

The frozen base of release 1.2 is commit 033cc56 (layout-44). The change
sends a page of 32,641 to 32,768 bits raw and flags it in header bit 37.
Its patches in ``eco/`` change the output stream's RTL, the interface
specification, the reference model with its cases, and the testbench. The
patched copy was synthesized with the base's script, and the sinks whose
next-state function differs between the two synthesized netlists were
listed by 65,536 random states in each (``make eco-diff``)::

   eco_diff: changed register u_output.entry0[37] (28 of 65536 random states)
   eco_diff: changed register u_output.entry1[37] (48 of 65536 random states)
   eco_diff: changed register u_output.entry2[37] (61 of 65536 random states)
   eco_diff: changed register u_output.send_raw (5 of 65536 random states)
   eco_diff: changed register u_output.send_words[8] (5 of 65536 random states)
   eco_diff: 5 of 4141 registers, gates, macro inputs and outputs changed

1. Mapping
==========

Every changed sink is fed by one of two nets of the base netlist: the
AO32 output ``_05376_`` ("the next packet is not raw"), which reaches
``send_raw`` and every ``send_words`` bit, and the AO32 output ``_04793_``,
bit 37 of a payload word arriving at the output queue. Each decode of a
page length reads the QN outputs of the length registers, so the decode of
``length`` in 32,641 to 32,768 is made of two terms on the complemented
bits. The edit list ``eco/no_gain_edits.tcl`` builds both decodes, muxes
them with ``next_buffer`` and ``in_flight_buffer``, moves the two AO32
outputs to new nets, and drives ``_05376_`` with an AND2 and ``_04793_``
with an OR2. The spares used are listed below.

.. table:: Spare cells used

   ============  ========  =====  =================================================
   Cluster       Distance  Cells  Use
   ============  ========  =====  =================================================
   ``spare_20``  beside    13     length0 decode, next-packet mux and AND2, copies
                                  of two length bits
   ``spare_06``  8 um      11     length1 decode, flight mux and header flag
   ``spare_02``  28 um     4      length0 = 32,768 term
   ``spare_00``  29 um     4      length1 = 32,768 term
   ``spare_03``  11 um     1      OR2 of bit 37 beside the output queue
   ============  ========  =====  =================================================

Before routing, the edited netlist agreed with the patched synthesis in
all 4,141 sinks over the same random states (``make eco-check-edit``),
and the unedited base differed in the five above (``make
eco-check-edit-bad``).

2. Routing
==========

The first route (eco-01) stripped all 73 changed nets and routed them on
M2 to M4 with every other net held as special wires. It was clean, but five
of those nets had wire on M5 to M7 in the base, which the new routes would
have dropped: three length bits of buffer 0 whose scan-chain leg climbs to
M7, the in-flight header bit, and ``_04793_``, which has a 0.29 um jog on
V4 and M5. Nets that only gain loads therefore keep their wires and get a
branch (eco-02). With the router's top layer raised to M7 so that those
wires stay, the branches to the far clusters went up to M5, and three
places came within the clock trunks' non-default spacing::

   eco route check: _00284_ inside the non-default spacing of clknet_leaf_7_clk on M5 at (85.392 16.772), 24 of 48 nm

The route was split into two passes (eco-03): the four kept nets with wire
above M4 first, with a top layer of M7, and everything else on M2 to M4.
Two length bits that reach M7 feed only the nearest cluster, where a buffer
and an inverter pair copy them for the far one, so their own nets gain only
a short branch. Two places inside the trunks' spacing were left, on a
length bit's branch at M3 and one at M4, with seeds 1, 2 and 3 alike. The
router keeps that spacing only from regular wires, and the trunks were held
as special ones. The routed nets then took the trunks' rule themselves for
the route (eco-04), which left one place, on length1 bit 6 at M4 beside
``clknet_leaf_7_clk``. With the AND4 of the low bits fed in the other pin
order, that branch took another way (eco-05): 0 violations, 0 places
inside the trunks' spacing, no open and no antenna. The route check fails
as it must on a shortened held wire, a missing pin via, a short and a wire
beside a trunk (``make check-eco-route-bad``).

The route changes nine masks, M1 to M5 and V1 to V4. M1 changes only by
the pads of the new V1 vias on the pins. V4 and M5 lose the jog of
``_04793_`` and gain the branches of the first pass (9 vias and 6
segments). V0, V5, M6, V6 and M7 are held, which the sign-off command's
frozen check confirms.

.. table:: ECO routes

   ======  =============================================  =====  ==========  ===========
   Run     Route                                          Nets   Violations  Spacing
   ======  =============================================  =====  ==========  ===========
   eco-01  all changed nets anew, M2 to M4                73     0           0, but five
                                                                             nets lose M5+
   eco-02  kept nets with branches, top M7                73     0           3
   eco-03  two passes, two bits copied                    76     0           2
   eco-04  routed nets carry the trunks' rule             76     0           1
   eco-05  AND4 pins in the other order                   76     0           0
   ======  =============================================  =====  ==========  ===========

3. Sign-off (eco-06)
====================

The ECO configuration of the 1.2 GHz grade passed every check but the
record, which the configuration did not yet have, in its first whole run.
Its frozen check passed all ten items: no cell added, removed, resized or
moved, the clock tree, ports, pins, pin order, outline and base layers
kept, and V5, M6, V6 and M7 unchanged. V0 and M1 were then added to the
held masks, as the route had drawn no M1 wire. The first release run failed
the frozen check on M1 with 72 changes, the pads of new V1 vias such as
``_00260_ (VIA12 new at 110.889 25.191)``, so M1 was taken out again and V0
alone stayed added. Equivalence proved the routed ECO
netlist against the synthesized patched RTL, and the RTL check matched it
against the patched copy. The figures are listed below against the base.

.. table:: ECO against the base at 833 ps (ps; power in mW at TT)

   ====================  ==========  ==========
   Figure                layout-44   eco-06
   ====================  ==========  ==========
   setup at SS           15.1        12.7
   hold at FF            11.5        11.5
   power                 82.5        82.5
   cell area (um2)       2,257.1     2,257.1
   wire length (um)      138,710     140,190
   ====================  ==========  ==========

The setup figure is still the literal input's ``lit_valid`` to
``u_literal.ready_q``, which the ECO does not touch. The port budgets
count from the register nearest the mean clock arrival, and the ECO's new
loads on the output stream's nets moved that choice to
``u_output.entry2[71]``, which shifts the literal input's budget by the
difference of the two registers' arrivals. The same 12.7 ps came from the
base routed with seed 2 (run layout-45), within the router's spread.
