.. ----------------------------------------------------------------------------
.. integration.rst : extender strip, ports, clocks and supply for the die
.. ----------------------------------------------------------------------------

====================================
Kelso-D2D extender integration notes
====================================

1. Layout
=========

The extender ``d2d_extender`` is a strip of 1188.00 um by 118.80 um, 10 to 1,
which is placed on the compute die with the PHY along its south edge, the
tile array along its north edge and the chip spine at its west end. Every
coordinate in these notes is in the extender's own frame (R0, origin at the
lower left corner of the outline). The core is inset 1.08 um on every side.
The eight lane-group partitions ``d2d_lane_group`` stand in one row on the
south side of the core, in R0, with plain channels of 8.64 um between them
and one more east of partition 7. The extender's own logic fills the west
end, and its relay and ring return stages stand in the north channel above
the row.

The regions of the core are listed below (x and y in um).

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

The extender uses M1 to M7, and its abstract blocks all seven layers over
the whole outline. The die's wires can cross it on M8 and M9 only, and no
pin, supply shape or wire of the extender lies above M7
(``make check-top-floorplan``).

2. Pins
=======

Every signal pin stands on the edge of the outline as a 0.024 um by
0.084 um shape, at a pitch of 96 nm or more (two tracks), and is reached
from outside the edge on its own layer. The east edge has no pins. The
edges are listed below.

=====  =====  =====  ============================================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ============================================================================
West   M4     16     ``core_rst_n``, ``scan_en``, ``spine_sync``, ``spine_timebase``,
                     ``spine_irq``, ``scan_in`` and ``scan_out`` bits 32 and 33
North  M5     2,243  ``tile_tx_*_g`` and ``tile_rx_*_g`` over partition g, ``tile_cfg_*`` over the
                     west end next to partition 0, ``scan_in`` and ``scan_out`` bits 4g to 4g+3
                     over the channel east of partition g, ``core_clk`` over the channel between
                     partitions 3 and 4
South  M5     2,576  ``phy_tx_data_g``, ``phy_rx_data_g``, ``phy_rx_clk_g`` and ``phy_rx_rst_n_g``
                     under partition g
=====  =====  =====  ============================================================================

The pins of lane group 0 and of the shared ports lie as below, on the routed
layout of run 014 (centres in um). Each later lane group g repeats lane
group 0 shifted east by 113.616 g um, within one pin track.

==================================  =====  ======  =========================
Ports                               Edge   Pins    Position
==================================  =====  ======  =========================
``scan_in``, ``scan_out`` 32, 33    west   4       y 59.436 to 60.012
``spine_timebase``                  west   8       y 91.500 to 92.556
``core_rst_n``                      west   1       y 92.460
``spine_sync``                      west   1       y 93.804
``scan_en``                         west   1       y 95.148
``spine_irq``                       west   1       y 95.340
``core_clk``                        north  1       x 730.092
``tile_cfg_out_*``                  north  33      x 271.500 to 274.572
``tile_cfg_in_*``                   north  33      x 274.668 to 277.740
``tile_tx_data_0``, ``_valid_0``    north  132     x 291.852 to 305.292
``tile_rx_data_0``, ``_valid_0``    north  132     x 333.420 to 371.820
``scan_in``, ``scan_out`` 0 to 3    north  8       x 382.764 to 383.436
``phy_tx_data_0``                   south  160     x 286.476 to 312.396
``phy_rx_data_0``                   south  160     x 330.348 to 368.748
``phy_rx_rst_n_0``                  south  1       x 336.108
``phy_rx_clk_0``                    south  1       x 341.484
==================================  =====  ======  =========================

The hand-off folder (``build/handoff``) holds the pin order of each level,
written by ``make handoff`` as ``d2d_extender.pins.txt`` (from the routed
layout) and ``d2d_lane_group.pins.txt`` (from the partition's abstract),
and section 8 gives the folders of each revision. Each file lists every
signal pin with its edge, its place in the order along that edge (west and
east edges from south to north, north and south edges from west to east),
its layer and the x and y of its centre. Supply pins are not
listed, because they are the M7 straps of section 4.

``scan_en`` must be held at 0 in operation. The 34 scan pairs carry full
chains that each stay in one clock domain. Bits 4g and 4g+1 run on the core
clock and bits 4g+2 and 4g+3 on ``phy_rx_clk_g``, and bits 32 and 33 are
the extender's own core chains (the Kelso-D2D extender specification,
section 17).

