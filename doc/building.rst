.. ===========================================================================
.. building.rst: make targets, build folder, CI and the release run
.. ===========================================================================

=========================================
Huffman Literal Packer: Building
=========================================

1. Build
========

The packer ``huffman_packer`` is built from its RTL by synthesis, a
floorplan, placement with scan stitching, the clock tree, routing and a
final stage to a GDS on the reduced stack, and then to its hand-off views.
Its ECO, the eight-lane derivative ``huffman_packer_l8`` and the two test
tiles are built from copies of the sources with their patches applied, in
folders of their own under ``build/``. ``make`` alone builds the placed,
scan-stitched packer (``make place``). ``make views`` writes its hand-off
views, and ``make signoff SIGNOFF_RELEASE=1`` rebuilds every level and
signs it off at the release bars.

``views/`` holds the hand-off LEF, Liberty and SDC files of the base,
``views/eco/`` those of release 1.2 and ``views/l8/`` those of the
derivative. The hand-off views, the committed copies in ``views/`` and
their use are described in the integration notes. ``build/`` may be a link
to a folder elsewhere. Every result is rebuilt from the committed files
and the installed tools.

2. Make targets
===============

The make targets are listed below.

.. table:: Make targets

   ==============================  =======================================================
   Target                          Result
   ==============================  =======================================================
   ``synth``                       synthesized netlist in ``build/synth``
   ``place``                       placed, scan-stitched design in ``build/flow``
   ``final``                       routed, filled layout and its GDS
   ``views``                       GDS, LEF, Liberty per corner, netlist, SPEF and SDC
   ``views-commit``                copy of the LEF, Liberty and SDC into ``views/``
   ``views-timing``                worst slacks of the hand-off views alone, in OpenSTA
   ``signoff``                     the views of the base and the ECO, the whole sign-off run
                                   of each grade of both, their drop runs at SS and FF, the
                                   own checks on both final layouts, then the tile's layout,
                                   its sign-off runs and own checks, then the derivative's
                                   layout, views, sign-off and drop runs and own checks,
                                   then the pair tile's layout, sign-off run and own checks
   ``signoff-layout-NAME``         the whole sign-off run of one configuration:
                                   ``huffman_packer`` (1.06 GHz), ``huffman_packer_1200``
                                   (1.2 GHz), or either with ``_eco`` for the ECO layout
   ``signoff-drop-NAME-SS``,       the sign-off command's drop check alone, for one grade,
   ``signoff-drop-NAME-FF``        at SS or FF
   ``checks``                      the project's own checks
   ``gated-share``                 the share of clock-gated registers on each clock in the
                                   final netlists of the ECO layout and the derivative, and
                                   ``-bad`` with a register clocked from an undriven net
   ``signoff-function``            the sign-off command's function checks
   ``mutant-proof``                equivalence of the surviving mutant to the RTL
   ``mutant-proof-bad``            the same proof on a mutant that must fail it
   ``mutant-lanes8``               the testbench at 8 lanes on the surviving mutant
   ``eco-source``                  the patched copy of the sources in ``build/eco/src``
   ``eco-synth``                   the patched copy synthesized with the base's script
   ``eco-diff``                    the sinks whose next state the change moves
   ``eco-final``, ``eco-gds``      the ECO on the frozen base's routed database, and its GDS
   ``eco-views``                   the ECO layout's hand-off views
   ``eco-views-commit``            copy of its LEF, Liberty and SDC into ``views/eco/``
   ``eco-check-edit``              the edited netlist against the patched synthesis
   ``eco-reset-pulse``,            the bench of short core reset pulses on the ECO's patched
   ``l8-reset-pulse``              RTL and on the derivative's
   ``eco-final-reset-pulse``,      the same bench on the routed netlists of the ECO and of
   ``l8-final-reset-pulse``        the derivative
   ``reset-pulse-bad``             the same bench on the frozen base's RTL, which must fail at
                                   the transfer at edge e + 4
   ``check-eco-route-bad``         the ECO route check on four planted faults
   ``eco-function``,               the sign-off command's function checks and the latency
   ``eco-latency``                 check on the patched copy
   ``integration-notes``           the figures of the integration notes, rewritten from the
                                   release run's sign-off and drop runs of the ECO and of
                                   the derivative in ``build/signoff``
   ``integration-notes-bad``       damaged figures, notes and runs that must stop the notes
   ``tile-source``                 the tile's design description on the patched copy
   ``tile-synth``                  the tile's own logic synthesized, the packer a black box
   ``tile-layout``,                the tile's routed layout in ``build/tile/flow``, and its
   ``tile-gds``                    GDS with the packer's own
   ``tile-function``               the sign-off command's function checks of the tile
   ``signoff-layout-NAME``         also ``packer_tile`` and ``packer_tile_1200``
   ``tile-check-drop``             the drop of the tile's grid and of the block, each added to
                                   the other's next to the joins, each rail, and ``-bad`` with
                                   planted tables and reports
   ``tile-flat``                   the block's timing model against flat timing at the tile
   ``tile-flat-bad``               the same on a model with an arc removed and one with a
                                   delay cut by 10 ps, which must fail
   ``tile-levels-bad``             the tiles against the base's runs, which must fail
   ``tile-check-scan``             a pattern shifted through the tile's chains and the block's
   ``tile-check-scan-bad``         the same with a tile flop's scan enable or input tied low,
                                   which must fail
   ``tile-routed-picture``         the picture of the tile's layout
   ``l8-source``                   the derivative's patched copy in ``build/l8/src``
   ``l8-synth``, ``l8-place``      its synthesis and placed layout in ``build/l8``
   ``l8-final``                    its routed layout and GDS
   ``l8-function``                 the sign-off command's function checks of the derivative
   ``signoff-layout-NAME``         also ``huffman_packer_l8``, and its drop runs
                                   ``signoff-drop-huffman_packer_l8-SS`` and ``-FF``
   ``l8-checks``                   the own checks on its layout, with their planted faults
   ``l8-check-floorplan``          the floorplan check at the derivative's outline
   ``l8-views``,                   its hand-off views, and the view check at its size
   ``l8-check-views``
   ``l8-views-commit``             copy of its LEF, Liberty and SDC into ``views/l8/``
   ``l8-check-views-bad-name``     each of its views with the packer's name planted, which
                                   must fail the view check
   ``l8-check-footprint``          its die, pins, SRAMs and feed points against the reference
                                   of release 1.4, and ``-bad`` with a moved pin and a moved
                                   feed point that must fail
   ``l8-check-stage-clocks``       the clocks that synthesis and each layout stage timed, at
                                   943 ps with the guard, and ``-bad`` with a stage at 833 ps
   ``l8-route-seed2``              its flow routed with the second router seed in
                                   ``build/l8/seed2``, with the sign-off command's slack and
                                   drop checks on it
   ``l8-integration-notes-bad``    damaged figures of the derivative that must stop the notes
   ``l8-equivalence``              its synthesized netlist against the copy's RTL
   ``l8-beat-width-12``            the beat-width patch at 12 lanes proved equal to the ECO
   ``l8-routed-picture``           the picture of the derivative's layout
   ``views-lef-bad``               damaged GDS files that must stop the abstract's writer
   ``tile-early``, ``pair-early``  the early sign-off run of each tile on its placed layout
   ``pair-source``                 the pair tile's design description on both copies
   ``pair-synth``                  its own logic synthesized, both blocks black boxes
   ``pair-layout``, ``pair-gds``   its routed layout in ``build/pair/flow``, and its GDS
                                   with both blocks' own
   ``pair-function``               the sign-off command's function checks of the pair tile
   ``signoff-layout-NAME``         also ``packer_pair_tile``, after both blocks' runs
   ``pair-check-drop``             the drop of its grid and of both blocks, each rail, with
                                   the drops added at any join without a feed point, and
                                   ``-bad`` with every join marked as not held
   ``pair-flat``                   both blocks' models against flat timing at the pair
                                   tile, and ``-bad`` with damaged models of each block
   ``pair-check-scan``             the 16 chains traced and shifted through both blocks and
                                   the tile, and ``-bad`` with tied scan pins
   ``pair-check-gds-cells``        one top cell and no cell drawn differently by two sources
                                   in the merged GDS, and ``-bad`` with a redrawn cell and a
                                   second top cell
   ``pair-final-check-layers``     no shape on M8, M9 or their vias in its GDS
   ``pair-integration-notes``      the figures of notes section 14, and ``-bad`` with
                                   damaged inputs that must stop them
   ``pair-pictures``               the floorplan and routed pictures of the pair tile
   ==============================  =======================================================

