.. ===========================================================================
.. plan.rst: design, floorplan, clocking and budgets of the packer
.. ===========================================================================

=====================================
Huffman Literal Packer: Design Plan
=====================================

1. Design
=========

The packer ``huffman_packer`` replaces twelve 8-bit literals per cycle by
their Huffman codes and packs the codes of each 4 KB page into one of two
page buffers, from which the page leaves as a header and its payload words.
The ports, the packet format and every rule that the testbench checks are
given in "Huffman Literal Packer: Interface". This plan describes how the
block is built, on ASAP7 with M8, M9 and their vias removed, at 1.06 GHz
and at a faster grade of 1.2 GHz on the same layout.

The design is one flat level, and ``huffman_packer`` is also the top module.
No unit is hardened on its own. The largest replicated unit, a codebook lane,
holds under 2% of the cells, and its timing is set by the wires between
lanes, which a partition boundary would only constrain. Figures are given
for ``LANES`` = 12 unless a formula is given.

Data flows from west to east. A beat is registered at the west edge, and
each lane reads the code of its literal from its own copy of the code table.
A prefix sum gives each lane its bit offset inside the beat, and a shift
crossbar places the twelve codes in a 132-bit segment. The merge unit
rotates the segment into a 256-bit accumulator at the page's running bit
offset, and each completed 128-bit word is written into the page buffer of
the page. When a page is complete, the output stage sends its header from
registers and then its words from the buffer, while the next page fills the
other buffer.

The units are listed below in data-flow order, with the pipeline stages
(section 2) in which they hold registers. Each unit is a module of its own,
in a file of its own.

.. table:: Units

   ==================  ===============================  ======  ================================================
   Module              Instance                         Stage   Contents
   ==================  ===============================  ======  ================================================
   ``literal_input``   ``u_literal``                    A0      input register, beat counter, ``lit_ready``
   ``table_loader``    ``u_loader``                     A0      table word register, address counter,
                                                                ``tbl_ready``
   ``codebook_lane``   ``gen_lane[k].u_lane``           A1, A2  codebook SRAM, address select, table half
                                                                select, length check, code mask
   ``prefix_sum``      ``u_prefix``                     A3      exclusive lane offsets, beat length (0 to 132)
   ``shift_crossbar``  ``u_crossbar``                   A4, A5  running page offset, double flag, lane shifts,
                                                                132-bit segment
   ``merge_unit``      ``u_merge``                      A6      skid queue, accumulator, word count, page flags
   ``page_buffer``     ``u_buffer0``, ``u_buffer1``     A7      page SRAM, write register, tail register
   ``output_stream``   ``u_output``                             header registers, buffer read, output queue
   ``config_ring``     ``u_ring``                               ring, pending, shadow and holding registers
   ``core_reset``      ``u_core_reset``                         core reset synchronizer and delay flops
   ``reset_sync``      ``u_ring_reset``                         ring reset synchronizer
   ==================  ===============================  ======  ================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``codebook_sram``, ``page_sram``, ``clock_gate``, ``sync_bit`` and
``reset_sync``. Every flip-flop has a synchronous reset or none, because the
kit has no scan flip-flop with an asynchronous reset. The only latches are
those inside the clock gate cells.

2. Pipeline
===========

2.1 Stages
----------

A beat accepted at rising edge ``e`` of ``clk`` reaches stage ``An`` at edge
``e + n``. The stages and what each holds are listed below.

.. table:: Pipeline stages

   =====  ==================================  ====================================================
   Stage  Captured at its edge                Logic and wire ahead of it
   =====  ==================================  ====================================================
   A0     input register of ``lit_data``,     port, input buffer and a wire of at most 20 um
          valid flag
   A1     codebook SRAM address and enable    select between the beat's literal and the load
                                              address, wire to the lane's SRAM
   A2     lane register                       SRAM read, table half select, length check, code
                                              mask, wire to the lane register
   A3     prefix sum register                 exclusive prefix sum of twelve 4-bit lengths,
                                              codes passed along
   A4     running offset (16 bits), shifted   add of the beat length to the running offset,
          codes, double flag                  7-level shift of each code to its lane offset
   A5     segment register (132 bits,         12-way OR over 132 bits, the crossbar's long wires
          position modulo 256)
   A6     accumulator, skid queue, write      queue select, 8-level rotate, masks, completion and
          and tail registers                  write register select (about 12 mux levels)
   A7     page buffer SRAM write              wire from the write or tail register to the buffer
   =====  ==================================  ====================================================

The input register captures ``lit_data`` in every cycle, and only a one-bit
valid flag depends on ``lit_valid``, so ``lit_valid`` drives a few flops
only. The running offset depends only on the code lengths, never on stalls,
so its one-cycle update stays at A4 as an add of two registers. Each segment
carries its position (the running offset modulo 256), its length, the double
flag of section 3.2, a last-beat mark and the page settings of section 4.4.

Stages A0 to A5 never stall. The input register is clock-gated by
``lit_ready`` alone, and its valid flag records whether a beat was taken. A beat
reaches the accumulator at edge ``e + 6``, or at ``e + 8`` at the
latest when it waits in the skid queue (section 3.2). The limit is 9 cycles.

2.2 Stage budgets
-----------------

Every stage has one period of 943 ps. After the setup uncertainty of 28 ps,
915 ps remain, and the 5% derate of the late path leaves
``915 / 1.05 = 871 ps``. The derate of the unshared part of the clock tree
takes about 15 ps more (5% at launch and at capture, for about 150 ps of
unshared tree). The kit's scan flip-flop (``SDFHx1``, RVT) at the slow
corner has a clock-to-output delay of about 95 ps at a 3 fF load and a
setup time of about 40 ps, so a flop-to-flop stage leaves
``871 - 15 - 95 - 40 = 721 ps`` for logic and wire.

The SRAM models are typical only, so their figures are derated by 10%. The
read data, 218 ps after the clock, is taken as ``218 x 1.1 = 240 ps``, and
the setup time of 50 ps at the SRAM inputs as 55 ps. The derated access is
counted inside the 871 ps, which errs on the safe side by about 12 ps. Figures
that rest on these models are estimates.

The budget of each stage is listed below.

.. table:: Stage budgets

   ======  ============================================  ==========  ===================
   Stage   Fixed parts                                   Fixed (ps)  Logic and wire (ps)
   ======  ============================================  ==========  ===================
   A0      port budget (section 6.2)
   A1      clock to output, SRAM setup, clock derate     165         706
   A2      SRAM read, setup, clock derate                295         576
   A3      clock to output, setup, clock derate          150         721
   A4      clock to output, setup, clock derate          150         721
   A5      clock to output, setup, clock derate          150         721
   A6      LVT clock to output and setup, clock derate   110         761
   A7      clock to output, SRAM setup, clock derate     165         706
   Output  SRAM read, setup, clock derate                295         576
   ======  ============================================  ==========  ===================

The output row is the read of a page buffer into the output queue. At the
1.2 GHz grade every stage has 833 ps, and ``805 / 1.05 = 767 ps`` remain
after the uncertainty and the derate, so each budget of logic and wire above
is 105 ps smaller. The SRAM read stages then keep 472 ps and the merge
stage 657 ps.

The merge stage is the merge and accumulator loop, which is fixed at one
cycle. Its rotate amount comes from the segment register, and the decision
for the busy cycle of the next edge is registered. An LVT flip-flop has about
70 ps clock to output and 25 ps setup, and the 761 ps left give about 63 ps
to each of the 12 mux levels with its wire. The loop is therefore built from
LVT or SLVT cells. SLVT cells make up at most 32% of the cells.

The codebook read stage (A2) holds no logic beyond the table half select,
the length check and the code mask. The shift and the OR of the crossbar are
split between A4 and A5 so that no stage holds both the crossbar's long wires
and deep logic.

3. Merge and accumulator
========================

3.1 Normal operation
--------------------

The accumulator is a circular register of two 128-bit halves. Page bit ``b``
is held in accumulator bit ``b mod 256``, so payload word ``k`` always
forms in half ``k mod 2``. A segment of length ``L`` at position ``p``
writes accumulator bits ``p`` to ``p + L - 1``, modulo 256, and leaves the
others as they are.

A half completes when a segment writes its top bit. At that edge the half is
captured into the page buffer's write register, taking the accumulator's
bits below ``p`` and the segment's bits at and above it. The write register
is written into the SRAM at the next edge, at the page's word count modulo
256. Stale bits from an earlier word are always overwritten before a half
completes again, because positions are written in order.

With the output ready and no beat that completes both halves, a page takes
``ceil(4096 / LANES)`` cycles (342 for 12 lanes), and consecutive pages
follow each other with no idle cycle.

3.2 Double completion
---------------------

A segment completes both halves (a double) when ``(p mod 128) + L >= 256``.
This needs ``L >= 129`` and ``p mod 128 >= 124``, so it happens only with
12 lanes, and never in the last beat of a page (4 lanes, at most 44 bits).
At the edge of a double, the first half goes into the write register as
above, the second half holds a complete word, and the first half keeps only
the bits that wrapped past its other half (at most 3 bits). The second half is
captured into the write register at the next edge. The cycle before that
edge is the busy cycle.

A segment that arrives for the busy edge still merges if it neither
completes a half nor reaches the half being written. After a double the
position within a half is at most 3, so only a segment of 125 bits or more
waits. It waits in the skid queue, and every later segment merges one edge
late until the queue drains.

The double flag is computed at A4 from the running offset and the beat
length, and ``lit_ready`` falls for one cycle from edge ``e + 5`` to
``e + 6`` for a double accepted at edge ``e``. That gap reaches the merge
unit at edge ``e + 12`` and removes one entry from the queue. This is the
only stall that the packer causes inside a page, and each double can add one
cycle to the page time. Two doubles are at least two beats apart, because
after one the position within a half is at most 3 and a beat of 121 bits or
more must follow to bring it back to 124. The queue therefore holds two
segments at most, and a beat waits two edges at most. The path from the
double flag at A4 to the ``lit_ready`` register crosses from the crossbar to
the west edge in a flop-to-flop stage.

3.3 Page end
------------

The beat counter marks the last beat of a page at A0, and the mark travels
with the segment. When the last segment merges, the final partial word is
captured into the tail register of the old buffer at the same edge, with
zeros above the page's last bit. If that segment also completes a half, the
completed word goes into the write register at the same edge. The write
register is written at the next edge and the tail register one edge later.
The header registers of the old buffer take the length, the word count and
the flags at the same edge. Because the tail register takes the partial
word, the next page can start at position 0 in the other buffer at the next
edge.

A page buffer is read for its packet only after its tail word is written,
and it is released for a new page once its last word has been read. The
first beat of a page is accepted only when its buffer is released, so a
stalled output holds the input at a page boundary.

3.4 Overflow and invalid lengths
--------------------------------

The running offset counts the page's bits in 16 bits (at most 45,056). A
page whose length exceeds 32,768 bits is flagged as overflowing, and writes
beyond word 255 are suppressed so that the buffer's early words are not
overwritten. The length check at A2 replaces a length of 12 to 15 by 0 and
sets a flag that travels to the header. The words of a raw page are written
as usual, but only its header is sent.

4. Settings and the configuration ring
======================================

4.1 Registers
-------------

The ring register and its fields are specified in "Huffman Literal Packer:
Interface", section 6. The registers that carry a setting from the ring to
the page are listed below.

.. table:: Setting registers

   ====================  ======  ==========  =============================================  ==================
   Register              Clock   Bits        Loaded                                         Reset
   ====================  ======  ==========  =============================================  ==================
   pending               ring    3 and flag  at every ``ring_update``, latest wins          ring, flag cleared
   shadow                ring    3           from pending, when the flag is set and the     none
                                             request and synchronized acknowledge are 0
   request               ring    1           set at the edge of a shadow load, cleared      ring
                                             when the acknowledge is seen
   request synchronizer  core    2           ``sync_bit``                                   none
   holding               core    3 and flag  from shadow, when the synchronized request is  core, flag cleared
                                             1 and the acknowledge is 0
   acknowledge           core    1           set with the holding copy, cleared when the    core
                                             synchronized request is 0
   ack synchronizer      ring    2           ``sync_bit``                                   none
   settings              core    3           from holding, at a page and load boundary      core, disabled
   page settings         core    2           table select and force-raw, with the first     none
                                             beat of each page
   ====================  ======  ==========  =============================================  ==================

4.2 Handshake
-------------

Each ``ring_update`` copies the ring register into the pending register at
once, where a later update replaces one that has not yet been passed on.
The shadow register is loaded from the pending register only while the
request and the synchronized acknowledge are both 0, so it never changes
while the core may sample it. The request rises at the edge of the shadow
load, and the core sees it only through its two-flop synchronizer, so the
shadow has settled for more than one core cycle before it is copied. The core copies the shadow into the holding register at the
edge where the synchronized request is 1 and the acknowledge is 0, and sets
the acknowledge at that edge. The request falls when the ring sees the
acknowledge, and the acknowledge falls when the core sees the request low.

