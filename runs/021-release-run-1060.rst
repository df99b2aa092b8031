.. ----------------------------------------------------------------------------
.. 021-release-run-1060.rst : release 1.2, the 1,060 MHz grade from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
021 Release 1.2: the 1,060 MHz grade
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
90c327c, with an empty build folder, from 04:07 at the start of a session
on a newly provisioned machine of the same kind (15 cores, 47 GB). Nothing
else ran beside it. It synthesized both levels and the ECO revision, laid
them out to GDS, ran the four whole sign-off runs of the 1,060 MHz grade
with the bench of release 1.2, and then the project's own checks of both
revisions. This is the first half of release 1.2. The second half is run
022, ``make signoff-1150`` of the same commit, which started after this
run had ended.

Layouts
=======

The DEFs that this checkout built are equal byte for byte to those of
release 1.1 (runs 016 and 017):

========================  ================================
Layout                    MD5 of final.def
========================  ================================
``d2d_lane_group``        fbe2c30e9087f4f6d75c52eb9bbdc7e4
``d2d_lane_group_eco``    b640f0c8809fa55ec700ea4430616f99
``d2d_extender``          2d09dc0992e3c2390939b01c5aaadf8f
========================  ================================

Verdicts
========

``make signoff`` ended with exit 0 after 116 minutes (``real 116m4s``).
Its verdict lines and worst slack, in ps (setup at SS, hold at FF,
``func``; the shift mode's setup is +640.4 ps on both partitions and
+689.3 ps on the extender):

============================  ============  ========  =======  ======  ==========
Configuration                 Verdict       Checks    Setup    Hold    Power
                                            passed
============================  ============  ========  =======  ======  ==========
``d2d_lane_group``            SIGNOFF PASS  27        +108.0   +10.6   37.2 mW
``d2d_lane_group_eco``        SIGNOFF PASS  28        +93.6    +10.6   37.2 mW
``d2d_extender``              SIGNOFF PASS  28        +133.2   +8.8    305.3 mW
``d2d_extender_eco``          SIGNOFF PASS  28        +133.0   +8.8    305.5 mW
============================  ============  ========  =======  ======  ==========

Every figure of the timing, power, drop and DRC equals that of run 017.
Each run reports 0 DRC violations and 0 router violations. The stock
markers that the sign-off does not judge number 14,039 (partition), 14,078
(ECO partition), 106,919 (extender) and 106,947 (extender with the ECO
partition). The static drop is 0.711% at the partition and 1.522% at the
extender (1.523% with the ECO partition).

The bench's checks ran the twelve runs of release 1.2 at every level:

==============================  =====================  =====================
Check                           Partition (both        Extender (both
                                revisions)             revisions)
==============================  =====================  =====================
Mutants caught, all             29 of 30 (96.7%)       30 of 30 (100%)
Mutants caught, control         20 of 20 (100%)        20 of 20 (100%)
Coverage, lines                 100%                   99.3%
Coverage, branches              99.1%                  98.0%
Gate-level bench                pass                   pass
==============================  =====================  =====================

The bars are 85% and 70%. The one partition survivor is mutant 2 at
``d2d_rx_align_lane.sv`` line 71, in both revisions, which run 012 shows
equivalent::

    survivor 2 (all): rtl/lane_group/d2d_rx_align_lane.sv:71: bit 1 of the value after 'if (hit_any) begin' inverted, in the logic of u_rx_path.g_lane[13]

The own checks in the same make, all passing (their closing lines, from
the make log)::

    check_floorplan: all checks passed
    check-top-floorplan: PASS (strip, partition row, channels, pin edges and layers)
    check-scan-shift: PASS (every chain of build/d2d_lane_group/final.v shifts its traced length)
    check-scan-shift: PASS (every chain of build/d2d_lane_group_eco/final.v shifts its traced length)
    check-scan-shift-top: PASS (every chain of build/d2d_extender/final.v shifts its traced length)
    check-reset-x: PASS (no control output unknown after either reset)
    check-open-window: PASS (184 openings with the flag 1, least 25 receive cycles after a status flit, 0 misses)
    check-vt-share: PASS (every SLVT share within 35%, largest 13.13% in build/d2d_extender/final.v)
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-ir-total: PASS (2.233% of the rail, at most 3%)
    check-clock-tree: PASS (skew and partition insertion within 5% of the period at SS and FF)
    eco layout: PASS (0 of 8 checks failed)
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-ir-total: PASS (2.234% of the rail, at most 3%)
    handoff: PASS (databases, GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of both levels and both revisions in build/handoff)

The second flat timing and drop lines are ``check-flat-timing-eco`` and
``check-ir-total-eco``. Flat timing gave +109.0 ps setup and +12.7 ps hold
in ``func`` and +640.4 ps and +12.7 ps in ``shift``. ``check-eco`` proved
the ECO partition's final netlist equal to its RTL (EQUIVALENT) and counted
0 moved, 9 removed and 163 added cells, with the clock tree (367 cells) and
the top unchanged. The scan-shift check and the ECO's layout checks also
ran their bad cases in the same make, and refused each of them.

The clock tree: top registers 518.4 to 552.7 ps at SS and 256.9 to
283.1 ps at FF (skew 34.3 and 26.2 ps); partition registers through the
top 555.4 to 563.4 ps at SS and 294.9 to 299.5 ps at FF (spread 25.8 and
23.4 ps); partition core clock skew 16.8 ps SS and 10.7 ps FF, receive
clock 13.8 and 8.6 ps. The limit is 47.1 ps.

All four runs wrote their figures to runs/signoff.csv with ``--record``,
and the file came out unchanged: the figures that it holds (timing, power,
drop, area, cells and the bench's steady-state figures) equal those of
release 1.1. The mutant and coverage figures that moved in this job are
not among them. Lock is not applicable in a clean checkout, which has no
locked copy beside it, and record is not applicable in a run with
``--record``.

What this run shows
===================

At 1,060 MHz, all four configurations sign off with the bench of release
1.2 on the layouts of release 1.1, and every own check passes, the new
``check-open-window`` included.
