.. ===========================================================================
.. design_review.rst: review findings of the plan and their fixes
.. ===========================================================================

=======================================
Huffman Literal Packer: Design Review
=======================================

1. Reviews
==========

The plan was reviewed twice by working concrete cases through it, and each
review reported only faults that it could show with a failing case. The plan
was corrected for every finding. Section numbers in the fix column refer to
"Huffman Literal Packer: Design Plan". Bench runs are named by their test
argument (``+test=NAME``), ``tests/lanes8`` and ``tests/latency`` are the
project's own checks, and placed timing and the floorplan run are layout
runs.

2. Review of the architecture
=============================

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Beats of 124 and 132 bits alternate from offset 0, so every 132-bit
       beat completes both accumulator halves. A one-entry skid register is
       full when the fifth or sixth beat arrives, and a segment is lost.
     - Serious
     - Running offset and double flag at A4, a two-entry skid queue, an
       early ``lit_ready`` gap, and merging in the busy cycle where the
       segment allows it (section 3.2).
     - ``+test=doubles``
   * - 2
     - With the stall decided at the merge unit and registered again for
       ``lit_ready``, the gap comes late. In the pattern of row 1 a beat
       accepted in cycle 8 merges in cycle 18, past the limit of 9.
     - Serious
     - As row 1. A beat merges 6 cycles after acceptance, 8 at most
       (section 2.1).
     - ``tests/latency``, ``+test=doubles``
   * - 3
     - Literals 0 to 4091 have 1-bit codes and 4092 to 4095 have 11-bit
       codes. The last beat completes word 31 and leaves word 32 in the other
       half, which the next page needs at the next edge.
     - Serious
     - A tail register in each page buffer takes the partial word and is
       written one cycle after the write register (section 3.3).
     - ``+test=page_end``
   * - 4
     - With ``LANES`` = 8 the rule ``4096 mod LANES`` gives 0, so beat 511
       of every page has no valid lane.
     - Serious
     - The last beat has ``((4096 - 1) mod LANES) + 1`` valid lanes.
     - ``tests/lanes8``
   * - 5
     - Two ring updates during a table load. The core samples the shadow at
       the page boundary while it changes, and takes force-raw from one
       update and the table select from the other.
     - Serious
     - The core copies the shadow into a holding register as soon as it sees
       the request and acknowledges at once. The ring side was later given a
       pending register (second review, case 4).
     - ``+test=settings``
   * - 6
     - ``rst_n`` falls after edge 0 and the domain reset asserts at edge 2,
       but ``lit_ready`` clears only at edge 3, so a beat is accepted while
       the logic is in reset. ``tbl_ready`` and ``pk_tvalid`` behave alike.
     - Serious
     - The port registers are cleared ahead of the domain. The source of
       that clear was changed by the second review, case 1 (section 7.1).
     - ``+test=resets``
   * - 7
     - A unit count gives about 3,000 um2 of cells and a core of about 180
       by 120 um, too low for a column of three codebook SRAMs (126 um and
       gaps).
     - Serious
     - The codebook arrangement follows the first synthesis. Below 130 um of
       core height it is columns of two SRAMs (section 9.2).
     - floorplan run
   * - 8
     - The page time of 342 cycles holds only for pages with no beat that
       completes both halves.
     - Minor
     - 342 cycles for such pages and at most one more for each double
       (section 3.2).
     - ``+test=workload``, ``+test=doubles``
   * - 9
     - A 127-bit beat followed by a 132-bit beat. The last bit of word 0
       and the first three bits of word 2 fall in the same half.
     - Minor
     - The write register takes the old bits below the position and the new
       bits at and above it, and the half keeps only the wrapped bits
       (section 3.2).
     - ``+test=doubles``
   * - 10
     - An enable is applied at the edge at which table word 0 is accepted,
       and pages are coded with a partly loaded table.
     - Minor
     - A setting is applied only in a cycle with ``tbl_ready`` low, and
       ``tbl_ready`` falls a cycle ahead while a setting waits
       (section 4.3).
     - ``+test=settings``, ``+test=tables``
   * - 11
     - The rotate by the offset modulo 256 has 8 levels, not 7, so the
       merge stage holds about 12 mux levels.
     - Minor
     - The merge stage is budgeted at 761 ps for 12 levels, in LVT or SLVT
       cells (section 2.2).
     - placed timing
   * - 12
     - The table half select and the length check were in no stage, and
       wires over the page buffers can only use M6.
     - Minor
     - Both go in A2 (section 2.1). The M6 crossings count against the
       grid's share of M6 tracks (sections 9.3 and 10.5).
     - placed timing, floorplan run

3. Second review
================