The core answers each edge of the request within three of its cycles (under
4 ns), and the ring sees each edge of the acknowledge two of its cycles
later. From one shadow load to the next therefore takes six ring cycles:
two until the acknowledge is seen, one to drop the request, two until the
acknowledge is seen low, and one to the next load. An update that arrives at
the edge of a shadow load waits for the next load, so its request rises six
ring cycles after it arrives and it reaches the holding register less than
seven ring cycles after it arrives. The limit is
10 ring cycles.

The shadow has no reset. A ring reset clears the pending flag and the
request, and the shadow keeps its value, so a copy that the core is taking
is either whole or not taken. The core never sees a cleared value.

4.3 Applying a setting
----------------------

The holding register is applied to the settings register only at a page and
load boundary: no page partly accepted, no table load partly done, and both
``lit_ready`` and ``tbl_ready`` 0 in that cycle. While the holding flag is
set, ``lit_ready`` stays 0 at a page boundary and ``tbl_ready`` stays 0 at a
load boundary, and the setting is applied within three cycles.

Because ``lit_ready`` comes from a register, the first beat of a page can be
accepted in the cycle in which a disable or another change is being decided.
The ready decision counts a beat accepted at the current edge, so it knows
whether the next beat starts a page. That beat starts a page, and the page
finishes whatever the settings, because the enable bit blocks only the first
beat of a page. ``tbl_ready`` rises only
when ``lit_ready`` was 0 in the previous cycle, so such a beat has been
counted before a load can start.

4.4 Page settings
-----------------

The table select and force-raw bits are sampled from the settings register
with the first beat of each page and travel with every beat of that page.
The table select chooses the table half at A2, and both bits reach the
header registers of the page's buffer with the last segment. A change
between two back-to-back pages therefore never alters the older page.

5. Memories
===========

The SRAMs are the kit's fakeram macros, listed below. Their pins lie on M4 at
the west edge of the macro, and they obstruct M1 to M4.

.. table:: Memories

   =============  =====================  =====  ==============  =================================
   Use            Macro                  Count  Size (um)       Instance
   =============  =====================  =====  ==============  =================================
   Codebook copy  ``fakeram7_256x32``    12     8.36 x 42.00    ``gen_lane[k].u_lane.u_sram.u_ram``
   Page buffer    ``fakeram_256x128``    2      16.72 x 84.00   ``u_bufferN.u_sram.u_ram``
   =============  =====================  =====  ==============  =================================

In the instance names, ``k`` is the lane (0 to 11) and ``N`` the buffer (0
or 1). All macros are single-port. A codebook copy is read at A1 for each valid beat
and written during a table load, when every copy takes the same word at the
same address in the same cycle. Reads and writes never meet, because a load
is accepted only while no page is in flight. A page buffer is written by the
merge unit while the other buffer is read by the output stage, and each
buffer serves one page at a time. The codebook copies have no reset.

The output stage reads a buffer word into an output queue of three entries
(the output register and two skid entries), enough to hold the reads in
flight when ``pk_tready`` falls. ``pk_tdata`` comes from the output
register. The macro area is ``12 x 351.12 + 2 x 1404.48 = 7,022 um2``.

6. Clocks, modes and ports
==========================

6.1 Clocks and modes
--------------------

The clocks are listed below for the two modes, ``func`` and ``shift``. In
``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

.. table:: Clocks

   =======  ==============  =============  ==============  ==================
   Clock    Port            ``func`` (ns)  ``shift`` (ns)  Uncertainty (ps)
   =======  ==============  =============  ==============  ==================
   core     ``clk``         0.943, 0.833   10              28 setup, 8 hold
   ring     ``ring_clk``    10             10              28 setup, 8 hold
   =======  ==============  =============  ==============  ==================

The core clock has two grades, 1.06 GHz (0.943 ns) and 1.2 GHz
(0.833 ns), each with its own constraints for both modes
(``constraints/func.sdc`` and ``shift.sdc``, ``func_1200.sdc`` and
``shift_1200.sdc``), which differ in the period alone. One layout, closed at
0.833 ns, is signed off at both.

The two clocks are asynchronous. Setup is checked at the slow corner (SS,
0.63 V, 100 C) with 5% OCV on cells and nets, and hold at every corner.

6.2 Port budgets
----------------

The port budgets in ``func`` are listed below. The delays outside the block
are the same at both grades. The time inside the block is the period less
the external delay and the setup uncertainty, at 1.06 GHz and at 1.2 GHz.

.. table:: Port budgets

   ===============  ==================  ===========  ============  ================
   Interface        Ports               Input (ps)   Output (ps)   Inside (ps)
   ===============  ==================  ===========  ============  ================
   Literal input    ``lit_*``           613          613           302, 192
   Table load       ``tbl_*``           470          470           445, 335
   Packed output    ``pk_*``            425          425           490, 380
   Ring             ``ring_si``,        5,000        5,000         4,972
                    ``ring_shift``,
                    ``ring_update``,
                    ``ring_so``
   ===============  ==================  ===========  ============  ================

Every other port, and every port in ``shift``, has half of the 100 MHz
period (5 ns) outside the block. Inputs are driven by ``BUFx2_ASAP7_75t_R``,
the clocks by ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.

The literal budget leaves room only for a buffer and a short wire, so
``lit_data`` and ``lit_valid`` go straight into registers next to their
pins, and ``lit_ready`` comes straight from a register. Port delays count
from the mean clock arrival at the registers, so the clock insertion delay
is not part of the budget, but the skew of the port registers against that
mean is. ``lit_valid`` feeds only the valid flag and the ready decision
(section 4.3), one gate each ahead of their flip-flops.

6.3 Crossings
-------------

The paths between the clocks and from the reset pins are listed below with
their constraints. None of them has a hold check, because the clocks are
asynchronous.

.. table:: Clock crossings

   ========================================  =========================  ==========================================
   Path                                      Maximum delay              Reason
   ========================================  =========================  ==========================================
   ``ring_clk`` to ``clk`` (request,         one core period, without   the shadow settles long before the
   ``u_ring.shadow`` to ``u_ring.holding``)  clock latency              synchronized request samples it
   ``clk`` to ``ring_clk`` (acknowledge)     one core period, without   keeps the acknowledge wire as short as
                                             clock latency              the request wire
   ``rst_n`` to its first synchronizer       two core periods           asynchronous pin, feeding only the first
   stage                                                                synchronizer stage
   ``ring_rst_n`` to its first               two ring periods           as for ``rst_n``
   synchronizer stage
   ========================================  =========================  ==========================================

The request synchronizer takes two core edges, so the bound of one core
period on the shadow's paths lets the shadow settle before it is copied. In
``func``, ``scan_en`` is held at 0.

6.4 Clock tree
--------------

Each clock gets a tree of buffers alone, so that every net of the tree keeps
the clock's sense, and clock wires are estimated on M5. The layout is closed
at 833 ps, the period of the 1.2 GHz grade, and the same layout serves the
1.06 GHz grade. Three changes are then made to the built tree.

- The SRAM clock pins are taken off before the tree is built, because the
  tree builder would give the SRAMs a macro tree of their own. Each SRAM
  then gets a buffer of its own, fed three levels above the leaf buffer
  nearest to it, so that it is clocked about 80 ps ahead of the registers
  at SS. That removes most hold buffers at its inputs, and gives the read
  the time that the address path does not need.
- The registers that an input port reaches through two cells at most sit
  behind the clock gates of the literal and table inputs, which put them
  about 20 ps (FF) after the mean arrival that the port budgets count from.
  Those gates are fed one level higher up the tree, which brings their
  registers to the mean arrival at FF (run layout-17).
- The ready and valid registers of the literal input, where ``lit_valid``
  leaves the narrowest setup and hold window of the block, get an RVT
  clock buffer of their own, fed from the net above their leaf. Their leaf
  drives 21 registers over a long net, whose delay changes little between
  FF and SS, and put them early at SS and late at FF against the mean. The
  buffer's delay is mostly cell delay, which moves them a little earlier
  at SS and more at FF (run layout-31).

The port budgets count from each corner's own register nearest the mean
arrival, as the sign-off run times them one corner at a time. The layout
stages time SS and FF together, so once the tree is built each stage writes
each corner's nearest register and reads its modes again from plain
constraints that name one register for both corners, with the port delays
moved by its distance from each corner's pick (run layout-20). The stages
also time the inputs' hold 7 ps beyond the constraints.

Hold is repaired after the tree on the placement's estimate and then on
the routed layout's extraction, to a margin of 5 ps, and not on the estimate
of global routes, which put these wires well above extraction (run
layout-18). Hold that repair leaves short is mended on the routed layout by
a buffer at one load pin with room for it, or by slower threshold voltages
on the shortest path, and a faster endpoint register, where setup keeps
5 ps (run layout-26). The sign-off run of layout-31 gave a clock latency of
211 ps, a clock skew of 37 ps and a port skew of 26 ps, the spread of the
port registers about the mean arrival, against a limit of 41.7 ps at
833 ps.

7. Resets
=========

Each clock domain has its own active-low reset, and what a reset of one
domain alone does at the ports is given in "Huffman Literal Packer:
Interface", section 7. The logic behind the resets uses synchronous reset.

7.1 Core reset
--------------

``u_core_reset`` passes ``rst_n`` through a two-flop synchronizer
(``stage1``, ``stage2``) and then through two more flip-flops. The core domain
is reset from the last flip-flop. The registers behind ``lit_ready``,
``tbl_ready`` and ``pk_tvalid`` are cleared while ``stage2`` or either delay
flip-flop is low, so the clear covers every cycle from the synchronized
assertion to the end of the core reset, even when one edge alone sampled
``rst_n`` low. Only ``stage2`` sees ``stage1``, which may be metastable for
a cycle. The sequence for ``rst_n`` falling after edge 0 is listed below,
for a reset held low and for a pulse that edge 1 alone samples low.

.. table:: Core reset sequence

   ====  ==============================  =====================================  =============================
   Edge  Held low from edge 1            Pulse sampled low by edge 1 alone      Effect
   ====  ==============================  =====================================  =============================
   1     ``stage1`` low                  ``stage1`` low                         none
   2     ``stage2`` low                  ``stage2`` low, ``stage1`` high        port clear asserted
   3     first delay flop low            first delay flop low, ``stage2`` high  port registers low
   4     last delay flop low             last delay flop low, first high        core reset asserted
   5                                     last delay flop high                   core registers cleared
   6                                                                            ``tbl_ready`` rises (pulse)
   ====  ==============================  =====================================  =============================

The port registers are thus low from edge 3, two cycles ahead of the rest of
the domain, and no handshake completes at any edge while the core is in
reset. After the pulse the port clear and the core reset end together after
edge 5, which is edge ``r + 3`` of "Huffman Literal Packer: Interface",
section 7.1. When a held ``rst_n`` rises, the last flop rises four edges
later, and again the port clear and the core reset end together, so the
ports rise no earlier than the first cycle after the reset ends.

7.2 Ring reset
--------------

``u_ring_reset`` synchronizes ``ring_rst_n`` in two flip-flops, and the ring
domain is reset from ``stage2``. The ring domain has no handshake port, so it
needs no lead. The ring reset clears the ring register, the pending flag and
the request, and leaves the shadow as it is (section 4.2).

8. Scan and clock gating
========================

Full scan is used, and every flip-flop is replaced by a scan flip-flop after
the floorplan. Chains are stitched by location after global placement, in
vertical strips of equal count. Once the clock tree is built, the flip-flops
of each chain are grouped by the leaf net of their clock, in the order in
which the chain first meets the leaves, with its first and last flip-flops
kept in place. Neighbours in a chain then share a leaf buffer, so that their
skew needs no hold buffer in shift. This took the hold buffers on scan
inputs along the chains from 721 to 106 (runs layout-16 and layout-17), and
to 93 once hold was repaired on the routed layout (run layout-18). The
chains are listed below. The ring domain has about 16 flip-flops.

.. table:: Scan chains

   ===========  ============  ===========================================
   Chains       Clock         Flip-flops
   ===========  ============  ===========================================
   0 to 14      ``clk``       the core domain, balanced (about 233 each)
   15           ``ring_clk``  the ring domain
   ===========  ============  ===========================================

No chain ends on the first stage of a synchronizer, and no chain mixes the
two clocks. With 233 flip-flops, a chain is loaded in about 2.3 us at
100 MHz.

Clock gating uses the kit's ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``, so every gated clock runs while
the chains shift. The gated groups are listed below.

.. table:: Gated groups

   ==========================  ===========================================
   Group                       Enable
   ==========================  ===========================================
   input register              ``lit_ready`` is 1
   table loader                ``tbl_ready`` is 1
   lane registers              a valid beat is at A1
   skid queue entries          a segment enters or moves in the queue
   write and tail registers    a word or a page tail completes
   header registers            the last segment of a page merges
   output stage                an output queue entry is loaded
   ==========================  ===========================================

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of aspect ratio 1.5 with the long edges north and
south, sized for 46% utilization of the synthesized cells and the macros
over the core. The core size follows from the cell area ``Ac``::

   core area = (Ac + 7,022 um2) / 0.46
   width     = sqrt(1.5 x core area)
   height    = width / 1.5

