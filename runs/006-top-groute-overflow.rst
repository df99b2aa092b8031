.. ----------------------------------------------------------------------------
.. 006-top-groute-overflow.rst : extender global route overflow and channels
.. ----------------------------------------------------------------------------

===============================================
006 Extender global route: channel and overflow
===============================================

Cause
=====

Global route is judged before detailed route, and any gcell over capacity
stops the flow. The first route overflowed by one track on M6 in the gcell
where the west end meets the north channel, at the corner of partition 0
(190.95, 91.20 um), where every wire from the west end to the relays turns
east. After hold repair on global routes, the 7,117 hold cells on the
partitions' tile and PHY nets crowded the first gcell rows above the
partitions from x = 150 to 700 um::

    groute: overflow 1047 tracks after repair
    violation type: Horizontal congestion ... bbox = (546.06, 93.48) ...

Fix
===

Both were mended at the floorplan. The west end now ends a channel's width
(8.64 um) short of partition 0, which leaves the wires room to turn, and the
north channel is 25.92 um high instead of 17.28 um. The strip keeps its
10 to 1 shape, so the die grew from 1101.6 by 110.2 um to 1188.0 by 118.8 um.
The capacity held back on M4 to M7, which carry the long straight wires of
the channel, is 10% instead of 25%; M2 and M3 keep 25%.

The table shows the overflow after the first route and after repair (tracks
over the adjusted capacity).

===========================================  ======  ======
Floorplan                                    First   Repair
===========================================  ======  ======
North channel 17.28 um, west end to halo     1       -
West end a channel short of partition 0      0       1,048
North channel 25.92 um, 10% on M4 to M7      0       0
===========================================  ======  ======

Unchecked
=========

The wider channel was not tried with 25% held back on M4 to M7.
