.. ===========================================================================
.. interface.rst: ports, protocols and registers of the packer
.. ===========================================================================

=====================================
Huffman Literal Packer: Interface
=====================================

1. Overview
===========

The packer ``huffman_packer`` accepts twelve 8-bit literals per cycle,
replaces each literal by its Huffman code from a 256-entry code table, and
packs the codes of one 4 KB page into a page buffer. A finished page leaves
on the packed output as one header word followed by its payload words. Two
page buffers alternate, so one page is packed while the previous one is
sent.

The lane count ``LANES`` is a parameter of the top module. It is 12 in the
delivered design and may be set from 8 to 12. Figures below are for 12 lanes
unless a formula is given.

Every figure in this document is a rule that the testbench may check. Cycle
counts are in cycles of ``clk``.

2. Ports
========

The ports are listed below, grouped by interface. Each interface lies on one
edge of the block.

.. table:: Ports

   =================  =====  ==========  =========  ===============================
   Port               Edge   Direction   Width      Clock
   =================  =====  ==========  =========  ===============================
   ``lit_data``       west   in          8 x LANES  ``clk``
   ``lit_valid``      west   in          1          ``clk``
   ``lit_ready``      west   out         1          ``clk``
   ``tbl_data``       west   in          32         ``clk``
   ``tbl_valid``      west   in          1          ``clk``
   ``tbl_ready``      west   out         1          ``clk``
   ``pk_tdata``       east   out         128        ``clk``
   ``pk_tvalid``      east   out         1          ``clk``
   ``pk_tlast``       east   out         1          ``clk``
   ``pk_tready``      east   in          1          ``clk``
   ``ring_clk``       south  in          1          clock
   ``ring_rst_n``     south  in          1          asynchronous
   ``ring_si``        south  in          1          ``ring_clk``
   ``ring_shift``     south  in          1          ``ring_clk``
   ``ring_update``    south  in          1          ``ring_clk``
   ``ring_so``        south  out         1          ``ring_clk``
   ``clk``            north  in          1          clock
   ``rst_n``          north  in          1          asynchronous
   ``scan_en``        north  in          1          static in function
   ``scan_in``        north  in          16         scan
   ``scan_out``       north  out         16         scan
   =================  =====  ==========  =========  ===============================

All signals are active high except the two resets. Every output comes
straight from a register. ``scan_en`` must be 0 in functional operation, and
``scan_in`` is then ignored. ``scan_out`` is driven low until the scan chains
are stitched in the layout.

3. Literal input
================

3.1 Transfers
-------------

``lit_data``, ``lit_valid`` and ``lit_ready`` form a valid/ready stream. A
beat is accepted at a rising edge of ``clk`` at which both ``lit_valid`` and
``lit_ready`` are 1. Lane ``k`` is ``lit_data[8k+7:8k]``, and lane 0 holds
the first literal of the beat.

``lit_ready`` does not depend on ``lit_valid`` in the same cycle. The
upstream stage may raise or drop ``lit_valid`` at any edge, and
``lit_data`` is read only at an accepting edge.

3.2 Pages
---------

A page is exactly 4096 literals, sent as ``ceil(4096 / LANES)`` beats (342
for 12 lanes). The packer counts accepted beats. Every beat of a page has
all lanes valid, except the last, in which only the low
``((4096 - 1) mod LANES) + 1`` lanes are valid (4 for 12 lanes, 8 for 8
lanes). The other lanes of the last beat are ignored. There is no
end-of-page input.

3.3 When the input is ready
---------------------------

The first beat of a page is accepted only when all of the following hold:

- the packer is enabled (section 6),
- no settings change is waiting to be applied (section 6.3),
- the page buffer that the page will use has been read out completely by
  the packed output (section 5.4),
- ``tbl_ready`` is 0 and no table load is partly done.

