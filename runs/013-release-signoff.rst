.. ----------------------------------------------------------------------------
.. 013-release-signoff.rst : both revisions from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
013 Release run of both revisions
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
3804b8b, with an empty build folder, from 20:32. It rebuilt the partition,
the extender and the ECO revision of the partition to GDS and ran the four
whole sign-off runs side by side. The layouts came out byte for byte equal
to those built step by step in the working tree (same DEF checksums for
both levels and the ECO partition).

The extender's whole run of the base revision was killed by the host's
out-of-memory killer 17 minutes in (18 GB resident), while the extender's
ECO run and a second DRC draw of the same layout in the working tree ran
beside it on the 47 GB machine::

    Out of memory: Killed process 26002 (python3) total-vm:23983224kB, anon-rss:18084624kB, ...
    make[1]: [Makefile:133: signoff-run-d2d_extender] Error 137 (ignored)

That run was started again at 21:35 in the same checkout and build folder,
with the same command (``signoff run signoff/d2d_extender.toml --record``),
and all of the project's own checks were run again after it, with commit
9eea659 pulled in, which changes only the folder of the top floorplan
check's log. An extender run holds up to 18 GB, so two of them side by side
leave no room for a third heavy job on this machine.

An earlier start of the release run, on commit 0b0a52f at 19:29, was
stopped at 20:31. Its extender GDS held the partition as an empty cell, and
sign-off's LVS failed on it::

    FAIL  lvs          1 of 3 items passed, 1901 s
            fail gds/cells: 1 cells differ between the GDS and the database: d2d_lane_group is not drawn as in its library

The make rule found the partition's GDS by a wildcard, which make expands
before anything is built; commit 3804b8b names it as a prerequisite.

Verdicts
========

The four whole runs gave the verdicts below; the base extender's is that
of its second start.

=======================  =================================================================
Configuration            Verdict line
=======================  =================================================================
``d2d_lane_group``       SIGNOFF PASS d2d_lane_group: 27 passed; not applicable: lock,
                         frozen, antenna, rebuilt, levels, faults, record
``d2d_extender``         SIGNOFF PASS d2d_extender: 28 passed; not applicable: lock,
                         frozen, antenna, rebuilt, faults, record
``d2d_lane_group_eco``   SIGNOFF PASS d2d_lane_group_eco: 28 passed; not applicable: lock,
                         antenna, rebuilt, levels, faults, record
``d2d_extender_eco``     SIGNOFF PASS d2d_extender_eco: 28 passed; not applicable: lock,
                         frozen, antenna, rebuilt, faults, record
=======================  =================================================================

Lock is not applicable in a clean checkout, which has no locked copy beside
it; ``make signoff-lock`` in the working tree passes. Record is not
applicable in a run with ``--record``, which writes runs/signoff.csv
instead of comparing with it; the rows of this run are committed with this
record. The ECO partition's frozen check passed with no change to ports,
pins, pin order, outline, clock tree or placement beyond its except list.

Timing
======

Worst slack by mode and corner, in ps, from each run's report.

========================  ==========  ==========  ==========  ==========  ==========  ==========
Configuration             func SS     func TT     func FF     shift SS    shift TT    shift FF
========================  ==========  ==========  ==========  ==========  ==========  ==========
Partition, setup          +108.0      +179.2      +218.8      +640.4      +746.6      +802.5
Partition, hold           +29.9       +17.6       +10.6       +29.9       +17.6       +10.6
Extender, setup           +26.9       +178.6      +246.2      +788.9      +836.5      +864.6
Extender, hold            +31.0       +20.4       +12.9       +31.0       +20.4       +12.9
ECO partition, setup      +93.6       +179.4      +218.9      +640.4      +746.6      +802.5
ECO partition, hold       +29.9       +17.4       +10.6       +29.9       +17.4       +10.6
ECO extender, setup       +26.9       +178.6      +246.2      +788.9      +836.5      +864.6
ECO extender, hold        +31.0       +20.4       +12.9       +31.0       +20.4       +12.9
========================  ==========  ==========  ==========  ==========  ==========  ==========

Flat timing across both levels (``make check-flat-timing``, both netlists
with their sign-off parasitics) gives +14.3 ps of setup at SS and +12.9 ps
of hold at FF in func for the base, +13.6 and +12.9 ps for the ECO
revision. The trim brought the partitions' registers earlier at SS, which
raised the worst flat setup path, a tile transmit input of partition 7,
from +1.8 ps (run 011) to +14.3 ps. That path still holds about 290 ps of
hold cells, at the top and behind the partition's input, which hold at FF
needs; they set the margin.

Drop, DRC and router
====================

The drop, DRC and router figures below come from the same runs.

========================  ===============  ===============  =========  ========  ==========
Configuration             Drop VDD         Drop VSS         DRC        Router    Power
========================  ===============  ===============  =========  ========  ==========
Partition                 0.711% (1%)      0.646% (1%)      0          0         37.2 mW
Extender                  1.164% (2%)      1.522% (2%)      0          0         305.5 mW
ECO partition             0.711% (1%)      0.646% (1%)      0          0         37.2 mW
ECO extender              1.165% (2%)      1.523% (2%)      0          0         305.7 mW
========================  ===============  ===============  =========  ========  ==========

The deck ran on 36 of the partition's 99 windows and on 286 of the
extender's 1,428; markers of the 11 and 14 rules that the kit's own blocks
break too are not judged. A second draw on the released extender
(``--only drc,routing --seed 7``) found no marker either. Power and drop
count the register files at their typical-only view, so they are
estimates.

Own checks
==========

The project's own checks ran after the whole runs. In that first pass the
checks that read the base extender's report failed, since its run had been
killed, and the top floorplan check failed because its log folder did not
exist yet in the clean build. All thirteen were run again after the
extender's second start, with commit 9eea659, and all passed.

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
check-floorplan                 pass, 1.22:1, 52.0%, 3 macros, 6,794 flops on 4 chains
check-top-floorplan             pass, strip 10.0:1, channels 8.64 um, pin edges and layers
check-scan-shift                pass, partition, every chain
check-scan-shift-top            pass, extender, every chain
check-reset-x                   pass, no control output unknown after either reset
check-vt-share                  pass, SLVT 0.20% partition, 0.09% extender (placed netlist)
check-flat-timing               pass, setup +14.3 ps at SS, hold +12.9 ps at FF, both modes
check-ir-total                  pass, 2.233% (partition 0.711% + extender 1.522%)
check-clock-tree                pass, SS skew 40.6 ps and spread 28.6 ps, FF 28.0 and 28.9 ps
check-eco                       pass: equivalent, scan shift with the new flops, 0 cells
                                moved, clock tree unchanged, five planted faults refused
check-flat-timing-eco           pass, setup +13.6 ps at SS, hold +12.9 ps at FF
check-ir-total-eco              pass, 2.234%
handoff                         pass, 14 files a level in base/ and eco/, pin order of both
==============================  ==========================================================

Surviving mutants
=================

The partition's mutants check, base and ECO revision, leaves the same three
survivors, which record 012 explains; the first is equivalent, the other
two stay open::

    note: survivor 2 (all): rtl/lane_group/d2d_rx_align_lane.sv:71: bit 1 of the value after 'if (hit_any) begin' inverted, ...
    note: survivor 17 (all): rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.open_seen inverted in 'open_sync ^ open_seen', ...
    note: survivor 109 (control): rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.release_opened stuck at 1

The extender's check catches all 30 of its draw.
