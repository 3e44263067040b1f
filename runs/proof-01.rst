.. ===========================================================================
.. proof-01.rst: equivalence run on the surviving rotate mutant
.. ===========================================================================

============================================
Run proof-01: Surviving Mutant of the Rotate
============================================

The mutant check of the sign-off command catches 29 of the 30 mutants of its
default draw. The survivor, mutant 30, is described by the command as
follows.

.. code-block:: text

   survivor 30 (all): rtl/merge_unit.v:139: bit 234 of '(rotated << (1 << level)) | (rotated >> (256 - (1 << level)))' stuck at 1, in the logic of u_merge.rotated (Yosys's $or, pin Y, bit 234 of 256)

In the command's own netlist the stuck bit is the output of level 5, the
shift by 32, and it applies only when bit 5 of the start position is set.
The mutation is kept as ``tests/cases/mutant_rotate/rotate_bit234.patch``,
and the testbench passes all ten runs on a copy of the RTL with that patch.

1. Why it survives
==================

After levels 0 to 5 the 132-bit segment lies at bits ``r`` to ``r + 131``,
where ``r`` is the start position modulo 64, and level 5 is taken only for
``r`` of 32 to 63. Bit 234 is then 171 to 202 bits past the segment's start,
above every code, and levels 6 and 7 keep that distance. With bit 6 of the
position clear, the stuck bit lands at bit 106 of the half after the start
half. That half takes the rotated bits only when the beat completes a word,
and the next beat starts at bit 67 or lower of it and replaces every bit from
its start up. With bit 6 set, the stuck bit lands at bit 42 of the start
half, among the wrapped bits that a completing beat keeps. A beat wraps at
most 3 bits, so the next beat again replaces bit 42 before the half is
written. The one word that leaves without such a rewrite is the tail word
of a page, which is taken from the half after the start half when the last
beat completes a word. At 12 lanes the last beat holds 4 literals (44 bits
at most), and a beat that starts at bit 32 to 63 of a half cannot complete
it, so the stuck bit never reaches a port.

The same reasoning gives another result at 8 lanes. The last beat then holds
8 literals (88 bits at most), it can start at bit 32 to 63 of a half and
complete it, and the tail word would carry a 1 at bit 106, above the page's
length, where the interface requires 0. The 8-lane testbench passed all ten
runs on the patched copy, so it did not reach that case. Section 3 adds a
test that does.

2. Proof
========

``make mutant-proof`` patches a copy of the RTL in the build folder,
synthesizes it as the RTL is synthesized, and runs the same equivalence job
as the check of the synthesized netlist, with the clean RTL as the reference
and the mutated netlist as the candidate. ``make mutant-proof-bad`` does the same
with ``rotate_bit234_level7.patch``, in which the same bit is stuck after
the last level, inside the codes. The results are listed below, with 4
threads on a shared machine. Synthesis of each copy takes about 5 s more.

.. table:: Equivalence runs

   =============================  ==============  ========  ====================================
   Candidate                      Job             Checker   Result
   =============================  ==============  ========  ====================================
   bit 234 after level 7          as in make      24 s      not equivalent, exit 1, at bit 106
                                                            of the write data of page buffer 0
   bit 234 after level 5          as in make      486 s     no answer, exit 2
   bit 234 after level 5          from reset      1379 s    no answer, exit 2
   =============================  ==============  ========  ====================================

The job as in make lets each register start in any state. The job from
reset named both resets, held them for 8 cycles and started registers
without a reset alike in both designs. It was run by hand on a copy of the
job folder, and no make target runs it. Both ended without a proof and without
a difference at a port. The checker found that the accumulator bits 42 and
106 of both halves and bit 106 of each tail register differ once registers
are paired by name, and found no relation between the two designs' registers
that shows those differences to be unobservable. It found no run that
brings a difference to a port. The lines of its reports are kept with the
tool rules (Huffman Packer: Tools, section 6).

The testbench kills the level 7 mutant in all ten runs. The first miss of
the workload run shows the stuck bit in word 2 of the first page.

3. Test at 8 lanes
==================

The page_end run now ends with two pages drawn for the lane count of the
build (slots 30 to 39 of its case, a pair for each count from 8 to 12).
Each page begins with random literals, then a run of 0-bit and 1-bit codes
brings the offset to bit 63 of the low half in the first page and of the
high half in the second, and the valid lanes of the last beat hold 11-bit
codes. At 8 lanes the last beat holds 88 bits, completes its half and leaves
a tail of 23 bits. At 10 lanes it holds 66 bits and leaves a tail of 1 bit.
At 9, 11 and 12 lanes it does not complete its half, and the pages are only
checked against the model. The testbench checks that each last beat starts
at the intended bit, and it now checks every last payload word for bits
above the packed length as well as against the model.

``make mutant-lanes8`` runs every run of the testbench at 8 lanes on a copy
of the RTL with the patch, and passes only when the bench fails on the new
check for slot 30 or 31. It takes about 6 s and is part of CI. The runs are
listed below.

.. table:: Testbench runs with the new pages

   ==========  =======  =============================  ========================
   RTL         Lanes    Runs                           Started by
   ==========  =======  =============================  ========================
   clean       8        12 of 12 pass                  ``make lanes8``
   clean       12       12 of 12 pass in each          ``make sim``,
                        simulator                      ``make sim-verilator``
   clean       9 to 11  12 of 12 pass at each count    hand, on RTL copies
   mutant 30   8        page_end fails, 11 pass        ``make mutant-lanes8``
   mutant 30   10       page_end fails, 11 pass        hand
   mutant 30   12       12 of 12 pass                  hand
   ==========  =======  =============================  ========================

The failing lines at 8 lanes show bit 106 of each tail word set, as section 1
predicts.

.. code-block:: text

   ERROR cycle 21536 (20307977): slot 30 word 196: bits above the packed length 24983 not 0, data 00000400000000000000000000766ecd
   ERROR cycle 22043 (20786078): slot 31 word 191: bits above the packed length 24343 not 0, data 00000400000000000000000000766ecd

The target was also given the clean 8-lane copy in place of the patched
one, and it failed with "the check passed a bad input". With the slots of
the two 8-lane pages swapped in a copy of the case, the testbench reported
that each last beat starts at the wrong bit of the page.

The function checks of the sign-off command (lock, design, bench, mutants
and coverage) pass with the new pages. They run the testbench at 12 lanes
only, so their figures are unchanged: 96.7% of mutants caught (mutant 30
still survives), 100% of control mutants, and 100% of lines and branches.

4. Result
=========

Mutant 30 is not proved unobservable at 12 lanes. The reasoning in section 1
says that it cannot be seen at the ports there, but no tool has confirmed
it, and ``make mutant-proof`` fails with exit 2. At 8 and 10 lanes it can be
seen, and the testbench now catches it (section 3). The proof flow itself is shown
to find a real difference (``make mutant-proof-bad`` passes). The mutant
stays listed as a survivor, and the design is unchanged.

A miter of both RTL copies for an open model checker was also built, from
a start of zeros. It gave the same netlist for the level 7 patch as for the
survivor, so it was wrong, and no result is taken from it.

Not done: a proof with explicit invariants for the checker, which would
have to relate the accumulator to the running offset and the last-beat lane
count. The runs at 9 to 11 lanes and the mutant runs at 10 and 12 lanes were
made by hand on RTL copies, and no make target repeats them.
