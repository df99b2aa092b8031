.. ----------------------------------------------------------------------------
.. 004-top-placement-regions.rst : extender placement regions and long wires
.. ----------------------------------------------------------------------------

=========================================
004 Extender placement: regions and wires
=========================================

Cause
=====

The first placement put only the registers of the west-end units, of each
relay stage and of each ring return stage into regions found by instance
name. Synthesis leaves gates unnamed, so the placer pulled some 20,000 gates
and repair buffers out of the west end toward the relays, into the channels
between partitions and into the north channel. Paths inside the
configuration decoder then ran through wires of 100 um and more::

    u_cfg_decoder.read_pointer[1] -> u_cfg_decoder.ring_out_data[22]
    slack -645.6 ps (placement, slow corner, ideal clock)

Once each gate joined the region of the registers it touches, the buffers
that timing-driven placement added joined the group of the cell they drive.
A wire from the west end to relay 7 then ran east to 680 um, back into the
west end and east again (detour 2.5)::

    u_timebase.time_stage1[4] -> u_relay_7.sched_time_out[4]
    slack -1816.3 ps, 36 buffers, distance 899 um, wire 2289 um

Fix
===

Gates join the west end if they touch a west-end register or none, else the
stage that they touch. Timing-driven placement leaves the netlist alone
(``-keep_resize_below_overflow 0``), and the regions are removed before port
buffering and repair, so that repair buffers stand along their wire. The
south band is fenced for the PHY ports' buffers until the tree is built.
Nets spanning over 100 um keep to M4 to M7, and a timed repair runs at
placement, because the relay wires of up to 900 um need it before the tree.

The table shows the slow-corner slack at placement (ideal clock).

=========================================  ==========  ============  ==========
Placement                                  WNS (ps)    TNS (ps)      Cells
=========================================  ==========  ============  ==========
Registers in regions by name               -645.6      -89,605       22,000 in channels
Gates with their registers' region         -1816.3     -83,090       2,927 slew buffers
Regions dropped before repair, band fence  +80.3       0             19,434
=========================================  ==========  ============  ==========

Unchecked
=========

Hold is not judged at placement. The timing-driven placer's own buffering is
off, so its slack estimate before repair is not comparable with the other
rows.