The height is rounded to the nearest whole number of row pairs (0.54 um),
and the width is 1.5 times the height in whole sites. The plan's estimate of about 6,500 um2 of
cells (48,000 cells) gave a core of about 210 um by 140 um. The first
synthesis (run synth-01) gave 1,783.8 um2 of cells, so the core is
169.29 um by 112.86 um (19,106 um2) inside a die of 172.53 um by 115.02 um,
both at an aspect ratio of 1.5, and the starting utilization is 46.07%.

The RTL is frozen at commit e33bed5, and the outline is fixed at that size.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

9.2 Placement
-------------

The regions of the core are listed below from west to east.

.. table:: Regions

   ===================  ============================================================
   Region               Contents
   ===================  ============================================================
   first lane channel   literal and table input registers, within 20 um of the pins
   codebook block       the 12 codebook SRAMs with the lane logic between them
   prefix sum           just east of the codebook block
   middle               the crossbar and the merge unit
   page buffers         the two page buffers side by side, pins facing west
   east strip           the output stage, between the page buffers and the east edge
   ===================  ============================================================

A column of three codebook SRAMs needs ``3 x 42 + 2 x 2 = 130 um`` of core
height with a 2 um gap, and a core of that height needs at least
``0.46 x 1.5 x 130^2 - 7,022 = 4,640 um2`` of cells. The measured core is
112.86 um high, so the codebook block is six columns of two SRAMs in three
facing pairs. Each SRAM is oriented so that its pins face the channel between the
columns of its pair, so the western column of each pair is mirrored, and the
lane logic sits in that channel.

Macros are placed by a script that finds them by master name, takes the lane
index from the first bracketed number of the instance name, and sets their
orientation and a 2 um halo. The codebook block is too wide for a separate
input strip, so its first column stands at the west core edge and the input
registers sit in the first lane channel. Each channel that holds logic is
14.04 um wide, so that its rows receive tap cells. Channels where no logic
belongs, such as the 4.32 um one between the two page buffers, get
placement blockages. The rows of 13.4 um north and south of the SRAM
columns run the full core width and receive taps, so they stay open.

Pins are placed by interface on the edges given in "Huffman Literal Packer:
Interface", section 2, in bus order. The west and east edges use M4 and the
north and south edges use M5, between the supply straps.

9.3 Crossings over the page buffers
-----------------------------------

The page buffers block M1 to M4, and M5 and M7 run north to south, so every
east-west wire over them uses M6. Over the western buffer these are its 128
read bits, the eastern buffer's 128 write bits and about 20 address and
control wires of both buffers. Over the eastern buffer they are the 256 read
bits and about 20 address and control wires. About 280 M6 tracks are
therefore needed in the 84 um band of the buffers, which holds
``84 / 0.064 = 1,312`` tracks (21%).

10. Power grid
==============

10.1 Structure
--------------

The grid uses M1 and M2 rails on the rows, M5 and M7 vertical straps and M6
horizontal straps, and a macro grid that joins the SRAM supply pins. Supply
feed points sit on the M7 straps. On M5 and M7 the straps and feed points
of the two rails alternate. On M6 the straps run in pairs, a VDD strap and
a VSS strap 0.64 um apart centre to centre, and one pair lies on each row
of feed points. The layers are listed below. Strap widths are from the
width table of the technology LEF, and strap centres lie on the layer's
track grid.

.. table:: Grid layers

   =============  ==========  ==========  ==============  =============  ===============
   Layer          Direction   Width (um)  Pitch per rail  Tracks taken   Share of tracks
   =============  ==========  ==========  ==============  =============  ===============
   M1, M2         horizontal  0.018       0.54 um         rails
   M5             vertical    0.120       2.7 um          5 per strap    17.8%
   M5 over SRAMs  vertical    0.120       1.44 um         5 per strap    33.3%
   M6             horizontal  0.544       6 um, paired    21 per pair    22.3%
   M7             vertical    0.544       15 um           11 per strap   9.4%
   =============  ==========  ==========  ==============  =============  ===============

A strap blocks every track whose wire would come within the wide-wire
spacing (0.072 um) of it, which is 5 tracks for an M5 strap of 0.12 um and
11 tracks for an M6 or M7 strap of 0.544 um. The two straps of an M6 pair
block one track in common, so a pair takes 21. Pitches are rounded to whole
tracks in the layout (6.016 um on M6 and 14.976 um on M7). The share is the
tracks taken in one pitch times the track pitch, over the pitch, for
example ``21 x 0.064 / 6.016 = 22.3%`` on M6 and
``2 x 11 x 0.064 / 15 = 9.4%`` on M7. The widest strap of the width table,
0.544 um, is used on M6 and M7 because it gives the most metal for each
blocked track (0.049 um, against 0.032 um for a strap of 0.16 um).

The M5 pitch is half that of the first estimate (5.4 um), because the drop
on the rails between M5 straps under the densest logic set the worst point
(run layout-06). Over each SRAM the macro grid places M5 straps at 1.44 um
(30 tracks) per rail, because these straps carry the whole SRAM current to
the M6 pairs (run layout-16). The straps are centred on the span of the
SRAM's M4 supply stripes and stand at least 0.1 um clear of their ends, so
that every strap that crosses a stripe holds a via to it (run layout-17).
Straps set from a fixed offset overhung the stripe ends of four SRAMs by a
few nanometres, and the grid stage dropped their 220 vias to VSS with a
warning only, so the floorplan check now counts the crossings and vias of
every SRAM supply pin. The core straps stop 1 um from each macro, so that the rails of
the rows just outside the halo still get vias. M6 and M7 straps continue
over the macros. Each crossing of an M6 and an M7 strap of one rail holds a
via of 7 by 7 cuts at a pitch of 0.078 um, which keeps the deck's cut
spacing.

10.2 Supply current
-------------------

Static drop is judged by the sign-off command with the power of the
workload run: at the typical corner (0.70 V) in the whole run, and at SS
(0.63 V) and FF (0.77 V) in runs of the drop check alone. The limit is 3% of
the corner's supply on each rail, so 18.9 mV at SS, 21 mV at TT and 23.1 mV
at FF. The command charges each SRAM with its
Liberty power plus the power that the specification states for it at full
rate. The power that the grid carries is listed below (run layout-16).

.. table:: Power on the workload at the typical corner

   ==========================  ===========  ==========================================
   Part                        Power (mW)   Basis
   ==========================  ===========  ==========================================
   codebook SRAMs              53.8         12 x (3.0 from Liberty + 1.5 specified)
   page buffers                12.1         2 x (3.0 from Liberty + 3.0 specified)
   logic and clock tree        7.4          workload activity, 14,223 cells
   total                       73.3
   ==========================  ===========  ==========================================

The total draws ``73.3 mW / 0.70 V = 105 mA`` on each rail. The codebook
SRAMs draw 77 mA of it in the west 100 um of the core, each 6.4 mA over its
8.36 um by 42 um, or 18 uA/um2 at its M4 supply stripes. A feed point in
the codebook block carries about 8 mA, against 4.4 mA for the mean of the
24. The SRAM figures rest on generated models, so the power and the drop
are estimates.

10.3 Drop
---------

The drop is estimated with the router's grid analysis, fed only at the feed
points and loaded with the instance power of the sign-off run. Each worst
point is traced back to its feed point along the wires that carry the most
current into it. Resistances are the platform's (resistance per micron of
a minimum-width wire, times that width), because the technology LEF states
none: 0.46 ohm/sq on M5, 0.38 on M6 and 0.40 on M7, and per cut 17.2 ohm
for V1 to V3, 11.8 for V4 and V5 and 8.2 for V6. The drop of each part of
the path to the worst VDD point, at the codebook SRAM of lane 0 by the west
edge, is listed below for the grid of run layout-14, with M6 straps every
10 um, and for the present grid.

.. table:: Drop on the path to the worst VDD point (estimate)

   ================================  ================  =================
   Part                              layout-14 (mV)    present grid (mV)
   ================================  ================  =================
   M7 strap to the feed point        15.1              7.9
   M6 straps                         7.5               6.6
   M5 straps over the SRAM           4.8               0.5
   vias V4 to V6                     2.3               0.5
   M4 supply stripes of the SRAM     0.2               0.0
   total                             29.7              15.5
   ================================  ================  =================

With M6 straps every 10 um, laid out without regard to the feed rows, every
feed point stood 2.5 um from one M6 strap of its rail and 7.5 um from the
next, and its 8 mA left on the one M7 strap that it sat on. The 2.7 mA that
went south dropped ``2.7 mA x (0.401 / 0.544) ohm/um x 7.5 um = 15 mV`` on
that strap alone before the first crossing. With a pair on each feed row,
every feed point sits on a crossing and its current leaves on four straps
at once. The M5 straps over the SRAMs carried each SRAM's current up to
5 um to the nearest M6 strap, and at 1.35 um per rail they dropped under 1 mV.
The rest is the M6 and M7 mesh between the feed points. It is largest at
the west edge, where the first VDD feed column stands 13.5 um inside the
core, so the current of the western codebook SRAMs flows east on M6 to it.

With the vias and the M5 pitch above, the estimated worst drop on one
placement was 19.0 mV with pairs at 7.5 um, 15.5 mV at 6 um and 14.0 mV at
5 um, for 17.9%, 22.3% and 26.9% of the M6 tracks (run layout-16). The
pitch of 6 um leaves 5.5 mV of the limit at TT (21.0 mV) at the estimate,
and 3.5 mV at SS (18.9 mV), and the estimate read 0.7 to 2.8 mV above the
sign-off command. The worst drop of both grids is listed
below.

.. table:: Worst static drop

   ==========  ============  ============  ================  ================
   Grid        Estimate VDD  Estimate VSS  Sign-off VDD      Sign-off VSS
   ==========  ============  ============  ================  ================
   layout-14   29.7 mV       24.9 mV       27.4 mV, 3.91%    22.1 mV, 3.15%
   layout-16   15.5 mV       12.8 mV       13.9 mV, 1.99%    12.1 mV, 1.73%
   layout-17                               14.0 mV, 1.99%    11.7 mV, 1.67%
   ==========  ============  ============  ================  ================

Layout-17 has every SRAM supply via in place (section 10.1), and layout-18
keeps its grid. The drop of layout-18 at the three corners is listed below
(run layout-18). The drop is largest at SS, where the limit is smallest in
millivolts.

.. table:: Static drop of layout-18 by corner

   ======  ===============  ===============
   Corner  VDD              VSS
   ======  ===============  ===============
   SS      15.4 mV, 2.45%   12.6 mV, 2.00%
   TT      13.9 mV, 1.99%   11.7 mV, 1.67%
   FF      12.8 mV, 1.66%   11.2 mV, 1.45%
   ======  ===============  ===============

The binding figure is that of the sign-off command, from the workload's
activity. The block is one flat level, and it is judged against the whole
3% from its own feed points. In the chip the drop of the supply above M7 at
those points adds to it, and a parent's grid adds to it only where the two
grids are joined (section 14.8), so the block is held to 2.8% in a parent. What the block leaves to the parent is
given in "Huffman Literal Packer: Integration Notes", section 7.3.

10.4 Feed points and strap positions
------------------------------------

Each rail has feed points on M7 in a regular array with a 30 um pitch, as
the chip grid above would provide them, and the arrays are centred on the
core. For the core of 169.29 um by 112.86 um the feed points are listed
below, in die coordinates.

.. table:: Feed points

   ================  ===============================================  ===============================================
   Item              VDD                                              VSS
   ================  ===============================================  ===============================================
   feed columns      6, 29.952 um apart, centred on the core          6, between the VDD columns
   feed rows         y = 12.510, 42.510, 72.510, 102.510 um           y = 12.510, 42.510, 72.510, 102.510 um
   feed points       24                                               24
   ================  ===============================================  ===============================================

The number of columns is ``ceil(width / 30)`` and of rows
``ceil(height / 30)``, so no point of the core is more than 15 um from a
feed column or row. The M6 pairs are set on the feed row at
y = 42.510 um, with the VDD strap 0.32 um below it and the VSS strap
0.32 um above it. The pair pitch of 6.016 um is not exactly a fifth of the
feed pitch, so the pairs of the other rows lie up to 0.16 um off their row,
within the 0.544 um of the feed point.

10.5 Tracks left for the crossbar
---------------------------------

The crossbar is wire-limited. Its bits are spread from north to south, in the
order of the page buffer pins, and the data flows east, so its shifts run on
the vertical layers. A logarithmic shift of ``n`` levels has ``2^n - 1``
wires across any east-west cut, so the twelve 7-level lane shifts and the
8-level rotate (counted twice for its wrap) need about
``12 x 127 + 2 x 255 = 2,030`` vertical wires across such a cut. On a middle
region about 70 um wide, M5 and M7 offer ``70 / 0.048 + 70 / 0.064 = 2,550``
tracks, and M3 is left to cell connections. The grid takes 17.8% of M5 and
9.4% of M7. Global routing of the final layout used 7.2% of the M5 tracks
left by the grid and 12.3% of all layers, with no overflow (run layout-16).

