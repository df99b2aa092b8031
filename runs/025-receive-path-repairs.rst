.. ----------------------------------------------------------------------------
.. 025-receive-path-repairs.rst : receive-path repairs, new layout, sign-off
.. ----------------------------------------------------------------------------

======================================================
025 Receive-path repairs, one new layout and sign-off
======================================================

Seven faults were mended in one change of the partition's RTL, the bench
and the flow, and both levels were laid out again once for all of them.
The partition keeps its released outline, the ECO revision is the same
change list on the new base layout, and both revisions were signed off
at both grades on that layout.

Faults and mends
================

The table gives each fault, the commit of its mend, and the test that
failed on the RTL or flow before the mend and passes after it. The failing
lines are quoted from the commit messages of the tests, which ran them on
the RTL before the mend.

==========================  ===========  ==============================================================
Fault                       Mend         Test, and how it failed before
==========================  ===========  ==============================================================
Training frame delivered    59d8b34      ``lane_group_tx`` unit test: 31 of 32 rises of lock_train
as four valid words                      kept the slot count, one with the frame first.
0xFFFFFFFF                               ``+test=drift`` at L - W = 4: 4 errors, "the neighbour's
                                         release, at L - W 4, would deliver the extender's frame of
                                         stamp 9d as four valid words 0xFFFFFFFF" (eaab4c5).
