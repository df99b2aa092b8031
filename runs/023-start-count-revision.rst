.. ----------------------------------------------------------------------------
.. 023-start-count-revision.rst : the start-count fix as an ECO of the top
.. ----------------------------------------------------------------------------

===============================================
023 Start-count revision, an ECO of the top
===============================================

Release 1.2 left a defect of the latency-lock controller open (design review
P3, P4 and P7): in the start-count cycle a lane group in LOCKED moved to
RUN whatever the neighbour's trained flag did, so a neighbour that retrained
in the last cycles before the start count stopped in ERROR on its die while
this die's lane group ran, or retrained and waited in TRAIN with no lock
error. This run fixes it in the top's controller, as a functional ECO of the
routed top of release 1.2, and builds the start-count revision. The
partitions are untouched. All figures are from commit 0b90013 and the
working tree before it, on the release 1.2 layouts.

Rule
====

The rule of the specification, section 11.2, is the second of two. The
first draft went on at the start count only with the neighbour's lock seen
and gave a retrain up into ERROR at the third limit tick. Its review found
three serious and four medium cases (design review, section 7), among them
a lost lock pair that left one die running for good and a give-up in LOCKED
that left the neighbour running. The rule now retrains in the start-count
cycle too, retrains on a fall of the trained flag in RUN, lets a lane group
that has announced its lock go on in any state, and gives a retrain after
the start count up at its fourth limit tick through a closing TRAIN that
sends training for 2,048 cycles before the lock error. It adds 32 flops.

Model and bench
===============

``make model`` holds the start count as a step of its own. The revised rule
gives no error in 4,380,329 states (155 s). ``make model-start-base`` runs
the base rule and passes only on its disagreement, found in 21 steps: both
dies lock, a fault retrains one, and at the start count A moves to
LOCK_ERROR while B is in RUN with A's lock. Two timing facts enter the model
as rules (specification, section 18.2), one of them argued, not measured.

The sweep of ``+test=exchange`` retrains the neighbour at 40 core-cycle
offsets around the start count, with d from 21 to 24 cycles on its link, so
that the fall reached the controller 14 cycles before to 25 after the
start-count cycle, 14 before, 1 in and 25 after. Two rounds add a stale flag
1 on the first status flit, and two lane groups lose lock pairs.

=========================================  ====================================  ====================================
Case                                       Release 1.2 RTL, base neighbour       Start-count revision
=========================================  ====================================  ====================================
Fall before the start count (k 35 to 22)   pass, both in ERROR at the count      pass, both back in RUN
Fall in or after it (k 21 to -1)           fail: the extender runs from count+1  pass, both back in RUN, at most 200
                                           while the neighbour is in ERROR,      cycles to the outcome
                                           then waits in TRAIN with no error
Stale flag 1, rise before the count        fail: the extender runs on, never     pass
                                           retrains (k 22, 23), or waits in
                                           TRAIN (k 21 to 19)
Lost lock pair, either direction           fail: one die runs, the other ERROR   pass, both in RUN after 259 and 267
                                                                                 cycles, no word lost
All cases                                  22 pass, 34 fail                      56 pass
=========================================  ====================================  ====================================

The check fails on a bad input too: the revised RTL against the base
neighbour fails 31 cases. The limit case of ``+test=phy_reset`` gives up at
epoch 6,144 on the extender and 6,150 on the neighbour and reports the lock
error 2,048 cycles later on both, with nothing running in between. All
twelve runs pass on both partition revisions in both simulators (27.3 s and
29.1 s in Verilator), and the unit bench of the controller runs its epoch
through a wrap.

ECO
===

``scripts/eco_cones.py`` takes the fan-in cones of the 248 changed
registers from a synthesis of the patched RTL, back to register outputs,
whose names both syntheses share, and ``flow/d2d_extender/eco.tcl`` puts
them on the routed top. The old cones' cells left with no load go, the 32
new registers join core_clk leaves of the west branch that stay within the
fanout limit of 24 and the chains after them, the new cells are spread by
the global placer with the base held and legalized into the room of the
old cones and the fill, and the repair on extracted wires holds every base
cell and every net the change left alone.