M6 carries the east-west bundles, one wire for each bit and stage, and the
page-buffer crossings (21% of the tracks in their band), and gives the grid
22.3%, so 57% of the band's tracks stay free. Global routing used 18.3% of
the M6 tracks left by the grid. Its tightest area, at 98% of what detailed
routing can fill, lies over the eastern page buffer, and detailed routing
ended with no violation (run layout-16).

11. Size estimate
=================

The plan named 48,000 cells with 12 lanes, of which about 3,500 flip-flops.
The first synthesis gave 11,782 cells, of which 3,329 are flip-flops (run
synth-01). Most of the flip-flops are the per-lane shifted codes at A4 (858
bits, because lane ``k`` can reach bit ``11k + 10``), the skid queue, the
accumulator, the write and tail registers and the output queue. The crossbar
and the rotate make up most of the logic. ``LANES`` is already at its
largest allowed value, so it stays at 12, and no logic is added to reach a
size. Scan, the clock tree and repair bring the design to
14,223 cells in the final netlist (run release-01).

The specification plans 24,000 cells, twice the corrected estimate. The
sign-off size check allows 1.5 times the planned figure, so the synthesized
netlist may hold at most 36,000 cells. The outline fixed at RTL freeze is a
goal of sign-off, with the die area between 19,840 and 19,850 um2 (172.53 um
by 115.02 um gives 19,844.4 um2).

12. Sign-off
============

The level ``huffman_packer`` is signed off by the sign-off command in both
modes, ``func`` and ``shift``, at the SS, TT and FF corners, with the
reduced stack as its platform. A script derives the reduced technology LEF
from the installed kit at build time by removing M8, M9 and their vias, and
changes nothing else. The design is one flat level, so no flat timing
across a hierarchy is needed.

The project's own scripts measure what the command does not. They are listed
below.

.. table:: Own checks

   ===============================  ==============================================================
   Check                            Rule
   ===============================  ==============================================================
   utilization and outline          46% at the floorplan, aspect ratio 1.5, long edges north and
                                    south, the outline recorded at RTL freeze
   SLVT share                       at most 32% of the cells
   latency (``tests/latency``)      at most 9 cycles from acceptance to the accumulator
   scan shift                       a pattern shifted through every chain arrives intact, allowing
                                    for the chain's inversion
   reset simulation                 in four states, no control output is unknown after each reset
   layer check                      no shape on M8, M9, V7, V8 or V9 in the final GDS
   view check                       outline, pins, edges and layers of the abstract, and the pins,
                                    arcs and budgets of each timing model ("Huffman Literal Packer:
                                    Integration Notes", section 11.4)
   ===============================  ==============================================================

CI also holds the placed design and the flow's settings to the floorplan and
scan targets: utilization, keep-outs, pin sides, macro orientation, chains,
routing layers and a via on every crossing of an M5 strap and an SRAM
supply stripe. The sustained workload run measures the page time on a
table and data with no beat over 128 bits, where it must be at most 342
cycles.

13. Spare cells
===============

13.1 Mix and count
------------------

Spare cells let a change of function after tape-out be made in metal and
vias alone. The changes that the plan expects are small decodes and flags
beside existing registers: a header field decoded from a held length or
count (about 30 gates for a decode of both 16-bit page lengths), a
qualification of the literal handshake, or a flag carried through the merge
unit (10 to 20 gates and a register). Such a change takes one to three
clusters, and two such changes before the next full tape-out are planned
for, so 2 to 4% of the cells are spares. Each cluster holds the 21 cells
listed below, with one tie cell (``TIELOx1``).

.. table:: Cells of one spare cluster

   ==============================  =====  ==========================================
   Cell                            Count  Use
   ==============================  =====  ==========================================
   ``NAND2x1``, ``NOR2x1``         2, 2   any logic, and the last level of a decode
   ``INVx1``                       2      polarity, the select of a multiplexer
   ``AND2x2``, ``OR2x2``           1, 1   a gate added in front of an existing net
   ``AND3x1``, ``OR3x1``           1, 1   decodes
   ``AND4x1``, ``OR4x1``           1, 1   decodes of wide fields
   ``NAND3x1``, ``NOR3x1``         1, 1   decodes
   ``AOI21x1``, ``OAI21x1``        1, 1   enables and clears
   ``AO22x1``, ``AOI22x1``         1, 1   a multiplexer, with an inverter for the
                                          select, since the kit has none
   ``XOR2x1``                      1      parity and comparison
   ``BUFx2``                       1      a long new net
   ``DFFHQNx1``                    1      a new register
   ==============================  =====  ==========================================

The flow places 23 clusters, 483 spare cells, which are 3.5% of the 13,775
cells of the final netlist (run layout-32).

13.2 Placement
--------------

Clusters are placed after scan stitching, before repair. A greedy cover
puts a cluster at the register that brings the most registers not yet
covered within 18 um, until every register is covered. The gaps between two
stacked codebook SRAMs carry the lane wires across the columns, so no
cluster stands within 8 um of either mouth of such a gap. The header logic
of the output stream, the merge unit and the literal input get one more
cluster each, at the mean place of their registers, because the expected
changes fall there. The cells of a cluster start at its place and are
legalized with the design, so every register lies within 18.2 um of a
cluster's tie cell once placed (floorplan check).

Each cluster takes the threshold voltage that a change on the slowest
paths near it would need: SLVT where the worst setup slack of the registers
within reach is below 100 ps at global placement and 833 ps, LVT below
250 ps, and RVT otherwise. Ten clusters are SLVT, among them those beside
the merge loop and the literal input, and 13 are LVT. The spares count in
the SLVT share (2.9% of the cells, run layout-32).

13.3 Tie-offs and flip-flops
----------------------------

Every spare input is tied to its cluster's tie net (``spare_NN_low``) and
every output is left open. The spares and their tie nets are held as they
are (dont_touch), so that repair neither uses nor removes them. A spare
flip-flop is kept out of the scan chains, since it is a plain ``DFFHQNx1``
that the scan swap never sees, and it is not held: its clock pin is taken
off the clock net while the tree is built, so that the tree is shaped by
the design's own registers, and joined to the nearest leaf net once it
stands. An ECO that uses it then changes no clock net.

13.4 Metal-only changes
-----------------------

A change of function is made on the frozen routed base as follows. The
ECO layout carries two: the no-gain rule of the packet header and the port
clear of the core reset over both delay flops (section 7.1), each with its
own patch and edit list, applied together to the base.

1. The patched RTL is synthesized with the base's script, and the sinks
   whose next-state function differs from the base's are listed
   (``scripts/eco_diff.py``, by random states in both netlists).
2. The changed logic is mapped by hand onto spare cells, in an edit list in
   ``eco/``, which moves driver and load pins of base cells and connects
   spare pins to base nets.
   The edited netlist is compared with the synthesized patched netlist in
   the same way before routing.
3. A net that only gains loads keeps its wires and gets a branch. A net
   that loses a pin, and every new net, is routed anew. Every other net is
   held as special wires in a scratch session, and only the changed nets'
   entries are spliced back into the DEF, which must otherwise stay byte for
   byte as edited. Kept nets with wire above M4 are routed in a first pass,
   whose top layer leaves that wire in place, and the rest after them on M2
   to M4. The routed nets carry the clock trunks' spacing rule during the
   route, because the router keeps that rule only from regular wires.
4. The final layout is timed whole at both grades and signed off with its
   own configuration, whose ``[frozen]`` table holds the cells, the clock
   tree, the pins and outline, and the masks V0, V5, M6, V6 and M7.

V0 belongs to the cells. The new wires reach pins through V1, whose pads
lie on M1, so M1 changes with them. The upper held masks carry the upper
clock trunks, the M6 and M7 supply straps with every feed point and the
crossings over the page buffers. M5 and V4 may change, because the net of header bit 37 in the no-gain change has a
jog on them in the base, and a net whose driver moves is routed anew. Three
length bits of the first page buffer reach M6 and M7 on their way to the
scan chain, so they feed only the nearest cluster, and a buffer or an
inverter pair there copies two of them to the cluster 28 um away. The base
ANDs the synchronizer output into the next state of the three port
registers on nets that climb to M6, so the port clear adds the first delay
flop next to each register instead, with four spare AND2s: one on each OR
input of the lit-ready gate, one after the valid gate and one after the
table-ready AND5, all on nets below M6. Two spare buffers carry the delay
flop's value to them over 155 um, since its own inverter is an INVx1. The
literal input path of
``lit_ready``, with 12.5 ps to spare at 833 ps in the flow, keeps its
gates. No cell is added, removed, moved or resized, fill and taps
included. The ECO may reroute at most 100 nets: the two changes touch 89,
76 for the no-gain change (33 spares, 32 length bits, four handshake and
select bits, five tie nets and the nets that it splits) and 13 for the
port clear (the first delay flop's net, six new nets, four nets that lose
a pin and two tie nets).

14. Packer tile
===============

14.1 Logic
----------

The level ``packer_tile`` holds one packer, instance ``u_packer``, as a
hardened block read from the hand-off views of release 1.2 (``views/eco``)
and the GDS of its ECO layout. The tile's own logic stands in for the
packer's neighbours. Each neighbour is a register stage across a channel
from the block's pins, on the edge where "Huffman Literal Packer:
Interface" puts its interface, so the tile's ports keep the packer's names
and edges. The level ``packer_tile_1200`` is the same layout signed off at
833 ps.

The stages are listed in the table below.

.. table:: Neighbour stages of the tile

   ===========================  =====  ==============================================  ============================
   Neighbour                    Edge   Stage                                           Latency added
   ===========================  =====  ==============================================  ============================
   upstream match stage         west   ``lit_data``, ``lit_valid``: two-entry skid     one ``clk`` cycle
                                       buffer, ``lit_ready`` from its own register
   table source                 west   ``tbl_data``, ``tbl_valid``: the same stage     one ``clk`` cycle
   memory-side sink             east   ``pk_tdata``, ``pk_tlast``, ``pk_tvalid``:      one ``clk`` cycle
                                       the same stage, ``pk_tready`` at the block
                                       from its own register
   ring neighbours              south  ``ring_si``, ``ring_shift``, ``ring_update``    one ``ring_clk`` cycle each
                                       in, ``ring_so`` out, one register each          way
   ===========================  =====  ==============================================  ============================

A skid stage accepts a beat in every cycle in which its registered ready is
high and keeps full throughput, so a page still takes 342 cycles at the
tile's ports. Its data registers sit behind clock gates on their load
enables, six gates in all. The reset pins go straight to the block, which
synchronizes them itself, and through two-flop synchronizers of the tile to
the tile's valid and ready registers, so ``lit_ready`` and ``tbl_ready`` are
low in reset and for two cycles after it. The rules of the interface hold
at the block's pins. At the tile's ports a ready says only that its stage
has room, so ``lit_ready`` and ``tbl_ready`` can both be 1, and a stage
holds up to two beats or words until the block takes them. Synthesis gives 1,349 cells, 531
of them flip-flops, with the block as a black box read by its slow model.

14.2 Outline
------------

The block is placed at (17.280, 10.800) um in a die of 207.09 um by
136.62 um, with channels of 15.66 um to the west and east and 9.72 um to
the south and north of it inside the core. Its corner is a multiple of
1.728 um in x, the common step of the sites, the M4 and M5 tracks and the
M7 tracks, and of 0.048 um and whole rows above the core in y. So every
pin of the block lies on a track of the tile, and every M7 strap of the
block on an M7 track of the tile.

The logic needs little area: 390 um2 of cells fill about 5% of the
channels. The side channels are as narrow as the supply pattern allows.
The block's M7 straps repeat every 14.976 um, with VDD and VSS half a pitch
apart, and the tile continues that pattern, so a side channel holds one
strap of each rail only from about 15.2 um. 15.66 um is the first width
that keeps the block on its 1.728 um step. The north and south channels
hold one M6 strap pair at the 6 um pitch each, the joins to the block's
straps, the ring stage in the south and the clock root and the reset
synchronizers in the north.

Each port stands on the die edge facing the block's pin of the same name,
on the same track, so that its wire crosses the channel straight: the
literal and table ports on the west edge on M4, the packed output on the
east edge on M4, the ring ports on the south edge on M5, and ``clk``,
``rst_n`` and the scan ports on the north edge on M5.

14.3 Budgets
------------

Every tile port has half of its clock's period outside, and the ring ports
keep their 5 ns, as the locked limits ask. Inside the tile, each path
between the tile and the block runs from a register of the tile to a block
pin, or from a block pin to a register of the tile, across one channel.
The block's timing model holds its own side of those paths, with its own
derates, so the tile derates its instance by 1.00 and puts no budget of its
own on the block's pins.

14.4 Clock tree
---------------

The tile's tree treats the block's ``clk`` and ``ring_clk`` pins as sinks
with the block's mean register arrival behind them. The figures are those
of the release 1.2 ECO layout, counted from the block's clock pin without
the modelled port driver, midway between early and late arrival, as the
integration notes count them. ``scripts/block_insertion.tcl`` reads them
from the ECO layout's hand-off netlist, parasitics and SDC at each corner.
The tree is balanced at SS, where setup binds at 833 ps.

The block's clock pins are taken off while the tile's own tree is built.
Each is then fed by a buffer of its own from its clock port, and delay
buffers are added on the block's side (or ahead of the tile's tree, where
that is too short) until the tile's registers are clocked at the block's
pin arrival plus its mean register arrival, to within half a buffer.

