.. ----------------------------------------------------------------------------
.. 012-surviving-mutants.rst : bench runs against the surviving mutants
.. ----------------------------------------------------------------------------

==========================================
012 Bench runs against surviving mutants
==========================================

The sign-off's mutants check left four survivors at the extender and six
at the partition (``signoff run ... --only mutants``, own output folders,
on the bench as it stood before commit 8deaa0f). Each survivor was read against
the specification for the behaviour that it breaks at the ports, and the
bench gained a stimulus and a check for it (commits 8deaa0f to 8aadfec).
The mutant draw and the RTL were not changed.

Survivors and tests
===================

The table lists each survivor of the first runs and the run that now kills
it, or the reason it stays.

=============================================  ==============  =====================================================
Survivor                                       Run             Stimulus and check
=============================================  ==============  =====================================================
5: framer loads the first marker's stamp       ``exchange``    Echoes held back, so marker pairs are sent again;
into ``sent_time``                                             no lock or round trip before a real echo
108: any control flit counts as an echo        ``exchange``    Stray echoes and a pair on the extender's own stamps
7: receive reset synchronizer of lane          ``exchange``    Every receive reset in one cycle on one phase; every
group 1 never reset                                            lane group delivers its last word in the same cycle
97: loss armed without a timestamp             ``core_reset``  One-cycle core reset over trained receivers; STATUS,
                                                               ERR_FLAGS and framing counts read back clear
Partition 12: status synchronizer resets       ``core_reset``  Core reset released while every receive reset is
to 1 in bit 7                                                  held; no framing error or loss follows
Partition 90: ``retrain_toggle`` stuck at 1    ``exchange``    Both dies restart with a dead lane on every link;
                                                               STATUS shows every receiver untrained
Partition 98: ``frame_slot`` stuck at 0 in     ``exchange``    An echo, an answer and a restart meet in the framer;
the framer's next-marker term                                  the held pair leaves whole after the frame
Partition 2: offset bit 1 inverted after       none            Equivalent: the bit flips when the offset loads and
``hit_any`` in the word aligner                                on every hold cycle, and the candidate is compared
                                                               only after 31 hold cycles, an odd count
Partition 17 and 109: ``release_opened``       none            Alive: both shorten the peer-training window to the
inverted or stuck at 1                                         status flits plus one cycle. The lock controller
                                                               acts only on a rise of that level while a lane group
                                                               runs, and a neighbour that trains gives that rise
                                                               with either window. Telling them apart needs status
                                                               flits on both sides of the moment a lane group
                                                               starts running, which the specification does not
                                                               define as an expected case
=============================================  ==============  =====================================================

Scores
======

The scores below come from the sign-off's mutants check before and after
the new runs. The bars are 26 of 30 and 14 of 20.

==============  ==============  ==============  ==============  ==============
Level           All, before     Control,        All, after      Control,
                                before                          after
==============  ==============  ==============  ==============  ==============
Extender        28 of 30        18 of 20        30 of 30        20 of 20
Partition       27 of 30        17 of 20        28 of 30        19 of 20
==============  ==============  ==============  ==============  ==============

The sign-off report of the partition's final mutants run lists the three
that stay::

    note: survivor 2 (all): rtl/lane_group/d2d_rx_align_lane.sv:71: bit 1 of the value after 'if (hit_any) begin' inverted, ...
    note: survivor 17 (all): rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.open_seen inverted in 'open_sync ^ open_seen', ...
    note: survivor 109 (control): rtl/lane_group/d2d_rx_setup.sv:102: u_rx_path.u_setup.release_opened stuck at 1

The bench now has twelve runs, the most that the sign-off takes. Coverage
after the change is 98.7% of lines and 97.2% of branches at the extender,
99.7% and 98.7% at the partition. The four-state runs of ``make
bench-four-state`` used to be judged by the simulator's exit code, which is
0 on a failing run; they are now judged by their last line, and a bogus run
name is refused. Survivors 17 and 109 stay open, and so does the question
of what the lock controller should do with status flits that arrive around
a lane group's start.
