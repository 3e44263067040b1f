diff --git a/doc/interface.rst b/doc/interface.rst
index 9de1435..42bafa7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -123,8 +123,9 @@ cycle after edge ``x`` exactly when all of the following held after edge
 ``f`` is the edge that releases the buffer, or at edge ``a + 1``, where
 ``a`` is the edge that applies a waiting setting, whichever is later. With
 ``pk_tready`` held at 1, a buffer is released two edges before the last word
-of its packet is transferred. That packet has at most 257 entries, so it is
-released long before the end of the next page, which takes at least
+of its packet is transferred. That packet has at most 256 entries, because a
+page of 256 payload words is raw (section 5.5). It is therefore released
+long before the end of the next page, which takes at least
 ``ceil(4096 / LANES)`` cycles, and a stream of pages with ``lit_valid`` and
 ``pk_tready`` held at 1 does not stall at a page boundary. With the
 output stalled, ``lit_ready`` stays 0 at the boundary until the edge after
@@ -225,9 +226,10 @@ The header fields are listed below. Bits not listed are 0.
    34       ``forced``    the force-raw setting was 1 for this page
    35       ``bad_code``  a valid literal had a code length of 12 to 15
    36       ``table``     the table select that the page used
+   37       ``no_gain``   ``length`` is 32641 to 32768 bits
    =======  ============  ====================================================
 
-``raw`` is the OR of ``overflow``, ``forced`` and ``bad_code``.
+``raw`` is the OR of ``overflow``, ``forced``, ``bad_code`` and ``no_gain``.
 
 5.3 Payload
 -----------
@@ -235,8 +237,8 @@ The header fields are listed below. Bits not listed are 0.
 The codes of the page are concatenated in literal order, least significant
 bit first, so the first literal of the page starts at bit 0 of the first
 payload word. Payload word ``k`` holds page bits ``128k`` to ``128k + 127``.
-Bits of the last word above ``length`` are 0. A page of exactly 32768 bits
-has 256 payload words and is not raw.
+Bits of the last word above ``length`` are 0. A packed page has at most 255
+payload words (32640 bits), because a longer page is raw (section 5.5).
 
 Internally the packed bits pass through an accumulator of two 128-bit halves.
 A beat "completes both halves" when its codes cross two multiples of 128 in
@@ -266,15 +268,31 @@ with ``pk_tready`` held at 1. The first beat of the page that needs the
 buffer can be accepted from edge ``f + 2``.
 
 Pages use the two buffers alternately, so with the output stalled the input
-stops at a page boundary, and never inside a page.
+stops at a page boundary, and never inside a page. A raw packet is a single
+entry. When the output stalls with no packet waiting, five raw pages in a row
+are accepted before the input stops, because the sixth page needs the buffer
+of the fourth, whose header cannot be read while three entries wait.
 
 5.5 Raw pages
 -------------
 
-A page is raw when its length exceeds 32768 bits, when the force-raw setting
-was 1 for the page, or when any valid literal of the page has a code length
-of 12 to 15 in the table that the page uses. An invalid code adds no bits to
-``length``. A raw page is sent as its header alone.
+A page is raw when any of the following holds:
+
+- its length exceeds 32768 bits (``overflow``),
+- its length is 32641 to 32768 bits (``no_gain``),
+- the force-raw setting was 1 for the page (``forced``),
+- a valid literal of the page has a code length of 12 to 15 in the table
+  that the page uses (``bad_code``).
+
+Packed, a page of 32641 to 32768 bits would have 256 payload words, and with
+its header it would be as long on the output as a raw page's header and its
+256 words of literals. A page of 32640 bits has 255 payload words and is
+packed.
+
+Each flag is set by its own condition, and an invalid code adds no bits to
+``length``. ``overflow`` and ``no_gain`` depend on ``length`` alone, so a
+page can carry ``no_gain`` together with ``forced`` or ``bad_code``. A raw
+page is sent as its header alone, with ``words`` = 0.
 
 6. Configuration ring
 =====================