.. table:: Balance of the tree at SS (run tile-01)

   ==========  ==================  ===============  ================  ==========  ======
   Clock       Tile registers, ps  Block pin, ps    Block mean, ps    Difference  Delays
   ==========  ==================  ===============  ================  ==========  ======
   clk         315.7               130.8            186.1             -1.2        3
   ring_clk    77.5                38.3             24.9              +14.3       1
   ==========  ==================  ===============  ================  ==========  ======

The tree stage also means to take off one of the two delay buffers that
it places ahead of the tile's ``ring_clk`` tree, but the tree step appends
a number to the name that it gives an inserted buffer, so the removal
matches no buffer and the layout keeps both. The table gives the balance
of the layout with both, and counts one of them.

The balance is of means. Each level also spreads its own registers about
its mean: the sign-off command holds the registers on port paths within 5%
of the period of their mean, 41.7 ps at 833 ps, at the block and at the
tile. The window for the flat skew between a tile boundary register and
the block register on the same path is therefore 90 ps either way, the two
spreads and half a delay buffer. A clock gate's enable check is timed
against the gate's own clock pin, one level above its registers, and is no
boundary register.

14.5 Power grid and feed points
-------------------------------

The channel grid has the block's structure: M1 and M2 rails, M5 straps at
2.7 um, M6 strap pairs at 6 um and M7 straps at 14.976 um per rail, which
continue the block's own. There is no layer above M7, so the chip's supply
lands on M7 over the block as well as beside it. The block's straps end
1.071 um inside its outline. Each channel strap that continues one is
extended over the strip between the strap's end and the outline, 44 joins
in all. The block's abstract leaves those strips open on M7, and keeps
the M7 wide-metal spacing of 0.072 um from each strap, where the block's
GDS has no shape, which its generator checks in the GDS. No tile wire is
drawn over a shape of the block.

The block keeps its own 24 feed points of each rail, at the places of its
own sign-off moved by its corner, because its drop figures assume them as
ideal sources. The tile adds 20 of its own on each rail: on the M7 strap of
each rail in the west and east channels, at the block's four feed rows
30 um apart, and in the north and south channels at mid-height on the
straps that continue the block's feed columns. It also has one at the
middle of every join, 22 a rail, so that no level's drop adds to the
other's (section 14.8). The block keeps its own points, so it is never fed
from its strap ends alone.

14.6 Scan
---------

The tile's flip-flops, but the first stages of its synchronizers, are
swapped for scan flip-flops, 529 in all. Each tile chain hangs behind the
block's chain of the same number, from the block's ``scan_out`` pin to the
tile's ``scan_out`` port, so the block's scan inputs keep their ports as in
the RTL. Chains whose block pin lies west of the block's centre take the
tile's flops of the west half, the others those of the east half. Chain 15
takes the ring stage on ``ring_clk``.

The chains are flushed through the routed tile by ``make tile-check-scan``.
The tile's final DEF and the ECO layout's final DEF are written as
netlists, the block's is read under ``u_packer``, and each chain is traced
from the tile's ``scan_in`` port through the block's chain and the tile's
flops to the tile's ``scan_out`` port. A chain must pass the block's own
``scan_in`` and ``scan_out`` pins of its number. A pattern is then shifted
through every chain at 100 MHz with the kit's cell models, allowing for the
inversions of the scan flops' ``QN`` outputs. The models run without
delays, so shift timing is judged only by the sign-off command's shift
mode. The chains traced in the release build are listed below.

.. table:: Scan chains through the tile

   ==========  ===========  ==========  ==========
   Chains      Block flops  Tile flops  Length
   ==========  ===========  ==========  ==========
   0 to 14     220 to 221   32 to 38    252 to 259
   15          13           5           18
   all         3,325        529         3,854
   ==========  ===========  ==========  ==========

``make tile-check-scan-bad`` ties the scan enable of one tile flop low,
which must fail the shift, and its scan input low, which must fail the
trace.

14.7 Sign-off and own checks
----------------------------

Both tile levels are signed off by the sign-off command with the block as a
macro, whose run of the same grade must have passed on the same GDS and
RTL. The command times the tile by the block's Liberty as given, and does
not judge the block's model against its layout, so the project's own
comparison (``make tile-flat``) times the tile twice in each mode, at SS, TT
and FF and at both grades: with the block as its model, and flat, with the
block's final netlist and each level's parasitics, the block's own derates
on its cells and nets and its crossing and reset bounds. The model may be
at most 1 ps more optimistic than flat and at most 2% of the period more
pessimistic, at every group of block pins. The other own checks are the
layer check on the tile's GDS, the scan shift through every chain (section
14.6) and the drop of each level within its share of 2.8% on each rail
(``make tile-check-drop``, section 14.8).

14.8 Drop shared between the levels
-----------------------------------

The limit of 3% holds from the chip's supply to every pin, and in a
hierarchy it is shared between the levels, since their drops add. Where
they add follows from where the block's feed points draw their current.
There is no layer above M7, and the block's 24 feed points of each rail are
feed points of the tile (section 14.5), where the supply above M7 lands as
it does on the tile's own. The block's current therefore reaches its feed
points from above and never through the tile's grid, and the tile's grid
does not stand between the supply and the block. Every pin's drop is the
drop of the supply above M7 at the feed points plus the drop below them.

Below the feed points the two grids meet only at the 44 joins, where the
tile's channel straps are drawn onto the ends of the block's straps. With
ideal feed points, the drop below them is the sum of two parts, one caused
by the tile's cells and one by the block's, each with both grids and every
feed point in place. The tile's part has no current inside the block and is
zero at the block's feed points, so inside the block it is at most its
value at the joins, and the block's part likewise inside the tile. The
drops of the two levels therefore add only through the joins. Their own
runs do not bound the parts, though: each level's run leaves the other's
grid out, and a path through the other grid between two joins of different
drop can raise a level's worst pin above its own figure.

With the layout of release 1.3, adding each level's drop to the other's
worst pin within 6 um of the joins gave at most 2.86% at the block's pins
(VDD at 833 ps and SS, run tile-13), but for the reason above that sum is
an estimate, not a bound. The tile's grid therefore holds every join with
a feed point of its own at the join's middle, 22 on each rail. Every path
between the two grids then passes a node that the supply above M7 holds, so
neither level's current reaches the other's grid, each level's own run
bounds the drop below the feed points at its pins, and the drops of the two
levels no longer add. The grid stage wrote the same layout, so only the
feed points of the sign-off configurations and the drop check changed (run
tile-14).

What still adds is the supply above M7, whose drop at the feed points
comes on top of every level's. The 3% is shared accordingly: each level
takes at most 2.8% below the feed points, and 0.2% is kept for the supply
above M7. The share below M7 is set by the released blocks, which cannot
change and need up to 2.76% (the packer at 833 ps, VDD at SS). The share
above M7 is the parent's to meet with the feed points' currents, which it
takes from each block's own run. The drop of each level on the layout of
run tile-14 is listed below, in percent of the supply.

.. table:: Drop of each level with every join held (run tile-14, %)

   ======  ======  ====  =====  ====  ===================
   Grade   Corner  Rail  Block  Tile  Left of the 3%
   ======  ======  ====  =====  ====  ===================
   943 ps  SS      VDD   2.45   0.34  0.55
   943 ps  SS      VSS   2.00   0.45  1.00
   943 ps  TT      VDD   2.00   0.35  1.00
   943 ps  TT      VSS   1.69   0.46  1.31
   943 ps  FF      VDD   1.66   0.37  1.34
   943 ps  FF      VSS   1.47   0.50  1.53
   833 ps  SS      VDD   2.76   0.38  0.24
   833 ps  SS      VSS   2.25   0.51  0.75
   833 ps  TT      VDD   2.25   0.39  0.75
   833 ps  TT      VSS   1.90   0.52  1.10
   833 ps  FF      VDD   1.88   0.42  1.12
   833 ps  FF      VSS   1.66   0.56  1.34
   ======  ======  ====  =====  ====  ===================

``make tile-check-drop`` reads from the grid stage's lists which joins hold
a feed point. At a join that holds none, it adds the other level's worst
pin next to the joins to each level's own drop, as the estimate above
does. It holds every level's sum on each rail at SS, TT and FF and at both
grades to 2.8%, and fails on planted figures that lie within 3% at each
level alone but not when added, and on a level within 3% but over 2.8%.
The drop is static, both grids are not solved at once, which the sign-off
command cannot do at the tile (``tb/pending``), and the feed points are
taken as ideal: with the supply's own resistance, a feed point at a join
carries current of both levels, which is that supply's drop and within its
share. A parent that fed the block through its own grid, with no supply
above M7 over the block, would have to solve its own drop at the block's
feed points with the block's current through it and add the block's whole
drop to it.

15. Eight-lane derivative
=========================

15.1 Design
-----------

The level ``huffman_packer_l8`` is the packer with eight lanes, the lowest
lane count that the specification accepts, for a lower-cost engine. Its
function is that of release 1.2, with the no-gain rule, and it is signed
off at 943 ps with the packer's clocks, modes, port budgets, drop limit and
SRAM powers. It is a new layout, not a change of the released one, so it
has no frozen base. The frozen sources, flow and layouts of releases 1.0 to
1.3 are not edited. Make copies the sources and the flow into
``build/l8/src``, applies the ECO's patches (``eco/``) and then the
derivative's own (``l8/``), and builds the copy. Before each patch of
``l8/`` is applied, every one of its hunks must match its file exactly
once.

The patches of the derivative are listed below.

.. table:: Patches of the derivative

   =========================  ==================================================================
   Patch                      Change
   =========================  ==================================================================
   ``10_lanes.patch``         ``LANES`` = 8 by default in the top and in the testbench, the
                              testbench's case folder in the copy, 512 cycles claimed a page
   ``20_beat_width.patch``    the logic that only a beat of more than 128 bits uses is
                              generated only where ``11 x LANES`` exceeds 128
   ``30_cases.patch``         the copy's case generator records each case's lane count and
                              writes a case of beats at every accumulator offset and of last
                              beats at chosen page offsets, at eight lanes
   ``40_bench.patch``         the copy's testbench checks what eight lanes allow (section 15.7)
   ``50_outline.patch``       the core size of section 15.4 in the copied flow settings
   ``60_clock_tree.patch``    the clock-tree stage reads a leaf net's name before the net is
                              destroyed (section 15.5)
   ``70_feed_points.patch``   the grid stage takes each rail's feed columns from the west edge
                              (section 15.6)
   ``80_bench_name.patch``    the testbench instantiates ``huffman_packer_l8``, the one change
                              of the locked bench that the name needs (section 15.9)
   ``90_flow_name.patch``     the floorplan and final stages take the top from the level
                              (section 15.9)
   ``92_stage_clocks.patch``  each stage that reads constraints writes the clocks that it
                              timed (section 15.11)
   ``93_spare_cover.patch``   the spare cover stops 2 um short of the reach (section 15.10)
   ``95_flow_grade.patch``    the routed stages' modes read the constraints of the
                              derivative's own grade with the flow's guard (section 15.11)
   =========================  ==================================================================

After the patches, every module of the copy takes the suffix ``_l8``
(section 15.9).

15.2 What changes with eight lanes
----------------------------------

The differences from release 1.2 are listed below.

.. table:: Eight lanes against twelve

   ==================================  ===================================  ===================================
   Item                                12 lanes (release 1.2)               8 lanes
   ==================================  ===================================  ===================================
   ``lit_data``                        96 bits                              64 bits
   codebook SRAMs                      12                                   8
   page buffers                        2                                    2
   macro area                          7,022.4 um2                          5,617.9 um2
   segment after the crossbar          132 bits                             88 bits
   beat that completes both halves     possible, one busy cycle             never, the fill reaches at most
                                                                            ``127 + 88 = 215``
   skid queue, busy cycle, ready gap   built                                not built
   cycles for a 4 KB page              342                                  512
   latency, acceptance to accumulator  at most 8 cycles                     6 cycles
   synthesized cells                   11,722                               8,073
   synthesized flip-flops              3,329                                2,289
   clock gates                         21                                   19
   ==================================  ===================================  ===================================

The ports other than ``lit_data``, the pipeline, the ring, the modes, the
resets and the scan chains (15 on ``clk`` and one on ``ring_clk``) are
those of the packer. The last beat of a page has
``((4096 - 1) mod 8) + 1 = 8`` valid lanes.

