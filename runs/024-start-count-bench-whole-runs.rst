.. ----------------------------------------------------------------------------
.. 024-start-count-bench-whole-runs.rst : start-count bench cases and whole runs
.. ----------------------------------------------------------------------------

================================================
024 Start-count revision, bench cases and runs
================================================

Run 023 left two mutants of the start-count revision alive and its line
coverage at 99.1%, below release 1.2's 99.3%, and only one of its four
sign-off configurations had a whole run. This run adds the bench cases
that answer both, rebases the revision's patch on the ECO revision, runs
three more configurations whole and orders the release commands so that
no more than two extender runs stand side by side. The layout is run
023's: no RTL, netlist or layout file changed.

Bench cases
===========

The cases are written from the specification (sections 7.5, 10.2, 10.4
and 11.2) and join existing runs, so there are still twelve.

=============  =====================  ==========================================================
Run            Lane groups            Case
=============  =====================  ==========================================================
exchange       6                      Status flits with the flag 1, at most 8 cycles apart, from
                                      LOCKED on into RUN. The level stays up, so no retrain is
                                      allowed in LOCKED, in RUN or when the flits stop.
window         0 to 3, 6, 7 miss      A second round after a core reset, with L - W of 3, 54,
                                      54, 3, 4, 53, -3 and 0. The missed lane groups are in
                                      ERROR before the start count (LOCK_STATUS 0x00CF30), their
                                      interrupt bits are set and no word is offered on them.
phy_reset      3 in TRAIN, 6 in       A retrain after the start count that cannot finish, on
               LOCKED, then 3 in      every path of the limit: the neighbour's receiver never
               MARKER                 trains, it holds its lock, or it never echoes. Each gives
                                      up 3,073 to 4,096 cycles after the count's clear, its flag
                                      falls within 16 cycles, no marker follows, and both dies
                                      report the lock error 2,048 cycles later.
phy_reset      6                      No echo, so the lane group is still in MARKER at the start
                                      count and has never announced its lock. It reports the
                                      lock error from the start count, and the neighbour, in
                                      LOCKED, gives up at epoch 6,150 and reports it at 8,198,
                                      within the bound of 6,400 cycles of section 11.2.
=============  =====================  ==========================================================

Each case was seen to fail on a copy of the RTL that breaks what it
covers, in the named instance only, and the old bench passed every copy
of the two mutants:

================================================  ============================================================
Copy                                              First failure of the new bench
================================================  ============================================================
Mutant 26, status synchronizer q[4] inverted in   exchange: "group 6 retrained 4 times once running again,
lane group 6                                      3 expected"
Mutant 93, margin miss not to ERROR in lane       window: "lock status ... read 0x0002cd32, expected
group 1                                           0x0000cf30"
MARKER give-up removed                            phy_reset: "group 3: 1 falls of the extender's flag in
                                                  TRAIN, the last at epoch 6242, give-up due at 6148"
ERROR at the start count from MARKER removed      phy_reset: "group 6: lock status 0xbf00bf sampled at
                                                  epoch 2058, lock error due from 2053"
LOCKED give-up removed                            phy_reset: "group 6: 1 falls of the extender's flag in
                                                  TRAIN, the last at epoch 7202, give-up due at 7172"
================================================  ============================================================

All twelve runs pass on both partition revisions. Measured one after
another on an idle machine they took 32.5 s on the base partition and
33.1 s on the ECO partition (29.3 s before), and up to 40 s on a loaded
one, so the sign-off's 40 s for all runs holds with little margin.

A partial sign-off run of ``d2d_extender_start`` with the new cases
(``--only bench,mutants,coverage``, same mutant draw as run 023) passed
all three checks:

=========================================  =====================  =====================
Figure                                     Run 023                This run
=========================================  =====================  =====================
Mutants caught, all draw                   29 of 30 (96.7%)       30 of 30 (100%)
Mutants caught, control draw               19 of 20 (95.0%)       20 of 20 (100%)
Coverage, lines                            1,110 of 1,120         1,116 of 1,120
                                           (99.1%)                (99.6%)
