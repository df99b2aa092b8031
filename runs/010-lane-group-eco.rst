.. ----------------------------------------------------------------------------
.. 010-lane-group-eco.rst : double-bit drop ECO on the routed partition
.. ----------------------------------------------------------------------------

==========================================
010 Lane-group double-bit drop ECO
==========================================

The ECO revision of the partition was made from the signed-off routed
database of run 003 by ``flow/d2d_lane_group/eco.tcl`` and the change list
``eco/double_bit_drop.cells.tcl``, written from the RTL patch of commit
fa0b2ed. A double error now clears the column's ``tile_rx_valid`` and
zeroes its data at R10, and sets a sticky flag in ERR_FLAGS bits 14 to 11,
which is read back through the ring node and raises ``err_irq`` under the
uncorrected mask bits 7 to 4. No base cell moved, the clock tree and the
abstract are unchanged, and the whole sign-off run of the ECO revision
passed.

::

  eco: change list eco/double_bit_drop.cells.tcl, 165 gates, 4 flops, 137 pins rewired
  eco: 0 base cells moved
  eco: 329 nets rerouted
  eco: slew, load and fanout after: 0 pins over
  [INFO DRT-9905] check_wiring: 0 faults.
  SIGNOFF PASS d2d_lane_group_eco: 29 passed; not applicable: antenna, rebuilt,
                                   levels, faults, record

1 Logic
=======

Every port register keeps its old input, ANDed with the QN of its
column's ``double_error`` flop, which gives ``keep = deliver &
!double_error`` of the patch. The flags are four of the six spare flops,
which already sat on ``core_clk`` leaves and in the core chains, renamed
to ``u_lane_errors.flags[11]`` to ``[14]`` so that the netlist pairs with
the RTL by name. The rest of the logic takes its inputs from existing
nets of the base, named in the change list by the pins they reach.

The cells of the ECO are listed below with where they were placed.

==========================  =====  =======  ==================================================
Cell                        Count  Source   Placed
==========================  =====  =======  ==================================================
AND2x2, data and valid      132    new      beside the tile_rx port registers, x 50 to 94 um,
                                            y 75 to 85 um
BUFx4f, keep                8      new      one for each 16 data gates (fanout limit 24)
SDFHx1, flags 11 to 14      4      spare    (61.2, 82.4), (64.4, 82.1), (85.4, 80.5), (84.2, 81.8)
AO21x1, flag clear          4      spare    (49.8, 84.5), (50.0, 84.8), (88.7, 80.2), (89.1, 80.2)
AOI21x1, flag next state    4      new      beside each flag flop
BUFx4f, flag outputs        4      new      beside each flag flop
OA22x2, interrupt           2      both     spare at (49.2, 84.5), new at (38.3, 78.6)
AO21x1, interrupt           1      spare    (49.2, 84.8)
AND2x2, interrupt           1      new      beside the interrupt's input inverter (38.5, 78.3)
NAND2x1, read select        1      new      in the ring node (32.7, 42.4)
NOR2x1, OR2x2, read-back    4, 4   new      beside ring_out_data[14:11], x 34 to 72 um, y 33 to 38 um
TIELOx1                     -5     removed  freed by the spares in use
==========================  =====  =======  ==================================================

2 Timing
========

The table below gives the sign-off figures of the base (run 003) and the
ECO revision. The groups of endpoints below them were timed by the
router's timer on each run's sign-off parasitics. The read path is every
path into the tile_rx port registers, R9 to R10 the paths from the
decode's registers alone.

================================  =============  =============
Figure                            Base           ECO
================================  =============  =============
Setup slack, func, SS             +108.0 ps      +93.6 ps
Hold slack, func, FF              +10.6 ps       +10.6 ps
Setup slack, shift, SS            +640.4 ps      +640.4 ps
Read path setup, SS               +280.0 ps      +233.3 ps
Read path hold, FF                +34.2 ps       +49.0 ps
R9 to R10 setup, SS               +454.7 ps      +421.6 ps
Error register setup, SS          +148.0 ps      +93.1 ps
Ring read-back setup, SS          +101.9 ps      +90.7 ps
Cells moved, added, removed       --             0, 163, 9
Placed cells                      25,371         25,525
Cell area                         4,072.6 um2    4,086.8 um2
Wire length                       120,067 um     122,001 um
Power (workload)                  37.17 mW       37.20 mW
IR drop                           0.71%          0.71%
Router violations, DRC            0, pass        0, pass
================================  =============  =============

The partition's worst setup path is now the new flag clear, from
``ring_in_addr[6]`` through the ring node's address decode and about
50 um of wire to the flag flop of bit 12. The spare flops stand by the
read path, far from the ring node, and the path keeps 93.6 ps. The worst
read path runs from ``core_rst_n`` through the old valid logic and the
new AND gate. The router's own extraction in the ECO stage read the
partition at +91.2 and +90.2 ps before and after.

3 Faults met on the way
=======================

The first change list took each new gate's place as the mean of the
cells it joins. The read-back OR for ``ring_out_data[12]`` then went to a
spare 50 um north of its register, on the ring node's late path, and
setup failed by 28.6 ps. The OR gates now stand beside their registers.

The flag's reset came straight from the input buffer of ``core_rst_n``,
which left 6.4 ps of hold at FF. It now comes through the inverted reset
tree, as the other flags' does, from the first buffer after the
inverter, since the buffer that feeds the other flags had room for only
three more loads under the fanout limit of 24.

A partial sign-off run then failed the fanout limit on the keep buffers
(32 loads) and on that reset buffer (26), and the ECO's own report found
the x1 spare flops driving 100 um of wire at a 253 ps edge (limit
250 ps). Each column now has two keep buffers and each flag a BUFx4f.

Signoff's netlist reader refused a cell and a net of the same name
(``eco_irq_quiet_high``). The nets were renamed, and the ECO stage now
stops on such a clash.

The equivalence check, run with the hints of the base synthesis, ended
inconclusive. With the patched RTL's synthesis as hints it proved the
ECO netlist in 8 s, and the base's routed netlist against the patched
RTL failed it (difference at ``tile_rx_data[101]``), as it must.

4 Checks
========

The results of the project's own checks on the ECO revision are listed
below.

=================================  ============================================
Check                              Result
=================================  ============================================
equivalence-d2d_lane_group_eco     EQUIVALENT
check-scan-shift-eco               pass, 6,794 scan flops on 4 chains
check-scan-shift-eco-bad           refused, chain 1 cut at flags[11]
check-eco-layout                   pass, 0 moved, 367 clock cells, 4 new flops
                                   on 3 leaves of the base
check-eco-layout-bad               5 planted faults refused
=================================  ============================================

5 Unchecked
===========

The sign-off run was made into ``build/eco_pd/signoff_lg``. The
extender's ECO configuration reads the partition's whole run from
``build/signoff/d2d_lane_group_eco`` (``make signoff-d2d_lane_group_eco``),
which has not been made, and the extender's own ECO run has not been
made either. Its GDS was streamed from the extender's current routed DEF
and was not checked by DRC. The bench and mutation figures of this run
are the functional sign-off's and came from the patch as it stood at the
run, before its later bench-only updates.