The beat-width patch removes the two skid entries with their clock gates,
the count and head select of the queue, the busy flag with its half and
word registers and the busy write selects, the top bit of the crossing
count and the ready gap of the literal input. The registers keep their
declarations outside the generate blocks, so that with 12 lanes the copy
has the register names of release 1.2, and ``make l8-beat-width-12``
proves the ECO's synthesized netlist equal to the ECO's RTL with only this
patch applied, and pairs its 3,329 flip-flops by name. Only the instances
of the two queue clock gates gain the name of their generate block there.
Synthesis also drops the top bit of each accumulator half, which only the
busy write read.

15.3 Size
---------

The plan estimated about 8,500 cells at eight lanes: the crossbar scales
with the square of the lane count, the lane logic with the lane count, and
the rotate and the output stage not at all, and about 270 skid and busy
flip-flops go. The first synthesis of the patched copy gave 8,073 cells,
2,289 of them flip-flops, with 1,226.4 um2 of cell area, 5% below the
estimate. Without the beat-width patch it gave 8,832 cells and 2,563
flip-flops. The locked limits plan 17,000 cells, twice the estimate, and
the size check allows 1.5 times that, so synthesis may give at most
25,500 cells.

15.4 Outline
------------

The outline follows the formula of section 9.1 with the derivative's cell
and macro area::

   core area = (1,226.4 + 5,617.9 um2) / 0.46 = 14,879 um2
   height    = sqrt(14,879 / 1.5) = 99.59 um, rounded to 184 row pairs = 99.36 um
   width     = 1.5 x 99.36 = 149.04 um, in whole sites

The core is 149.04 um by 99.36 um (14,808.6 um2), inside a die of
152.28 um by 101.52 um, and the starting utilization is 46.22%. The
outline is fixed at this size by the derivative's settings patch, and the
floorplan check holds the placed core to it.

15.5 Floorplan
--------------

A column of three codebook SRAMs needs 130 um of core height, so the
99.36 um core takes columns of two (``2 x 42 + 2 = 86 um``). The eight
SRAMs stand in four columns in two facing pairs at the west edge, with the
lane logic and the input registers in the 14.04 um channel of each pair.
The regions are listed below from west to east, in core coordinates.

.. table:: Regions of the derivative

   ===================  ===============  ============================================================
   Region               x (um)           Contents
   ===================  ===============  ============================================================
   first pair           0 to 30.8        lanes 0, 1, 4 and 5, with the input registers and the lane
                                         logic in their 14.04 um channel, within 20 um of the pins
   second pair          31.9 to 62.6     lanes 2, 3, 6 and 7 with their channel, 1.08 um east of the
                                         first pair
   middle               62.6 to 97.2     prefix sum, crossbar and merge unit, 34.6 um between the
                                         SRAMs
   page buffers         97.2 to 135.0    the two page buffers with a blocked gap of 4.34 um, pins
                                         facing west
   east strip           135.0 to 149.0   the output stage, 14.06 um
   ===================  ===============  ============================================================

The SRAM columns leave 6.70 um of rows north and south of them, and the
page buffers 7.70 um and 7.66 um. These rows run the full width of the core
and receive taps. Gaps narrower than a logic channel between macros and
beside them toward the west edge are blocked, seven in all. The west edge
holds 100 pins on M4 (``lit_data``, ``tbl_data`` and their handshakes) in
99.36 um, and the east edge the 131 output pins. The middle region is half
as wide as the packer's, and the 8-level rotate and eight 7-level lane
shifts need about ``8 x 127 + 2 x 255 = 1,526`` vertical wires across an
east-west cut. Global routing of the first full pass used 5.2% of M5, 8.4%
of M7 and 10.5% of all layers, with no overflow.

The page buffers still block M1 to M4 and carry the same crossings on M6
as in the packer, about 280 tracks of the 1,312 in their 84 um band, with
21 tracks for each M6 strap pair of the grid. Global routing used 16.4% of
the M6 tracks left by the grid, and its tightest area, at 89% of what
detailed routing can fill, lies over the eastern page buffer.

The flow settings differ from the packer's in the core size alone. The
clock-tree stage needed one mend, applied to the copy: it moves the clock
gates of the input registers up the tree, and destroys a leaf whose only
load was such a gate, after which it read the destroyed net's name. At
eight lanes the gate of the literal input register is alone on its leaf,
which the packer's tree never gave.

15.6 Power grid, feed points and spare cells
--------------------------------------------

The grid keeps the structure, layers, widths and pitches of section 10.
The feed points follow the outline: ``ceil(149.04 / 30) = 5`` columns and
``ceil(99.36 / 30) = 4`` rows of each rail, 20 points a rail, on the rows
y = 5.760, 35.760, 65.760 and 95.760 um of the die. The SRAM power added for
the drop is ``8 x 1.5 + 2 x 3 = 18 mW``, on top of the SRAMs' own Liberty
power, and the SRAMs take 47.9 mW of the 52.8 mW of the workload at TT.

Each rail's feed columns lie on every other M7 strap of the rail. The
packer's grid stage takes, of the two such sets, the one nearer the
core's centre. On the derivative's core the two sets of VSS straps are
equally far from the centre, and the stage took the eastern one, whose
first column stands at x = 23.696 um, 22 um from the westmost codebook
SRAMs. The drop of VSS at SS was then 3.29% at the SRAM of lane 0 (run
l8-03). The derivative's copy of the stage takes the set that starts
nearer the west edge, where the codebook SRAMs draw most of the current,
for both rails: VDD at x = 16.208 um and every 29.952 um, as before, and VSS
at x = 8.720 um and every 29.952 um. The grid itself is unchanged, and the
drop of VSS at SS fell to 1.91%.

The spare-cell stage covers every register within 18 um of a cluster, as
in the packer, and places 20 clusters (7 SLVT, 13 LVT), 420 spare cells.
The cover follows the spread of the registers, not their number, and the
core has 78% of the packer's area but 70% of its placed cells, so the
spares are 4.6% of the 9,048 placed cells. The floorplan check holds the
derivative's share to at most 5%, and ``make l8-check-floorplan-bad``
shows that the packer's bound of 4% would fail it. The spares take about
0.3% of the core area. These figures are those of release 1.4. Release
1.5 places the clusters again, with a cover 2 um short of the reach and a
share bound of 6% (section 15.10).

15.7 Verification and sign-off
------------------------------

The derivative is signed off by the sign-off command as the level
``huffman_packer_l8`` with its locked limits, in both modes at SS, TT and
FF, with the drop at TT in the whole run and at SS and FF in runs of the
drop check alone. Its design description names the copy's files and claims
512 cycles a page. The equivalence and RTL checks of the sign-off run
prove the final netlist equal to the synthesized netlist and the latter
equal to the copy's RTL, and ``make l8-equivalence`` proves the synthesized netlist
against the copy's RTL with the project's own job.

The copy's testbench keeps the twelve runs of the packer's and adds what
eight lanes allow. ``lit_ready`` must stay high inside every page, since no
beat can complete both halves. The doubles run sends its pages at eight
lanes, which must each take exactly 512 cycles, and then a case of beats
that start at all 256 accumulator offsets and of last beats that start at
ten chosen page offsets, back to back at full rate and with the output
stalled. The number of pages taken with the output held is checked against
the read-ahead rule, and a table load with gaps while a setting waits must
keep ``tbl_ready`` high in the gaps.

The project's own checks run on the derivative's layout with its lane
count, RTL and layout: the floorplan check, the latency, the four-state
reset simulation, the scan shift through every chain, the SLVT share, the
layer check on the GDS, the outline check and the view check. Each has a
planted fault at eight lanes that must fail.

The figures of the first full pass are listed below (run l8-04). Once the
outline was frozen by a goal of the locked limits on the die area (15,455
to 15,465 um2), the same layout passed 30 checks at the release bars, with
its committed views rebuilt and its record compared (run l8-05). Routed
again with a second router seed, it moved by 0.3 ps of setup, 0.1 ps of
hold and at most 0.0002 points of drop (run l8-06).

.. table:: First full pass of the derivative

   ==================================  ====================  =================================
   Target                              Limit                 Result
   ==================================  ====================  =================================
   sign-off command                    SIGNOFF PASS          SIGNOFF PASS, 28 checks
   setup at SS, 943 ps                 0 ps                  +110.9 ps
   hold at FF                          0 ps                  +9.3 ps
   placed setup at SS, 833 ps          within about 5%       +29.9 ps
   port skew                           47.2 ps               20.0 ps at SS
   throughput                          512 cycles a page     512 cycles
   latency, acceptance to accumulator  9 cycles              6 cycles
   mutants caught                      85%, control 70%      100%, control 100%
   coverage, lines and branches        90%                   100%, 100%
   synthesized cells                   25,500                8,073
   power on the workload at TT         none                  52.81 mW
   drop at SS, VDD and VSS             3% per rail           2.69%, 1.91%
   drop at TT                          3% per rail           2.19%, 1.66%
   drop at FF                          3% per rail           1.83%, 1.60%
   SLVT share                          32%                   2.4% of 9,984 cells
   scan shift                          every chain           16 chains of 2,285 flops
   M8, M9 and their vias               no shape              none
   ==================================  ====================  =================================


15.8 Timing target of the copy's flow
-------------------------------------

The copy's synthesis and layout stages read the constraints of the
1.2 GHz grade, 833 ps, as the packer's do, because the packer closes one
layout for both of its grades and the derivative's patches change only
what eight lanes need. The derivative is signed off at 943 ps alone, so
its logic is mapped, repaired and sized for a period 110 ps shorter than
it needs. The copy's final stage reports +1.3 ps of setup at 833 ps,
and the sign-off run +110.9 ps at 943 ps (run l8-04).

The final netlist holds 9,984 cells against the 8,073 of synthesis. The
cells that the layout stages add or rebuild are listed below, from the
final netlist of run l8-04 beside that of the packer in run release-09.
Timing repair rebuilt 668 gates in place of 742 synthesized cells.

.. table:: Cells of the final netlist

   ========================================  ================  ===============
   Cells                                     Derivative        Packer
   ========================================  ================  ===============
   from synthesis, kept or resized           7,331             10,069
   rebuilt by timing repair                  668               1,720
   repair buffers                            433               536
   port buffers                              253               283
   hold buffers                              669               369
   clock tree and SRAM clock buffers         119               167
   ``scan_en`` tree                          71                126
   spare cells and their tie cells           440               506
   total                                     9,984             13,776
   ========================================  ================  ===============

The hold buffers do not depend on the period. Traced from the last buffer
of each hold chain through at most four gates in the final netlists, 208
of the derivative's hold buffers lie on paths into SRAM pins, where the
packer has none. The SRAMs take their clock from the root net of the
tree, as in the packer, but the tree on the smaller core is shallower, so
they lead the mean register arrival at SS by 45.4 ps, against 80.6 ps in
the packer ("Huffman Literal Packer: Integration Notes", sections 3.3 and
13.5). Paths into the SRAMs keep that much less hold, and the SRAMs' hold
times are met by buffers. The flow's own count of hold buffers by the
kind of path (``reports/14_hold_buffers.txt``) gives 140 on cells into
SRAM pins and 176 on cells and ports into logic, where the packer has
none and 13.

A layout closed at 943 ps could give up part of the repair buffers, of
the rebuilt gates and of their drive strengths, and part of the 2.4% of
SLVT cells, in area and leakage. That was not tried. It is a change of
the copy's flow, and it would move a layout whose outline is now frozen,
so it was listed as a candidate for area and power recovery. Release 1.5
makes that change on the same outline (sections 15.10 to 15.13).

15.9 Name
---------

A parent or an IP library that holds both blocks must tell them apart, so
the derivative's top is ``huffman_packer_l8`` and every module of its copy
ends in ``_l8``, the crossbar and merge unit among them, whose text
differs from the packer's. A step of the copy after the patches renames
each module that the copy's RTL declares, in its declaration and at each
instance, and stops unless each is declared exactly once, each but the top
is instantiated and no old name is left at a declaration or an instance.
The design description's top follows. The RTL files keep their names.

The locked testbench instantiates ``huffman_packer``, so the derivative's
copy changes that one line by ``80_bench_name.patch``, checked like the
other patches. The bench's cases, checks and parameters are unchanged.

The top is a make variable of each level (``TOP``), ``huffman_packer`` for
the packer, its ECO and the tile, ``huffman_packer_l8`` for the derivative.
Synthesis, the layout stages of the copy (``90_flow_name.patch``), the GDS
merge, the view generators, the block insertion script, the latency, reset
and scan benches and the view check read it. The views are named after it
(``views/l8/huffman_packer_l8.lef``, ``huffman_packer_l8_ss.lib`` and so
on). The view check requires the level's top as the netlist's top module,
the SPEF and DEF design, the GDS top cell, the LEF macro and each Liberty
cell and library, and ``make l8-check-views-bad-name`` plants the packer's
name in each of these views in turn, each of which must fail. When the
copy's content changes, make removes everything built from the previous
copy, so no check can judge a layout of release 1.4, and the final
netlist's rule fails when the final stage left no file.

The renamed copy, laid out with the flow of release 1.4, gave the DEF,
netlist and SPEF of run release-10 byte for byte once the names are
mapped, and the sign-off command gave the same figures (run l8-07).

15.10 Footprint held
--------------------