3. Clocks
=========

The core clock enters on the north edge on ``core_clk`` (M5, x 730.1 um),
over the channel between partitions 3 and 4 at the middle of the partition
row. Its only load is the root of the trunk, a ``BUFx12f`` buffer 23 um
west of the pin in the middle of the north channel. From there a tree of
equal branches on M6 and M7 ends in one tap above each partition's
``core_clk`` pin, and the west end's registers take their branch from the
node above partitions 0 and 1. Up to release 1.0 the pin sat on the west
edge (M4, y 94.284 um) and an express run of six buffers carried the clock
to the root, so the die's clock tree must now reach the strip's middle.
After routing, the clock cells' flavours (R, L and SL of one footprint) are
trimmed so that the extender's registers and the partitions' registers see
the edge together at both corners. The trunk and the trim are described in
the specification, sections 15.2 and 15.3.

The insertion delay from the ``core_clk`` port is listed below, from the
clock-tree check of run 026 on the sign-off's extracted wires with the
derates of the constraints. It is the late arrival at SS and the early
arrival at FF, with the port driven by a ``BUFx2_ASAP7_75t_R``. A
partition's registers are reached at its pin's arrival plus the insertion
delay of its timing view. The layout and these figures are the same in
both revisions and at both speed grades.

==================================================  ================  ================
Figure (ps)                                         SS                FF
==================================================  ================  ================
Extender's registers (3,162), first to last         545.0 to 578.8    271.4 to 291.8
Extender's registers, mean                          562.5             284.3
Skew over the extender's registers                  33.8              20.3
Partition totals, to the partitions' registers      580.2 to 591.7    301.0 to 311.6
Spread of the partition totals and the mean above   29.2              27.3
==================================================  ================  ================

The die's clock tree must treat the ``core_clk`` pin as a sink with this
insertion delay, so that the tile array and the spine see the edge with the
extender's registers. Up to release 1.0 the mean was 765.6 ps at SS and
426.9 ps at FF: a die balanced to those figures clocks the extender's
registers about 200 ps (SS) too early, and its tile and spine ports then
fail. The port budgets of section 5 count from the mean arrival at the
extender's registers. Each timing view gives the insertion of its own
corner as the minimum and maximum clock tree path of ``core_clk``. The
clock-tree check allows 5% of the period for skew and for spread, 47.1 ps
at 1,060 MHz and 43.5 ps at 1,150 MHz, and both corners are within both.
The pin is an M5 shape on the north edge and, like every signal pin, is
reached from outside the edge on its own layer (section 2).

Each PHY receive clock ``phy_rx_clk_g`` enters on the south edge (M5)
under partition g, about 63.7 um east of the partition's west edge
(x 341.484 um for lane group 0). It reaches only its partition, through one
port buffer of the same cell as its data ports' buffers
(``BUFx2_ASAP7_75t_R``) and with no tree at the top, which keeps clock and
data within the 4 ps of mismatch that the partition's budget allows. The
partition's receive tree measures 182.5 to 194.4 ps at SS and 79.9 to
86.4 ps at FF from its pin (run 026). The port buffer and wire in front of
it have not been measured alone (not run). The receive clock has the core
clock's frequency and an unknown, slowly drifting phase.

4. Supply
=========

The extender's supply pins are its M7 straps, which run over the whole
height of the strip. Each is 0.544 um wide, and each rail has one strap
every 5.4 um, 219 for VDD at x = 4.78 + 5.4 k um and 220 for VSS at
x = 2.08 + 5.4 k um. The straps cross the partitions and join their M6
supply pins. The extender's own regions have M1 and M2 rails under M5
straps (0.12 um) and M6 straps (0.288 um), both at a pitch of 5.4 um. The
specification, section 16.1, sizes the M7 straps for the partitions'
current.

The die's grid feeds the extender where its rows cross the M7 straps. The
rows are 50 um apart and centred on the strip, at y = 34.40 um and
84.40 um, and each row must connect to every strap of its net at the
crossing. These 438 VDD and 440 VSS crossings are the feed points of the IR
drop analysis. The layout flow writes them after routing, and the
extender's sign-off configuration holds a copy under ``[power]``. A die
whose rows fall elsewhere over the strip changes the drop, and the list and
the analysis must then be made again.

