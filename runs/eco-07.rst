.. ===========================================================================
.. eco-07.rst: the port clear of the core reset as a metal-only ECO
.. ===========================================================================

========================================================
Runs eco-07 to eco-09 and l8-14: The Port Clear in Metal
========================================================

A core reset pulse that one ``clk`` edge alone samples low left the three
port registers free for one cycle. The core reset block cleared them while
the synchronizer output or the last delay flop was low, and after such a
pulse the synchronizer output is low only in the cycle after edge e + 1 and
the last delay flop only in the cycle after e + 3. In the cycle between,
only the first delay flop was low, so ``lit_ready`` (or ``tbl_ready``) and
``pk_tvalid`` took their normal next values at e + 3, and at e + 4, the
edge that clears the core, a beat or a table word was taken and dropped
and a payload word of the cut packet was sent. The patch
``eco/50_core_reset.patch`` clears the port registers while the
synchronizer output or either delay flop is low. The derivative's copy
takes the ECO's patches, so it carries the same clear.

The bench of short core reset pulses (``tests/reset/pulse_tb.sv``) runs
each case with ``rst_n`` low across one, two and three edges. On the
frozen base RTL it fails at e + 4, as it must::

   reset-pulse FAIL: 11 failures in 2 of 6 runs at 12 lanes; first: mid-page, pulse of 1 edge: edge e + 4 = r + 3: lit_ready is 1 with lit_valid 1, so a beat was transferred

The patched copies pass at 12 and 8 lanes, and so do the routed netlists
of the ECO and of the derivative.

1. Mapping
==========

The patched copy differs from the base's synthesis in the three port
registers beside the five sinks of the no-gain change::

   eco_diff: changed register u_literal.ready_q (5958 of 65536 random states)
   eco_diff: changed register u_loader.ready_q (3 of 65536 random states)
   eco_diff: changed register u_output.valid_q (6072 of 65536 random states)

The base ANDs the synchronizer output into the next state of the three
registers through two buffered nets, ``net1552`` (valid and lit-ready
gates) and ``net1551`` (the table-ready AND5, and the first delay flop's
input). The first edit list (eco-07) drove ``net1552`` from a spare AND2
that added the first delay flop, and moved the AND5's input from
``net1551`` onto ``net1552``. It routed 80 nets with no DRC and agreed with
the patched synthesis at all 4,141 sinks, but both nets climb to M6 in the
base, and a cut net is routed anew on M2 to M4, so both ECO sign-off runs
failed ``frozen``::

   fail layer/V5: 2 changes: net1551 (VIA56 gone from 19.884 27.472), net1552 (VIA56 gone from 102.588 15.12)
   fail layer/M6: 2 changes: net1551 (VIA56 gone from 19.884 27.472), net1552 (VIA56 gone from 102.588 15.12)

The second list (eco-08, ``eco/core_reset_edits.tcl``) adds the first
delay flop next to each register, on nets below M6. Two spare AND2s
(``spare_02``, ``spare_06``) take the two OR inputs of the lit-ready
OA211, one (``spare_03``) follows the valid AO32, and one (``spare_13``)
follows the table-ready AND5. The literal input path of ``lit_ready``,
which enters the last AO32 of that register with 12.5 ps to spare at
833 ps in the flow, keeps its gates. The edit step gained a move of a load
pin (``eco_move_load``) for the OA211's inputs.

In eco-08 the first delay flop's INVx1 drove all four gates and the second
delay flop, over 155 um of new wire, and the first release run's ECO
configurations failed ``electrical`` on it::

   fail slew/func/SS: 6 pins over; worst spare_03_and2_0/B 0.3954 ns (at most 0.32), spare_06_and2_0/B 0.3904 ns (at most 0.32)

In eco-09 two spare buffers carry the flop's value, ``spare_16`` beside the
reset chain for the table-ready gate and ``spare_02`` at 85 um for the
three gates to the east. ``frozen``, ``slack`` and ``electrical`` then
passed at both grades.

.. table:: The two mappings

   ====================================  ==============  ==============  ==============
   Figure                                eco-07          eco-08          eco-09
   ====================================  ==============  ==============  ==============
   spares used for the port clear        1               4               6
   nets routed by the ECO                80              86              89
   DRC, antennas, opens after the route  0, 0, 0         0, 0, 0         0, 0, 0
   held wires identical                  yes             yes             yes
   sinks equal to patched synthesis      4,141 of 4,141  4,141 of 4,141  4,141 of 4,141
   ``frozen`` (V5, M6)                   failed          passed          passed
   ``electrical`` (slew at SS)           not judged      failed          passed
   flow's setup at SS, 833 ps            +10.8 ps        +12.5 ps        +12.5 ps
   flow's hold at FF                     +5.0 ps         +5.3 ps         +5.3 ps
   ====================================  ==============  ==============  ==============

The flow's figures of eco-08 and eco-09 equal those of the ECO of release
1.2 to 0.1 ps. At sign-off the hold at FF of ``lit_data[21]`` is 10.9 ps,
0.6 ps below the base's 11.5 ps, because the port delays count from the
register nearest the mean clock arrival, which the new wires' load moved. In eco-07 the long new route of ``net1552``
moved the register nearest the mean clock arrival, from which the port
budgets count, by 1.7 ps.

2. Derivative
=============

The derivative is a layout of its own, so its copy with the new clear was
laid out anew by its flow (l8-14), on the footprint of release 1.4, which
``make l8-check-footprint`` held. Its abstract is unchanged, and its
Liberty models and SDCs moved slightly. The sign-off figures against
release 1.5 (run release-11) are listed below.

.. table:: The derivative before and after

   ========================  ===================  ===================
   Figure                    release-11           l8-14
   ========================  ===================  ===================
   synthesized cells         7,689                7,705
   setup at SS               +48.2 ps             +55.1 ps
   hold at FF                +13.4 ps             +14.1 ps
   power on the workload     52.89 mW             52.85 mW
   drop at SS, VDD and VSS   2.69%, 1.91%         2.70%, 1.91%
   ========================  ===================  ===================

3. What was not run
===================

The four-state pulse bench covers one position per case (beat 100 of a
page, word 100 of a load), with no pulse inside a setup window, with the
output stalled, at a page boundary, in an input stall or while a ring
request is open, and no pulse longer than three edges. The locked
top-level bench has no one-edge pulse, so the sign-off command's mutant
``'~delay1_n' stuck at 0`` in the port clear survives its draw; it is the
base's clear, which ``make reset-pulse-bad`` shows the pulse bench fails.