A parent placed release 1.4 from its die (152.28 um by 101.52 um, the
locked die-area goal), its pins, the positions and orientations of its
SRAMs, its grid and the 20 feed points of each rail. A reference of these,
generated from the final DEF and the grid stage's feed points of run
release-10, is committed as ``doc/layout/l8_footprint.tsv`` (274 pins in
291 shapes, 10 SRAMs, 40 feed points). ``make l8-check-footprint`` compares
each new layout with it, and ``make l8-check-footprint-bad`` requires a
layout with one pin moved by one track and one with a feed point moved to
fail. The layout stages up to the grid do not depend on the logic, and the
new layouts match the reference.

The spare clusters are not part of the footprint. The spare stage places
them again from the registers of the new placement, with each flavour from
the worst setup slack within reach in the flow's timing at 943 ps and its
guard. In the first layout at 943 ps (run l8-08) the cover took 17
clusters, and the floorplan check failed: a register lay 20.6 um from the
nearest tie cell, against a reach of 18 um and 2 um allowed for
legalization, because legalizing a cluster had moved its tie cell 2.8 um
from its site. The derivative's spare cover now stops 2 um short of the
reach (``93_spare_cover.patch``), which gives 23 clusters (14 SLVT, 9 LVT)
of 483 spare cells, every register within 16.3 um of a tie cell. The
spares are then 5.6% of the 8,590 placed cells. The share bound of the
derivative's floorplan check was set to 6% before the run: the cluster
count follows the spread of the registers, not the logic between them,
so the share rises as the logic shrinks, and 6% holds down to 8,050
placed cells.

15.11 Timing target of the flow
-------------------------------

Every place where the copy's flow reads constraints reads the plain 943 ps
constraints of the packer (``func`` and ``shift``) with one added line,
which raises the setup uncertainty of ``clk`` from 28 ps to 47 ps. Make
writes these implementation constraints into ``build/l8/constraints`` from
``constraints/func.sdc`` and ``shift.sdc`` and the one figure of the guard
(``L8_SETUP_GUARD``). Synthesis, the floorplan, placement, spare and
repair stages read them as their SDC, and the routed stages as their
modes (``95_flow_grade.patch``), so the final repair on the routed
database closes to the guard as well. Sign-off reads the plain
constraints.

Each stage that reads constraints writes the period and the setup and
hold uncertainty of each clock as its timer holds them
(``92_stage_clocks.patch``, and ``clocks.txt`` of synthesis).
``make l8-check-stage-clocks`` requires ``clk`` at 943 ps with 47 ps of
setup uncertainty in every stage and mode (10 ns in ``shift``), and
``make l8-check-stage-clocks-bad`` requires a stage at 833 ps and a stage
without its ``shift`` mode to fail.

The margins of the flow are listed below.

.. table:: Margins of the derivative's flow

   ==================================  ==========  ==========================================
   Margin                              Value       Where
   ==================================  ==========  ==========================================
   setup guard                         19 ps       every stage, added to the setup
                                                   uncertainty of ``clk`` (2% of 943 ps)
   setup uncertainty of sign-off       28 ps       plain constraints, read by every stage too
   synthesis derate                    5%          constraints' cell and net derates
   setup margin of repair              10 ps       placement, clock-tree and global-route
                                                   repair, above the guard
   hold margin of repair               5 ps        every hold repair
   port hold margin                    7 ps        minimum input delays of the layout
                                                   stages, and the hold mend
   ==================================  ==========  ==========================================

The hold margins are the packer's, because the hold buffers do not depend
on the period and the derivative's model has not been compared with flat
timing in a parent.

The routed stages of the packer spend area on slack freely, at up to 20
times the share of the period that it gains, because its outline is set
by the SRAMs. At the derivative's own grade its cells are what the change
is judged on, so its routed stages price area at the tool's default and
give slack beyond the target back to area and power. With the packer's
setting the first layout at 943 ps ended its flow at +42.7 ps above the
guard with 1,556.0 um2 of cells, and with the derivative's own at +22.3 ps
with 1,550.6 um2 (run l8-10).

The flow also reads some paths more slowly than sign-off, a margin that no
setting names. The router's timer treats the inputs of a gate that lie on
one net as switching together, where the Liberty table holds the other
inputs steady, and its own extraction gives short data nets more
capacitance than the sign-off SPEF. On the worst setup path of release
1.5 the two together made the flow read 6.9 ps less slack than sign-off
beyond the guard: 5.1 ps from an OA331 and an AO332 cell with tied inputs
and 2.1 ps from parasitics, less 0.3 ps the other way (run l8-13). The
derivative holds 1,506 logic cells with tied inputs, so this pessimism of
up to about 5 ps a gate is left in place.

15.12 Hold into the SRAMs
-------------------------

At 833 ps the flow's own count gave 140 hold buffers on cells into SRAM
pins. At 943 ps it gave 27 in the first layout (run l8-08), because the
launching registers came later against the SRAM clock: at FF the literal
input registers were clocked 38.1 ps after the codebook SRAMs (30.9 ps in
release 1.4), and the table-load registers 20.9 ps after (16.4 ps). The
port buffers rose from 321 to 494, since the literal input registers then
lay 16.2 ps after the mean register arrival, against 5.3 ps. The gate of
the literal input registers takes the root net already, and behind it the
tree builder puts a root buffer of its own, which the gate drives slowly
(47 to 58 ps at FF).

The one attempt at the clock-tree stage removed that root buffer behind
each fed-ahead input gate, so that each gate drove its leaf buffers, or
the table-load registers themselves, directly. It was judged at FF
against the launching registers, and kept only if the sum of port and
SRAM hold buffers fell (run l8-09). The gates then drove the wires of
their loads themselves and came later, not earlier: the literal input
registers at 129.4 ps and the table-load registers at 128.4 ps, against
125.1 ps and 107.9 ps. The SRAM buffers fell from 27 to 0 and the port
buffers rose from 494 to 627, so the sum rose from 521 to 627, and the
change was not kept.

.. table:: Hold buffers of the attempt, flow's count

   ==========================  ===========  ===========  ===========
   Kind of path                Release 1.4  Before       After
   ==========================  ===========  ===========  ===========
   cells into SRAM pins        140          27           0
   ports into logic            107          75           9
   ports into registers        169          370          574
   ports into scan inputs      45           49           44
   sum of SRAM and port        461          521          627
   ==========================  ===========  ===========  ===========

15.13 Figures against release 1.4
---------------------------------

The layout of run l8-10, signed off at the release bars in run l8-11
(SIGNOFF PASS, 30 checks, with the die-area and throughput goals, the
record and the committed views), is set against release 1.4 (run
release-10) below. Both hold the same die, pins, SRAMs, grid and feed
points.

.. table:: The derivative against release 1.4

   ====================================  =======================  =======================
   Figure                                Release 1.4, release-10  Release 1.5, l8-11
   ====================================  =======================  =======================
   flow's period, setup guard            833 ps, none             943 ps, 19 ps
   cells, synthesized                    8,073                    7,689
   cells, final netlist                  9,984                    9,485
   standard-cell area                    1,584.4 um2              1,550.6 um2
   SLVT share, logic and spares          2.4% (95 and 147 cells)  3.8% (70 and 294 cells)
   leakage power, TT                     1.294 mW                 1.295 mW
   power on the workload, TT             52.81 mW                 52.89 mW
   of it SRAMs                           47.91 mW                 47.91 mW
   of it clock tree                      1.13 mW                  1.20 mW
   of it registers and logic             3.77 mW                  3.79 mW
   setup at SS                           +110.9 ps                +48.2 ps
   hold at FF                            +9.3 ps                  +13.4 ps
   drop at SS, VDD and VSS               2.69%, 1.91%             2.69%, 1.91%
   drop at TT, VDD and VSS               2.19%, 1.66%             2.19%, 1.56%
   drop at FF, VDD and VSS               1.83%, 1.60%             1.83%, 1.35%
   global-route overflow                 0                        0
   ====================================  =======================  =======================

The cells of the final netlists are counted by kind below
(``scripts/cell_kinds.py``, on the final netlist of each run).

.. table:: Cells of the final netlist by kind

   ========================================  ===========  ===========
   Cells                                     Release 1.4  Release 1.5
   ========================================  ===========  ===========
   from synthesis, kept or resized           7,331        7,416
   rebuilt by timing repair                  668          220
   repair buffers                            433          307
   port buffers                              253          264
   hold buffers                              669          549
   clock tree and SRAM clock buffers         119          131
   ``scan_en`` tree                          71           92
   spare cells and their tie cells           440          506
   total                                     9,984        9,485
   ========================================  ===========  ===========

The hold buffers are counted by the flow by kind of path
(``reports/14_hold_buffers.txt``) below.

.. table:: Hold buffers by kind of path

   ==========================  ===========  ===========
   Kind of path                Release 1.4  Release 1.5
   ==========================  ===========  ===========
   cells into SRAM pins        140          13
   cells into logic            69           0
   cells into register inputs  15           17
   cells into scan inputs      124          121
   ports into logic            107          34
   ports into register inputs  169          322
   ports into scan inputs      45           42
   total                       669          549
   ==========================  ===========  ===========

Timing repair still rebuilds 220 gates and adds 307 buffers, to the
setup margin of 10 ps above the guard and to the slew, capacitance and
fanout limits. How they divide between those causes, stages and paths was
not counted. The hold buffers follow the clock
arrival of the registers that the ports and the SRAMs meet (section
15.12): the literal input registers now lie later against the mean
arrival, which moves hold from the SRAM inputs onto the literal ports.
The spare cells are set by the reach, not by the logic (section 15.10).

Figures that got worse, with their causes:

* The spare cells rose from 440 to 506, because the cover now stops 2 um
  short of the reach, and their flavours follow the slack at 943 ps, where
  synthesis leaves most paths near their target: 14 of the 23 clusters
  are SLVT, against 7 of 20. The SLVT share rose from 2.4% to 3.8%,
  though the logic holds 70 SLVT cells against 95.
* Power on the workload rose by 0.09 mW (0.16%). The SRAMs take 90.6% of
  it and did not change. The clock tree took 0.07 mW more: 12 more tree
  buffers over the new placement and three more spare flip-flops on its
  leaves. Leakage at TT rose by 0.001 mW, from the SLVT spares.
* The port buffers rose from 253 to 264 (11 more on inputs) and the
  ``scan_en`` tree from 71 to 92 buffers. Neither was traced to a cause.

The drop of VSS fell at TT and FF, where its worst point moved from the
root clock buffer to a codebook SRAM and a logic cell, and the drop of
VDD is unchanged at its worst point, the SRAM of lane 4. Routed again with
the router's seed 2 (run l8-12), setup moved by 0.1 ps, hold by 0.0 ps
and the drop not at all to four decimals.

16. Pair tile
=============

16.1 Logic
----------

The level ``packer_pair_tile`` holds the packer of release 1.2, instance
``u_packer`` read from ``views/eco`` and the GDS of its ECO layout, and the
derivative of release 1.5, instance ``u_packer_l8`` read from ``views/l8``
and the GDS of its layout, as two hardened blocks at 943 ps, the grade that
both share. The tile's own logic stands in for their neighbours with the
register stages of the packer tile (section 14.1), read unchanged from
``tile/rtl``. The RTL elaborates both blocks' sources together, which the
derivative's module suffix allows. The ports are listed below.

.. table:: Ports of the pair tile

   ==========================================================  =====  ==========  ============================
   Port or group                                               Edge   Block       Stage
   ==========================================================  =====  ==========  ============================
   ``lit_data[95:0]``, ``lit_valid``, ``lit_ready``            west   packer      skid stage, one cycle
   ``l8_lit_data[63:0]``, ``l8_lit_valid``, ``l8_lit_ready``   west   derivative  skid stage, one cycle
   ``tbl_data[31:0]``, ``tbl_valid``, ``tbl_ready``            west   both        skid stage, then the fork
   ``pk_tdata[127:0]``, ``pk_tvalid``, ``pk_tlast``,           east   packer      skid stage, one cycle
   ``pk_tready``
   ``l8_pk_tdata[127:0]``, ``l8_pk_tvalid``, ``l8_pk_tlast``,  east   derivative  skid stage, one cycle
   ``l8_pk_tready``
   ``ring_si``, ``ring_shift``, ``ring_update``,               south  both        one ring register each way
   ``ring_rst_n``, ``ring_so``
   ``clk``, ``ring_clk``, ``rst_n``, ``scan_en``,              north  both
   ``scan_in[15:0]``, ``scan_out[15:0]``
   ==========================================================  =====  ==========  ============================

One table source loads both blocks. The fork after its stage raises
``tbl_valid`` at both blocks only in a cycle in which both blocks'
``tbl_ready`` are high, and takes the stage's word in that cycle, so every
word is taken by both blocks at one edge or by neither. Each block
synchronizes its ring settings on its own and can drop ``tbl_ready`` a
cycle before the other, and a fork that served each block apart would let
one block start a load that the other refuses. A load is made while both
blocks are disabled and still takes 256 cycles. The fork is two gates.
The rules of the interface hold at each block's pins and, as at the packer
tile (section 14.1), not at the tile's ports, where a ready says only that
its stage has room.

