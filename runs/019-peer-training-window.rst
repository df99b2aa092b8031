.. ----------------------------------------------------------------------------
.. 019-peer-training-window.rst : status flits around the release opening
.. ----------------------------------------------------------------------------

=====================================================
019 Status flits around the release opening
=====================================================

Release 1.1 left two partition mutants alive at ``d2d_rx_setup.sv`` line
102: 17 inverts ``open_seen`` in ``open_sync ^ open_seen`` and 109 holds
``release_opened`` at 1. Both stop the peer-training window in every cycle
without a status flit, so the level lasts one cycle beyond each flit
instead of 8. Run 012 kept them on the ground that the specification did not
define status flits around a lane group's start, while section 7.4 said that
the window's stop at the opening prevents an endless retrain. This run
settles the behaviour in the specification, tests it and reads the mutants
again. The RTL and the layouts are unchanged.

Specification
=============

Section 7.4's reason did not hold. The controller retrains in RUN on a rise
of ``lock_peer_training``, not on its level, and the last status flits of a
common training arrive long before the opening. A probe bound into the
bench (``make check-open-window``) found the window run out at every one
of the openings with the peer trained flag at 1, 25 receive cycles at the
least after the last status flit. Section 7.4 now gives the stop's real
effect: status flits still arriving after the opening raise the level
again, which retrains a lane group that is in RUN at the start count. With
a neighbour of this design it changes nothing.

Section 7.5 gives the window's cycles, the opening's crossing, in which
the cycle R of its arrival is R0 or R0 + 1, which placements are fixed and
which free, the controller's precedence and a table of every sequence around the opening, with what
``lock_peer_trained``, ``lock_peer_training`` and the controller do. The
change was reviewed with only the requirements beside it, and its nineteen
findings are in the design review, section 6. Three stay open as
weaknesses of the frozen RTL:

- In the cycle in which the epoch reaches ``START_COUNT`` a lane group in
  LOCKED moves to RUN whatever the trained flag does, so a new training of
  the neighbour whose fall is sampled in that cycle, or whose rise is
  sampled before it, can leave the lane group running while the neighbour
  stops in ERROR.
- A neighbour that retrains just before the start count leaves the lane
  group open for a few cycles, then in TRAIN without a lock error.
- The training sequence keeps its slot count across a retrain, so the
  first status flit of a training can carry a stale flag 1.

The bench found the third: its check of the flag, written to the first
wording of section 7.4 (flag 0 from the first status flit), failed on the
RTL on three lane groups in ``+test=phy_reset``::

    ERROR 3888000 cycle 4122: group 1: first status flit after the extender's retrain 1 carries the trained flag 1

The framer decides the first training flit in the cycle in which the
retrain is taken, before the receiver's trained flag has been cleared.
The specification now states it, and the check expects the flag 0 from the
second status flit on.

Bench cases
===========

The cases were written from the specification, and the retrain count is
read on the link: the neighbour model counts each time the extender's lane
group starts the training sequence again after marker pairs or words. The
bench has no view of the peer-training level, which has no register at the
top. The table lists the cases and what was seen.

=====================================  ===========  ======================================================
Case (section 7.5 row)                 Run, group   Seen
=====================================  ===========  ======================================================
New training after the opening         exchange, 1  One retrain, back to RUN, none after
New training across the opening,       exchange, 6  First flag-0 flit about 5 to 8 receive cycles
neighbour in MARKER                                 before R, one retrain from LOCKED, ``tile_tx``
                                                    never opened
New training across the opening,       exchange, 7  Same placement. RUN and ``tile_tx`` open 7 cycles,
neighbour in LOCKED                                 then one retrain on the rise, back to RUN
Flag 1, training shape (gaps 1 and     exchange, 3  Flits from LOCKED 257 cycles into RUN, no retrain
4), rise sampled in LOCKED
Flag 1, one every 8 cycles             exchange, 4  256 cycles into RUN, no retrain
Flag 1, one every 12 cycles            exchange, 5  11 cycles of RUN, then one retrain, back to RUN
Flag 0, one every 12 cycles, in        exchange, 0  One retrain in LOCKED, ``tile_tx`` never opened
LOCKED
New training 3 cycles before the       exchange, 2  Opened at the start count, ran 16 cycles, one
start count                                         retrain, then TRAIN with no lock error, neighbour in
                                                    ERROR
