.. ----------------------------------------------------------------------------
.. 026-register-paths-1150.rst : partition minimum period at 1,150 MHz, sign-off
.. ----------------------------------------------------------------------------

===============================================================
026 Partition register paths at 1,150 MHz, sign-off both grades
===============================================================

The first whole runs at 1,150 MHz on the layouts of run 025 failed at the
extender on the partition's minimum period. The partition's route stage
now gives its register paths a margin at that grade, and both grades were
signed off on the new partition layout, each from a clean checkout of
9535250.

First 1,150 MHz runs
====================

``make signoff-1150 SIGNOFF_ARGS=--record`` ran in the working tree on
13c2b1a, on a build folder that it filled from empty. It rebuilt the
DEFs of run 025 byte for byte. Both partition revisions passed (27 and 28
checks, setup +4.8 ps at SS, hold +10.2 ps at FF). Both extender runs
failed slack:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2552 s
           fail min_period/func/SS: -0.00208 ns (at least 0), u_lane_group_0/core_clk; 8 of 8 endpoints miss, by 0.01664 ns in all

   Pin                                       Period      Period       Slack
   u_lane_group_0/core_clk                 0.869000    0.871080   -0.002080 (VIOLATED)

The extender times the partition through its Liberty views, and the slow
view gives ``core_clk`` a minimum period of 871.08 ps. The view writer
takes it from the worst register-to-register path in its own session,
tx_open to ``u_tx_path.flit[2]``, which the layout's extraction puts at
-2.08 ps at 1,150 MHz and sign-off's at +4.78 ps. Both count 30.7 ps of
clock reconvergence pessimism back on that path, since launch and capture
share the leaf buffer. The partition is laid out at the 1,060 MHz
constraints, and nothing in the flow held its register paths at the
faster grade. The extender runs were stopped after this, before their
last checks.

Mend
====

After the hold repair on extracted wires, the partition's route stage
times the 1,150 MHz constraints on its own extraction and moves every
combinational R cell of a register-to-register path under 30 ps at SS to
its L flavour (9535250). The flavours share footprint and pins, so no
cell moves and no wire changes. Port paths keep their cells, since the
extender times them through the views' arcs at both corners. The stage
then returns to the 1,060 MHz constraints.

.. code-block:: text

   route: tx_open$_SDFF_PP0_/QN to u_tx_path.flit[2]$_DFF_P_/D, setup -2.08 ps (SS, 1,150 MHz)
   route: tx_open$_SDFF_PP0_/QN to u_tx_path.flit[4]$_DFF_P_/D, setup 1.30 ps (SS, 1,150 MHz)
   route: u_sched_counter.count[1]$_SDFF_PP0_/QN to u_rx_path.u_buffer.g_bank[0].u_sram.u_macro/ren_in, setup 9.09 ps (SS, 1,150 MHz)
   route: u_sched_counter.count[1]$_SDFF_PP0_/QN to u_rx_path.u_buffer.g_bank[2].u_sram.u_macro/ren_in, setup 12.60 ps (SS, 1,150 MHz)
   route: u_sched_counter.count[1]$_SDFF_PP0_/QN to u_rx_path.u_buffer.g_bank[1].u_sram.u_macro/ren_in, setup 15.02 ps (SS, 1,150 MHz)
   route: 29 cells to L, 0 register paths still under 30 ps

On sign-off's parasitics of the earlier layout the same 29 swaps took the
two tx_open paths from +4.8 and +9.8 ps to above +54 ps. The extender's
flow reads the partition's views, so it ran again from placement, and it
gave the earlier extender layout byte for byte. The ECO stage runs on the
new base layout unchanged.

==================================================  ===============  ===============
Figure                                              Run 025 layout   Run 026 layout
==================================================  ===============  ===============
Slow view, minimum period of ``core_clk``           871.08 ps        821.47 ps
Fast view, minimum period of ``core_clk``           421.55 ps        423.04 ps
Partition setup at SS, 1,150 MHz (sign-off)         +4.8 ps          +5.8 ps
Worst partition path at 1,150 MHz                   tx_open to       ring_out_addr[2]
                                                    flit[2]          output budget
ECO partition setup at SS, 1,150 MHz                +4.8 ps          +5.0 ps
Partition hold at FF                                +10.2 ps         +10.2 ps
Cells moved to L at the route stage                 0                29
==================================================  ===============  ===============

MD5 of final.def: ``d2d_lane_group`` 71ff2889459f7f1ef6d1ef9cfd5b14b9,
``d2d_lane_group_eco`` 32f3a3ce7eb3c3210445cd96d480e494, ``d2d_extender``
5cf8d465540ea6237ac6a897118feb31 (unchanged).

Sign-off
========

``make signoff-1150 SIGNOFF_ARGS=--record`` then ran on a clean checkout
of 9535250 with an empty build folder, which built every layout with the
DEFs above. A ``make signoff`` started on a second clean checkout beside
it took memory from the extender runs, whose sign-off processes reach
11.4 GB each at the drop analysis, and the kernel stopped the 1,150 MHz
extender runs one after the other (out of memory). Both commands were
stopped. The 1,150 MHz command was run again alone on the same checkout
and build (101 minutes, exit 0), and ``make signoff`` after it, alone, on
a clean checkout of 9535250 with an empty build folder (125 minutes,
exit 0).