===============================================  =====================  =====================
Figure                                           Release 1.2 top        Start-count top
===============================================  =====================  =====================
Cells added, removed, moved, resized             -                      1,589; 1,021; 10; 0
Clock tree cells, clock nets                     387, 388               387, 388
Ports, outline, abstract                         -                      equal, byte for byte
Setup at SS, 1,060 MHz (sign-off)                +133.2 ps              +115.3 ps
Setup at SS, 1,150 MHz (sign-off)                +59.2 ps               +41.3 ps
Hold at FF, both grades                          +8.8 ps                +8.7 ps
Flat setup at SS and hold at FF, 1,060 MHz       +109.0, +12.7 ps       +109.0, +12.7 ps
Top skew, spread at SS (FF)                      34.3, 25.8 ps          34.7, 25.3 ps
                                                 (26.2, 23.4)           (27.2, 23.0)
Static drop, top VDD and VSS; both levels        1.16%, 1.52%; 2.23%    1.16%, 1.52%; 2.23%
SLVT share of the top's netlist                  13.13%                 12.76%
Scan shift through the 34 top chains             57,480 flops           57,512 flops
===============================================  =====================  =====================

The worst new path runs from the gated ``start_count`` registers through the
start-count compare and the new give-up logic into ``holdoff``. The
partition DEFs are release 1.2's (fbe2c30e..., b640f0c8...), and the ECO's
netlist is equivalent to the patched RTL (eqcheck, partitions as boxes).
``make check-eco-start`` refuses five planted layout faults and a cut chain.

What failed on the way
======================

- The first placement put every new gate at the mean of its registers. The
  new cells piled up in a 21 by 40 um box, global route overflowed by 140
  tracks and the repair added 964 buffers and moved 203 base cells. The
  global placer now spreads them with the base held.
- Three new registers on the state register's own leaf took four leaves to
  25 to 28 sinks, over the limit of 24. Each now joins the nearest leaf with
  room.
- The repair then buffered base nets: 908 buffers on nets that the base
  left at or near their slew limits, which its sign-off passed. Holding the
  untouched nets left 39 buffers on the change's own nets.

Whole run of d2d_extender_start
===============================

A whole run of ``signoff run signoff/d2d_extender_start.toml`` on commit
4120793's build ended with 30 checks passed and one failed, record, since
runs/signoff.csv has no row of the new configuration yet; the release run
with ``--record`` writes it. Antenna, rebuilt and faults are not
applicable. An excerpt::

    PASS  bench        23 of 23 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 682 s
            note: survivor 26 (all): .../rtl/common/d2d_sync.sv:21: u_lane_group_6.u_rx_path.u_monitor.u_status_sync.q[4] inverted
            note: survivor 93 (control): .../rtl/top/d2d_lock_fsm.sv:145: bit 0 of a constant inverted in 'if (margin_ok) begin'
    PASS  drc          3 of 3 items passed, 1446 s
    SIGNOFF FAIL d2d_extender_start (not signed off): 30 passed; failed: record

Mutants are caught at 96.7% of all and 95.0% of the control draw, above
the bars of 85% and 70%, with two survivors that are neither killed nor
shown equivalent yet: 26 in a partition's status synchronizer and 93 in the
controller's move to LOCKED. Coverage is 99.1% of lines and 98.0% of
branches, below release 1.2's 99.3% of lines, since the new give-up and
start-count branches are not all reached.

Not yet done
============

Only ``d2d_extender_start`` has had a whole run. ``d2d_extender_start_1150``
had a partial one (timing, 5 checks passed), and the ECO partition's two
configurations are not run at all. The two mutant survivors and the line
coverage below release 1.2's are open, and the release runs of 1.3 are to
come.