3. Continuous integration
=========================

The test command is ``make ci``. It runs the function checks of the
sign-off command (lock, design, bench, mutants and coverage), the testbench
at 8 lanes and on the surviving mutant at 8 lanes, the latency check,
synthesis, the layout through placement, the floorplan check (supply vias
included), the early sign-off run on the placed design, equivalence of the
placed netlist to the RTL, the project's own checks on bad inputs, the
function checks and latency of the ECO's patched copy, the bench of short
core reset pulses on both patched copies and on the frozen base (which
must fail), the function
checks of the tile, and the derivative's bad patches, bench, latency,
reset checks, placed layout with its floorplan check and early run, the
equivalence of its placed netlist, the function checks of the pair tile,
and the early runs of both tiles on their placed layouts. CI starts from
an empty ``build/`` folder, so every result is made afresh.

4. Release run
==============

A release is made from a fresh clone of its commit with an empty build
folder, by ``make signoff SIGNOFF_RELEASE=1``. The run rebuilds every
level to its GDS and views, the frozen base and the ECO included. It runs
the sign-off command on every configuration at the release bars, which
allow no open item, and the drop check alone at SS and FF for each
configuration of the packer and of the derivative, and then every own
step with its planted faults. ``make views-commit eco-views-commit l8-views-commit`` and ``make
integration-notes`` must then leave the committed views and the
integration notes unchanged. The run is recorded in ``runs/`` as a
release run, with its verdict lines, and the release notes name its
commit.

An earlier release is rebuilt from its commit in the same way, for
example::

   git checkout 9821ab9
   make signoff SIGNOFF_RELEASE=1

A configuration is signed off only where the sign-off command gives
SIGNOFF PASS. SIGNOFF OPEN and SIGNOFF FAIL are not signed off.

5. Tools
========

The project needs the installed sign-off command ``signoff``, which is the
project's sign-off, and the ASAP7 platform under ``$FLOW_HOME``. The tools
that run synthesis, placement and routing, simulation and equivalence, with
their versions and the step that each runs, are described in "Huffman
Packer: Tools", the README of ``tools/``. The open tools draw the pictures
and merge the GDS.
