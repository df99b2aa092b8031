.. ----------------------------------------------------------------------------
.. 011-top-straps-routing-clock-trim.rst : extender drop, markers and clock
.. ----------------------------------------------------------------------------

=========================================================
011 Extender supply straps, M2 routing and clock trim
=========================================================

Run 009 left the extender with three classes of miss: the static drop
(2.19% VDD, 2.37% VSS against the top's 2% share), five router and DRC
markers on M1, and a core clock that was balanced at FF but not at SS
(95.0 ps of skew over the top's registers and 75.9 ps of spread against the
partitions' registers, both against 47.1 ps). This run took the top from
the power grid on, at commits 8cf6cfb to 7a9f39d, and went through one
whole sign-off run (``signoff run -j 8 signoff/d2d_extender.toml``, 98
minutes). A second trim, at 9319373, came out of what this run showed and
is judged in the release run.

Drop
====

The partitions draw 297 of the extender's 305 mW through the M7 straps,
which were sized for the top's own logic. The specification (section 16.1)
now derives them from that current: a stretch of strap fed from one end
over 30.1 um of partition drops 21.1 mV at a 10.8 um pitch and 10.5 mV at
5.4 um, and M7 takes no strap wider than 0.544 um, so the pitch was halved.

The first placement with the denser straps overflowed global route by one
track after repair, at (357.4, 94.6) um in the row above partition 0::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    groute: overflow 1 tracks after repair

The added straps' vias onto the extender's own M6 straps in the north
channel took M6 room there. Those vias serve no partition, so the grid
script takes them off again (780 vias); the rows then routed with no
overflow. Sign-off measured::

    VDD  Worstcase IR drop: 8.15e-03 V   Percentage drop  : 1.16 %
    VSS  Worstcase IR drop: 1.07e-02 V   Percentage drop  : 1.52 %

The VSS figure lands on the estimate of 1.5%. VDD comes out lower; the
cause of the difference between the rails was not traced.

Markers
=======

The four V0.M1.AUX.3 markers in the west end and the corner-spacing marker
above partition 1 all sat on signal wire that the router had laid on M1
beside cell pins. The partition routes from M2 and had none. The extender's
router now starts at M2 as well: the route ended with no violation, and
sign-off's DRC found no marker of V0.M1.AUX.3 (its only failing item was
the pending row with nothing under it).

Clock
=====

The trunk and the west end's branch are long wires with few cells, while
the partitions' own trees are all cells. Cell delay about doubles from FF
to SS and wire delay hardly moves, so a tree balanced at FF comes apart at
SS. The tree builder can't see this, and the ratio of a buffer's delay at
SS to FF differs by flavour (about 2.0 for R, 1.8 for L and 1.7 for SL).

After detailed routing the flow now measures every register and partition
clock pin at both corners on extracted wires, measures each clock cell's
move to its other flavours of the same footprint, and picks swaps by a
greedy search against skew and spread at both corners. No wire changes.
The first attempt measured on parasitics that the timer had not loaded
(``extract_parasitics`` without ``-for_timing``); it picked against ideal
wires and made SS worse (133 ps of skew after repair). Measured on
extracted wires it gave::

    routed: core clock slow: registers 684.6 to 773.1 ps (skew 88.5), partitions 795.2 to 828.8, spread 94.5 ps
    routed: core clock fast: registers 383.6 to 412.6 ps (skew 29.0), partitions 433.5 to 449.0, spread 48.9 ps
    final: core clock slow: registers 724.9 to 768.9 ps (skew 44.0), partitions 788.4 to 795.6, spread 44.0 ps
    final: core clock fast: registers 388.6 to 412.7 ps (skew 24.1), partitions 434.6 to 441.0, spread 33.9 ps

On sign-off's parasitics ``make check-clock-tree`` read 48.0 ps of skew at
SS (fail) and 40.4 ps of spread, and 28.5 and 30.4 ps at FF. The search had
stopped after 94 picks, one a cell, where no single swap gained. At 9319373
a cell may change its pick in a
later round and the clock gates' flavours count too; from this layout, on
sign-off's parasitics, it reached 35.2 ps of skew and 28.8 ps of spread at
SS, 26.8 and 28.4 ps at FF. A full route with it gave 35.7 and 30.0 ps at
SS, 23.4 and 31.1 ps at FF in the flow's extraction.

Sign-off
========

Apart from the rows of run 009's pending list, the whole run passed every
check: timing in both modes at every corner, clocks, electrical, LVS,
power, the levels check and every functional check. Its verdict line::

    SIGNOFF FAIL d2d_extender (not signed off): 26 passed; failed: routing, ir, drc, record; ...
    fail pending/rules/Corner_Spacing/M1: nothing fails under the pending row ...: remove the row

Setup slack is +21.6 ps at SS and hold slack +14.3 ps at FF; the extender
draws 305.5 mW.

Flat timing
===========

Flat timing across both levels passed: setup +1.8 ps at SS and hold
+13.8 ps at FF in func. The five worst setup paths all run from a tile
transmit input of partition 6 or 7 into its word register. Their input
delay of 425 ps counts from a register of partition 4, whose clock arrives
808 ps after the edge at SS, while the capturing register's clock arrives
705 ps after the next edge; the two share the trunk only as far as the
node above partitions 4 to 7. The data path holds about 290 ps of hold
cells, 210 ps at the top and 85 ps behind the partition's own input, put
there for hold at FF. That is what sets the margin.

Results
=======

The figures below compare run 009 with this run, each from its whole
sign-off run and the project's own checks.

==========================================  ===============  ===============
Figure                                      Run 009          Run 011
==========================================  ===============  ===============
Static drop VDD, VSS                        2.19%, 2.37%     1.16%, 1.52%
V0.M1.AUX.3 markers                         4                0
Router violations                           1 (M1 corner)    0
Skew over the top's registers, SS           95.0 ps          48.0 ps
Spread against the partitions, SS           75.9 ps          40.4 ps
Skew, spread at FF                          34.5, 42.6 ps    28.5, 30.4 ps
Flat setup at SS, hold at FF                +1.3, +11.5 ps   +1.8, +13.8 ps
Setup at SS, hold at FF (extender)          +28.4, +10.1 ps  +21.6, +14.3 ps
==========================================  ===============  ===============

What failed or was not checked: the clock skew at SS missed by 0.9 ps,
which the second trim addresses; the whole run still carried the pending
rows of run 009, and each failed only because nothing failed under it.
The run was made with ``--record``, but its row is replaced by the release
run's, which routes the second trim.
