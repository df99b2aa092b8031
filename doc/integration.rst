.. ----------------------------------------------------------------------------
.. integration.rst : extender strip, ports, clocks and supply for the die
.. ----------------------------------------------------------------------------

====================================
Kelso-D2D extender integration notes
====================================

1. Layout
=========

The extender ``d2d_extender`` is a strip of 1188.00 um by 118.80 um, about
10 to 1, with the PHY on its south edge, the tile array on its north edge and
the chip spine at its west end. The core is inset 1.08 um from the die on
every side. The eight lane-group partitions stand in one row on the south
side of the core, in R0, with plain channels of 8.64 um between them and one
more east of partition 7, which takes that partition's ring output up to
the return stages. The extender's own logic fills the west end, and its
relay and ring return stages stand in the north channel above the row.

The regions of the core are listed below (x and y in um, from the die's
lower left corner).

=====================  ===================  ===============  ===================================================
Region                 x                    y                Contents
=====================  ===================  ===============  ===================================================
West end               1.08 to 277.78       1.08 to 117.72   Configuration decoder, lock controller, error
                                                             counters, timebase, core reset, register ring end
South band             1.08 to 1186.92      1.08 to 4.32     Buffers of the PHY ports
Partition g            277.776 + 113.616 g  4.32 to 90.72    ``u_lane_group_g``, 104.976 um wide
North channel          277.78 to 1186.92    90.72 to 117.72  Relay stage of each partition over it, three ring
                                                             return stages, tile port buffers, the core clock
                                                             trunk and the wires to the west end
=====================  ===================  ===============  ===================================================

2. Ports
========

Each lane group's tile ports stand on the north edge straight above its
partition (transmit over the west half, receive over the east half), and its
PHY, receive clock and receive reset ports on the south edge straight below
it. The core clock, core reset, scan enable, the extender's own scan pairs
(bits 32 and 33) and the spine ports stand on the west edge, and the
configuration column on the north edge over the west end. Pins are on M4
(west edge) and M5 (north and south edges).

Partition g's four scan pairs (``scan_in`` and ``scan_out`` bits 4g to
4g+3) stand on the north edge over the channel east of partition g, so that
their paths in ``func`` stay within the channel. Their positions are listed
below (x of the pin centres in um, y 118.758 um, on M5).

=========  ===========  ======================
Partition  Bits         x (um)
=========  ===========  ======================
0           0 to 3       382.764 to  383.436
1           4 to 7       496.428 to  497.100
2           8 to 11      609.996 to  610.668
3          12 to 15      723.660 to  724.332
4          16 to 19      837.228 to  837.900
5          20 to 23      950.892 to  951.564
6          24 to 27     1064.460 to 1065.132
7          28 to 31     1178.124 to 1178.796
=========  ===========  ======================

3. Clocks
=========

The core clock enters at the west edge (``core_clk`` on M4, y 94.28 um)
and reaches every register of the extender and of the partitions through
one trunk of ``BUFx12f_ASAP7_75t_L`` buffers on M6 and M7. A root buffer at
the port drives an express run along the middle of the north channel
(y 104.76 um) to the centre of the partition row, where a binary tree with
branches of equal length ends in one tap above each partition's
``core_clk`` pin. No run between two trunk buffers is longer than 120 um.
The west end's registers take their branch from the node above partitions
0 and 1, and the west end's clock gates have a buffer of their own, so
that both see the edge with the partitions' registers.

The tree under each tap takes in the partition's insertion delay from its
timing view (210 ps late at the slow corner, 89 ps early at the fast
corner, for an edge of 20 ps), so that the relay stage above a partition
sees the edge with the partition's registers. After global routing, each
partition pin gets delay buffers until the partition's total insertion at
the fast corner lies within 10 ps of an aim 22 ps after the mean arrival at
the extender's registers. A partition's 292 tile and PHY outputs then meet
hold at the ports, and its 132 tile inputs carry most of the hold cells.

The insertion seen from the ``core_clk`` port on the routed layout is
listed below (ps, extracted wires, derates of the constraints included).
For a partition it is the arrival at its pin plus the insertion delay of
its view.

==========  ====================  ====================  ======
Corner      Extender registers    Partition registers   Spread
==========  ====================  ====================  ======
Slow (SS)   670 to 771 (late)     808 to 824 (late)     154
Fast (FF)   379 to 412 (early)    419 to 429 (early)    50
==========  ====================  ====================  ======

The figures take the port's driver from the constraints
(``BUFx2_ASAP7_75t_R``).

Each PHY receive clock reaches only its partition, through one port buffer
of the same cell as its data ports' buffers (``BUFx2_ASAP7_75t_R``) and with
no tree, which keeps clock and data within the partition's 4 ps of mismatch.

4. Supply
=========

The supply grid has M1 and M2 rails under the extender's own rows, with M5
and M6 straps over them (M5 0.12 um wide, M6 0.288 um wide, both at a pitch
of 5.4 um), and M7 straps along the whole strip (0.544 um wide, VDD and VSS
each at a pitch of 10.8 um). The M7 straps cross the partitions and join
their M6 supply pins through vias with a cut pitch of 0.34 um by 0.08 um,
which keeps the V6 cut spacing. The M7 straps are the extender's supply
pins.

The die's grid feeds the extender where its rows cross the M7 straps. The
rows are 50 um apart and centred on the strip, and each crosses every strap
of its net. These crossings are the feed points of the IR drop analysis, and
they are listed under ``[power]`` in the sign-off configuration.

=====  =========  =====================  ==============  =============
Net    Straps     Strap x (um)           Row y (um)      Feed points
=====  =========  =====================  ==============  =============
VDD    110        7.48 + 10.8 k          34.40, 84.40    220
VSS    110        2.08 + 10.8 k          34.40, 84.40    220
=====  =========  =====================  ==============  =============

Here k runs from 0 to 109. The budget for static drop is 2% at the top and
1% inside a partition, 3% in all.
