.. ----------------------------------------------------------------------------
.. 002-lane-group-route.rst : partition clock trees, routes and GDS
.. ----------------------------------------------------------------------------

=====================================
002 Lane-group clock trees and route
=====================================

The partition was taken from placement to GDS for the first time. The
clock trees, their repair and every later stage now time both corners, SS
and FF, with the register file's typical view in each. The trees are built
without the register files, whose clock pins join the register trees
afterwards, and hold is repaired with a 15 ps margin at the tree and at
global route.

Global route is judged before detailed route by
``scripts/sram_congestion.tcl``, which reads the demand of every gcell
within 8 um of a register file on every routing layer. No gcell there was
above 100%, so the floorplan was kept.

::

  sram congestion: 6942 gcells within 8.0 um of the register files,
                   0 gcell layers above 100%, peak 100% on M2 at (55.29 38.76)
  [INFO GRT-9011] Tightest area (57.0, 55.9) (59.3, 58.1) um: 77% of what
                  detailed routing can fill; 0.0% of the die is above 100%.
  [INFO RSZ-0032] Inserted 2368 hold buffers.          (tree stage)
  [INFO RSZ-0032] Inserted 398 hold buffers.           (global route)

Most hold buffers sit on the register files' write and read inputs, which
ask 55 ps of hold under the 10% derate of their typical view.

Faults met on the way
=====================

The filler step stopped with ``DPL-0050 No fillers found for LVTN``: rows
that hold LVT and SLVT cells need fillers of the same flavour, so fillers
now come in all three.

The first route met setup but missed hold at FF by 8.1 ps (TNS -31 ps),
on paths from ``scan_in[0]`` and ``scan_in[1]`` into the first flop of
each chain. Their input delay counts from the register that the SDC picks
as the mean clock arrival, and in that run it was one 12 ps early
(69.7 ps against 81.7 ps at the capturing flop). Repair on extracted
wires, with its own reroute, was added after detailed route, and the
fillers were moved behind the router. The next run met hold with 13.9 ps
to spare, but the repair found nothing to mend there: the gain came from
the route and from the reference register (93.2 ps), not from new
buffers. Hold at the scan inputs therefore rests on that choice, and the
repair stays in the flow to catch a miss.

Hanging each register-file clock pin on the nearest leaf put 25 loads on
that leaf, over the SDC's fanout limit of 24 (two pins, -1 each). The
leaf choice was limited to leaves with room, and in run 003 replaced by a
buffer of the pin's own.

The table below compares the first route with the one after these fixes.

=====================  ===============  ===============
Figure                 First route      After the fixes
=====================  ===============  ===============
Setup WNS, SS          +118.8 ps        +107.0 ps
Hold WNS, FF           -8.1 ps          +13.5 ps
Hold TNS               -31.1 ps         0
Fanout violations      0                2, then 0
Router violations      0                0
Cell area              --               4,831 um2, 56%
=====================  ===============  ===============

Unchecked
=========

The timing views are written each in a session of its own, from the
functional SDC without its driving cells. Hold read in those sessions
(-2.9 ps at SS, -7.9 ps at FF) is lower than in the flow, because the
inputs then switch ideally. The views were not yet read by the extender.
