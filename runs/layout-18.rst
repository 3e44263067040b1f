.. ===========================================================================
.. layout-18.rst: hold repaired on the routed layout, not at global route
.. ===========================================================================

=========================================================
Run layout-18: Hold Repaired on the Routed Layout
=========================================================

Layout-17 left 299 hold buffers on the literal and table inputs, about
three on each bit, although their registers now lie at the mean clock
arrival. With the final parasitics these paths kept 29 to 37 ps of hold
slack at FF with their buffers, where one would have done. Of the 508 hold
buffers, 380 were set at global route. That stage repaired hold on the
estimate of its global routes, which put the wire from the root buffer to
the two moved clock gates 18 ps longer at FF than extraction does (69 ps
against 52 ps from the root to the gate's output), and which also lengthened
the input paths.

Global route now repairs setup alone. Hold is repaired after the clock tree,
on the placement estimate as before, and by the ECO stage on the routed
layout's own extraction, to the same hold margin of 5 ps (it used to act
only on a negative slack, with no margin). Before the ECO the routed layout
read 6.9 ps of hold at FF in the functional mode and 0.0 ps in shift, and
the ECO then set 135 hold buffers, rerouted the nets that it touched, and
left no router violation. The layout is otherwise that of layout-17, from
commit 5bba1dc on.

.. table:: Hold buffers by load class

   ==========================================  ==========  ==========  ==========
   Class                                       layout-16   layout-17   layout-18
   ==========================================  ==========  ==========  ==========
   input ports (to registers and logic)        437         299         208
   scan inputs along the chains                721         106         93
   scan inputs from ``scan_in`` ports          38          24          25
   SRAM inputs                                 0           0           0
   other registers, logic and outputs          23          79          41
   total                                       1,219       508         367
   ==========================================  ==========  ==========  ==========

``make signoff`` then rebuilt the views and ran the whole sign-off run, the
drop runs at SS and FF and the project's own checks on the final netlist,
DEF and GDS. The drop runs and every own check passed, and the whole run
passed every check but two. ``rebuilt`` failed
on the committed Liberty and SDC views, which still held layout-17's, and
``record`` on the cell area and setup slack of layout-16 in runs/signoff.csv.
Both were renewed from this layout afterwards. The stale views were the
first case in which the rebuilt check was seen to fail::

   FAIL  rebuilt      1 of 6 items passed
   views/huffman_packer_ss.lib fail 1 entries differ from build/flow/views/huffman_packer_ss.lib: (its groups)
   views/func.sdc fail differs from build/flow/views/func.sdc

The figures are listed below against those of layout-17.

.. table:: Sign-off figures before and after

   ==============================  ================  ================
   Figure                          layout-17         layout-18
   ==============================  ================  ================
   setup slack, func SS            88.1 ps           86.1 ps
   setup slack, func TT            147.7 ps          147.7 ps
   setup slack, func FF            183.4 ps          184.1 ps
   hold slack, SS                  26.5 ps           25.4 ps
   hold slack, TT                  18.7 ps           17.6 ps
   hold slack, FF                  8.6 ps            11.4 ps
   hold buffers                    508               367
   placed cells                    13,483            13,342
   cell area                       2,193.2 um2       2,180.4 um2
   port skew                       20.5 ps           20.6 ps
   drop TT, VDD / VSS              1.99% / 1.67%     1.99% / 1.67%
   drop SS, VDD / VSS              2.45% / 2.00%     2.45% / 2.00%
   drop FF, VDD / VSS              1.66% / 1.45%     1.66% / 1.45%
   ==============================  ================  ================

Setup at SS fell by 2 ps, within the spread of the router, and stays above
the 57.7 ps of layout-16. Hold at FF gained 2.8 ps, because the ECO repairs
to the margin on the routed parasitics. The input ports still hold 208
buffers. At FF the literal registers now lie 1.7 ps before the register
that the port budgets count from, but the hold uncertainty of 8 ps and the
hold time ask for about 10 ps, which the port wire alone (3 ps) does not
give. Every input therefore needs one buffer, and most have two, one of
them set after the tree on the placement estimate (``lit_data[44]`` keeps
25.9 ps of hold slack at FF with its two).