Once the first beat of a page has been accepted, the remaining beats of that
page are accepted whatever the settings do, so a started page always
finishes. A disable, a settings change or a table load waits for the page
boundary.

Inside a page, ``lit_ready`` falls for exactly one cycle after a beat whose
codes complete both halves of the accumulator (a beat of more than 128 bits
that crosses two 128-bit word boundaries, section 5.3). The low cycle is the
fifth cycle after the cycle in which that beat was accepted: a beat accepted
at edge ``e`` gives ``lit_ready`` = 0 from edge ``e + 5`` to edge
``e + 6``. This is the only stall inside a page.

The packer is at a page boundary after edge ``x`` when the beats accepted up
to and including edge ``x`` make whole pages. ``lit_ready`` is then 1 in the
cycle after edge ``x`` exactly when all of the following held after edge
``x - 1``, apart from the gap above:

- the packer was enabled,
- no setting was waiting (section 6.3),
- the page buffer of the next page had been released (section 5.4).

``lit_ready`` therefore rises at a page boundary at edge ``f + 1``, where
``f`` is the edge that releases the buffer, or at edge ``a + 1``, where
``a`` is the edge that applies a waiting setting, whichever is later. With
``pk_tready`` held at 1, a buffer is released two edges before the last word
of its packet is transferred. That packet has at most 257 entries, so it is
released long before the end of the next page, which takes at least
``ceil(4096 / LANES)`` cycles, and a stream of pages with ``lit_valid`` and
``pk_tready`` held at 1 does not stall at a page boundary. With the
output stalled, ``lit_ready`` stays 0 at the boundary until the edge after
the release, which follows the transfers at the port as section 5.4 gives.

3.4 Throughput and latency
--------------------------

With ``lit_valid`` held at 1, ``pk_tready`` held at 1, the packer enabled
and no beat that completes both halves, consecutive pages are accepted every
``ceil(4096 / LANES)`` cycles (342 cycles for 12 lanes), measured between the
acceptances of the first beats of consecutive pages. Each beat that
completes both halves adds at most one cycle.

The codes of a beat accepted at edge ``e`` are merged into the accumulator
at edge ``e + 6``, or at edge ``e + 8`` at the latest when earlier beats
wait in the merge queue. The specification limit is 9 cycles.

4. Table load
=============

4.1 Word format
---------------

A table word carries the entries of both code tables for one literal value,
as listed below.

.. table:: Table word

   =======  =============================================
   Bits     Field
   =======  =============================================
   10:0     table 0 code
   14:11    table 0 length
   15       zero, never read
   26:16    table 1 code
   30:27    table 1 length
   31       zero, never read
   =======  =============================================

A code is sent least significant bit first. Only the low ``length`` bits of
the code field are used, and the bits above are ignored. A length of 0 adds
no bits. Lengths of 12 to 15 are invalid (section 5.5).

4.2 Load sequence
-----------------

``tbl_data``, ``tbl_valid`` and ``tbl_ready`` form a valid/ready stream with
the same rules as the literal input. A load is 256 accepted words, for
literal values 0 to 255 in order. Each word is written into every lane copy
of the table in the same cycle, so a whole load takes at least 256 cycles.
The packer counts words, so a load has no start or end signal. A load
that stops part way is continued by the next accepted words.

``tbl_ready`` is 1 in the cycle after edge ``x`` exactly when all of the
following hold:

- the packer was disabled after edge ``x - 1``,
- ``lit_ready`` was 0 in the cycle before edge ``x``, the beats accepted up
  to edge ``x - 1`` make whole pages, and no beat was accepted at edge
  ``x - 1``,
- no setting was waiting after edge ``x - 1``, or one was waiting and the
  words accepted up to and including edge ``x`` do not make whole loads, so
  that a load is under way.

``lit_ready`` and ``tbl_ready`` are therefore never 1 in the same cycle. The
table contents survive both resets. The codebook memories have no reset, so
the table is undefined until the first complete load after power-up.

