.. ----------------------------------------------------------------------------
.. 009-top-whole-signoff.rst : first whole sign-off run of the extender
.. ----------------------------------------------------------------------------

=====================================
009 Extender whole sign-off run
=====================================

The routed top of run 008, with the partition's views read back with their
extracted wires and the partition's whole run passing beside it, went
through its first whole sign-off run (``signoff run -j 8
signoff/d2d_extender.toml``, 88 minutes). The verdict is FAIL::

  SIGNOFF FAIL d2d_extender (not signed off): 26 passed; failed: routing, ir,
  record; open: drc; not applicable: frozen, antenna, rebuilt, faults

Timing, clocks, electrical, crossings, LVS, power, the levels check and
every functional check passed. The figures below come from its report.

=============================  =======================================
Figure                         Run 009
=============================  =======================================
Setup slack, SS                +28.4 ps (TT +180 ps, FF +245 ps)
Hold slack, FF                 +10.1 ps
Clock latency, skew            706 ps, 85.9 ps (clocks check passes)
Power, workload                305.3 mW, eight partitions at 37.2 mW
Static drop VDD, VSS           2.19%, 2.37% (limit 2%)
Router violations              1 (Corner_Spacing on M1)
DRC                            4 markers of V0.M1.AUX.3 (pending)
Cells, all levels              175,266
Die                            1188.0 x 118.8 um
=============================  =======================================

Failures
========

Drop. The drop peaks inside partitions 0 and 1, 15 to 17 mV, where the
extender's M7 straps carry the partitions' current from the two feed rows
of the die's grid. The partitions draw 297 of the 305 mW. The straps'
width and pitch were set for the top's own logic and were not sized
against this current. Wider or denser M7 straps over the partition row are
the next change; it was not made, because a whole run takes 90 minutes.

Routing. One corner-spacing marker on M1 at (413.27, 92.44) um, on a net
of the north channel above partition 1, which the router's repair passes
did not clear. The four DRC markers of V0.M1.AUX.3 sit in the west end.
Both were read from the reports and not yet traced to a cause.

Record. The top had no row in runs/signoff.csv, so the record check could
not compare; a run with ``--record`` writes it.

The project's own checks on this layout: flat timing across both levels
passes (setup +1.3 ps at SS, hold +11.5 ps at FF, both modes); the
combined drop is 3.08% against 3%; the clock-tree check passes at FF and
fails at SS (skew 95.0 ps against 47.1 ps); the top floorplan, the scan
shift through all 34 chains and the hand-off views pass. Every failure
stands in signoff/pending with its figure.