==========================  ==================  ===============  =============  ==========  =============
Configuration, 1,150 MHz    Verdict             Setup at SS      Hold at FF     Power       IR drop
==========================  ==================  ===============  =============  ==========  =============
``d2d_lane_group``          SIGNOFF PASS, 27    +5.8 ps          +10.2 ps       39.8 mW     0.76%
``d2d_lane_group_eco``      SIGNOFF PASS, 28    +5.0 ps          +10.2 ps       39.8 mW     0.76%
``d2d_extender``            SIGNOFF PASS, 28    +26.2 ps         +10.1 ps       326.9 mW    1.25%, 1.63%
``d2d_extender_eco``        SIGNOFF PASS, 28    +24.9 ps         +10.1 ps       327.1 mW    1.25%, 1.63%
==========================  ==================  ===============  =============  ==========  =============

==========================  ==================  ===============  =============  ==========  =============
Configuration, 1,060 MHz    Verdict             Setup at SS      Hold at FF     Power       IR drop
==========================  ==================  ===============  =============  ==========  =============
``d2d_lane_group``          SIGNOFF PASS, 27    +79.8 ps         +10.2 ps       37.0 mW     0.71%
``d2d_lane_group_eco``      SIGNOFF PASS, 28    +79.0 ps         +10.2 ps       37.0 mW     0.71%
``d2d_extender``            SIGNOFF PASS, 28    +100.3 ps        +10.1 ps       303.7 mW    1.16%, 1.51%
``d2d_extender_eco``        SIGNOFF PASS, 28    +98.9 ps         +10.1 ps       303.9 mW    1.16%, 1.51%
==========================  ==================  ===============  =============  ==========  =============

At 1,060 MHz the partition gains 1.0 ps (base) and 0.2 ps (ECO) of setup
over run 025, and the extender's figures are those of run 025.

The extender's drops are VDD and VSS, and the partition's the worse rail.
Lock is not applicable in a clean checkout, and record in a run with
``--record``. The partition's worst paths at 1,150 MHz are now the ring's
port budgets: ``ring_out_addr[2]`` (+5.8 ps) in the base and
``ring_in_addr[3]`` to the read-back register (+5.0 ps) in the ECO
revision.

Own checks of the 1,150 MHz command, all passed:

.. code-block:: text

   flat func SS setup: both levels, worst slack 19.9 ps, 0 violating endpoints
   flat func FF hold: both levels, worst slack 10.3 ps, 0 violating endpoints
   flat shift SS setup: both levels, worst slack 202.9 ps, 0 violating endpoints
   flat shift FF hold: both levels, worst slack 10.3 ps, 0 violating endpoints
   check-ir-total: PASS (2.389% of the rail, at most 3%)
   check-ir-total: PASS (2.390% of the rail, at most 3%)
   check-clock-tree: PASS (skew and partition insertion within 5% of the period at SS and FF)
   check-handoff-sdc-1150: PASS (8 handed-off SDCs load alone in a plain timer)

The ECO revision's flat setup is +20.0 ps. The clock trees read as in run
025: top skew 33.8 ps at SS and 20.3 ps at FF, spread 29.2 and 27.3 ps.
The handed-off partition SDCs of the two revisions differ only in their
reference registers, as the integration notes state.

Own checks of the 1,060 MHz command, all passed: both floorplans (the
partition at 52.0% of its core), scan shift through every chain of both
partition revisions and the top, the four-state reset check, the
peer-training window (266 openings, least 25 receive cycles, 0 misses),
the SLVT share (partition 0.37% in both revisions, top 15.00%), flat
timing (setup +93.9 ps base and +94.0 ps ECO, hold +10.3 ps), the
combined drop (2.225% and 2.226%), the clock trees, the ECO's checks
(equivalent to the patched RTL; 0 moved, 8 removed and 171 added cells;
five bad layouts refused) and the hand-off's SDCs.

Mutant 105
==========

The extender's control draw keeps survivor 105, the core reset dropped
from the receive settings copy's idle count in lane group 3. A bench case
was written for it from specification 6.3 and the register timing of the
interface notes. It showed that the extender's pins cannot reveal the
mutant in lane group 3: with or without the reset the count reaches 7 at
the twelfth core edge after the reset ends, while the first packet after
the reset sets lane group g's enable at edge 10 + g at the earliest. A
hand-made copy of the mutant in lane group 3 passed all twelve runs. In
lane group 0 the copy loads one edge early, and the case caught that,
reading ``STATUS`` in the last cycle in which the receiver must still be
untrained ("group 0: STATUS 01 in cycle 31 after a core reset, receiver
started before its settings copy could load at edge 12"). The case was not
kept: its bound is an exact cycle with no margin, and it cannot reach the
survivor.

While the bound was derived, a probe in the receive-path unit test with
both overrides set saw the trained flag rise D + 6 receive cycles after
the synchronized enable (D = 8 and 12), where specification 6.3 said
D + 2. The specification now says D + 6 (dc3300d). No test checks the
figure.

Not run or not checked
======================

``.ci/run`` passed on a clean checkout of ace238f with an empty home
folder ("ci: all steps passed", 29 minutes on this machine).

- The DRC of the new partition layout rests on the one draw of each
  whole run.
- The extender runs of the first attempt stopped after slack and gave no
  other verdicts.
