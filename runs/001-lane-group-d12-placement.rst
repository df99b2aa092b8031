.. ----------------------------------------------------------------------------
.. 001-lane-group-d12-placement.rst : partition placement at deskew depth 12
.. ----------------------------------------------------------------------------

======================================
001 Lane-group placement at depth 12
======================================

The receive deskew grew from 8 to 12 stages and the lock ports were added,
so the partition was synthesized and placed again with the committed flow
(``make place-d2d_lane_group``). The floorplan settings were left as they
were: the core is sized from the netlist at 50% start utilization, so it
grew with the deeper deskew and the register files stay in the east half.

Synthesis reported the slow-corner estimate below, and placement closed it
with timing-driven placement and the port buffers.

::

  [FLOW-040] 20551 cells, 6789 of them registers, area 3817.5; the clock of
             943 ps is missed by 5 ps, at core_clk, by an estimate of the layout
  floorplan: cells and macros 4326.6 um2, core 102.816 x 84.240 um
  scan swap: 6787 flops swapped, 2 left without a twin
  Design area 4507 um^2 52% utilization.
  worst slack max 38.35
  tns max 0.00

The placed figures are compared with the target in the table below.

=====================  ==============  =====================
Figure                 Target          Depth 12, placed
=====================  ==============  =====================
Cells (synthesis)      --              20,551
Cells (placed)         --              22,541
Utilization            50% +- 5%       52.0%
Core                   aspect 1.2      102.8 x 84.2 um, 1.22
WNS / TNS at SS        >= 0            +38.4 ps / 0
Scan flops on chains   all             6,793 of 6,793
=====================  ==============  =====================

The continuous-integration target ``make flow-ci`` passed on this placement
(equivalence, floorplan check, refusal of the bad floorplan, early sign-off
of both levels).

Flow guards
===========

The flow now stops, with a ``guard:`` message and a non-zero exit, on four
kinds of fault that it used to pass with a warning: an endpoint or port
without constraints (``check_setup``), an SDC query that matches nothing,
an illegal macro (outside the core, off the site grid, or over another
macro) and a supply pin on no supply net or a broken grid
(``check_power_grid``). ``make check-guards-bad`` runs each guard on a
small planted case in ``tests/cases/flow_guards`` and fails unless each is
refused, and a complete case passes.

::

  guards passed the complete case
  guards refused unconstrained: guard: check_setup finds unconstrained or unclocked logic
  guards refused empty_match: guard: 'get_ports dinn' in tests/cases/flow_guards/empty_match.sdc matches nothing
  guards refused macro_overlap: guard: 2 macro faults
  guards refused supply_open: guard: 2 supply pins on no supply net

The constraint guard runs in placement only after the scan chains are
stitched, because every SI pin is open before that (6,787 unconstrained
endpoints on the first try).

Unchecked
=========

The equivalence check covers the placed netlist only, not the routed one.
