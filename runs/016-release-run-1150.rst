.. ----------------------------------------------------------------------------
.. 016-release-run-1150.rst : the 1,150 MHz grade from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
016 The 1,150 MHz grade from a clean checkout
=====================================================

``make signoff-1150 SIGNOFF_ARGS=--record`` ran on a clean checkout of
commit ceb979c, with an empty build folder, from 15:10. It synthesized both
levels and the ECO revision, laid them out to GDS, wrote the views of the
grade and ran the four whole sign-off runs of the grade, two at a time as
the make rule's dependencies allow. This is the first half of release 1.1;
the second is ``make signoff`` of the same commit, at 1,060 MHz.

Layouts
=======

A second clean checkout of the same commit built the same layouts for the
1,060 MHz run (``make gds-d2d_lane_group views-d2d_lane_group
gds-d2d_extender views-d2d_extender eco-layout``, 15:32 to 15:36). The
DEFs of both checkouts are equal byte for byte:

========================  ================================
Layout                    MD5 of final.def
========================  ================================
``d2d_lane_group``        fbe2c30e9087f4f6d75c52eb9bbdc7e4
``d2d_lane_group_eco``    b640f0c8809fa55ec700ea4430616f99
``d2d_extender``          2d09dc0992e3c2390939b01c5aaadf8f
========================  ================================

Verdicts
========

``make signoff-1150`` ended at 16:56 with exit 0 (105 minutes). Its
verdict lines and worst slack at the grade, in ps (setup at SS, hold at FF,
``func``):

============================  ============  ========  =======  ======  ==========
Configuration                 Verdict       Checks    Setup    Hold    Power
                                            passed
============================  ============  ========  =======  ======  ==========
``d2d_lane_group_1150``       SIGNOFF PASS  27        +34.0    +10.6   40.0 mW
``d2d_lane_group_eco_1150``   SIGNOFF PASS  28        +19.6    +10.6   40.0 mW
``d2d_extender_1150``         SIGNOFF PASS  28        +59.2    +8.8    328.5 mW
``d2d_extender_eco_1150``     SIGNOFF PASS  28        +59.0    +8.8    328.75 mW
============================  ============  ========  =======  ======  ==========

The grade's own checks in the same make, all passing::

    check-flat-timing: PASS  (base and ECO: func setup +35.0 ps, hold +12.7 ps)
    check-ir-total: PASS (2.397% of the rail, at most 3%)      base
    check-ir-total: PASS (2.399% of the rail, at most 3%)      ECO revision
    check-clock-tree: PASS (skew and partition insertion within 5% of the period at SS and FF)
    handoff-1150: PASS (both levels and both revisions at 1,150 MHz in build/handoff/1150)

The partition's drop is 0.760% and the extender's 1.637% (1.638% with the
ECO partition).

All four runs wrote their figures to runs/signoff.csv with ``--record``,
and the file came out unchanged: every figure equals that of run 015, which
was built step by step in the working tree.

Lock is not applicable in a clean checkout, which has no locked copy beside
it, and record is not applicable in a run with ``--record``.

Flat timing of the ECO revision at 1,060 MHz
============================================

Run 015 has no figure for this check: the machine was shut down while it
ran. It was run here on the ECO revision's netlists and extracted wires of
this run's 1,150 MHz whole runs, with the 1,060 MHz constraints
(``make check-flat-timing`` with ``LG_SIGNED`` and ``TOP_SIGNED`` set to
the two ECO runs' folders, in the second checkout). The layout and its
extraction are the same at both grades; only the constraints differ::

    flat func SS setup: both levels, worst slack 109.0 ps, 0 violating endpoints
    flat func FF hold: both levels, worst slack 12.7 ps, 0 violating endpoints
    flat shift SS setup: both levels, worst slack 640.4 ps, 0 violating endpoints
    flat shift FF hold: both levels, worst slack 12.7 ps, 0 violating endpoints
    check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)

These equal the base revision's figures of run 015 to 0.1 ps, as the two
revisions' flat figures did at 1,150 MHz. The ECO partition's own worst
setup (+93.6 ps at 1,060 MHz) is lower than the flat figure; the flat
reports' path lists were not compared with the partition's in this run.

What did not run
================

``make signoff`` of commit ceb979c, the 1,060 MHz half of release 1.1,
did not run: its layouts were built in the second checkout, but its four
whole runs (the extender's took 81 minutes here, two side by side) did not
fit in the time left. Release 1.1 is therefore not made. The 1,060 MHz
verdicts on these layouts are those of run 015, built step by step.
