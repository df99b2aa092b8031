.. ----------------------------------------------------------------------------
.. 015-whole-runs-both-grades.rst : eight whole runs on the new layouts
.. ----------------------------------------------------------------------------

===============================================
015 Whole runs of both grades and revisions
===============================================

This run took the layouts of commit d8813be (the clock entering at the
row's middle, the scan outputs' SL cells) through the eight whole sign-off
runs, ``signoff run signoff/NAME.toml --record`` for each configuration,
and the project's own checks of both grades. The layouts were built step by
step in the working tree, not from a clean checkout, so this run is no
release run. The runs went two at a time.

The first start ran all four partition runs at once and ran out of memory
on the 47 GB machine (load 53, 48 GB resident)::

    Out of memory: Killed process 19520 (openroad.bin) total-vm:4845532kB, anon-rss:4400196kB, ...
    ERROR routing      5 of 6 items passed, 2056 s
            error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

Every run of that start was stopped and started again, two at a time. A
partition run holds up to about 14 GB and an extender run up to about
20 GB (two of them together peaked at 42.6 GB), so no more than two heavy
runs go side by side here.

Verdicts
========

Each configuration's verdict and worst slack at the grade, in ps, from its
report (setup at SS and hold at FF, ``func`` mode; the extender's setup is
the smaller of its internal and port-budget paths).

============================  ===============  ========  =======  ======  =============
Configuration                 Verdict          Checks    Setup    Hold    Power
                                               passed
============================  ===============  ========  =======  ======  =============
``d2d_lane_group``            SIGNOFF PASS     28        +108.0   +10.6   37.2 mW
``d2d_lane_group_eco``        SIGNOFF PASS     29        +93.6    +10.6
``d2d_extender``              SIGNOFF PASS     29        +133.2   +8.8    305.3 mW
``d2d_extender_eco``          SIGNOFF PASS     29        +133.0   +8.8
``d2d_lane_group_1150``       SIGNOFF PASS     28        +34.0    +10.6   40.0 mW
``d2d_lane_group_eco_1150``   SIGNOFF PASS     29        +19.6    +10.6
``d2d_extender_1150``         SIGNOFF PASS     29        +59.2    +8.8    328.5 mW
``d2d_extender_eco_1150``     SIGNOFF PASS     29        +59.0    +8.8    328.75 mW
============================  ===============  ========  =======  ======  =============

The extender's worst setup at either grade is an ``output_setup`` path, the
receive chains' ``scan_out`` (+133.2 ps and +59.2 ps); its worst internal
setup is +142.1 ps and +68.1 ps. Its worst hold is on
``tile_cfg_in_data[20]`` into the configuration decoder. Static drop: the
partition 0.71% at 1,060 MHz and 0.76% at 1,150 MHz; the extender 1.16% VDD
and 1.52% VSS at 1,060 MHz, 1.25% and 1.64% at 1,150 MHz. The partition's
three register files count 22.59 mW of its 40.0 mW at 1,150 MHz (the view's
power and the limits' 1.2 mW adder; an estimate). Every run was started
with ``--record``, and its rows are in runs/signoff.csv.

Own checks
==========

The layout-only checks ran once, on the layouts of both grades:

- ``make check-floorplan``, ``check-top-floorplan``: pass; the core clock
  pin is at x = 730.09 um on the north edge, 5.76 um clear of the nearest
  scan pin of its channel.
- ``make check-scan-shift`` (both revisions' routed partition netlists, 4
  chains) and ``check-scan-shift-top`` (34 chains): pass.
- ``make check-reset-x``: pass.
- ``make check-vt-share``: partition 0.76% (both revisions), top 13.13%.
- ``make check-eco``: 0 base cells moved, 163 added, frozen parts unchanged,
  equivalence to the patched RTL holds.
- ``make handoff`` and ``handoff-1150``: pass.

The checks that read the period:

==============================  ===================================  ===================================
Check                           1,060 MHz                            1,150 MHz
==============================  ===================================  ===================================
Flat timing, base               func setup +109.0, hold +12.7;       func setup +35.0, hold +12.7;
                                shift +640.4, +12.7                  shift +566.4, +12.7
Flat timing, ECO revision       not finished (below)                 func setup +35.0, hold +12.7;
                                                                     shift +566.4, +12.7
Combined drop (base, ECO)       2.233%, 2.234%                       2.397%, 2.399%
Clock tree                      pass (limit 47.1 ps)                 pass (limit 43.5 ps)
==============================  ===================================  ===================================

The clock-tree check on the extracted wires: the top's registers see 518.4
to 552.7 ps of insertion at SS (mean 537.6) and 256.9 to 283.1 ps at FF
(mean 276.1), a skew of 34.3 and 26.2 ps. The partitions' clock pins see
369.8 to 377.6 ps and 197.1 to 201.6 ps, and with the partitions' own trees
555.4 to 563.4 ps and 294.9 to 299.5 ps, a spread of 25.8 and 23.4 ps. The
layout is one for both grades, so the figures are too; only the limits
differ.

Flat timing of the ECO revision at 1,060 MHz (``make
check-flat-timing-eco``) was running when the machine was shut down, and
gave no figure. At 1,150 MHz the same netlists and wires gave the base's
slack to 0.1 ps, and the ECO partition's own setup at 1,060 MHz is +93.6 ps,
but that is no measurement of the flat check. Run 016 ran it on the same
layout's extracted wires.

Review findings
===============

The review of the change (the design review, section 5) asked for a test or
run for each finding. Those of this run are below.

- R1, R5: the clock-tree check on run 015's parasitics gives the insertion
  the integration notes now state, and skew and spread within 43.5 ps.
- R2: the eight verdicts above, with the ECO revision's slack at both
  grades.
- R3: hold at FF of both partitions in func and shift is +10.6 ps at both
  grades, as before the SL swap; the ECO partition's frozen check and
  ``make check-eco`` pass on the new base (0 cells moved, 163 added).
- R4: flat timing at both grades, below.
- R6: on run 015's extracted wires, the coupling between ``core_clk`` and
  each of ``scan_out[12]`` to ``[15]`` is under 0.005 fF (0.01 fF to
  ``scan_out[15]`` before the pins were moved apart), and the largest
  coupling to ``core_clk`` is 0.03 fF.
- R7: the extender's ``output_setup`` of the receive chains' scan outputs
  passes at both grades (below).
