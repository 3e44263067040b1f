.. ===========================================================================
.. views-03.rst: hand-off constraints with a moved reference, layout-18
.. ===========================================================================

=====================================================
Run views-03: Hand-Off Constraints of Layout-18
=====================================================

On the layout of run layout-18 the nearest single register to the three
corners' references came 1.77 ps from them, against 1.10 ps on layout-17
(run views-02), so naming one register cannot meet 1 ps by itself. The
register nearest the mean arrival of ``clk`` is
``u_buffer0.word_data[30]`` at SS, ``u_merge.queue1[167]`` at TT and
``u_output.sending`` at FF, in both modes and as the sign-off run picked
them.

Some registers follow those three at a nearly constant distance. The
hand-off SDC now names the register whose distance from each corner's
reference varies least over the corners, for the early and the late
arrival alike, and moves every port delay by the middle of that distance.
On layout-18 that register is ``gen_lane[2].u_lane.length[0]``, whose clock
arrives 5.26 ps (early) and 6.24 ps (late) after the reference at every
corner, within 0.59 ps. The timer takes the reference's late arrival for
maximum port delays and its early arrival for minimum ones, at inputs and
outputs alike, so the SDC reads, for the literal input::

   set_input_delay -clock clk -reference_pin [get_pins {gen_lane[2].u_lane.length[0]$_DFF_P_/CLK}] -max 606.76 [get_ports {lit_data* lit_valid}]
   set_input_delay -clock clk -reference_pin [get_pins {gen_lane[2].u_lane.length[0]$_DFF_P_/CLK}] -min -5.26 [get_ports {lit_data* lit_valid}]
   set_output_delay -clock clk -reference_pin [get_pins {gen_lane[2].u_lane.length[0]$_DFF_P_/CLK}] -max 619.24 [get_ports lit_ready]
   set_output_delay -clock clk -reference_pin [get_pins {gen_lane[2].u_lane.length[0]$_DFF_P_/CLK}] -min 5.26 [get_ports lit_ready]

A first version moved output delays by the other arrival, as a capture at
the reference would suggest, and read 1.58 ps off at FF, which showed which
arrival the timer takes. ``ring_clk`` picks ``u_ring_reset.stage2`` at every
corner, so its delays stay as they are. The worst slacks of the hand-off
netlist, SPEF and SDC in OpenSTA (``make views-timing``) are compared below
with the whole sign-off run of layout-18, in ps.

.. table:: Worst slack, sign-off run against the hand-off views (ps)

   =====  ======  ============  ========  ========  =========
   Mode   Corner  Check         Sign-off  Hand-off  Change
   =====  ======  ============  ========  ========  =========
   func   SS      setup            86.05     86.64      +0.59
   func   SS      hold             25.43     25.43      -0.00
   func   SS      output setup    151.20    150.61      -0.59
   func   SS      output hold     122.84    122.24      -0.60
   func   TT      setup           147.73    148.05      +0.32
   func   TT      hold             17.57     17.57      -0.00
   func   TT      output setup    191.05    190.72      -0.33
   func   TT      output hold      80.16     80.08      -0.08
   func   FF      setup           184.07    183.47      -0.60
   func   FF      hold             11.36     10.77      -0.59
   func   FF      output setup    212.94    213.54      +0.59
   func   FF      output hold      52.73     53.32      +0.59
   shift  SS      setup          4638.59   4639.18      +0.59
   shift  SS      hold             25.43     25.43      -0.00
   shift  SS      output setup   4611.28   4611.28      +0.00
   shift  SS      output hold     122.84    122.24      -0.60
   shift  TT      setup          4745.28   4745.60      +0.32
   shift  TT      hold             17.57     17.57      -0.00
   shift  TT      output setup   4732.49   4732.49      -0.00
   shift  TT      output hold      80.16     80.08      -0.08
   shift  FF      setup          4804.63   4804.04      -0.59
   shift  FF      hold             11.36     10.77      -0.59
   shift  FF      output setup   4799.31   4799.31      +0.00
   shift  FF      output hold      52.73     53.32      +0.59
   =====  ======  ============  ========  ========  =========

Every figure lies within 0.60 ps of the sign-off run's. The paths without a
port agree within 0.01 ps. The view check and the sign-off command's
rebuilt check (``--only rebuilt``, 6 of 6 items) passed on these views.
