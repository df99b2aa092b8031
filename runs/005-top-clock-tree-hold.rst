.. ----------------------------------------------------------------------------
.. 005-top-clock-tree-hold.rst : extender core clock tree and port hold
.. ----------------------------------------------------------------------------

================================================
005 Extender clock tree: partition pins and hold
================================================

Cause
=====

Three faults showed after the first tree.

The tree builder gave each PHY receive clock a tree of its own, one
``BUFx16f`` ahead of the port buffer, so the clock reached the partition
34 ps after its data and each receive scan input missed hold::

    scan_in[22] -> u_lane_group_5/scan_in[2]    hold -87.5 ps (fast)

The tree takes in the partitions' insertion delay, but on global routes it
reached the eight ``core_clk`` pins up to 100 ps apart (632 to 718 ps at the
fast corner). Each early partition's tile and PHY outputs then missed hold
at the ports, and hold repair put 7,117 cells on those nets::

    u_lane_group_1 -> tile_rx_data_1    hold -90.6 ps (fast, global route)
    u_lane_group_1 -> phy_tx_data_1     hold -88.0 ps

The tree's non-default rule kept its trunk on M2, at 100 to 168 ps a stage
(``clknet_3_0_0_core_clk``: 136 um of M2 out of 141 um).

Fix
===

The partitions' receive clock pins leave their nets while the tree is
built, so each receive clock keeps only its port buffer, the same cell as
its data ports have. After the first global route, each partition clock pin
gets ``BUFx4`` cells in front of it until its arrival at the fast corner is
within 10 ps of an aim 30 ps after the latest pin. A partition's hold then
binds on its 132 tile inputs instead of its 292 outputs. The tree is built
without a non-default rule and its nets keep to M4 to M7. Hold is repaired
only from global route on, because the tree's estimate after placement is
up to 100 ps off there.

The table shows the fast-corner arrival at the partition pins and the hold
repair at global route.

=====================================  ================  ===========  ===========
Tree                                   Pins (ps, fast)   Hold cells   Hold (ps)
=====================================  ================  ===========  ===========
Tree as built                          632 to 718        7,117        -21.5
Pins balanced, 30 ps after the latest  705 to 720        5,238        -22.6
=====================================  ================  ===========  ===========

Unchecked
=========

The port budgets count from one register near the mean arrival, and the
timer removes no common-path pessimism between that register and a
partition. With 5% derates on a tree of 700 ps (fast) to 1,300 ps (slow),
every tile port of a partition loses 70 to 130 ps of its window to that, so
setup and hold both bind on some 800 tile inputs; the routed repair settles
them. A tree with less latency would give that time back and has not been
tried.
