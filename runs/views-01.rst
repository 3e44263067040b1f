.. ===========================================================================
.. views-01.rst: stand-alone hand-off constraints and the view check
.. ===========================================================================

================================================
Run views-01: Stand-Alone Hand-Off Constraints
================================================

The hand-off views of the layout-16 layout were written again by
``make views`` and timed alone. Before this run the hand-off SDC was a copy
of ``constraints/func.sdc`` and ``shift.sdc``, which source the sign-off
command's own Tcl and let it find the reference register of the port delays
in each timing session. An integrator without that command could not read
them. The SPEF was the flow's own extraction, and the Liberty files and the
LEF began with the layout tool's name and build.

That Tcl was run in OpenROAD on the final DEF and the hand-off SPEF, one
session for each mode and corner as the sign-off run does, and its choice
was written out. The register nearest the mean arrival of ``clk`` differs
at each corner, and is the same in both modes, as listed below. For
``ring_clk`` it is ``u_ring.pending[1]`` at every corner.

.. table:: Reference register of clk at each corner

   ======  ====================================  =============================
   Corner  Register nearest the mean             Arrival, early and late (ps)
   ======  ====================================  =============================
   SS      ``u_merge.queue0[117]``               194.76, 233.64
   TT      ``u_output.entry1[4]``                142.23, 170.11
   FF      ``u_buffer0.word_data[6]``            113.68, 135.04
   ======  ====================================  =============================

Naming the SS register at every corner would have moved the reference
arrival at FF by up to 3.4 ps. The hand-off SDC therefore names ``u_output.entry1[44]``, whose
early and late arrivals lie within 0.68 ps of each corner's choice. The
first sessions read the kit's sequential libraries and picked other
registers in shift mode, with 1,711 rather than 3,345 clock pins timed.
The condition on the clock gates' clock arc had stopped the clock at every
gate under ``scan_en`` = 1. The sessions now read copies without that
condition, and both modes pick the same registers as the sign-off run.

The hand-off SPEF is extracted in OpenROAD with the via resistances of the
stack's RC table. Apart from its header it is equal to the sign-off run's
extraction, which serves all three corners. The flow's SPEF (11.8 MB against
28.9 MB) was not used.

The worst slacks of the hand-off netlist, SPEF and SDC in OpenSTA
(``make views-timing``) are compared below with those of
``signoff run --only timing`` on the same layout, in ps.

.. table:: Worst slack, sign-off run against the hand-off views (ps)

   =====  ======  ============  ========  ========  =========
   Mode   Corner  Check         Sign-off  Hand-off  Change
   =====  ======  ============  ========  ========  =========
   func   SS      setup            57.70     57.18      -0.52
   func   SS      hold             28.41     28.41       0.00
   func   SS      output setup    146.03    146.54      +0.51
   func   SS      output hold     125.55    126.23      +0.68
   func   TT      setup           134.98    134.90      -0.08
   func   TT      hold             16.61     16.69      +0.08
   func   TT      output setup    190.53    190.61      +0.08
   func   TT      output hold      88.07     87.99      -0.08
   func   FF      setup           174.29    173.87      -0.42
   func   FF      hold              6.05      6.18      +0.13
   func   FF      output setup    213.66    214.07      +0.41
   func   FF      output hold      60.67     60.54      -0.13
   shift  SS      setup          4621.56   4621.04      -0.52
   shift  SS      hold             28.41     28.41       0.00
   shift  SS      output setup   4661.16   4661.16       0.00
   shift  SS      output hold     125.55    126.23      +0.68
   shift  TT      setup          4732.71   4732.63      -0.08
   shift  TT      hold             16.61     16.69      +0.08
   shift  TT      output setup   4761.14   4761.14      +0.01
   shift  TT      output hold      88.07     87.99      -0.08
   shift  FF      setup          4793.03   4792.62      -0.41
   shift  FF      hold              6.05      6.18      +0.13
   shift  FF      output setup   4818.26   4818.26       0.00
   shift  FF      output hold      60.67     60.54      -0.13
   =====  ======  ============  ========  ========  =========

Every figure lies within 0.68 ps of the sign-off run's. The worst SS hold
path, which has no port, agrees exactly. Every other worst path starts or
ends at a port, and its change follows the distance between the named
register and that corner's own choice. The hand-off figure is the better
one for FF hold, by 0.13 ps.

The view check passed on the views of this run::

   views PASS: 304 RTL ports; LEF 172.53 x 115.02 um, 304 signal pins, layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7
   RVTN RVTP SLVTN SLVTP; SS Liberty 304 pins, tightest budget lit_data[10] with setup 95.8 ps, 234.2 ps inside
   the clk period; TT Liberty 304 pins; FF Liberty 304 pins

Its bad-input target failed as it must on a pin moved to the west edge, an
M8 shape, a missing hold arc in the FF model and a setup value of 400 ps on
``lit_data[0]`` at SS. A second ``make views`` from the same layout, with
the parasitics removed so that every view was written again, gave the same
six committed views byte for byte, and the sign-off command's rebuilt check
passed on them (``--only rebuilt``, 6 of 6 items).

Not done: the rebuilt check has not run in a whole sign-off run, and was
not shown to fail on a stale view. The timing models were not read into a
top level. They leave out the crossing bounds and the hold false paths
between the clocks, which have ``-to``. The budget check takes the largest
value of each setup table, whatever the slew.
