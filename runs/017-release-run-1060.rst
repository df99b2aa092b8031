.. ----------------------------------------------------------------------------
.. 017-release-run-1060.rst : the 1,060 MHz grade from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
017 The 1,060 MHz grade from a clean checkout
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
ceb979c, with an empty build folder, from 17:41 on a newly provisioned
machine of the same kind (15 cores, 47 GB). It synthesized both levels and
the ECO revision, laid them out to GDS, ran the four whole sign-off runs of
the 1,060 MHz grade, two at a time as the make rule's dependencies allow,
and then the project's own checks of both revisions. This is the second
half of release 1.1; the first is run 016, ``make signoff-1150`` of the
same commit.

Layouts
=======

The DEFs that this checkout built are equal byte for byte to those of both
checkouts of run 016:

========================  ================================
Layout                    MD5 of final.def
========================  ================================
``d2d_lane_group``        fbe2c30e9087f4f6d75c52eb9bbdc7e4
``d2d_lane_group_eco``    b640f0c8809fa55ec700ea4430616f99
``d2d_extender``          2d09dc0992e3c2390939b01c5aaadf8f
========================  ================================

So both halves of release 1.1 sign off the same three layouts.

Verdicts
========

``make signoff`` ended with exit 0 after 104 minutes (``real 104m18s``).
Its verdict lines and worst slack, in ps (setup at SS, hold at FF,
``func``; the shift mode's setup is +640.4 ps on both partitions):

============================  ============  ========  =======  ======  ==========
Configuration                 Verdict       Checks    Setup    Hold    Power
                                            passed
============================  ============  ========  =======  ======  ==========
``d2d_lane_group``            SIGNOFF PASS  27        +108.0   +10.6   37.2 mW
``d2d_lane_group_eco``        SIGNOFF PASS  28        +93.6    +10.6   37.2 mW
``d2d_extender``              SIGNOFF PASS  28        +133.2   +8.8    305.3 mW
``d2d_extender_eco``          SIGNOFF PASS  28        +133.0   +8.8    305.5 mW
============================  ============  ========  =======  ======  ==========

Each run reports 0 DRC violations and 0 router violations. The stock
markers that the sign-off does not judge number 14,039 (partition), 14,078
(ECO partition) and 106,919 (extender). The top's DRC took 2,599 s of its
run. Static drop: partition 0.711% VDD and 0.646% VSS; extender 1.163% VDD
and 1.522% VSS (1.164% and 1.523% with the ECO partition).

The own checks in the same make, all passing (their closing lines, from
the make log)::

    check_floorplan: all checks passed
    check-top-floorplan: PASS (strip, partition row, channels, pin edges and layers)
    check-scan-shift: PASS (every chain of build/d2d_lane_group/final.v shifts its traced length)
    check-scan-shift: PASS (every chain of build/d2d_lane_group_eco/final.v shifts its traced length)
    check-scan-shift-top: PASS (every chain of build/d2d_extender/final.v shifts its traced length)
    check-reset-x: PASS (no control output unknown after either reset)
    check-vt-share: PASS (every SLVT share within 35%, largest 13.13% in build/d2d_extender/final.v)
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-ir-total: PASS (2.233% of the rail, at most 3%)
    check-clock-tree: PASS (skew and partition insertion within 5% of the period at SS and FF)
    eco layout: PASS (0 of 8 checks failed)
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-ir-total: PASS (2.234% of the rail, at most 3%)
    handoff: PASS (databases, GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of both levels and both revisions in build/handoff)

The second flat timing and drop lines are ``check-flat-timing-eco`` and
``check-ir-total-eco``. ``check-eco`` also proved the ECO partition's
final netlist equal to its RTL (EQUIVALENT) and counted 0 moved, 9
removed and 163 added cells, with the clock tree and the top unchanged.
Flat timing gave +109.0 ps setup and +12.7 ps hold in ``func`` and
+640.4 ps and +12.7 ps in ``shift``, for both revisions.

The scan-shift check and the ECO's layout checks also ran their bad cases
in the same make, and refused each of them.

The clock tree at 1,060 MHz: top registers 518.4 to 552.7 ps at SS and
256.9 to 283.1 ps at FF; partition registers through the top 555.4 to
563.4 ps at SS and 294.9 to 299.5 ps at FF; partition core clock skew
16.8 ps SS and 10.7 ps FF, receive clock 13.8 and 8.6 ps.

All four runs wrote their figures to runs/signoff.csv with ``--record``,
and the file came out unchanged: every figure equals that of run 015.
Lock is not applicable in a clean checkout, which has no locked copy
beside it, and record is not applicable in a run with ``--record``.

Flat timing of the ECO revision at 1,060 MHz
============================================

Run 016 measured this check on the extracted wires of the 1,150 MHz whole
runs. Here it ran on the 1,060 MHz whole runs of the ECO revision, as
``make signoff`` runs it, and gave the same figures: +109.0 ps setup at
SS and +12.7 ps hold at FF in ``func``, +640.4 ps and +12.7 ps in
``shift``.

The ECO partition alone has less setup margin (+93.6 ps) than the flat
timing (+109.0 ps), and the reports say why. The partition's five worst
paths start at ``ring_in_addr[6]``, whose input delay is the 380 ps
budget of the register ring, and end at the new ``u_lane_errors.flags``
registers and at ``u_ring_node.ring_out_data``. Flat, that input is
driven by the previous ring node's register, and the flat report's worst
path is inside each copy, ``u_tx_path.u_framer.send_data`` to
``u_tx_path.flit[0]`` at +109.0 ps (the report lists five copies at that
figure). Since
+109.0 ps is the worst slack of every flat endpoint, the ECO's flag paths
have at least that much with their real driver. The base partition's
worst path is the same ring input (+108.0 ps), and its framer path is
+109.0 ps alone.

What this run shows
===================

With run 016, every verdict of release 1.1 comes from a clean checkout of
ceb979c: SIGNOFF PASS for the four configurations at each grade, and
every own check of both grades passing. The two runs built the same
layouts, and neither changed runs/signoff.csv.
