.. ----------------------------------------------------------------------------
.. 018-drc-further-draws.rst : further DRC draws on the release 1.1 layouts
.. ----------------------------------------------------------------------------

=====================================================
018 Further DRC draws on the release layouts
=====================================================

The sign-off's DRC runs the deck on a sample of a large die's 10 um
windows: 286 of the extender's 1,428 and 36 of the partition's 99 in
every whole run. ``--seed`` draws other windows. To see more of each
layout than one draw shows, the DRC group alone was run again with
further seeds on the GDS of run 017 (clean checkout of ceb979c, the
layouts of release 1.1), each run with its own ``--out``::

    signoff run signoff/d2d_extender.toml --only drc --seed S -j 3 --out build/drc_seed_S
    signoff run signoff/d2d_lane_group.toml --only drc --seed S -j 2 --out build/drc_d2d_lane_group_seed_S
    signoff run signoff/d2d_lane_group_eco.toml --only drc --seed S -j 2 --out build/drc_d2d_lane_group_eco_seed_S

Each ends SIGNOFF PARTIAL, as a run with ``--only`` must; the drc group's
own result is the figure here.

Results
=======

All twenty runs passed the drc group (3 of 3 items each, 0 violations).
The extender's draws ran four side by side, seeds 1 to 4 from 19:57 and 5
to 8 from 21:21, and the partition's one after another from 19:58:

=========================  =======  ===========  ==============  =============
Layout                     Seeds    Windows a    Stock markers   Time a draw
                                    draw         (not judged)
=========================  =======  ===========  ==============  =============
``d2d_extender``           1 to 8   286 of       106,761 to      73 to 76 min
                                    1,428        111,569         (-j 3, four
                                                                 side by side)
``d2d_lane_group``         1 to 6   36 of 99     13,675 to       9 to 12 min
                                                 14,294          (-j 2)
``d2d_lane_group_eco``     1 to 6   36 of 99     13,725 to       9 to 13 min
                                                 14,328          (-j 2)
=========================  =======  ===========  ==============  =============

With run 017's own draw, the extender has been drawn nine times and each
partition revision seven times on these layouts.

Every draw passed: 0 violations in the rules that the sign-off judges, and
the GDS equal to the database in wires, vias, pins and cells. The stock
markers (rules that the kit's own blocks break too) are counted and not
judged, as in the whole runs.

What this does and does not show
================================

The sign-off names how many windows a draw takes, not where they lie, so
how many distinct windows the draws cover together was not counted. An
attempt to locate each window from the extent of its GDS was dropped: a
window that holds little but a partition's or a macro's edge gives no
extent that marks it. If the draws were independent and uniform, nine
draws of a fifth of the extender would leave about 13% (190) of its
windows unseen, and seven draws of 36 of the partition's 99 windows
about 4% (4); that is an expectation, not a count.

The extender's windows hold the partitions' layout in place, so they see
the base partition inside the top as well. The ECO partition was drawn at
its own level; the extender with the ECO partition was not drawn again,
since its top layout is the base extender's, byte for byte.

DRC therefore stays sampled. Nine draws of the extender and seven of each
partition revision have passed on these layouts.