5. Packed output
================

5.1 Packet
----------

Each page gives one packet on the AXI4-Stream output: a header word, then
``words`` payload words, with ``pk_tlast`` = 1 on the last word of the
packet. A raw page (section 5.5) is a header alone, with ``pk_tlast`` = 1
on the header. Packets leave in the order in which their pages were
accepted.

5.2 Header
----------

The header fields are listed below. Bits not listed are 0.

.. table:: Header word

   =======  ============  ====================================================
   Bits     Field         Meaning
   =======  ============  ====================================================
   15:0     ``length``    packed length of the page in bits (0 to 45056),
                          the sum of the code lengths of its valid literals
   24:16    ``words``     payload words that follow, ``ceil(length / 128)``,
                          or 0 for a raw page
   32       ``raw``       the page is not packed, and the engine sends it raw
   33       ``overflow``  ``length`` exceeds 32768 bits
   34       ``forced``    the force-raw setting was 1 for this page
   35       ``bad_code``  a valid literal had a code length of 12 to 15
   36       ``table``     the table select that the page used
   =======  ============  ====================================================

``raw`` is the OR of ``overflow``, ``forced`` and ``bad_code``.

5.3 Payload
-----------

The codes of the page are concatenated in literal order, least significant
bit first, so the first literal of the page starts at bit 0 of the first
payload word. Payload word ``k`` holds page bits ``128k`` to ``128k + 127``.
Bits of the last word above ``length`` are 0. A page of exactly 32768 bits
has 256 payload words and is not raw.

Internally the packed bits pass through an accumulator of two 128-bit halves.
A beat "completes both halves" when its codes cross two multiples of 128 in
the page's bit count, which is only possible for a beat of 129 to 132 bits
that starts at bit 124 or higher of a word.

5.4 Handshake and buffer release
--------------------------------

``pk_tvalid``, ``pk_tdata`` and ``pk_tlast`` follow AXI4-Stream: once
``pk_tvalid`` is 1 it stays 1, with ``pk_tdata`` and ``pk_tlast`` held,
until a transfer at an edge with ``pk_tready`` = 1. A core reset is the one
exception (section 7). With ``pk_tready`` held at 1, a packet leaves at one
word per cycle.

A packet starts only after every word of its page has been written. The
output reads the entries of its packets (each header and payload word) from
the page buffers in order, at most one in each cycle, and holds at most
three entries that have been read but not yet transferred. A page buffer is
released for the next page that uses it at the edge ``f`` that reads the
last entry of its packet, which is the header of a raw page. Counting the
entries of every packet since the last core reset, ``f`` comes at least one
edge after the transfer of the entry three before that last entry, and at
least two edges before the transfer of the last entry. The first bound is
exact when three entries wait at a stalled port, and the second is exact
with ``pk_tready`` held at 1. The first beat of the page that needs the
buffer can be accepted from edge ``f + 2``.

Pages use the two buffers alternately, so with the output stalled the input
stops at a page boundary, and never inside a page.

5.5 Raw pages
-------------

A page is raw when its length exceeds 32768 bits, when the force-raw setting
was 1 for the page, or when any valid literal of the page has a code length
of 12 to 15 in the table that the page uses. An invalid code adds no bits to
``length``. A raw page is sent as its header alone.

6. Configuration ring
=====================

6.1 Ring register
-----------------

The ring register holds three bits, listed below.

.. table:: Ring register

   =====  ================  ====================================================
   Bit    Field             Meaning
   =====  ================  ====================================================
   0      ``enable``        1: pages are accepted; 0: the packer is disabled
   1      ``force_raw``     1: every page is flagged raw and sent as a header
   2      ``table_select``  code table used by the page (0 or 1)
   =====  ================  ====================================================