The cases of the second review are listed below. Each held for the plan, and
each fix is now part of it.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rst_n`` falls in the setup window of the first synchronizer flop,
       which also cleared the port registers. Its metastable output could
       clear one port register and not another, and the ports were not low a
       cycle ahead of the domain.
     - Serious
     - Two flip-flops follow the synchronizer, and the domain is reset from
       the last. The port registers are cleared while the second stage or
       the last flip-flop is low, two cycles ahead of the domain
       (section 7.1).
     - ``+test=resets``
   * - 2
     - A disable is applied between pages at the edge at which the first
       beat of a page is accepted. The page cannot finish, a load is refused
       and no new setting is applied until a reset.
     - Serious
     - The enable bit blocks only the first beat of a page, so a started
       page finishes. ``tbl_ready`` rises only after a beat accepted in the
       last ready cycle has been counted (section 4.3).
     - ``+test=settings``
   * - 3
     - The table select changes between back-to-back pages while the last
       two beats of the older page are before A2, and they are coded with
       the new table.
     - Serious
     - The table select and force-raw bits are sampled with the first beat
       of a page and carried with its beats to A2, the merge unit and the
       header (section 4.4).
     - ``+test=settings``
   * - 4
     - With the core in reset, a second ``ring_update`` is held but its data
       is not. When the core acknowledges, the held update copies the ring
       while it is being shifted for other packers.
     - Serious
     - Each ``ring_update`` copies the ring into a pending register, and the
       latest update wins. The shadow is loaded from it once the open request
       has closed (section 4.2).
     - ``+test=settings``, ``+test=resets``

4. Faults found later
=====================

The faults found after the reviews, by the testbench, by the project's own
checks or by reading the results, are listed below.

.. list-table:: Later faults
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A setting reaches the core one or two cycles after the first beat of
       a page is accepted. The ready decision could not tell whether a first
       beat was being taken, so ``lit_ready`` fell for one cycle inside the
       page.
     - Minor
     - The ready decision counts a beat accepted at the current edge, so it
       knows whether the next beat starts a page (section 4.3). The table
       load port does the same.
     - ``+test=settings``
   * - 2
     - In the four-state simulation ``pk_tlast`` stays unknown after a reset
       until the first packet, because it came from the output register's
       data bits.
     - Minor
     - The last flag of the output register has a reset of its own
       (section 5).
     - ``+test=resets``, reset simulation
   * - 3
     - The derived stack kept V9, which joins M9 to the pad layer and so is
       one of M9's vias.
     - Minor
     - V9 is removed with M8, M9, V7 and V8, and the stack check lists it.
     - stack check, layer check
   * - 4
     - Equal margins around the 1.5:1 core made the die 1.4906:1.
     - Minor
     - The east and west margins are wider than the north and south ones, so
       the die is 1.5:1 too (section 9.1).
     - outline check
   * - 5
     - The sign-off drop analysis adds the specification's SRAM power to
       each SRAM's own Liberty power (65.9 mW of 73.1 mW in all). The grid,
       sized for 24 mW of SRAM power, dropped 27.4 mV (3.91%) on VDD at a
       codebook SRAM, and each feed point's current left on a single M7
       strap.
     - Serious
     - M6 straps run in VDD and VSS pairs on the feed rows at 6 um, M5 over
       the SRAMs at 1.35 um per rail, and 49 cuts at each M6 to M7 crossing
       (section 10).
     - sign-off run layout-16

The failing case of the first review's finding 1 names a 124-bit beat made
of eleven 11-bit codes and one 1-bit code, which is 122 bits. The testbench
makes each beat of a given size from codes whose lengths differ by one at
most, so its 124-bit beat holds four 11-bit and eight 10-bit codes.

5. Review of the spare-cell plan
================================

The spare cells of section 13 of the plan were reviewed by working the
change that the plan expects at the header logic through the first draft,
which placed clusters by the cover of the registers alone.

.. list-table:: Review of the spare-cell plan
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A decode of both 16-bit page lengths in the output stream's header
       logic needs about 30 gates, four of them 4-input ANDs and four
       3-input NORs. With clusters placed by the cover alone, the header
       registers have one cluster within 18 um, which holds one AND4 and
       one NOR3, so the change cannot be built in metal.
     - Serious
     - One more cluster at the mean place of the header registers, and of
       the merge unit's and the literal input's, and a change may draw on
       clusters up to about 30 um away, routed on M1 to M4 (sections 13.2
       and 13.4).
     - ECO run eco-01

6. Review of the no-gain change
===============================

Release 1.2 sends a page of 32641 to 32768 bits raw and flags it in header
bit 37 (``no_gain``), which the output stream decodes from the page length
that it already holds. The change was reviewed by working cases through the
specification and the output stream: no-gain pages back to back and with
the output stalled, a no-gain page that is also forced raw or has an invalid
code, the header read in the cycle after its issue, and 8 lanes. The design
held in each of them, and the finding below is in the specification and the
tests. Section numbers in this table refer to "Huffman Literal Packer:
Interface".

.. list-table:: Review of the no-gain change
   :header-rows: 1
   :widths: 4 38 8 34 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The overflow run sends a page of 32768 bits and one of 32760 bits
       (from a table with a 0-bit code), and expects each as a header and
       256 payload words. The changed design sends both as a header alone,
       so the unchanged testbench fails at the first header. The
       specification still said that a 32768-bit page is not raw and that
       a packet has up to 257 entries. It gave no figure for the pages
       taken with the output stalled, which for pages in the no-gain range
       rises from two to five once they are raw.
     - Serious
     - Header bit 37 and the rule (sections 5.2, 5.3 and 5.5), at most 256
       entries (section 3.3) and five raw pages with the output stalled
       (section 5.4). The model and the cases take the rule, and the
       testbench checks every header against it.
     - ``+test=overflow +then=no_gain``