End of a common training               every run    No retrain at any return to RUN
Receive reset in MARKER, either        phy_reset,   W up to 34 each way: one retrain of each side, both
side first (the bring-up model's       0 to 7       running within 389 cycles. W 73 to 115: up to three
case)                                               of each side, both running within 1,281 cycles
Trained flag after every retrain       every run    No status flit after the first carries a 1 before
                                                    the receiver can have trained
=====================================  ===========  ======================================================

The two rows of flag-1 flits just before R need a flit within a cycle or
two of R, which the ports do not show, and they are not tested. Each new
check was seen to fail once on a temporary fault in the bench (a count off
by one, a gap of 12 where 8 was planned, a case placed 3 cycles early, a
flag expected the other way), and the fault was then removed. The twelve
runs take 22.9 s together where they took 16.1 s.

Bring-up model
==============

The bring-up model now holds the peer-training level, the opening as its
own step and the rule that RUN retrains on a rise. It covers a new
training that straddles the opening (64,548 hits) and checks that both
dies can still reach RUN from every state. Two timing facts enter as
rules, since the model has no cycles: the window of a common training has
run out when a die enters LOCKED or RUN, and every training starts with
the flag 0. Without the first, liveness fails on a level that never runs
out. The model also reaches the exchange after a receive reset in MARKER
in which one die retrains twice and the retrains go round both dies; with
no time it cannot bound the rounds, and ``+test=phy_reset`` measures them
(above). It has 4,769,694 states and takes 65 s on four threads.

ECO revision
============

The ECO revision's patch (``eco/double_bit_drop.patch``) changes the RTL
and the bench. It was brought onto the new bench by a three-way merge. Its
RTL hunks are unchanged, and its bench hunks moved by their new offsets,
with the receive-reset drop test now after the new cases of
``+test=phy_reset``. ``make eco-bench`` passes all twelve runs on the
patched sources (commit f756d7c).

Mutants and coverage
====================

The sign-off's mutants and coverage checks were run on the sources alone
(``--only``, own output folders), before and after the new cases. The draw
is the same, since the RTL did not change. The bars are 26 of 30 (85%) and
14 of 20 (70%).

==============  ==========================  ==========================
Level           Before (run 012, release    After (commit f756d7c)
                1.1): all, control          all, control
==============  ==========================  ==========================
Partition       28 of 30, 19 of 20          29 of 30, 20 of 20
Extender        30 of 30, 20 of 20          30 of 30, 20 of 20
==============  ==========================  ==========================

Both partition survivors of release 1.1 are now caught in
``+test=exchange``, by the flag-1 status flits that run from LOCKED into
RUN (groups 3 and 4). With the window stopped in every cycle without a
status flit, the level falls in the gaps of 4 and 8 cycles, rises again in
RUN, and the lane group retrains at once::

    note: survivor 2 (all): rtl/lane_group/d2d_rx_align_lane.sv:71: bit 1 of the value after 'if (hit_any) begin' inverted, ...
    17,all,caught,test=exchange,"rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.open_seen inverted in 'open_sync ^ open_seen', ..."
    109,control,caught,test=exchange,rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.release_opened stuck at 1
    ERROR 6812000 cycle 7224: group 3: status flits stopped 0 cycles into RUN, 200 planned
    ERROR 7053000 cycle 7479: group 3 retrained 4 times once running again, 3 expected

The one survivor left, 2, is equivalent, as run 012 shows. The scores
are 96.7% and 100% at the partition and 100% and 100% at the extender,
against bars of 85% and 70%. Coverage rose at both levels, since the long
links of ``+test=phy_reset`` reach the receiver's new search after a failed
verification:

==============  ==========================  ==========================
Level           Release 1.1: lines,         Commit f756d7c: lines,
                branches                    branches
==============  ==========================  ==========================
Partition       99.7%, 98.7%                100% (657 of 657), 99.1%
                                            (225 of 227)
Extender        98.7%, 97.2%                99.3% (1,087 of 1,095),
                                            98.0% (390 of 398)
==============  ==========================  ==========================

Not done
========

The rows of section 7.5 with flag-1 status flits just before R are not
tested. The fall of the trained flag in the start-count cycle (review
finding P3) is not tested, since the bench cannot place it in that one
cycle. ``make bench-four-state`` passes all twelve runs in the four-state
simulator as well (55 s).
