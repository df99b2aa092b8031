.. ----------------------------------------------------------------------------
.. 020-release-attempt.rst : a first release run of the 1.2 bench
.. ----------------------------------------------------------------------------

=====================================================
020 A first release run of the 1.2 bench
=====================================================

Release 1.2 needs ``make signoff`` and ``make signoff-1150`` from clean
checkouts of one commit. Both were started on clean checkouts of commit
f756d7c at 02:24, side by side. Neither gave a verdict, and release 1.2 is
not made in this run.

Memory
======

Each command runs its four whole sign-off runs two at a time, and two
commands side by side put up to eight on the 47 GB machine. The kernel
stopped processes for want of memory from 02:50 on::

    Out of memory: Killed process 12161 (openroad.bin) total-vm:3014704kB, anon-rss:2652676kB, ...
    /bin/bash: line 1:  6208 Killed    signoff run signoff/d2d_lane_group.toml --record > build/signoff-d2d_lane_group.log 2>&1

Five of the eight runs were killed, and both commands were stopped at
02:58. Release 1.1's two commands ran one after the other (runs 016 and
017), and the README now says that they must.

Gate-level bench
================

``make signoff`` alone was started again at 03:00 on a new clean checkout
of f756d7c. It rebuilt every layout, and the DEFs equal those of release
1.1 byte for byte:

========================  ================================
Layout                    MD5 of final.def
========================  ================================
``d2d_lane_group``        fbe2c30e9087f4f6d75c52eb9bbdc7e4
``d2d_lane_group_eco``    b640f0c8809fa55ec700ea4430616f99
``d2d_extender``          2d09dc0992e3c2390939b01c5aaadf8f
========================  ================================

Both partition runs then failed one check, gatesim, and passed every other
(26 and 27 checks; setup +108.0 ps at SS, hold +10.6 ps at FF, 37.2 mW, as
in release 1.1). The bench's retrain count was one too high in
``+test=exchange`` and ``+test=phy_reset`` on both netlists, from each of
the three random starts and not from all ones::

    fail synth/test=exchange: fails from seed1, seed2, seed3: BENCH FAIL 94 errors, after:
      ERROR 2670000 cycle 2831: group 0 retrained 1 times after the first bring-up, 0 expected

A netlist starts from random flop values, so the extender sends arbitrary
flits before its reset acts, and the neighbour model took them for words
and counted the first training as a retrain. The RTL bench starts from
zeros and never showed it. The neighbour model now counts only from the
first training flit after the first bring-up. The run was stopped at 03:25.
The gatesim check was then run alone (``--only bench,gatesim``, own output
folders) on that checkout's netlists with the corrected bench:

Both levels pass it, 24 of 24 items each: the twelve runs on the netlist
after synthesis and on the one after layout, each from three random starts
and from all ones.

On the same checkout and layouts, with the corrected bench (the content of
commit bdf7211), a whole sign-off run of the partition then gave SIGNOFF
PASS with 28 checks passed in 9 minutes: setup +108.0 ps at SS, hold
+10.6 ps at FF, 37.2 mW and 20,492 cells, as in release 1.1, and mutants
29 of 30 and 20 of 20. The checkout then held commit f756d7c with the
corrected bench file copied in, which is the content of bdf7211, since that
commit changes only that file. The run is outside the release procedure,
which needs a clean checkout of the commit.

A whole sign-off run of the extender on the same checkout was started
after the partition's and gave no verdict: the machine was shut down
during it, and its output was lost with the machine.

``make signoff`` and ``make signoff-1150`` of the corrected bench, each on
its own clean checkout and one after the other, are left to the next run.
