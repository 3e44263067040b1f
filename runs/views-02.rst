.. ===========================================================================
.. views-02.rst: hand-off views of layout-17 against its sign-off run
.. ===========================================================================

==============================================
Run views-02: Hand-Off Views of Layout-17
==============================================

The hand-off views were written by ``make views`` from the layout of run
layout-17 and timed alone by ``make views-timing``, as in run views-01. The
register nearest the mean arrival of ``clk`` again differs at each corner
(SS ``u_crossbar.gen_shift[11].shifted[112]``, TT ``u_merge.queue0[29]``,
FF ``u_merge.queue1[50]``), and is the same in both modes. The nearest
single register to all three, ``u_merge.busy_word[3]``, lies 1.10 ps from
the TT choice, and the hand-off SDC names it. For ``ring_clk`` every corner
picks ``u_ring_reset.stage2``. The worst slacks of the hand-off views are
compared below with those of the whole sign-off run of layout-17, in ps.

.. table:: Worst slack, sign-off run against the hand-off views (ps)

   =====  ======  ============  ========  ========  =========
   Mode   Corner  Check         Sign-off  Hand-off  Change
   =====  ======  ============  ========  ========  =========
   func   SS      setup            88.11     87.96      -0.15
   func   SS      hold             26.51     26.50      -0.01
   func   SS      output setup    150.49    150.63      +0.14
   func   SS      output hold     119.90    119.53      -0.37
   func   TT      setup           147.74    148.84      +1.10
   func   TT      hold             18.73     18.73      +0.00
   func   TT      output setup    191.95    190.85      -1.10
   func   TT      output hold      83.06     81.98      -1.08
   func   FF      setup           183.44    184.40      +0.96
   func   FF      hold              8.57      9.24      +0.67
   func   FF      output setup    214.29    213.33      -0.96
   func   FF      output hold      56.68     56.01      -0.67
   shift  SS      setup          4640.22   4640.07      -0.15
   shift  SS      hold             26.51     26.50      -0.01
   shift  SS      output setup   4610.39   4610.39      +0.00
   shift  SS      output hold     119.90    119.53      -0.37
   shift  TT      setup          4745.05   4746.15      +1.10
   shift  TT      hold             18.73     18.73      +0.00
   shift  TT      output setup   4732.17   4732.17      -0.00
   shift  TT      output hold      83.06     81.98      -1.08
   shift  FF      setup          4803.73   4804.69      +0.96
   shift  FF      hold              8.57      9.24      +0.67
   shift  FF      output setup   4799.28   4799.28      -0.00
   shift  FF      output hold      56.68     56.01      -0.67
   =====  ======  ============  ========  ========  =========

The paths without a port agree within 0.01 ps. Every port path follows the
distance between the named register and the corner's own choice, so the TT
figures lie 1.10 ps and 1.08 ps off, above the 1 ps aimed for. The other
corners stay within 0.96 ps.

A second try named two registers in each SDC, one matched on the late
arrival for the maximum port delays (0.33 ps from every corner's choice)
and one matched on the early arrival for the minimum ones (0.36 ps).
OpenSTA keeps one reference pin for each port and clock, so the minimum
delay's pin replaced the other, with ``-add_delay`` as well, and TT setup
moved 2.08 ps off. The single register was kept. No plain SDC can follow a
reference that the sign-off command picks anew at each corner, so 1.10 ps
is the nearest a single pin comes on this layout, and it is listed as a
weakness.

The view check passed on these views, and the sign-off command's rebuilt
check passed on the committed copies (``--only rebuilt``, 6 of 6 items)::

   views PASS: 304 RTL ports; LEF 172.53 x 115.02 um, 304 signal pins, layers LVTN LVTP M1 M2 M3 M4 M5 M6 M7
   RVTN RVTP SLVTN SLVTP; SS Liberty 304 pins, tightest budget lit_data[5] with setup 72.2 ps, 257.8 ps inside
   the clk period; TT Liberty 304 pins; FF Liberty 304 pins
