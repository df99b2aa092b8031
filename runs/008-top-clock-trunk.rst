.. ----------------------------------------------------------------------------
.. 008-top-clock-trunk.rst : extender clock trunk, taps and gate balance
.. ----------------------------------------------------------------------------

===============================================
008 Extender clock trunk, taps and gate balance
===============================================

Cause
=====

The builder's own tree spans the 1,188 um strip with 12 to 18 levels. On
the layout of run 007 it reached the extender's registers 1,028 to
1,119 ps after the port at the slow corner and the partition pins 952 to
1,077 ps after it, so the partitions' registers saw the edge up to 1,290 ps
late. Its trunk ran on M2 at 100 to 168 ps a stage. With 5% derates and no
common path between a port and a register, each tile port lost 70 to
130 ps of its window to that latency, and global route took 6,048 hold
cells.

The partitions' views now carry their extracted wires, and the same tree
did worse on them. On one placement, the old scripts gave::

    [INFO CTS-0901]  Latency 793.8 - 1023.5 ps, skew 229.7 ps, ...
    worst slack max -255.77      (global route, before repair)
    groute: overflow 1 tracks after repair

Fix
===

The trunk is laid by hand in the tree step. A root buffer at the port
drives an express run along the middle of the north channel to the centre
of the partition row, and a binary tree of equal branches ends in one tap
above each partition's clock pin. The 26 trunk cells are
``BUFx12f_ASAP7_75t_L``, no run between two is over 120 um, and their nets
keep to M6 and M7. The other clock nets keep to M4 to M7, except the short
nets of the delay chains under the taps, which take the signal layers. The builder grows trees only under the taps, the west
end's root and the clock gates (``-clk_nets``). Under each tap it delays
the relay stage's registers by the partition's insertion delay from its
view, about 210 ps at the slow corner.

The west end's registers sit next to the port but must see the edge of
the partitions' registers, so their branch leaves the trunk at the node
above partitions 0 and 1 and runs back west, in place of a long chain of
delay cells. The builder does not balance the branches behind clock gates
against the rest, so the 15 gates get a buffer of their own amid them and
their nets are listed too. A gate whose registers come early gets clock
buffers in front of it. After global routing, each partition pin gets
delay buffers until the partition's total insertion (pin arrival and view)
lies 22 ps after the mean arrival at the extender's registers, at the fast
corner.

::

    cts: trunk of 26 BUFx12f_ASAP7_75t_L, 8 taps at y 104.76 um
    cts: total insertion fast  441.4 to  490.9 ps, spread  49.5 ps
    groute: registers' mean arrival 458.0 ps, aim 480.0 ps (fast)
    [INFO RSZ-0032] Inserted 3873 hold buffers.

Each step was judged at the tree and at global route, on the same
placement. The table gives the total insertion from the port to the
registers (a partition's through its view), late at the slow corner and
early at the fast corner, and the hold cells that global route then took.

==============================================  ================  ================  ==========
Tree                                            SS (ps)           FF (ps)           Hold cells
==============================================  ================  ================  ==========
Builder alone (scripts of run 007)              794 to 1,024 [1]  -                 4,859 [2]
Trunk of ``BUFx16f_ASAP7_75t_R``, west root     268 to 1,020      145 to 546        -
``BUFx12f_ASAP7_75t_L``, west from the node     772 to 871 [3]    441 to 504 [3]    -
Gated nets listed                               813 to 1,037      441 to 573        -
Gates on a buffer at the west end's middle      813 to 972        441 to 545        6,093
Gates' buffer amid them, early gates delayed    813 to 893        441 to 491        6,047
Partitions aimed at the registers' mean         792 to 874        435 to 474        5,330
Partitions aimed 22 ps after the mean           792 to 916        435 to 485        3,873
==============================================  ================  ================  ==========

[1] the builder's own latency, without the partitions' views. [2] global
route then went over by one track after repair. [3] without the gated
registers, which their gates drove alone (slew 204 ps).

With the west end at the root, its registers came 650 ps before the taps,
and each trunk stage of ``BUFx16f_ASAP7_75t_R`` took 60 to 66 ps at the
slow corner (48 ps in the cell), so the trunk went to the faster cell and
the west end to a branch from the node above partitions 0 and 1. Listing
the gated nets gave them trees, but their registers then came up to 216 ps
after the rest, and about 3,000 endpoints missed hold, most of them scan
inputs of gated registers. The
gates' own buffer amid the gates took that to within 10 ps at the fast
corner.

Moving a late gate to the buffer at the root of the gates' tree gained
nothing, because the longer wires on that net slowed the buffer itself,
and ``repair_clock_tree`` changed no cell. Aims of 15 and 30 ps for the
partitions gave 3,728 and 3,935 hold cells but left two and one tracks of
overflow after repair. Several of the trees above went over by one M4
track in 10 to 12 gcells of the first rows over partitions 0 to 2 at the
first route. None of those gcells named a clock net, and the overflow came
or went with small changes of the tree, so 5% of M4 to M7 is held back
instead of 10%.

The table compares the old tree of run 007 (earlier views) with the trunk
on the routed layout (ps, extracted wires, setup at SS, hold at FF). A
partition's total insertion is its pin's arrival plus its view's insertion
delay.

==================================  ================  ================
Figure                              Run 007           Trunk
==================================  ================  ================
Extender registers, SS              1,028 to 1,119    670 to 771
Partition pins, SS                  952 to 1,077      598 to 614
Partition total insertion, SS       1,162 to 1,287    808 to 824
Partition pins, FF                  705 to 720        330 to 340
Trunk stage, SS                     100 to 168        37 to 40
Hold cells at global route          6,048             3,873
Route, setup / hold                 +17.4 / +12.1     +27.8 / +11.8
Sign-off, setup / hold              +4.1 / +12.3      +28.4 / +10.1
Cells / area after route (um2)      25,875 / 3,245    23,792 / 3,092
==================================  ================  ================

Sign-off
========

The whole sign-off run on this layout read +28.4 ps of setup at SS
(+180.1 at TT, +244.8 at FF) and +10.1 ps of hold (SS), +10.4 ps (FF), in
``func``. Slack, electrical, corners, parasitics, LVS, power, grid, bench,
gate-level simulation and mutants passed::

    PASS  slack        42 of 42 items passed, 2236 s
    PASS  electrical   19 of 19 items passed, 2236 s
    FAIL  crossings    1 of 2 items passed, 1006 s

The design rule deck found four markers of ``V0.M1.AUX.3`` (a V0 via
narrower than its M1 wire) in the west end, at (220.22, 102.47),
(230.48, 89.78) and (219.68, 73.58) um and one more, which stock blocks do
not show. They are listed as pending, not yet traced to the router's pin
access or to the tree's new cells.

The crossings check had no entry for the asynchronous resets, which no
earlier run of the extender had judged. The configuration now lists the
core reset under its synchronizer and the receive resets as wired to the
partitions' pins, and a run of that check alone then passed.

Unchecked
=========

The balance is set at the fast corner, where hold binds. At the slow
corner the west end's ungated registers come 70 to 100 ps before the gated
ones and the partitions, so the spread there is 154 ps against 50 ps at
the fast corner. The first pass of the detailed router left one M1 corner
spacing fault on ``net27964`` (413.26, 92.44 um); the later repair passes
were not checked for it. A trunk of wider wires or faster cells was not
tried.