Coverage, branches                         98.0%                  405 of 410 (98.8%)
=========================================  =====================  =====================

One mutant of the all draw (9, a preskew select bit) was proved
equivalent and replaced, as in run 023. The four lines still uncovered
are the default arms of two case statements in the configuration
decoder, as in release 1.2.

Rebased patch
=============

The ECO revision's bench patch also ends ``+test=phy_reset``, with a
double error over a receive reset of lane group 0 and a check that every
lane group runs. The new cases leave lane groups 3 and 6 in ERROR there,
so the start-count patch no longer applies on top of the ECO revision.
``eco/start_count_eco.patch`` is the same change rebased on it: its RTL
and unit-bench hunks equal those of ``eco/start_count.patch`` line for
line, and the bench differs only in that test, which expects lane groups
3 and 6 in ERROR after the double-error case. ``make eco-start-src``
fails unless both copies hold the same ``rtl/top`` and unit bench; with
one constant changed in the rebased patch it stopped with "start-count
revision: the two patches give different tops".

Whole runs
==========

Three configurations ran whole on run 023's layout, the first two with
the bench before these cases and the third with them:

=====================================  ========  =====================================================
Configuration                          Time      Verdict
=====================================  ========  =====================================================
``d2d_extender_eco_start``             73 min    30 passed; failed: record
``d2d_extender_start_1150``            66 min    27 passed; failed: power, ir, levels, record
``d2d_extender_eco_start_1150``        65 min    27 passed; failed: power, ir, levels, record
=====================================  ========  =====================================================

Record fails because runs/signoff.csv has no row of the new
configurations before a run with ``--record``. At 1,150 MHz, power, ir
and levels stopped with "there is no file
build/signoff/d2d_lane_group_1150/report.json": this build holds no
whole run of the partition at that grade (nor of the ECO partition, for
the third), which ``make signoff-1150`` makes first. With the new cases
the third run gave the same mutant and coverage figures as the
partial run above: 100% of both draws, 99.6% of lines and 98.8% of
branches. Setup at SS is +115.3 ps at 1,060 MHz and +41.3 ps at
1,150 MHz, hold at FF +8.7 ps and the sign-off clock skew 30.7 ps, the figures of run 023.
An excerpt of ``d2d_extender_eco_start``::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  frozen       7 of 7 items passed, 275 s
    PASS  slack        42 of 42 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 1953 s
    PASS  ir           2 of 2 items passed, 3930 s
    SIGNOFF FAIL d2d_extender_eco_start (not signed off): 30 passed; failed: record

The first try of ``d2d_extender_eco_start_1150`` was stopped when the
disk filled (the release 1.2 checkouts and three whole runs' folders),
and the run in the table was started again once they were removed.

Release commands
================

Four extender runs side by side would need about 80 GB, and the machine
has 47 GB (run 020). ``make signoff`` and ``make signoff-1150`` now run the
base and ECO revisions' four runs first, as before, and then the
start-count revision's two, with the partition runs already done
(``SIGNOFF_SECOND``). One whole start-count run took 66 to 73 minutes
here, so each command is expected to take about three hours from a clean
checkout.

Not yet done
============

The release runs of 1.3, which will give every configuration a whole run
with the new cases from a clean checkout; here only
``d2d_extender_eco_start_1150`` had one. The weaknesses of the new
cases:

- A lane group that missed its give-up in LOCKED would be retrained by
  the neighbour's own give-up two cycles later, and everything after
  looks right. Only the window of 16 cycles for the flag's fall catches
  it, and on a short link a missed give-up in MARKER would rest on that
  window alone.
- Mutant 93 is caught by LOCK_STATUS, not by the interrupt, whose bit
  another event set.
- The window round ends before the start count, so it does not check
  that the lane groups inside the window later open.
