.. ----------------------------------------------------------------------------
.. 007-top-route-signoff.rst : extender route, GDS and sign-off timing
.. ----------------------------------------------------------------------------

======================================
007 Extender route and sign-off timing
======================================

The extender was taken from floorplan to GDS by ``make gds-d2d_extender``
in 7 minutes on 4 threads, on the routed partition's abstract and views.
The partition's layout is merged into the GDS. Detailed routing on M1 to M7
left no violation, and the router's own check found no open or short.

Cause
=====

Routing moved the partitions' clock pins again, and the relay stages'
paths into them missed hold by up to 27 ps on the extracted wires. Global
route had also left 836 tile inputs with setup and hold both short, which
only the routed repair could settle. Repair of the design on global routes
added a buffer to 5,400 nets into the partitions and gained no slack
(-0.72 and -21.5 ps with it, -0.55 and -22.6 ps without).

Fix
===

Repair of the design on global routes is left out, and the routed design
is repaired on extracted wires, with its own routes, keeping 20 ps of setup
and 12 ps of hold in hand. Filler cells go in after that.

::

    [INFO RCX-0910] Routed: setup slack -42.173, ..., hold slack 6.844, pins at or over limits 2400.
    [INFO RCX-0911] Round 4 kept: setup slack 17.426, total 0.000, hold slack 12.063, pins at or over limits 0.
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed

The table shows the slack by stage (ps; setup at SS, hold at FF) and the
sign-off figures of the same layout.

============================  =========  ========  ========  =======  =========
Stage                         Setup      TNS       Hold      Cells    Area um2
============================  =========  ========  ========  =======  =========
Placement                     +61.8      0         -         19,434   2,573
Clock tree                    +42.6      0         -71.0     19,959   2,597
Global route, after repair    -0.55      -1.2      -22.6     25,223   3,232
Route, repair margins 0, 5    +11.2      0         +6.0      25,855   3,241
Route, repair margins 20, 12  +17.4      0         +12.1     25,875   3,245
Sign-off, func SS / FF        +4.1       0         +12.3     -        -
============================  =========  ========  ========  =======  =========

Sign-off's TT corner read +150.6 ps of setup and +17.0 ps of hold, and the
shift mode +683 ps and +12.3 ps. Sign-off read setup at SS 13 ps worse than
the router's own extraction.

Unchecked
=========

Only slack, electrical and clocks were run. The extender is timed by the
partition's views, not flat, and those views were written from a session
whose wires had no parasitics (STA-9772 in the partition's view logs), so
the partition pins' timing in them leaves out the partition's wires. The
design rule deck, LVS and IR drop were not run on this layout.