At a rising edge of ``ring_clk`` with ``ring_shift`` = 1, the ring register
shifts right: bit 2 takes ``ring_si``, and each other bit takes the bit above
it. ``ring_so`` is bit 0, so the first bit shifted in after three shifts
sits in bit 0. At an edge with ``ring_update`` = 1, the value that the ring
register held before that edge is taken as a new setting. Shift and update
may be 1 at the same edge. Rings of several packers are chained by connecting
``ring_so`` to the next ``ring_si``.

6.2 Transfer to the core
------------------------

Each update is copied at once into a pending register, where a later update
replaces an earlier one that has not yet been passed on. The pending setting
then goes to the core through a request and acknowledge handshake, one
setting at a time. A setting is never taken in part, and the core never
takes a value that a ring reset has cleared. With both clocks running and no
reset, the core holds the newest update within 10 ``ring_clk`` cycles. The
figures of this section and of section 7.2 hold with ``clk`` at either
grade (943 ps or 833 ps) and ``ring_clk`` at 10 ns.

An update taken at ring edge ``u`` raises the request at ring edge
``u + 1`` when no earlier transfer is under way, which holds when the
previous setting was captured at least 8 ``ring_clk`` cycles before ``u``.
Edge ``c`` is the first ``clk`` edge after that ring edge. It samples the
request in the first synchronizer stage, unless the two edges are closer
than the setup time of that stage, in which case ``c`` is the next edge.
The core captures the setting at edge ``k = c + 2``, and it waits from
there (section 6.3). While the core is in reset the request stays open, and
the capture comes at edge ``r + 4`` at the earliest (section 7.1).

6.3 When a setting takes effect
-------------------------------

The core applies a new setting only at a page boundary and a load boundary.
A setting captured at edge ``k`` is applied at the first edge ``a`` after
``k`` such that ``lit_ready`` and ``tbl_ready`` are both 0 in the cycle
before ``a``, the beats and words accepted up to edge ``a - 1`` make whole
pages and whole loads, and no beat or word was accepted at edge ``a - 1``.
The new enable, force-raw and table select bits hold from edge ``a``. While
a setting waits, ``lit_ready`` stays 0 at a page boundary and ``tbl_ready``
stays 0 at a load boundary (sections 3.3 and 4.2), so the setting cannot
meet the first beat of a page or the first word of a load.

For a packer that is idle, with no page or load partly done, a setting is
applied at edge ``k + 2`` unless a beat or word is accepted at edge
``k + 1``, which starts a page or load that the setting then waits for. The
edges are listed below for the two common changes.

.. table:: Setting applied to an idle packer

   ===========  ==============================  ==============================
   Edge         Enable of a disabled packer     Disable of an enabled packer
   ===========  ==============================  ==============================
   ``k``        setting captured                setting captured
   ``k + 1``    ``tbl_ready`` falls             ``lit_ready`` falls
   ``k + 2``    setting applied                 setting applied
   ``k + 3``    ``lit_ready`` rises             ``tbl_ready`` rises
   ``k + 4``    first beat can be accepted      first word can be accepted
   ===========  ==============================  ==============================

A change at a page boundary of a stream of pages follows from section 3.3.
When the last beat of a page is accepted at edge ``x``, a setting captured
at edge ``x - 1`` or earlier holds ``lit_ready`` at 0 after edge ``x``,
and the next page takes the new setting. A setting captured at edge ``x``
or later lets the next page start at edge ``x + 1`` with the old setting,
and waits for the end of that page.

The table select and force-raw bits are sampled with the first beat of each
page and stay with that page to its header, so a change between two
back-to-back pages never alters the older page.

7. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
sampled by a two-flop synchronizer in its own domain. The clock of a domain
must run while its reset is asserted. In the figures below, edge ``e`` is the
first rising edge of the domain's clock that samples its reset pin low, and
edge ``r`` the first that samples it high again.

7.1 Core reset alone
--------------------