The supply figures are listed below at 0.7 V for both grades. The power
counts each register file at its typical-only view's power plus the 1.2 mW
that the limits add to each instance (the specification, section 16.2), so
the power and every figure taken from it are estimates. The currents are
the power divided by the supply. A partition's current is shared by the
19.4 straps of each rail that cross it and by their two feed points each.
The drops of the two levels add.

==================================================  ==========  ==========  ==========
Figure (estimates)                                  1,060 MHz   1,150 MHz   Run
==================================================  ==========  ==========  ==========
Extender power in the workload (TT)                 303.7 mW    326.9 mW    026
Partition power in the workload (TT)                37.0 mW     39.8 mW     026
Current on each rail, extender                      434 mA      467 mA      026
Current on each rail, one partition                 52.9 mA     56.9 mA     026
Static drop at the top, VDD                         1.16%       1.25%       026
Static drop at the top, VSS                         1.51%       1.63%       026
Static drop inside a partition, VDD                 0.71%       0.76%       026
Static drop of both levels, worst of each added     2.23%       2.39%       026
==================================================  ==========  ==========  ==========

The drop budget is 3% of each rail, shared as 2% at the top and 1% inside a
partition.

5. Port budgets
===============

The port budgets are those of the specification, section 14.5, and are
locked. They are the same in ps at both speed grades, 1,060 MHz (period
943 ps) and 1,150 MHz (869 ps). Each is an external delay that the die's side of the path may take.
It counts from the mean arrival of its clock at the extender's registers
(mean in the table), except on ``phy_rx_data_g``, which is source-synchronous
and counts from the edge of ``phy_rx_clk_g`` at its pin (pin). The receive
chains' scan ports also count from ``phy_rx_clk_g`` at its pin, because no
register of the extender runs on that clock, so their data leaves about
175 ps (SS) after that edge, behind the partition's own receive tree. Every input is
driven by a ``BUFx2_ASAP7_75t_R``, and every output drives 5 fF. The
budgets in ``func`` are listed below (g is 0 to 7).

In the handed-off SDCs every budget that counts from a mean arrival names
its register with ``-reference_pin``, and the head of each file lists these
registers by clock. Each is the register whose clock arrival lies nearest
the mean arrival of its clock at the level's registers at SS, TT and FF
together. A budget with no reference pin counts from the clock's edge at
its port. The files load in a timer with only the netlists, the Liberty
views and the SPEF.

=============================================  =======  ==============  ========  ========  =========
Ports                                          Dir      Clock           Max (ps)  Min (ps)  Reference
=============================================  =======  ==============  ========  ========  =========
``tile_tx_data_g``, ``tile_tx_valid_g``        in       core            425       0         mean
``tile_cfg_in_data``, ``tile_cfg_in_valid``    in       core            425       0         mean
``tile_rx_data_g``, ``tile_rx_valid_g``        out      core            425       0         mean
``tile_cfg_out_data``, ``tile_cfg_out_valid``  out      core            425       0         mean
``phy_tx_data_g``                              out      core            330       0         mean
``phy_rx_data_g``                              in       phy_rx_clk_g    330       0         pin
``spine_sync``, ``spine_timebase``             in       core            470       0         mean
``spine_irq``                                  out      core            470       0         mean
``scan_in``, ``scan_out`` 4g, 4g+1, 32, 33     in, out  core            377       0         mean
``scan_in``, ``scan_out`` 4g+2, 4g+3           in, out  phy_rx_clk_g    377       0         pin
=============================================  =======  ==============  ========  ========  =========

The extender's side of each path is timed with 28 ps of setup and 8 ps of
hold uncertainty and 5% derates on cells and wires. In ``shift`` every
clock port carries the 100 MHz tester clock and every data and scan port
has 4,000 ps (40% of the period), with a minimum of 0. The resets
``core_rst_n`` and ``phy_rx_rst_n_g`` are asynchronous. Each reaches only a
reset synchronizer, within one core period and with no hold check, and its
rise must meet that synchronizer's setup time to be counted from a given
edge.

6. Reset and bring-up
=====================

