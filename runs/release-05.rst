.. ===========================================================================
.. release-05.rst: first release run of release 1.2, failed on M1
.. ===========================================================================

==================================================
Run release-05: First Release Run of Release 1.2
==================================================

A fresh clone of commit 610c9af ran ``make signoff SIGNOFF_RELEASE=1``. It
rebuilt the frozen base, applied the patches of ``eco/`` to a copy,
synthesized it, ran the ECO on the base's routed database, wrote the views
of both layouts and ran the sign-off command at the release bars for the
base and the ECO at both grades, with the drop runs at SS and FF. The base
passed at both grades, and every own check passed on both layouts. Both
ECO configurations failed the frozen check on one item::

   SIGNOFF PASS huffman_packer: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS huffman_packer_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL huffman_packer_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   SIGNOFF FAIL huffman_packer_1200_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   FAIL  frozen       11 of 12 items passed
           fail layer/M1: 72 changes: _00260_ (VIA12 new at 110.889 25.191), _00262_ (VIA12 new at 110.781 25.227), ...
   14 passed, 1 failed

M1 had been added to the held masks after run eco-06, because the route
draws no M1 wire. The check counts a via's pads on the layers it joins,
and each new V1 via to a pin has its pad on M1, so M1 changes with every
new pin connection. M1 was taken out of the held masks again (commit
be6a92d), and V0 stays held. Nothing else changed, and the layout is the
same. The frozen check's other items passed: no cell added, removed,
resized or moved, 76 nets rerouted, and V0, V5, M6, V6 and M7 unchanged.
