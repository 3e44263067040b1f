.. ===========================================================================
.. l8-05.rst: the derivative at the release bars and the router's spread
.. ===========================================================================

====================================================================
Runs l8-05 and l8-06: The Derivative at the Release Bars
====================================================================

The derivative's outline is now frozen by a goal of its locked limits on
``die_area_um2``, between 15,455 and 15,465 um2. The layout is that of run
l8-04, rebuilt from the same sources with the same final DEF, byte for byte.
Its hand-off views are committed under ``views/l8/`` and listed under
``[[rebuilt]]`` of ``signoff/huffman_packer_l8.toml``.

1. Sign-off at the release bars (l8-05)
=======================================

The goals check alone, with the bench and placement checks that measure
its figures, passed first on the layout of l8-04::

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_page_cycles=512 die_area_um2=15459 core_area_um2=14809 cell_area_um2=1584.4

The whole run with ``--release`` then gave::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_page_cycles=512 synth_cells=8073 die_area_um2=15459 core_area_um2=14809 cell_area_um2=1584.4
            wire_length_um=87989 power_mw=52.807 period_ns=0.943 setup_slack_ns=0.11085 hold_slack_ns=0.009297
   SIGNOFF PASS huffman_packer_l8: 30 passed; not applicable: frozen, antenna, levels, faults

The sdc check noted that the design description's flow SDC is
``constraints/func_1200.sdc``, which no mode of the run lists. That is the
833 ps target of the copy's synthesis and layout stages (plan, section
15.8).

2. Hold at FF
=============

The five worst hold paths at FF in ``func`` are listed below, from the
sign-off run's report. ``shift`` gives the same paths, since a hold check
does not depend on the period.

.. table:: Worst hold paths at FF (run l8-05)

   ======  ==================================  =================================  =====================
   Slack   Start                               End                                Launch flop
   ======  ==================================  =================================  =====================
   9.3 ps  ``u_literal.in_data[3]``            ``u_literal.in_data[2]``, SI       SDFHx1, SLVT
   10.4    ``lit_data[24]``                    ``u_literal.in_data[24]``, D       port
   10.9    ``u_literal.in_data[24]``           ``u_literal.in_data[22]``, SI      SDFHx1, SLVT
   11.5    ``u_crossbar.page_bits[0]``         ``u_crossbar...shifted[52]``, SI   SDFHx1, SLVT
   11.9    ``lit_data[19]``                    ``u_literal.in_data[19]``, D       port
   ======  ==================================  =================================  =====================

The worst path is a scan shift path: the QN output of one literal register
drives the SI input of the next register of its chain, with no cell
between them, on one leaf of the literal data gate. Launch and capture
clocks differ by 0.4 ps once the common path is credited. The slack is the
25.0 ps clock-to-QN of the launching flop less the 7.4 ps hold time and the
8 ps uncertainty. The launching flop is SLVT, which gives the shorter
clock-to-QN. In the derivative, four of the 64 literal registers are LVT
or SLVT (``in_data[3]``, ``[24]``, ``[25]``, ``[30]``), against none of the
96 in the packer. The layout stages close at 833 ps, where the paths from
``lit_data`` into these registers bind (+1.3 ps on ``lit_data[26]`` in the
flow's final report), and repair lowered their threshold voltage for
setup.

That is no fault. The flow mends hold to 7 ps and the path stands at
9.3 ps. At 943 ps the same registers would not need the faster flavours,
which is part of the recovery listed in plan section 15.8. Nothing was
changed.

3. Router's spread (l8-06)
==========================

``make l8-route-seed2`` ran the derivative's flow again in
``build/l8/seed2``, with the router's seed set to 2 in a copy of the
flow, and judged it with the sign-off command's slack check and with the
drop check at SS, TT and FF. Placement and the clock tree are the same as
in l8-04, and the routes differ. The figures of both seeds are listed
below.

.. table:: Two router seeds on the derivative's flow

   =======================  ===================  ===================  ==========
   Figure                   Seed 1 (l8-05)       Seed 2 (l8-06)       Spread
   =======================  ===================  ===================  ==========
   setup at SS, 943 ps      +110.9 ps            +110.6 ps            0.3 ps
   setup at SS, 833 ps      +1.3 ps (flow)       +0.5 ps (flow)       0.8 ps
   hold at FF               +9.3 ps              +9.2 ps              0.1 ps
   drop at SS, VDD and VSS  2.6930%, 1.9079%     2.6932%, 1.9079%     0.0002
   drop at TT, VDD and VSS  2.1924%, 1.6554%     2.1924%, 1.6553%     0.0001
   drop at FF, VDD and VSS  1.8253%, 1.6047%     1.8253%, 1.6045%     0.0002
   hold buffers             669                  670                  1
   =======================  ===================  ===================  ==========

The worst hold path with seed 2 is of the same kind, from ``in_data[9]``
to ``in_data[15]``, whose launch flop is SLVT there. The setup spread is
smaller than the packer's 2.4 ps (run layout-45), and the hold spread the
same.

4. Not run
==========

The derivative's timing models were not compared with flat timing in a
parent, and the hand-off netlist, SPEF and SDC were not timed alone
against the sign-off run as the packer's were. The seed-2 layout was
judged by the slack and drop checks only.