A core reset drops every page in flight, including a packet that is being
sent, so ``pk_tvalid`` may fall without a transfer. The settings return to
disabled, and the packer accepts no beat until a ring update enables it.
The beat and word counters restart, so the first beat accepted after the
reset is the first beat of a page, and the first word is the word for
literal value 0.

The timing of a core reset is listed below.

.. table:: Core reset timing

   ==============  ==========================================================
   Edge            Event
   ==============  ==========================================================
   ``e + 2``       last edge at which a transfer can take place
   ``e + 3``       the core logic is in reset from here, and ``lit_ready``,
                   ``tbl_ready`` and ``pk_tvalid`` have been 0 since the
                   cycle before
   ``e + 4``       first edge that clears the core registers
   ``r + 3``       last edge that clears the core registers
   ``r + 4``       ``tbl_ready`` rises, and a setting whose request is open
                   is captured
   ``r + 5``       first edge at which a table word can be accepted
   ``r + 7``       ``lit_ready`` rises when a setting captured at ``r + 4``
                   enables the packer and no word was accepted at ``r + 5``
   ``r + 8``       first edge at which a beat can be accepted
   ==============  ==========================================================

No transfer is accepted or offered while the core is in reset. ``pk_tlast``
is 0 from the first clearing edge until the next packet.

``tbl_ready`` rises at edge ``r + 4`` after every core reset, because the
packer is then disabled, with no page, load or setting waiting. A setting
whose request is open at the end of the reset, so that ``c`` (section 6.2)
is ``r + 2`` or earlier, is captured at edge ``r + 4``. A setting captured
less than three ``ring_clk`` cycles before edge ``e + 4`` can still have its
request open, and is then captured again at edge ``r + 4``. It then follows
the enable column of section 6.3 with ``k = r + 4``. If a word is accepted at
edge ``r + 5``, the load goes on and the setting waits for its end. A
setting sent later is captured at edge ``c + 2``, so an enable lets the
first beat be accepted at edge ``c + 6``. In general the capture edge is
``k = max(r + 4, c + 2)``.

``pk_tvalid`` is cleared with the other port registers and could rise from
edge ``r + 4``, but the reset leaves nothing to send. It stays 0 until the
first packet of a page accepted after the reset, and a transfer offered with
``pk_tready`` = 1 at edges ``r + 4`` and ``r + 5`` takes nothing.

7.2 Ring reset alone
--------------------

A ring reset clears the ring register, the pending update and the request.
Edge ``e + 2`` is the first ring edge that clears them, so ``ring_so`` is 0
from it, and shifts and updates are ignored from it on. Edge ``r + 1`` is the
last clearing edge, and a shift or update is taken again from edge
``r + 2``. An update at edge ``r + 2`` copies the cleared ring register, so
it disables the packer. An update that is in transfer when the reset arrives
is either taken whole or lost.

A ring reset does not reach the core's ports. ``lit_ready``, ``tbl_ready``
and ``pk_tvalid`` go on as before, and the core keeps the setting that it
last took. The first update after the reset is taken at ring edge ``r + 2``
at the earliest and raises its request at ring edge ``r + 3``, or at
``r + 4`` when edge ``e`` alone sampled ``ring_rst_n`` low and an earlier
request rose at ring edge ``e - 1``, ``e`` or ``e + 1``, because the ring
first waits for the acknowledge of that request to fall. From there
its capture and the ports follow sections 6.2 and 6.3. For example, an
update at ``r + 2`` that reaches an enabled, idle packer lets the first
table word be accepted at edge ``c + 6``.

8. Scan
=======

Scan is inserted in the layout. In shift mode ``scan_en`` is 1, and each
``scan_in[k]`` shifts through chain ``k`` to ``scan_out[k]``. Chains 0 to 14
are clocked by ``clk`` and chain 15 by ``ring_clk``. The scan flip-flops of
the kit have an inverting output, so a chain may invert the bits that it
shifts. Chain lengths and inversion are given in the layout's scan report.