The ring runs from ``ring_si`` through the tile's input register into the
packer, from the packer's ``ring_so`` straight to the derivative's
``ring_si``, and from the derivative through the tile's output register to
``ring_so``. Both blocks take ``ring_shift`` and ``ring_update`` from the
same tile registers. No register stands between the blocks, because the
tile's ring registers load at every ``ring_clk`` edge while the blocks
shift only with ``ring_shift`` high, so a register there would add a bit
to the chain only when shifts come on consecutive edges. The ring holds
three bits a block, the packer's first. Scan chain ``i`` of the tile runs
from ``scan_in[i]`` through the packer's chain ``i``, the derivative's
chain ``i`` and the tile's own flops to ``scan_out[i]``.

Synthesis gives 2,347 cells, 923 of them flip-flops, with both blocks as
black boxes read by their slow models.

16.2 Outline
------------

The blocks are stacked with their west edges on one line at x = 17.280 um,
facing the west channel, so that the literal and table pins of both cross
it straight. The derivative stands south at (17.280, 8.640) and the packer
north at (17.280, 118.800), both unrotated. Both blocks keep their clock,
reset and scan pins on their north edges and their ring pins on their
south edges. With the packer north, ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` cross the north channel straight to its pins, and only the 16
scan links from the packer to the derivative and the ring link between
them run round a block. The derivative's clock pin then lies further from
the clock port than the packer's, which suits its smaller insertion delay.

A corner's x is a multiple of 1.728 um, the common step of the site and the
M4, M5 and M7 tracks, and its y a multiple of 0.048 um whole rows above the
core edge, which gives steps of 2.16 um. The channels are as narrow as the
grid allows, and the widths are listed below.

.. table:: Channels of the pair tile (um)

   ========================  ========  ==============================================================
   Channel                   Width     Set by
   ========================  ========  ==============================================================
   west, beside both blocks  15.660    the packer's first whole VDD strap west of it lies 15.104 um
                                       out, and 17.280 is the next corner on the 1.728 um step
   east of the packer        15.120    the packer's VSS strap east of it ends 15.086 um out, in whole
                                       sites
   south                     7.560     one whole M6 strap pair at any phase of its 6 um pitch, clear
                                       of the block (7.392 um), on the 2.16 um step
   between the blocks        8.640     the same pair, with both corners on the 2.16 um step
   north                     7.560     the same pair, in whole rows
   ========================  ========  ==============================================================

The core is 203.31 um by 240.30 um and the die 206.55 um by 242.46 um.
East of the derivative, which is 20.25 um narrower than the packer, the
core edge leaves 35.37 um. The tile's cells need little area: 368.7 um2
after synthesis and 736.3 um2 routed, about 5% of the 13,551 um2 of
channels. Both literal stages and the table stage with the fork stand in
the west channel, each output stage east of its block, the ring stage in
the south channel and the clock roots at the north edge.

Each port stands on the die edge facing the block pin that it feeds, on
the same track: the literal and table ports on the west edge on M4 (the
table ports facing the packer's table pins), both packed outputs on the
east edge on M4, the ring ports facing the derivative's ring pins on the
south edge on M5, and the clock, reset and scan ports facing the packer's
north pins on M5.

16.3 Budgets
------------

Every tile port has half of its clock's period outside, and the ring ports
keep their 5 ns, as the locked limits ask. Each path between the tile and
a block crosses one channel from a register of the tile to a block pin or
back, but for two. The fork's path runs from one block's ``tbl_ready``
through two gates into both blocks' ``tbl_valid``, and the ring link runs
from the packer's ``ring_so`` into the derivative's ``ring_si`` with 10 ns
of setup. Each block's model holds its own side of these paths with its
own derates, so the tile derates both instances by 1.00.

16.4 Power grid and feed points
-------------------------------

The channel grid has the structure of the packer tile (section 14.5). Both
blocks repeat their M7 straps every 14.976 um per rail, but the packer's
VDD straps start 14.848 um into the block and the derivative's 15.936 um,
and corners on the 1.728 um step move a pattern only by multiples of
0.576 um, so the two cannot share one pattern. Each block's pattern is
drawn over the channels beside it and cut where the other block's begins:
the packer's stops at the derivative's north edge and the derivative's at
the packer's south edge. Between the blocks, and in the side channels at
that height, the two sets stand 0.544 um apart, beyond the 0.072 um
wide-metal spacing, and the M6 strap pair between the blocks ties them.
Each channel strap that continues a block strap is joined to the strap's
end over the open strip inside the block's outline, 44 joins at the packer
and 38 at the derivative.

Each block keeps its own feed points, at the places of its own sign-off
moved by its corner, because its drop figures assume them as ideal
sources. The tile adds 42 of its own on each rail: on the straps beside
each block at that block's feed rows (8 west, 12 east), and at mid-channel
on the straps that continue each block's feed columns (5 south, 11 between
the blocks, 6 north). The tile also holds every join with a feed point at
its middle, 40 on VDD and 42 on VSS, for the reason given in section 16.8.

.. table:: Feed points of each rail

   ==========  ==========  =====================================
   Owner       Points      Places
   ==========  ==========  =====================================
   packer      24          its own, moved by (17.280, 118.800)
   derivative  20          its own, moved by (17.280, 8.640)
   tile        42          channel straps of both patterns
   tile        40 or 42    the middle of each join, VDD or VSS
   ==========  ==========  =====================================

16.5 Clock tree
---------------

Each block's ``clk`` and ``ring_clk`` pins are sinks with that block's
own mean register arrival behind them, counted from the pin without the
modelled driver, midway between early and late arrival:
``scripts/block_insertion.tcl`` reads it from each block's hand-off
netlist, parasitics and SDC at each corner. The blocks' pins are taken off
while the tile's own tree is built. Each is then fed by a buffer of its
own from its clock port, and delay buffers are added on each block's side,
or ahead of the tile's tree where that is too short, until each block's
registers are clocked at the tile's mean register arrival to within half a
delay buffer. The tree is balanced at SS, where setup binds, and its skew
is reported at FF, where hold is judged. The figures of the layout are
listed below (reports ``7_block_clocks_u_packer.txt`` and
``7_block_clocks_u_packer_l8.txt``). A positive difference means that
the block's registers are clocked before the tile's.

.. table:: Balance of the trees against each block (run pair-01)

   ==========  ======  ======  ============  ==========  ============  ==========  ======
   Clock       Corner  Block   Tile mean,    Block pin,  Block mean,   Difference  Delays
                               ps            ps          ps            ps
   ==========  ======  ======  ============  ==========  ============  ==========  ======
   clk         SS      packer  381.8         186.9       186.1         +8.8        4
   clk         SS      deriv.  381.8         225.8       162.3         -6.3        1
   clk         FF      packer  230.2         97.2        115.6         +17.5       4
   clk         FF      deriv.  230.2         128.9       98.3          +3.0        1
   ring_clk    SS      packer  314.2         279.6       24.9          +9.7        3
   ring_clk    SS      deriv.  314.2         280.3       23.2          +10.7       0
   ring_clk    FF      packer  181.6         162.4       16.8          +2.4        3
   ring_clk    FF      deriv.  181.6         160.6       15.2          +5.8        0
   ==========  ======  ======  ============  ==========  ============  ==========  ======

One delay buffer moves a block by about 24 ps and the tile's tree by about
34 ps at SS, so every difference at SS lies within half a buffer. The
derivative's pin is clocked 38.9 ps after the packer's at SS, against the
23.8 ps that the two insertion delays alone would ask. The tile's own tree
has one delay buffer ahead of it on each clock.

These are the tree stage's estimates. On the routed layout of run pair-06,
extracted, the packer's registers were clocked 13.7 ps after the tile's at
FF and the derivative's 5.9 ps after, so the hold buffers that the tree
stage and global route put on the blocks' outputs are not needed there.
The 2,340 hold buffers of the layout divide by cause as listed below, each
with the worst hold path through it, at FF (run release-15, ``make
pair-hold-causes``).

.. table:: Hold buffers of the pair tile by cause (run release-15)

   ==========================  =======  =========  ====================  ==================
   Cause                       Buffers  Endpoints  Skew, median, ps      Delay needed,
                                                                         median, ps
   ==========================  =======  =========  ====================  ==================
   input ports                 1,296    414        27.2                  42.0
   packer into the tile        364      126        109.2                 -45.2
   derivative into the tile    369      133        113.4                 -31.6
   tile into either block      0        0
   tile register to register   311      193        24.5                  -14.9
   ==========================  =======  =========  ====================  ==================

The input ports dominate. Their minimum input delay counts from the
early arrival of the register at the tile's mean, while the capturing
register is timed at its late arrival, and the 5% derate on about 190 ps
of tree gives the 27 ps. Feeding the input stages' clock gates one level up
the tree, as the packer does, cut the buffers at global route from 2,216
to 1,677 with both margins held, but made the derivative's timing model
1.03 ps optimistic against flat timing at ``scan_out[1]``, over its 1 ps
bar, and was not kept (run pair-07).

16.6 Scan
---------

The tile's flip-flops, but the first stages of its synchronizers, are
swapped for scan flip-flops, 921 in all. Each tile chain hangs behind the
derivative's chain of the same number, from the derivative's ``scan_out``
pin to the tile's ``scan_out`` port, and the derivative's chain behind the
packer's, as the RTL connects them. Chain 15 takes the ring stage on
``ring_clk``. ``make pair-check-scan`` traces every chain through the
routed tile with each block's final layout read under its instance, and
shifts a pattern through all 16 chains of 6,531 flops at 100 MHz.

16.7 Sign-off and own checks
----------------------------

The sign-off command judges the tile with both blocks as macros, each with
its own passed run of 943 ps on the same GDS and RTL. It times the tile by
each block's Liberty as given, so the project's own comparison (``make
pair-flat``) times the tile in both modes at SS, TT and FF, with both
blocks as their models and flat, with each block's final netlist and
parasitics under its instance: each block's model may be at most 1 ps more
optimistic and at most 2% of the period more pessimistic than flat at
every group of its pins. The other own checks are the merged GDS (one top
cell ``packer_pair_tile``, and no cell name drawn differently by two
sources, ``make pair-check-gds-cells``), the layer check, the scan flush
through every chain and the drop of each level, held to its share as in
section 16.8
(``make pair-check-drop``).

16.8 Drop shared between the levels
-----------------------------------

Both blocks' feed points take the supply from above M7, as in the packer
tile, so the drops of the levels add only through the joins (section
14.8). In the pair, the packer's south strap ends and the derivative's
north strap ends also meet the same channel, 8.64 um high, where the
tile's straps of both patterns are tied by the M6 strap pair, so each
block's part of the drop reaches the other block through the tile's grid.
With the joins of release 1.6, none of which held a feed point, the
estimate of section 14.8, with the other block's worst pin next to its
strap ends added as well, reaches the figures below at SS (run pair-08).

.. table:: Sums at the blocks' pins with the joins of release 1.6, SS (run pair-08, %)

   ==========  ====  ====  ==============  ====================  =====
   Pins        Rail  Own   Tile at joins   Other block at its    Sum
                                           strap ends
   ==========  ====  ====  ==============  ====================  =====
   packer      VDD   2.45  0.12            1.03 (derivative)     3.60
   packer      VSS   2.00  0.10            0.92 (derivative)     3.02
   derivative  VDD   2.69  0.07            0.71 (packer)         3.48
   derivative  VSS   1.91  0.09            0.57 (packer)         2.57
   ==========  ====  ====  ==============  ====================  =====

The tile's grid was therefore given a feed point at the middle of every
join, so that the supply above M7 holds each join (run pair-09). Every path
between the levels passes a join, so no block's current reaches the tile's
cells or the other block, and the tile's current reaches no block: no
level's drop adds to another's below the feed points, and each level is
held to the share of 2.8% alone, with 0.2% kept for the supply above M7
(section 14.8). The grid stage wrote
the same layout, so the layout was not redone after it, and only the feed
points of the tile's sign-off configuration and its own drop check changed.
The drops of run pair-09 are listed below.

.. table:: Drop of each level with every join held (run pair-09, %)

   ======  ====  ====  ======  ==========  =========================
   Corner  Rail  Tile  Packer  Derivative  Left of the 3%, worst pin
   ======  ====  ====  ======  ==========  =========================
   SS      VDD   0.37  2.45    2.69        0.31
   SS      VSS   0.36  2.00    1.91        1.00
   TT      VDD   0.38  2.00    2.19        0.81
   TT      VSS   0.36  1.69    1.56        1.31
   FF      VDD   0.41  1.66    1.83        1.17
   FF      VSS   0.39  1.47    1.35        1.53
   ======  ====  ====  ======  ==========  =========================

``make pair-check-drop`` reads which joins hold a feed point from the grid
stage's lists, adds the drops wherever a join is not held, and holds every
level to 2.8% on each rail at SS, TT and FF. Its planted fault marks the
joins of both blocks as not held, which must fail at the derivative's
pins, where each level lies within 3% alone.
