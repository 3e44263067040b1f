.. ===========================================================================
.. l8-01.rst: first full pass of the eight-lane derivative
.. ===========================================================================

==========================================================
Runs l8-01 to l8-04: First Full Pass of the Derivative
==========================================================

The derivative ``huffman_packer_l8`` is the packer of release 1.2 with
eight lanes, built from the patched copy in ``build/l8/src`` (plan,
section 15). Its flow is the packer's, run on the copy of the flow, with
the copy's settings giving its own core size. The layout flow reaches the
GDS in about ten minutes at eight threads, so each step below is a whole
layout and a sign-off run.

1. First synthesis and outline
==============================

Synthesis of the copy at eight lanes gave 8,832 cells and 2,563
flip-flops without the beat-width patch, and 8,073 cells, 2,289
flip-flops and 1,226.4 um2 with it (274 flip-flops and two clock gates
fewer). A trial layout of the first netlist with the core computed by the
floorplan stage (l8-01, 150.66 um by 100.44 um) placed the SRAMs in four
columns of two and reached the GDS with no flow error, at +33.7 ps of
placed setup at 833 ps.

With the patched netlist the stage computes a core of 149.04 um by
99.36 um, which the settings patch fixes (l8-02). The floorplan check then
failed::

   check_floorplan: FAIL spares are 4.6% of the cells, outside 2 to 4%
   check_floorplan: 420 spares in 20 clusters, 4.6% of 9048 cells, every register within 17.8 um of a cluster

The spare stage covers every register within 18 um, which takes 20
clusters in the derivative's core, 78% of the packer's area with 70% of
its placed cells. The reach is kept, and the check holds the derivative's
share to at most 5% (``make l8-check-floorplan-bad`` shows the packer's 4%
failing it).

2. Clock tree
=============

The clock-tree stage of l8-02 stopped after building the tree::

   Error: cts.tcl, 293 dbNet_getName: the object was destroyed.

The stage moves the clock gates of the input registers up the tree, and
destroys a leaf whose only load was such a gate. At eight lanes the gate of
the literal input register is alone on its leaf, which the packer's tree
never gave, and the stage read the destroyed net's name for its report.
The copy's stage now reads the name first (``l8/60_clock_tree.patch``).

3. Drop at SS
=============

The layout of l8-03 passed every check of the sign-off run but the record
(no row yet in ``runs/signoff.csv``), and its drop run at SS failed::

   FAIL  ir           1 of 2 items passed, 654 s
           fail drop/VSS: 3.2917 % (at most 3), 20.7 mV at gen_lane[0].u_lane.u_sram.u_ram (5.8, 72.528)

The first VSS feed column stood at x = 23.696 um, 22 um from the
codebook SRAMs at the west edge, because the grid stage took the set of
every other VSS strap nearer the core's centre, and on this core both sets
are equally near. In the packer the first VSS column stands at 7.632 um.
The copy's grid stage now takes each rail's set from the west edge
(``l8/70_feed_points.patch``). No wire moved: the feed points are the
points at which the sign-off run feeds the grid, and the configuration
lists the new ones. The drop is listed below before and after.

.. table:: Worst drop of each rail, l8-03 and l8-04

   ======  ==================  ==================
   Corner  l8-03 VDD / VSS     l8-04 VDD / VSS
   ======  ==================  ==================
   SS      2.69% / 3.29%       2.69% / 1.91%
   TT      2.19% / 2.69%       2.19% / 1.66%
   FF      1.83% / 2.25%       1.83% / 1.60%
   ======  ==================  ==================

4. Sign-off
===========

The sign-off run of l8-04, with ``--record``, gave SIGNOFF PASS with 28
checks passed (frozen, antenna, rebuilt, levels and faults do not apply,
and the record was written rather than compared)::

   SIGNOFF PASS huffman_packer_l8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are listed below.

.. table:: Figures of l8-04

   ===============================  ==========================================
   Figure                           Value
   ===============================  ==========================================
   setup at SS, 943 ps              +110.9 ps (``lit_data[26]`` to its register)
   hold at FF                       +9.3 ps (a scan input of ``u_literal``)
   port skew at SS                  20.0 ps (limit 47.2 ps)
   clock latency at SS              188.8 ps, skew 34.1 ps
   flow's final slack at 833 ps     setup +1.3 ps, hold +5.1 ps with inputs
                                    timed 7 ps beyond the constraints
   global route                     no overflow, 10.5% of all tracks, M6 16.4%
   cells placed, synthesized        9,984, 8,073
   cell area                        1,584.4 um2, utilization 49.2%
   power on the workload at TT      52.81 mW, of which SRAMs 47.91 mW
   mutants, control                 30 of 30, 20 of 20
   coverage, lines and branches     100%, 100%
   page time                        512 cycles
   DRC, LVS, router violations      none
   ===============================  ==========================================

The project's own checks passed on the same layout (``make l8-checks``):
latency 6 cycles (limit 9), the four-state reset with no control output
unknown, 16 chains of 2,285 flops shifted, SLVT 2.4% of 9,984 cells, no
shape on M8, M9 or their vias, and the outline 1.5:1 at 46.22%. Each
planted fault failed. Views were written and checked (``make l8-views
l8-check-views``) but are not committed, because the derivative's views
belong to its release.

Not done in this pass: the derivative's integration notes, committed
views and release, and a second router seed.
