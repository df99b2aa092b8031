.. ----------------------------------------------------------------------------
.. 022-release-run-1150.rst : release 1.2, the 1,150 MHz grade from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
022 Release 1.2: the 1,150 MHz grade
=====================================================

``make signoff-1150 SIGNOFF_ARGS=--record`` ran on a new clean checkout of
commit 90c327c, with an empty build folder, from 06:03 to 07:50, as soon
as run 021 (``make signoff`` of the same commit) had ended and with
nothing beside it. The two commands run out of memory side by side (run
020). This is the second half of release 1.2.

Layouts
=======

This checkout built its own layouts, and their DEFs equal those of run
021 and of release 1.1 byte for byte:

========================  ================================
Layout                    MD5 of final.def
========================  ================================
``d2d_lane_group``        fbe2c30e9087f4f6d75c52eb9bbdc7e4
``d2d_lane_group_eco``    b640f0c8809fa55ec700ea4430616f99
``d2d_extender``          2d09dc0992e3c2390939b01c5aaadf8f
========================  ================================

Verdicts
========

``make signoff-1150`` ended with exit 0 after 107 minutes (``real
106m30s``). Its verdict lines and worst slack at the grade, in ps (setup
at SS, hold at FF, ``func``; the shift mode's setup is +566.4 ps on both
partitions and +615.3 ps on the extender):

============================  ============  ========  =======  ======  ==========
Configuration                 Verdict       Checks    Setup    Hold    Power
                                            passed
============================  ============  ========  =======  ======  ==========
``d2d_lane_group_1150``       SIGNOFF PASS  27        +34.0    +10.6   40.0 mW
``d2d_lane_group_eco_1150``   SIGNOFF PASS  28        +19.6    +10.6   40.0 mW
``d2d_extender_1150``         SIGNOFF PASS  28        +59.2    +8.8    328.5 mW
``d2d_extender_eco_1150``     SIGNOFF PASS  28        +59.0    +8.8    328.8 mW
============================  ============  ========  =======  ======  ==========

Every figure of the timing, power, drop and DRC equals that of run 016.
Each run reports 0 DRC violations and 0 router violations, with the same
stock markers as run 021. The partition's drop is 0.760% and the
extender's 1.637% (1.638% with the ECO partition). The bench's checks gave
the figures of run 021 at this grade too: mutants 29 of 30 and 20 of 20 at
both partitions and 30 of 30 and 20 of 20 at both extenders, coverage 100%
and 99.1% at the partition and 99.3% and 98.0% at the extender, and the
gate-level bench passing at every level.

The grade's own checks in the same make, all passing (their closing
lines, from the make log)::

    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)
    check-ir-total: PASS (2.397% of the rail, at most 3%)
    check-ir-total: PASS (2.399% of the rail, at most 3%)
    check-clock-tree: PASS (skew and partition insertion within 5% of the period at SS and FF)
    handoff-1150: PASS (both levels and both revisions at 1,150 MHz in build/handoff/1150)

The second flat timing and drop lines are the ECO revision's. Flat timing
gave +35.0 ps setup and +12.7 ps hold in ``func`` and +566.4 ps and
+12.7 ps in ``shift``, for both revisions. The clock tree's figures equal
those of run 021 (top skew 34.3 ps at SS and 26.2 ps at FF, spread 25.8
and 23.4 ps) against the grade's limit of 43.5 ps. The checks that depend
on the layout alone ran in run 021.

All four runs wrote their figures to runs/signoff.csv with ``--record``,
and the file came out unchanged. Lock is not applicable in a clean
checkout, and record in a run with ``--record``.

What this run shows
===================

With run 021, every verdict of release 1.2 comes from a clean checkout of
90c327c: SIGNOFF PASS for the four configurations at each grade, and every
own check of both grades passing, on the layouts of release 1.1.