Stale entries and false     59d8b34,     ``+test=disable``: 141 errors, stale words on groups 1, 2 and
slips after a retrain past  08207a9      5 ("group 5 column 0: word 4aca1e80 delivered at count 2a
the start count                          with nothing due") and 24 slips on group 3 (bef576f).
Start-count defect in the   06057f3      ``lock_ctrl`` unit test and the start-count bench cases of
delivered revisions                      run 024, now in the base bench; ``top_ctrl`` adapted.
Settings captured           59d8b34,     ``+test=disable``: "group 4 did not return to running"
unqualified at a receive    08207a9      after its receive reset (bef576f).
reset
Settings copy reloaded at   6e11afb      ``rx_settings_copy`` unit test: 72 errors, "receive settings
a core reset                             copy changed while the receive domain ran (domain_rst_n = 1)"
                                         in all 24 rounds (6dd95eb).
SRAM neighbourhood judged   b0a6d9a      ``make check-groute-bad`` plants a repair that crowds the
before the repair                        register files' pins, and the stage must stop on it.
Hand-off SDCs did not load  e2912c1      ``make check-handoff-sdc-bad``: the helper's source line and
alone                                    a missing reference pin must be refused.
==========================  ===========  ==============================================================

Training now starts at slot 1 on every rise of lock_train,
so status flits lead the frame, which is a clean codeword of four valid
words 0xFFFFFFFF. The release holds back every entry older than the one
at which the lock was measured, neither reading it nor counting a slip.
The receive domain reads a copy of the settings that loads only after
its enable has been clear for eight cycles. The first layout of that copy
reset its idle count to 7, so a core reset reloaded the copy one core
cycle after the enable fell, while the receive domain still ran for two
or three receive edges. The count now resets to 0.

Partition layout
================

The partition was laid out again from the new RTL. Its floorplan keeps
the released core of 102.816 x 84.24 um (die 9,070 um2), which the new
netlist fills to 50.0%. A 50% sizing of the first netlist of this work
gave a die of 9,107 um2, above the 9,100 um2 limit, so the outline is
now held and the flow stops on a fill outside 45 to 55% (109d0d5).

The global-route stage now judges the route after its timing repair:

.. code-block:: text

   sram congestion (first route): 6942 gcells within 8.0 um of the register files, 0 gcell layers above 100%, peak 100% on M6 at (54.72 38.19)
   sram congestion (repaired route): 6942 gcells within 8.0 um of the register files, 0 gcell layers above 100%, peak 100% on M6 at (54.72 38.19)
   [INFO RCX-0910] Routed: setup slack 60.028, total 0.000, hold slack 11.983, pins at or over limits 0.

ECO revision
============

Synthesis renumbered the netlist, so the change list names the new
layout's nets (f423bfb). Each was found by simulating the old and new
routed netlists on the same random register and port values, 65,536
patterns, and taking the new net with the same or the inverted value
vector; the flag clear, which random patterns never raise, was taken from
its structure, the AND of the ERR_FLAGS address hit and the write strobe.
The ECO netlist proves equal to the patched RTL.

On the first ECO layout the partial sign-off run of the 1,150 MHz grade
missed setup:

.. code-block:: text

   FAIL  slack  41 of 42 items passed
         fail setup/func/SS: -0.007435 ns (at least 0), ring_in_addr[6] to u_ring_node.ring_out_data[11]$_DFF_P_/D

The path counts from the ring input's fixed budget of 380 ps through the
address decode and the read mux (OA332, NAND2, AO332), and the merge gate
adds 32.7 ps at its end. The change list now names fast paths: on the
worst path to each of ERR_FLAGS bits 11 to 14 at the ring node and at
the flag registers, every R cell takes its L flavour, on the same
footprint, so no cell moves and no wire changes (19 cells on the
read-back paths, 11 on the clear paths).

==============================================  =============  =============
ECO partition                                   Before         After
==============================================  =============  =============
Setup at SS, 1,060 MHz, ECO stage               53.42 ps       59.93 ps
Setup at SS, 1,150 MHz, partial sign-off run    -7.4 ps        +4.8 ps
Worst path at 1,150 MHz                         ring read      tx_open to
                                                of bit 11      flit[2], base
==============================================  =============  =============

The worst path after the swap is a base path, and the base partition's
partial run at 1,150 MHz reads the same +4.8 ps.

Extender layout
===============

The top was laid out again on the new partition's views. Its global
route stopped with 1 track of overflow after the timing repair:

.. code-block:: text

   groute: overflow 1 tracks after repair
   violation type: Vertical congestion
       bbox = (523.8300, 92.3400) - (524.4000, 92.9100) on Layer -

The 2,879 hold cells of the repair on the partitions' tile inputs stood
packed in the two rows above partition 2's pins, at x 519 to 528 um,
and 16 nets crossed one gcell there. A second, whole global route after
the repair (665b0bb) cleared the overflow, but it rerouted every long
relay net, and after detailed routing the top missed setup by 26.0 ps at
1,150 MHz on u_lock_ctrl to u_relay_6.lock_request_out, whose repeater
stages took 20 to 45 um of vertical detour each. The same layout with the
incremental route alone read +30.7 ps. The hold cells are now padded by
one site on each side (a123c9c), which spreads them along the edge.

==========================================  ==================  ==================  ==================
Top at route, 1,150 MHz constraints         Incremental route   Whole route again   Hold cells padded
==========================================  ==================  ==================  ==================
Overflow after the repair                   1 track             0                   0
Setup at SS                                 +30.7 ps            -26.0 ps            +26.8 ps
Hold at FF                                  +11.3 ps            +12.8 ps            +11.7 ps
Skew at SS, FF                              28.7, 14.8 ps       28.8, 14.9 ps       28.6, 14.6 ps
Spread at SS, FF                            27.6, 26.8 ps       28.4, 27.1 ps       28.6, 27.1 ps
==========================================  ==================  ==================  ==================

The first column was a trial on a copy of the build with the overflow
check turned off, and it was not routed further.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran on one clean checkout of
a123c9c with an empty build folder. It built every layout, and the clean
build gave the working tree's DEFs byte for byte. Its four whole runs gave
the verdicts below, with other work beside them, so each took longer than
before (the extender's about 150 minutes). The 1,150 MHz whole runs of the
partition revisions were started on the same build once memory allowed;
the extender's were not run.

==========================  ==================  ===============  =============  ==========  =============
Configuration               Verdict             Setup at SS      Hold at FF     Power       IR drop
==========================  ==================  ===============  =============  ==========  =============
``d2d_lane_group``          SIGNOFF PASS, 27    +78.8 ps         +10.2 ps       37.0 mW     0.71%, 0.65%
``d2d_lane_group_eco``      SIGNOFF PASS, 28    +78.8 ps         +10.2 ps       37.0 mW     0.71%, 0.65%
``d2d_extender``            SIGNOFF PASS, 28    +100.3 ps        +10.1 ps       303.7 mW    1.16%, 1.51%
``d2d_extender_eco``        SIGNOFF PASS, 28    +98.9 ps         +10.1 ps       303.9 mW    1.16%, 1.51%
==========================  ==================  ===============  =============  ==========  =============

The drops are VDD and VSS. Against release 1.2 (runs 021 and 022) the
partition lost 29.2 ps of setup at 1,060 MHz (+108.0 to +78.8 ps) and the
top 32.9 ps (+133.2 to +100.3 ps), hold is within 1.3 ps of before, and the power is 0.2 mW lower in the
partition and 1.6 mW lower in the extender.

Own checks of the same command that passed: both floorplans (partition
1.22:1 at 52.0% of the core, strip 10.00:1 with 8.64 um channels), scan
shift through every chain of both partition revisions (6,809 flops) and
of the top (34 chains, 57,632 flops), and the four-state reset check.

Mutants and coverage were judged in every whole run on the same bench.
The extender's draw catches 30 of 30 and 19 of 20, and its coverage is
99.65% of lines and 98.8% of branches. Its control draw has one survivor:

.. code-block:: text

   survivor 105 (control): rtl/lane_group/d2d_ring_node.sv:256: u_lane_group_3.u_rx_path.u_buffer.u_wts_sync.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_lane_group_3.u_ring_node.rx_idle_count

It drops the core reset from the settings copy's idle count. The copy
then still never changes under a running receive domain, since a reset of
a running lane group clears the count through the enable, but it can load
during a reset of a lane group disabled for eight cycles or more, so an
enable written right after the reset reaches the receive domain sooner
than specification 6.3 states. The bench does not observe that timing.

Mutants and coverage were judged in every whole run on the same bench.
The partition's draw has two survivors in both revisions:

.. code-block:: text

   survivor 3 (all): rtl/lane_group/d2d_rx_align_lane.sv:71: bit 1 of the value after 'if (hit_any) begin' inverted
   survivor 99 (control): rtl/lane_group/d2d_tx_framer.sv:92: u_tx_path.u_framer.frame_slot stuck at 0 as the condition of 'frame_next = 1'b1;', in the logic of u_tx_path.u_framer.first_marker_next

Survivor 3 is the equivalent mutant of run 012. Survivor 99 is new with
the training restart. It differs from the RTL only when a marker pair is
wanted in a training frame slot, and the extender never asks for one
there: the lock controller raises ``lock_marker`` only outside TRAIN, and
a pair held from before a training goes out in slot 1 or 2. A hand-made
copy of the mutant with a probe counted no differing cycle in any of the
twelve bench runs. With one marker request forced at slot 30 of group 0's
first training, ``+test=workload`` failed on the bench's existing check,
"group 0: marker with stamp ce left without its second". The transmit
unit test, which drives ``lock_train`` and ``lock_marker`` apart, fails
on the same copy with 3,451 errors ("marker pair broken by a status
flit"). No bench change was made, and the survivor stays listed.

Not run or not checked
======================

- Continuous integration was not run whole on a clean checkout of the
  final commit. Lint, the unit tests in both simulators, ``flow-ci``, the
  scan-shift and reset checks with their bad cases ran in the working tree
  on a123c9c, and the sign-off runs above cover the lock, design, bench,
  mutants and coverage checks that ``signoff-ci`` runs.
- The bench's twelve runs took 70 s in the sign-off, over the 40 s at
  which it warns that gate-level simulation and mutants slow down.
- The DRC of the new layouts rests on the one draw of each whole run.
