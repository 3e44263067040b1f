.. ===========================================================================
.. l8-07.rst: the renamed derivative on the flow of release 1.4
.. ===========================================================================

=====================================================================
Run l8-07: The Renamed Derivative on the Flow of Release 1.4
=====================================================================

The derivative's top is now ``huffman_packer_l8`` and every module of its
copy ends in ``_l8`` ("Huffman Literal Packer: Design Plan", section
15.9). Before its flow changed, the renamed copy was laid out with the flow
of release 1.4, at 833 ps, to show that the name alone changes nothing else.

1. What was run
===============

``make l8-final`` built the copy with the seven patches of release 1.4,
the bench name patch (``l8/80_bench_name.patch``), the flow name patch
(``l8/90_flow_name.patch``) and the rename step, which reported every
module declared once::

   clock_gate           clock_gate_l8            12 instances
   codebook_lane        codebook_lane_l8         1 instances
   ...
   huffman_packer       huffman_packer_l8        0 instances
   ...
   table_loader         table_loader_l8          1 instances

Synthesis then read ``constraints/func_1200.sdc``, as in release 1.4, and
the layout stages ran from floorplan to the final stage. The sign-off
command ran every check but ``rebuilt`` on the result, with the record
compared, because the committed views still held the old names.

2. Result
=========

The synthesized netlist, the final DEF, the final netlist and the SPEF of
this run equal those of run release-10 byte for byte once
``huffman_packer_l8`` is read as ``huffman_packer`` and ``_l8`` is dropped
from module names. The flow's reports of the final stage are identical.
The sign-off run gave the figures of release-10::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_page_cycles=512 synth_cells=8073 die_area_um2=15459 core_area_um2=14809 cell_area_um2=1584.4
            wire_length_um=87989 power_mw=52.807 period_ns=0.943 setup_slack_ns=0.11085 hold_slack_ns=0.009297
   SIGNOFF PARTIAL huffman_packer_l8 (not signed off): 29 passed; not applicable: antenna, levels, faults;
            not run: frozen, rebuilt

The bench passed 16 of 16 items with the renamed instance, and the
equivalence check passed on the renamed netlist against the renamed RTL.
The recovery of plan section 15.11 is therefore measured from the layout
of release 1.4 itself.

3. Not checked
==============

The views of this layout were not built, so ``rebuilt`` was not run, and
the run was not made at the release bars.
