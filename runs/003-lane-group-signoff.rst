.. ----------------------------------------------------------------------------
.. 003-lane-group-signoff.rst : first sign-off runs of the routed partition
.. ----------------------------------------------------------------------------

======================================
003 Lane-group sign-off of the route
======================================

The routed partition of run 002 went through a whole sign-off run. Timing,
routing, DRC, LVS, power and drop passed at once; four groups failed on
the layout's side and were mended at their cause, and the layout was
routed again from synthesis on the RTL then current (commit 3636e6b).

::

  FAIL  crossings    182 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: 30 pins over; worst ...preskew_value[11]$_SDFF_PP0_/SE
                     0.3518 ns (at most 0.25)
  FAIL  clocks       slew/func/TT: 102.49 ps (at most 60),
                     u_rx_path.u_buffer.read_entry[91]$_DFF_P_/CLK; 14 of 6795 pins over
  FAIL  sdc          input_delay/shift: phy_rx_data[0] ... [-0.1732, 3.827] ns against the
                     mean clock arrival at SS (min at most 0, max at least 4)

Causes and fixes
================

Crossings. The configuration listed none. The entries drafted by the run
were checked against the RTL and written with reasons: the Gray write
timestamp, the event toggles and the status levels pass two-flop
synchronizers; the enable is a synchronizer; the overrides and lane
settings, and the marker and echo fields, are qualified by the synchronized
enable or toggle; the receive reset reaches only its reset synchronizer.

scan_en slew. The functional and shift SDCs hold ``scan_en`` by case
analysis, and the repair of slew, capacitance and fanout leaves a constant
net alone, so the tail of its buffer tree kept a 0.35 ns edge. The tree
and global-route stages now run ``repair_design`` with the case analysis
lifted, and the repair on extracted wires does the same.

Register-file clock slew. Each register file's clock pin loads 25 fF, and
hanging it on a leaf beside 23 flops gave that leaf a 102 ps edge at TT
(limit 60). Each clock pin now has a BUFx4 of its own, fed from the net
that drives the nearest leaf buffer, so it arrives with the leaf's flops.

Shift-mode PHY inputs. The shift SDC gave ``phy_rx_data`` its 4 ns from
the receive clock's port, which sign-off reads against the mean clock
arrival, 0.17 ns later. It now uses the mean arrival like the other shift
budgets, as the functional mode's pin-referenced budget does not apply in
shift.

Results
=======

The run after the fixes passed every layout, timing and deck check. The
table below gives the sign-off figures before and after.

=======================  ================  ================
Figure                   First sign-off    After the fixes
=======================  ================  ================
Setup slack (worst)      +113.6 ps         +108.0 ps
Hold slack (worst)       +13.6 ps          +10.6 ps
Clock slew at TT         102.5 ps          within 60 ps
Slew over 250 ps         30 pins           0
Unlisted crossings       182               0
Cell area                4,092.5 um2       4,072.6 um2
Synthesized cells        20,548            20,492
Power (workload)         37.26 mW          37.18 mW
Router violations, DRC   0, pass           0, pass
Checks passed            20                26
=======================  ================  ================

Open items
==========

The gate-level runs from a random start state failed in every test, on
the synthesized netlist as well as the routed one, and mutation testing
caught 76.7% of the mutants (23 of 30, bar 85%). Both were listed in
``signoff/pending`` for the RTL and bench owners, and both passed in the
later runs once the bench and the top's reset values had changed, so the
rows were taken out and the file went. The first run's bench failure in
the registers test was also gone by then.

The figures were recorded in ``runs/signoff.csv`` by a run with
``--record``, and the whole runs after it passed every check but the
pending rows that no longer failed.

The extender's early sign-off asks each partition view for the typical
corner as well, so a TT view is now written beside the SS and FF ones,
each in a session of its own, and the extender's early run depends on the
views and the GDS. The GDS is now streamed without timestamps, because
each rebuild otherwise changed its checksum, and with it the file that a
sign-off run had judged.

The routed netlist's own equivalence run was not made, and the
sign-off's equivalence and RTL checks passed on it.