Both resets act through synchronous stages behind their synchronizers, so
``core_clk`` and every ``phy_rx_clk_g`` must run while the resets are
asserted. The die brings the extender up as follows.

#. Assert ``core_rst_n`` and every ``phy_rx_rst_n_g`` (active low). Three
   core cycles later every ``tile_rx_valid_g``, ``tile_cfg_out_valid``,
   ``spine_irq`` and every partition control is 0, and from the 16th
   ``core_clk`` edge (D + 4 at D = 12) ``phy_tx_data_g`` carries idle flits.
#. Release the resets. The extender accepts ``tile_cfg_in`` and
   ``tile_tx`` from the 5th ``core_clk`` edge after ``core_rst_n`` rises,
   and a word at the 4th edge is ignored. Lane group g's receive
   domain leaves reset at the 5th ``phy_rx_clk_g`` edge after
   ``phy_rx_rst_n_g`` rises, and it stays stopped until ``CTRL.enable`` is
   set, so the order of the releases does not matter.
#. On both dies, software writes the registers of the table below through
   configuration packets on ``tile_cfg_in``, ``LOCK_CTRL.start`` last.
#. The spine sends ``spine_sync`` for one cycle with ``spine_timebase``,
   in the same cycle of the shared schedule at both dies. The first sync
   after ``LOCK_CTRL.start`` clears the epoch and starts every lane group in
   training. After a sync with timebase T in cycle n, every schedule
   counter holds T + 4 in cycle n + 5.
#. Training, marker exchange and lock follow without software (the
   specification, section 10.2). When the epoch reaches ``START_COUNT`` a
   locked lane group opens on both dies together, and the first word sent
   is the one offered on ``tile_tx`` at epoch ``START_COUNT`` + 2.
#. Software reads ``LOCK_STATUS``, whose bits 23:16 show the lane groups
   in RUN and bits 15:8 those in lock error. A lane group in lock error
   stays closed until ``LOCK_CTRL.start`` is written again on both dies.

``LOCK_STATUS`` is final 6,400 core cycles after the start count. From then
on each lane group is running on both dies or in lock error on both, also
when its neighbour loses its link in the last cycles before the start count
(the specification, section 11.2). A lane group in lock error on either die
means that both dies must write ``LOCK_CTRL.start`` again.

The registers that bring-up needs are listed below. Targets 0 to 7 are the
lane groups and target 8 is the top (the Kelso-D2D extender interface,
sections 3 and 4).

====================  ======  =======  ===============================================
Register              Target  Address  Value
====================  ======  =======  ===============================================
``CTRL``              g       0x00     bit 0 ``enable`` = 1 for every lane group used
``TARGET_LATENCY``    8       0x01     L, bits 7:0, equal on both dies
``START_COUNT``       8       0x02     2048 or more, bits 23:0, equal on both dies
``IRQ_MASK``          8       0x04     lane groups that drive ``spine_irq``
``LOCK_CTRL``         8       0x00     bit 0 ``start`` = 1, on both dies before the
                                       same spine sync
====================  ======  =======  ===============================================

A word offered on ``tile_tx`` at schedule count s reaches the neighbour's
``tile_rx`` at s + L + 5. A lane group locks only when 4 <= L - W <= 53,
where W is its measured latency.

A receive reset of one lane group needs no software. The controller
retrains that lane group alone with its offset kept, and the neighbour's
lane group follows. A core reset of either die returns its registers to
their reset values and sends no retrain request to the neighbour, so
software enables the lane groups again and writes ``LOCK_CTRL.start`` on
both dies for the same spine sync (the specification, section 12.2).

7. What the views leave out
===========================

The register file ``fakeregfile_64x64`` (three in each partition, 24 in
the extender) has a typical timing view only, and no layout or power model.
Timing through it is taken from that view with 10% derates at every corner,
the GDS holds an empty cell in its place, and its power is the planned
1.2 mW. Every figure that rests on it is an estimate: timing through the
register files, the power, the currents and the drop of section 4. The
layout of the real register file must be merged before the die's own DRC
and LVS can judge those areas.

The abstracts give the outline, the pins and blockages, and nothing of the
layout inside. The partition's abstract blocks M1 to M6 over its whole area
and has its supply pins on M6, and the extender's blocks M1 to M7. Neither
carries antenna data, because the ASAP7 kit has no antenna rules and the
antenna check was not applicable at either level. The die's own antenna
check therefore sees no gate or diffusion area behind a pin.

The extender's timing views are written one corner to a session from the
routed layout, with its extracted wires and the partitions' own views. The
corners are listed below.

============================  ======  ========  ===========
View                          Corner  Supply    Temperature
============================  ======  ========  ===========
``d2d_extender_slow.lib``     SS      0.63 V    100 C
``d2d_extender_typical.lib``  TT      0.70 V    25 C
``d2d_extender_fast.lib``     FF      0.77 V    0 C
============================  ======  ========  ===========

The views model ``func`` alone, with ``scan_en`` at 0, so ``shift`` must be
timed on the netlists with their SPEF and the shift SDC. They hold no power
data. The resets appear as setup arcs, which come from the one-period bound
on each reset and do not make the resets synchronous.

ASAP7 has no LVS deck. Sign-off LVS traces the GDS's metal and vias to the
cells' pins and extracts no device. It takes each register file as its LEF
pins, and at the top each partition as its pins, which the partition's own
run traces inside. The design rule deck runs on a sample of windows, and
markers of rules that the kit's own blocks also break are not judged. A
whole run draws 286 of the extender's 1,428 windows and 36 of the
partition's 99. On the layouts of release 1.1, nine draws of the extender
and seven of each partition revision found no marker in the rules it
judges (runs 017 and 018), and the router left no violation. Which
windows the draws covered together is not known, so parts of each die may
not have been checked.

8. Revisions
============

The extender is delivered in two revisions. The base revision holds the
partition as laid out by the flow (run 026). The ECO revision holds the
same partition changed by the ECO stage, which touches only its read path
and its error flags (the specification, section 11.1). The die sees no
difference in outline, pins, clocks, supply or port budgets, because the
ECO partition's abstract is the base's and the extender's routed layout is
the same in both.

Software sees two differences. In the ECO revision a word of column c with
a double error is dropped, with ``tile_rx_valid[c]`` at 0 and its data at 0,
where the base delivers it with its valid forced to 1. Each lane group's
ERR_FLAGS also gains the sticky ``discarded`` bits 14:11, masked by the
``uncorrected`` bits 7:4 of ERR_MASK (the interface, section 3.6). In the
base revision these bits read 0.

``make handoff`` writes each revision's files to its own folder, ``base``
or ``eco`` under the hand-off folder, one folder per level, at 1,060 MHz.
``make handoff-1150`` writes the same under ``1150/base`` and ``1150/eco``
with the 1,150 MHz SDCs (0.869 ns), Liberty views written at that SDC and
the parasitics of the 1,150 MHz runs. A die at 1,150 MHz takes these; the
layout files are the same in both folders. The files are listed below with
whether they differ between the revisions.

====================================================  =========================================================
Files                                                 In the ECO revision
====================================================  =========================================================
``d2d_extender.lef``, ``d2d_extender.pins.txt``       the same
``d2d_extender.odb``, ``.def``, ``.v``                the same
``d2d_extender.func.sdc``, ``.shift.sdc``             the same
``d2d_extender_SS.spef``, ``_TT``, ``_FF``            the same wires, extracted in the ECO revision's own run
``d2d_extender.gds``                                  differs, with the ECO partition merged
``d2d_extender_slow.lib``, ``_typical``, ``_fast``    differ, written on the ECO partition's views
``d2d_lane_group.lef``, ``d2d_lane_group.pins.txt``   the same
``d2d_lane_group.func.sdc``, ``.shift.sdc``           differ in their reference pins
``d2d_lane_group.odb``, ``.def``, ``.gds``, ``.v``    differ
``d2d_lane_group_slow.lib``, ``_typical``, ``_fast``  differ
``d2d_lane_group_SS.spef``, ``_TT``, ``_FF``          differ
====================================================  =========================================================

Both revisions pass their whole sign-off runs at both grades (the README
gives the verdicts and runs). The base partition keeps 79.8 ps of setup
at 1,060 MHz and 5.8 ps at 1,150 MHz, the ECO partition 79.0 ps and 5.0 ps,
both with 10.2 ps of hold at FF (run 026).
