===================================
Kelso-D2D extender specification
===================================

1. Design
=========

The Kelso-D2D extender carries exchange words between this compute die and one
neighbouring die with a latency that is the same on every lane group and after
every power-up. The compiler schedules every exchange transfer to a known
cycle, so a word sent at schedule count s must reach the neighbour's tile
array at s plus a configured constant.

The extender is one lane-group partition, hardened once and placed eight times
along the PHY, and a top level that holds the shared logic. Each lane group
carries four 32-bit exchange columns in each direction, which is 128 payload
bits per core cycle per direction. At 1.06 GHz the extender carries 1.09 Tb/s
each way.

On transmit, each column word and its valid are encoded as a SEC-DED (40,33)
codeword. The four codewords of a cycle form a flit, which is spread over 20
PHY lanes of 8 bits and sent through a programmable pre-skew on each lane. On
receive, the lanes are aligned and deskewed on the PHY's forwarded clock, each
flit is given its send timestamp, and the flit is written to an elastic buffer
of three SRAMs. A flit is read on the core clock when its timestamp plus the
common release offset L equals the schedule counter. It is then corrected and
delivered. The schedule counters of all dies in the package follow the spine
sync, so the delivery time of every word is fixed by L alone.

The register interface, the port list and the packet formats are given in the
Kelso-D2D extender interface.

2. Levels, clocks and modes
===========================

The module and instance names below are used by the locked sign-off limits
and must not change.

=========  ==================  ===============================  =============  ========================  ==========
Level      Module              Instances                        Cells          Macros                    Layers
=========  ==================  ===============================  =============  ========================  ==========
Partition  ``d2d_lane_group``  ``u_lane_group_0`` to ``_7``     20,492 each    3 ``fakeregfile_64x64``   M1 to M6
Top        ``d2d_extender``    1                                11,649 own     8 partitions              M1 to M7
=========  ==================  ===============================  =============  ========================  ==========

The cell figures are measured synthesis counts. The partition's is that of
the netlist signed off in run 003, at D = 12, and the top's is that of run
001, with the partitions as black boxes. They replace the planned 24,000 and
12,000. The locked cell ceilings of the sign-off limits are unchanged.

The partition has one size parameter, ``DESKEW_DEPTH`` (D), which is the depth
of each lane's pre-skew and deskew pipeline. It may be set from 6 to 12 and
was chosen at the first synthesis, which gave the counts below.

=====  ============  ===========================================
D      Cells         Note
=====  ============  ===========================================
8      16,735        Planned depth
12     20,482        Largest legal depth, chosen
=====  ============  ===========================================

Each step of D adds about 380 cells on the receive side and a pre-skew stage
per lane on the transmit side. Even the largest depth stays below the planned
24,000 cells, and 12 comes nearest it, so D = 12 is the default of
``d2d_lane_group`` and every figure below is given at D = 12. The top never
overrides it.

The clocks are listed below with their periods at both speed grades. The
SDC clock names equal the port names.

===========  ===============  ====================================  ==============  ==============  ========
Clock        Partition port   Top ports                             func, 1.06 GHz  func, 1.15 GHz  shift
===========  ===============  ====================================  ==============  ==============  ========
Core         ``core_clk``     ``core_clk``                          0.943 ns        0.869 ns        10 ns
PHY receive  ``phy_rx_clk``   ``phy_rx_clk_0`` to ``phy_rx_clk_7``  0.943 ns        0.869 ns        10 ns
===========  ===============  ====================================  ==============  ==============  ========

Each PHY receive clock is mesochronous to the core clock. It has the same
frequency and an unknown, slowly drifting phase, and the eight receive clocks
are unrelated to each other. Every crossing is therefore timed with
``set_max_delay -ignore_clock_latency`` of at most one core period and
``set_false_path -hold``, and no clock groups are used. Every crossing passes
through the two-flop synchronizer wrapper ``d2d_sync`` or through the
qualified capture described in section 6.3.

Each clock domain has its own active-low reset. The resets are described in
section 12.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1, every clock port carries the 100 MHz tester clock and the reset
synchronizer outputs are held released. Full scan is used, with chains that
stay in one clock domain (section 17).

2.1 Speed grades
----------------

The extender is signed off at two speed grades, 1,060 MHz (0.943 ns) and
1,150 MHz (0.869 ns). The grades differ only in the ``func`` period of the
core and PHY receive clocks and in the bounds of one period, which are the
crossing and reset ``set_max_delay`` values. Uncertainty, derates, port
budgets in ns, IR shares, layers, outline and cell ceilings are the same.
One layout of each level and revision is signed off at both grades, since a
layout that closes at 0.869 ns with the same budgets in ns closes at
0.943 ns too.

The constraints of each level and mode have one source under
``constraints/modes``. Each grade has an entry file per level and mode that
sets ``core_period`` and reads that source, so the grades cannot drift
apart. The top is laid out at the 1,150 MHz constraints. The partition is
laid out at the 1,060 MHz constraints and meets 1,150 MHz as built (section
18.4). Laying it out again at the faster grade would change the synthesized
netlist whose gate names the ECO's change list uses (section 11.1).

3. Transmit path
================

The transmit path runs on the core clock. Its stages are listed below with
their latency in core cycles.

=====  ==============================================================  ==========
Stage  Function                                                        Cycles
=====  ==============================================================  ==========
T1     ``tile_tx`` port registers (132 bits)                           1
T2     Four SEC-DED encoders, framer and lane map, then a register     1
T3     Pre-skew per lane, ``PRESKEW[l]`` cycles                        0 to D-1
T4     ``phy_tx`` port registers (160 bits)                            1
=====  ==============================================================  ==========

A word presented on ``tile_tx`` in cycle c is sampled at the end of that
cycle and appears on lane l of ``phy_tx`` in cycle c + 3 + ``PRESKEW[l]``. A
pre-skew setting of D or more is taken as D-1, so the largest latency is D + 2
cycles, 14 at D = 12. This is within the specification's limit of D + 4,
which is 16 at D = 12 and 12 at D = 8. Each pre-skew stage is a shift register
of D-1 stages and a multiplexer.

The transmitter forces a column's data to 0 whenever its valid is 0. While
``lock_tx_open`` is 0, every valid word at T1 is dropped, its column is sent
as idle, and ``err_dropped`` gives the number of words dropped in that cycle
(0 to 4). A word that loses its slot to a marker or an echo while
``lock_tx_open`` is 1 is dropped and counted in the same way.

The timestamp of a flit is the value of the local schedule counter S in the
cycle in which the flit is in T2. A word sampled at the end of the cycle with
S = s therefore has timestamp s + 1.

4. Codeword, lane map and flits
===============================

4.1 Codeword
------------

Each column is protected by a SEC-DED (40,33) code. The information word is
i[32:0] = {valid, data[31:0]}, so i[32] is the valid. Codeword positions 1, 2,
4, 8, 16 and 32 are Hamming check bits. The 33 information bits fill the other
positions from 3 to 39 in ascending order, so i[0] is at position 3, i[1] at 5
and i[32] at 39. The check bit at position 2^k is the XOR of every information
position whose index has bit k set. Position 0 is the XOR of positions 1 to 39
(overall parity). The all-zero codeword is valid and encodes an idle column.

The decoder computes the syndrome s, the XOR of the indices of all set bits
in positions 1 to 39, and the parity p, the XOR of all 40 bits. Its outcomes
are listed below.

=========================  ==========================================
Syndrome and parity        Outcome
=========================  ==========================================
s = 0, p = 0               Clean
p = 1, s <= 39             Single error at position s, corrected
p = 0, s != 0              Double error, uncorrectable
p = 1, s > 39              Uncorrectable
=========================  ==========================================

A single error with s = 0 is an error in position 0 itself. Both
uncorrectable outcomes are treated as a double error in section 11.

4.2 Lane map
------------

A flit is four codewords, cw[0] to cw[3], one per column. Lane l (0 to 19)
carries bit b (0 to 7) of its byte as follows, and bit 0 is sent first.

``phy_tx_data[8l + b] = cw[b / 2][2l + (b mod 2)]``

Each lane therefore carries two adjacent bits of every codeword. A failed lane
flips at most two bits in each codeword, which SEC-DED corrects or detects.
``phy_rx_data`` uses the same layout.

4.3 Flit kinds
--------------

The link carries the four flit kinds below, and the frame flit of the training
sequence. The receiver tells them apart by the decoded codeword of column 0
(cw0) and by the valids. In every kind but data and the frame, all four valids
are 0 and cw1 to cw3 are zero.

=========  =======================  ====================================================
Kind       cw0 data[31:28]          Other fields
=========  =======================  ====================================================
Data       any, 0 when idle         At least one valid set, or every valid clear (idle)
Training   4'h1                     data[27] = sending receiver trained, rest 0
Marker     4'h2                     data[27] = lock state, data[26] = request, data[7:0] = timestamp
Echo       4'h3                     data[7:0] = timestamp of the answered second marker
Frame      4'hF, valid 1            Every lane byte is 8'hFF
=========  =======================  ====================================================

The frame is a clean codeword in every column, so it is bit for bit a data
flit with four valid words 0xFFFFFFFF, and the receive path cannot tell the
two apart. A receiver that is running therefore must not release a frame.
Every training sequence starts with status flits (section 4.4), which make
a running neighbour close its release long before the frame is due.

A marker is always sent as a pair on two consecutive cycles, with timestamps t
and t + 1. The lock state is that of the sending lane group's controller
(section 10.1). The request bit asks the neighbour to send its own marker
pair in answer (section 10.3). An echo answers one marker pair and carries the
timestamp t + 1 of its second marker. An echo is never echoed and never loads
a counter.

4.4 Training sequence
---------------------

While ``lock_train`` is 1, the framer sends a sequence that repeats every 32
core cycles. The position is a 5-bit counter in the framer, which restarts at
1 in the first cycle of ``lock_train``, so a sequence starts with status
flits and its frame follows the first of them by 31 cycles.

=========  ==============================
Position   Flit
=========  ==============================
0          Frame (every lane byte 8'hFF)
1 to 29    Training status
30, 31     Idle (all zero)
=========  ==============================

The two idle flits give every lane the byte 8'h00 ahead of the frame, which
the word aligner needs. An echo or a marker pair may take the place of status
flits. It never replaces the frame or the two idle flits before it, and it
waits when it falls due on one of those positions. A marker pair does not
start at position 29, so that its second marker never falls on an idle flit.

4.5 Framer priority
-------------------

Outside training, the framer sends an echo first, then a marker pair, then
data or idle. A marker pair, once started, is sent on two consecutive cycles
and is never split. The framer answers every correct marker pair that it
receives with one echo by itself. An echo request that arrives before the
pending echo is sent replaces it, so the echo carries the latest timestamp.
Marker requests that arrive while a pair is pending merge into that pair.

The cycles of the control flits are listed below for a pre-skew of 0. A
pre-skew of P on lane l adds P cycles on that lane.

==============================================  ============================================
Event in cycle m                                Flits on ``phy_tx``
==============================================  ============================================
``lock_marker`` pulse at the partition port     Markers in m + 4 and m + 5, stamped with S in
                                                m + 2 and m + 3
Correct marker pair reaches the core domain     Echo in m + 3
==============================================  ============================================

5. Receive path
===============

The receive path starts on the PHY receive clock and ends on the core clock.
Its stages are listed below.

=====  ==============================================================  ===========  ==========
Stage  Function                                                        Clock        Cycles
=====  ==============================================================  ===========  ==========
R1     ``phy_rx`` port registers                                       PHY receive  1
R2     Word alignment per lane, bit offset 0 to 7                      PHY receive  1
R3     Deskew per lane, 1 + d_l cycles with d_l from 0 to D-1          PHY receive  1 (latest)
R4     Decode of cw0, receive timestamp, SRAM write registers          PHY receive  1
R5     SRAM write                                                      PHY receive  1
R6     Write timestamp crossing (Gray code, two-flop synchronizer)     core         2 to 3
R7     Release compare, which drives ``ren_in``                        core         1
R8     SRAM read into the SRAM output registers                        core         1
R9     SEC-DED syndrome and error flags, registered                    core         1
R10    Correction, ``tile_rx`` port registers                          core         1
=====  ==============================================================  ===========  ==========

Counted from the latest lane of a flit at the PHY port, and without the
release hold, the receive latency is 11 to 12 cycles, or 13 when a
synchronizer resolves late. The testbench measured 12. The deskew adds no
cycle to the latest lane, so the bound holds at every D and lies within the
specification's limit of 16 cycles. The release compare is exactly one cycle,
from registers to the SRAM's ``ren_in`` pin.

The flit with timestamp t is on the ``tile_rx`` ports during the cycle in
which S = t + L + 4. A word presented on ``tile_tx`` in the cycle with S = s
therefore appears on the neighbour's ``tile_rx`` in the cycle with
S = s + L + 5. This port-to-port latency, L + 5 cycles, is what the compiler schedules
against. In a cycle in which no flit is delivered, ``tile_rx_data`` is 0,
except during a core reset, when it is free. A
delivered control flit shows its decoded fields with all four valids 0.

6. Word alignment and deskew training
=====================================

The receiver trains on the frame flits of the training sequence. Training
runs while the synchronized lane-group enable is 1 and the receiver is not
trained.

6.1 Word alignment
------------------

For each lane, R2 forms the 16-bit window w = {cur, prev}, where prev is the
previous cycle's R1 byte in w[7:0]. The aligned byte is w[k +: 8] for the
lane's offset k (0 to 7). In training, each candidate c_k(n) = w[k +: 8] is
watched, and offset k hits in cycle n when c_k(n) = 8'hFF and c_k(n-1) =
8'h00. The lane's offset is found when the same k hits on two frames exactly
32 cycles apart.

6.2 Deskew
----------

When every lane has its offset, the first frame hit at the R2 output on any
lane opens a window of D cycles. Each lane records the index a_l in that
window at which its frame arrives, and its deskew becomes d_l = max(a) - a_l.
A lane that misses the window restarts the search at the next frame. The next
frame must then reach the R3 output on every lane in the same cycle, and the
receiver is trained. If the verification fails, or no frame arrives within
64 cycles, the whole search restarts from the word alignment.

6.3 Overrides and settings
--------------------------

When ``CTRL.align_override`` is 1, the offsets are taken from the ALIGN
registers. When ``CTRL.deskew_override`` is 1, the deskew values are taken
from the DESKEW registers. With both overrides set, the receiver is trained
D + 6 receive cycles after the synchronized enable rises, once the deskew
pipeline has refilled with the new settings.

The settings and the lane-group enable are core-domain registers. The
receive domain reads a copy of the enable and the settings, which the core
loads in every cycle in which the copy's enable is 0 and has been 0 for the
eight cycles before. The copy's enable follows ``CTRL.enable`` and rises with
the load that takes the settings, so the copied settings cannot change while
it is 1, nor in the eight cycles after it falls. The copy's enable crosses
into the receive domain through a two-flop synchronizer, and the receive
domain runs while the synchronized enable is 1. It reads the copied
overrides, ALIGN and DESKEW directly, with no register of its own, and they
are stable whenever it runs: it starts after the copy was loaded and stops
within four receive cycles of the copy's enable falling, before the copy may
load again. This holds whether a write of the enable or the end of a receive
reset starts the domain, so the settings need no synchronizer. While the
synchronized enable is 0, the receive domain is held as in reset (not
trained, timestamp invalid, no SRAM writes). Settings written while the lane
group is enabled take effect only after ``CTRL.enable`` is cleared and set
again, also across a receive reset. A core reset clears the copy's enable as
a write of ``CTRL.enable`` does, so the copy first loads eight cycles after a
core reset ends. An enable set within eight cycles of its clear, or of the end
of a core reset, reaches the copy up to eight cycles late.

7. Markers, echoes and the receive timestamp
============================================

7.1 Receive timestamp
---------------------

R4 holds an 8-bit receive timestamp counter, which advances by one every
receive cycle. Its value is written with each flit as the flit's timestamp. It
is valid (``ts_valid``) only after a correct marker pair has loaded it.

7.2 Marker pair rule
--------------------

R4 decodes cw0 of every flit. A correct marker pair is two marker flits on
consecutive receive cycles, both clean or corrected, whose timestamps are t
and t + 1. On such a pair the counter loads so that the second marker's entry
gets t + 1, and ``ts_valid`` becomes 1. Any other marker sequence loads
nothing and is a framing error. This covers a second marker that is missing or
late, a marker whose cw0 is uncorrectable, and timestamps that are not
consecutive. A second marker that is missing, uncorrectable or not
consecutive gives one framing error, and a late second marker gives two. A
flit whose cw0 is uncorrectable is never taken as a marker, echo or status
flit, so a pair whose markers are both uncorrectable is not recognized as
markers and counts no framing error. A single flipped timestamp bit is
corrected by the code, so a lane group never runs one cycle off with every
check passing. A neighbour of this design never sends marker pairs less than
32 cycles apart, and what such pairs give is free.

Each correct pair pulses ``lock_marker_pair`` and asks the framer for one echo
with timestamp t + 1. With the pulse, ``lock_peer_locked`` and
``lock_peer_request`` show the pair's lock state and request bit. Both hold
until the next correct pair and are cleared by ``lock_retrain``.

7.3 Receive latency W
---------------------

A lane group measures its own receive latency W from the second marker of a
correct pair. W = s - t_m, where t_m is the second marker's timestamp and s is
the schedule count in the first core cycle, after the pair, in which the
synchronized write timestamp equals t_m. W is reported with
``lock_marker_seen``. Because the schedule counters of both dies agree, W is
the true latency of that direction, and it is found without the round trip.
Because W is taken at the first cycle in which ``wts`` shows the marker's
entry, L - W is the occupancy of the buffer seen at lock.

7.4 Echo and status flits
-------------------------

An arriving echo counts only when its timestamp equals that of the latest
second marker sent by the lane group's own framer. Only such an echo pulses
``lock_echo_seen`` and sets the round trip, the schedule count at its arrival
minus its timestamp, in ``LATENCY``. The round trip is a link check only. An
echo of an earlier pair can still be on the link after a retrain, and it is
ignored.

The peer trained flag holds the trained flag of the latest training status
flit. Every correct marker pair sets it, because the neighbour sends markers
only after its own receiver has trained, and ``lock_retrain`` clears it. It
is reported as ``lock_peer_trained``. A status flit with the flag 0 therefore
takes it back, which tells the controller that the neighbour has started to
train again. The flag that a lane group sends is its own receiver's trained
state as the core sees it, and this reads 0 from the cycle after
``lock_retrain`` is taken until the receiver has trained again. The training
sequence keeps its slot count across a retrain, so its first flit can be a
status flit, decided in the cycle in which the retrain is taken. That one
flit still carries the flag 1. Every later status flit carries 0 until the
receiver has trained again, so every training has status flits with the flag
0 within its first five cycles. A receiver
trains only on frames of the training sequence (section 6.1), which come
with these status flits, so a marker pair that was sent before the
neighbour's training and arrives after ``lock_retrain`` cannot take a lane
group out of TRAIN. The neighbour's first status flit clears the flag again
before its receiver can train.

Each status flit also restarts an activity window of 8 receive cycles, and
``lock_peer_training`` is 1 while the window runs. The short window lets the
level fall soon after the neighbour stops training. ``lock_retrain`` does not
stop it. The window does stop when the opening of the release reaches the
receive domain, unless a status flit arrives in that same cycle, so that
status flits still arriving after the opening raise the level again. At the
start count the lane group is in RUN by then, and the controller retrains on
this rise. After a retrain the release opens on entry to LOCKED, before RUN,
and the stop has no effect on the controller. With a neighbour of this
design the stop changes nothing. The last status flits of a common training
arrive long before the opening, and the first flits of a new training retrain
the lane group through their flag 0. Section 7.5 gives the cycles and every
case.

7.5 Status flits around the release opening
-------------------------------------------

Cycles in this section are receive cycles of the lane group, counted at R4,
the decode stage of section 5, unless they are called core cycles. A status
flit in cycle s restarts the window at 8, and the receive-side level is then
1 in cycles s + 2 to s + 9, or longer while further flits restart the window.
Two consecutive flits at s and s + g keep the level at 1 when g <= 8. When
g >= 9, the level is 0 in cycles s + 10 to s + g + 1, a low of g - 8 cycles.
The peer trained flag takes the flit's flag one cycle earlier, in s + 1.

Only a rise of ``lock_rx_open`` at the partition pin opens the release. The
port register takes it at the next core edge, and an open toggle flips at the
edge after. The toggle reaches the receive domain through a two-flop
synchronizer in 2 or 3 receive cycles, so the cycle R in which it arrives is
R0 or R0 + 1, where R0 is the earliest. A close does nothing to the window,
and every rise gives one R, even a rise that lasts one core cycle. If no
status flit is in cycle R, the window stops at the end of R. The level is
then 0 from R + 2 until s' + 1, where s' is the first status flit after R, a
low of s' - R cycles. A status flit in cycle R restarts the window as usual,
and the level does not fall.

Both levels reach their pins through one two-flop synchronizer into the core
and two registers, 4 or 5 core cycles after they change. A low of one
receive cycle may or may not reach the pin. A low of two or more receive
cycles always does, for at least one core cycle. After a status flit with
the flag 0, ``lock_peer_training`` rises at the pin 0, 1 or 2 core cycles
after ``lock_peer_trained`` falls, and never before. The controller takes
the pins through the relay stages of section 10.1 and compares each level
with its value in the cycle before, in every state. A rise is a 0 followed
by a 1, and a fall the reverse.

The controller acts on the levels as follows (section 10.4). In MARKER and
LOCKED it retrains when ``lock_peer_trained`` falls. In RUN it retrains when
``lock_peer_training`` rises or ``lock_peer_trained`` falls. In IDLE, TRAIN
and ERROR it takes no action on either. A retrain takes precedence over a
move to LOCKED or RUN in the same cycle, the cycle in which the epoch
reaches ``START_COUNT`` included (section 11.2).

Fixed and free cycles are as follows.

- Fixed: the window of 8 cycles, the low of g - 8 cycles between flits 9 or
  more cycles apart, the stop at R, and the low of s' - R cycles after it.
- Fixed: the level holds across the opening when flits arrive in both R0
  and R0 + 1. It dips for at least two cycles, and the controller sees a
  rise, when no flit arrives in R0 to R0 + 2 and a later one does.
- Free: any other placement of the first flits in R0 to R0 + 2, because R
  is R0 or R0 + 1 and a low of one receive cycle may be lost.
- Free: the cycle in which each level reaches the pin, within one core
  cycle, and so whether a rise that reaches the controller near a change of
  state is sampled before or after it.

The table below lists the sequences that a neighbour of this design sends
around the opening, and then those that it never sends, with what the lane
group does with each. A common training is one that both lane groups ran
before this opening. A new training is one that the neighbour starts from
MARKER, LOCKED or RUN, and it begins with the flag 0 (section 7.4).

=======================================  ==================================================================  ======
Status flits around R                    What follows                                                        Cycles
=======================================  ==================================================================  ======
End of a common training, before R,      Sent at the end of every bring-up and retrain. The neighbour sends  Fixed
flag 1                                   its marker pair after its last status flit, and the lane group
                                         opens only after it has measured W from that pair. The window has
                                         run out by R. ``lock_peer_trained`` stays 1 and the level rose
                                         long before RUN, so the outcome does not depend on the margin,
                                         which ``make check-open-window`` measures in every bench run.
                                         No retrain
New training, first flit before, across  Sent when the neighbour retrains. The first flag 0 drops            Fixed
or after R, lane group in MARKER,        ``lock_peer_trained`` and the level rises 0 to 2 core cycles
LOCKED or RUN                            later, or earlier when a first status flit still carries the
                                         flag 1. Exactly one retrain: by the fall in MARKER or LOCKED, else
                                         by the rise in RUN. A low after R and the rise after it reach a
                                         controller that is already in TRAIN
New training that reaches the            Sent when the neighbour retrains in the last cycles before the      Fixed
controller after the start count         start count. The neighbour goes on at the start count (section
                                         11.2). The lane group moves to RUN, opens, and retrains once at
                                         the first of the fall and the rise. Both return to RUN. Words sent
                                         before the retrain reach a closed receiver
New training whose fall reaches the      The lane group retrains once at the fall, in LOCKED, in the         Free
controller in the start-count cycle,     start-count cycle or in RUN (section 11.2), and both return to
or whose rise reaches it before that     RUN. A first status flit with a stale flag 1 (section 7.4) puts up
cycle and its fall in it or after it     to 4 receive cycles between the rise and the fall
Flag 1 at most 8 apart, first flit       Not sent. ``lock_peer_trained`` stays 1. If the rise is sampled     Fixed
before R                                 in RUN, one retrain. If it was sampled before RUN, which at the
                                         start count needs the first flit well before R, the dip after R
                                         decides. A flit in R0 and R0 + 1, no retrain. No flit in R0 to
                                         R0 + 2 and a later one, one retrain if the lane group is then in
                                         RUN, none in LOCKED. Other placements are free
Flag 1 within 7 cycles before R, none    Not sent. The level is 0 from R + 2 instead of from s + 10. One     Fixed
after                                    retrain if its rise was sampled in RUN, else none
Flag 1 at most 8 apart, after R, rise    Not sent. After a retrain, when the release opened on entry to      Fixed
sampled in LOCKED, running on into RUN   LOCKED. The level stays 1 into RUN, so there is no rise in RUN and
                                         no retrain while the flits go on. The lane group runs while the
                                         neighbour sends status flits. When they stop, the level falls
Gaps of 9 or more, after R               Not sent within one training. The level falls between flits. In     Fixed
                                         LOCKED, a flag 0 retrains through the fall and a flag 1 is
                                         ignored. In RUN, one retrain at the first rise sampled there, and
                                         again each time the lane group reaches RUN while the flits go on.
                                         With gaps of 10 or more the rise is certain, with gaps of 9 it is
                                         free
=======================================  ==================================================================  ======

No training of a neighbour of this design retrains a lane group more than
once. A retrain puts the lane group in TRAIN, which ignores both levels. It
leaves TRAIN only with both trained flags, which needs the neighbour's
training (section 7.4), and reaches LOCKED only with the neighbour's marker
pair, which follows the neighbour's last status flit, and an echo. A further
retrain therefore needs a further training of the neighbour. Sequences that
such a neighbour never sends can retrain a lane group each time it reaches
RUN, as the last row shows.

A further training of the neighbour can follow from the lane group's own
retrain, so one fault can send retrains round both dies more than once. A
lane group still in TRAIN, or only just out of it, takes a marker pair that
its neighbour sent before a receive reset as the neighbour's trained flag,
leaves TRAIN and retrains on the neighbour's new training. If the
neighbour's receiver has meanwhile trained on the training flits still on
the link, the neighbour has left TRAIN too, and the lane group's new
training retrains it again. Each round needs a receiver to train, at least
four frames, on training flits that are still on the link, so it needs a long
link, and the bring-up model, which has no time, cannot bound the number of
rounds. The testbench runs it in ``+test=phy_reset`` with a receive reset in MARKER on either side:
one retrain of each side with W up to 34 cycles each way, and up to three of
each side, with both running again within 1,300 cycles, with W from 73 to
115 cycles.

A neighbour that retrains in the last cycles before the start count meets
the rule of section 11.2, under which both dies' lane groups run, or both
report the lock error. After a retrain the neighbour's lock pair reaches the
controller at least one cycle before the status flits that follow it, so the
lane group is in RUN when their rise arrives.

A reset of the receive domain alone clears the window, the peer trained flag
and the receive side's copy of the open toggle. The lane group's loss and
its untrained receiver retrain it (sections 8.6 and 12.2), so the fall of
the flag adds nothing. When the domain leaves reset with the release open,
the copy takes the toggle's value again and the window stops once more,
which changes nothing since it is not running. A core reset restarts the
controller in IDLE.

The bring-up model covers a new training of the neighbour across the opening
(section 18.2). ``+test=exchange`` runs the fixed rows (section 18.1), except
the two rows of flag-1 flits just before R. These need a flit placed within a
cycle or two of R, which the ports do not show, and they are not tested.

8. Elastic buffer
=================

8.1 Entry layout
----------------

The buffer is three ``fakeregfile_64x64`` macros, each 64 words of 64 bits
with separate write and read clocks and a bit write mask. An entry is the
160-bit flit and its 8-bit timestamp, 168 bits, spread over the three SRAMs as
below.

==========  ==============  ====================================  ===========
SRAM        Entry bits      Contents                              Write mask
==========  ==============  ====================================  ===========
SRAM0       63:0            cw0[39:0], cw1[23:0]                  all 1
SRAM1       127:64          cw1[39:24], cw2[39:0], cw3[7:0]       all 1
SRAM2       191:128         cw3[39:8], ts[7:0], 24 unused bits    39:0 only
==========  ==============  ====================================  ===========

The unused bits 191:168 are written as 0 with their mask bits low.

8.2 Write and crossing
----------------------

While ``ts_valid`` is 1, every receive cycle writes one entry, idle flits
included, at the address given by the low six bits of its timestamp. The write
timestamp, the timestamp of the last entry written, is held in Gray code in a
receive-domain register that changes on the same edge as the SRAM write.
Consecutive timestamps differ in one Gray bit, so the two-flop synchronizer in
the core domain sees either the old or the new value. After the synchronizer,
the value is converted to binary and registered as ``wts``. From the SRAM
write edge to the first core cycle in which ``wts`` shows the entry takes 2 to
3 core cycles. The limits of sections 8.4 and 8.5 rest on this crossing time.

8.3 Release compare
-------------------

In the cycle in which S holds the value s, the release compare takes t = s - L
(mod 256) as the next timestamp to release. The read side's next timestamp
always follows the schedule, so it never waits on a missing entry. The entry
is available when ((``wts`` - t) mod 256) <= 58, the core copy of ``ts_valid``
is 1 and ``lock_loss`` is 0. The sum ``wts`` + L is registered a cycle ahead,
so the compare is one subtraction and one comparison from registers. It
drives ``ren_in`` = ``rx_open`` and available, with ``raddr`` = t[5:0], in
one cycle. The SRAM reads on the edge that ends the compare cycle.

The entries behind t_m, the entry at which W is taken (section 7.3), were
written before the receive timestamp was loaded, and one written 256 cycles
earlier passes the timestamp check of R8. From the rise of ``ts_valid``, and
again from every ``lock_retrain``, the release holds back every available
entry until the W measurement that follows, and then every entry behind t_m
until ``wts`` is 64 or more past t_m, beyond the window of 58. A held entry is read but neither
delivered nor counted as a slip. t_m is the timestamp of the measurement
(``lock_marker_seen``), not the first ``wts``, because the Gray word's first
change after a load may differ in more than one bit.

R8 checks the timestamp read back against t. R9 decodes the four codewords and
R10 corrects them into the ``tile_rx`` port registers.

8.4 Availability and overwrite
------------------------------

The limit of 58 is taken from the buffer model (section 18.2), which follows
the write, the crossing, the compare and the read cycle by cycle with the
real sizes. An entry that is written in the cycle whose closing edge reads
its address may return any mixture of old and new data. With a limit of 61
the read of entry t can meet the write of entry t + 64 in one cycle, and 60
is the largest safe limit. The compare uses 58, two entries below it. An
entry is therefore treated as overwritten once ``wts`` is 59 or more ahead of
it.

8.5 Occupancy window
--------------------

At lock, ``wts`` - t equals the occupancy L - W. After lock, the synchronized
occupancy moves from that value for three reasons. The receive phase may
drift by two entries either way. The crossing takes 2 or 3 cycles and may
change between the two, which moves ``wts`` by one entry. A phase step writes
two entries in one cycle or none, which adds one more. The buffer model shows
that the occupancy then moves up to 5 entries above and 4 below its lock
value. A lane group therefore locks only when 4 <= L - W <= 53. The bounds are
derived below.

=====  ======================================================  ==========
Bound  Condition                                               Occupancy
=====  ======================================================  ==========
Upper  L - W + 5 (largest rise) <= 58 (availability limit)     <= 53
Lower  L - W - 4 (largest fall) >= 0 (entry written)           >= 4
=====  ======================================================  ==========

Both bounds are tight in the model. With L - W at 56, the writes 1, 2, 0 in
three cycles after a lock measured at a 3-cycle crossing give ``wts`` - t =
59 and a slip on a legal link. With L - W at 3, the opposite sequence gives
``wts`` - t = -1.

8.6 Slip and loss
-----------------

A slip is a flit that was due and could not be delivered, or a move of the
occupancy beyond the drift allowance. The slip events are listed below. Each
raises ``err_slip`` for one cycle. A slipped flit is not delivered, its four
valids are held low, and its data carries no meaning.

===========================================  ====================================================
Event                                        Condition
===========================================  ====================================================
Entry missing or overwritten                 ``rx_open`` = 1 and the entry is not available (R7)
Timestamp mismatch                           Timestamp read back at R8 differs from t
Occupancy excursion                          abs(occ - occ0) > 5, one pulse per excursion
===========================================  ====================================================

The occupancy is occ = (``wts`` - (S - L)) mod 256. It is captured as occ0
when ``lock_rx_open`` rises and is watched while the lane group is open. A
legal drift of two entries, read through the crossing's uncertainty, shows
as a move of up to 5 entries, so the monitor's limit is 5. The buffer model
shows that limits of 3 and 4 flag a legal drift.

``lock_loss`` becomes 1, and stays 1 until the next ``lock_retrain``, when
``ts_valid`` is 1 and either ``wts`` has not changed for 4 consecutive core
cycles, ``ts_valid`` falls or the synchronized trained flag falls. A phase
step of the crossing holds ``wts`` for at most two cycles, so four cycles
mean that the receive clock or the writes have stopped. The PHY must not drop
edges of the forwarded clock: a pause of fewer than four cycles is not
detected and releases every later flit that many cycles early. A receive
reset sets ``lock_loss`` at once.

The release is closed while ``lock_loss`` is 1. Each flit due while
``lock_loss`` is 1 and ``rx_open`` is still 1 counts a slip, and their number
is free. Without this gate, a stopped
PHY clock with the release still open would replay the entries written 256
cycles earlier as valid words, because the 8-bit timestamps match again after
one wrap.

9. Schedule counter and sync
============================

Every partition holds an 8-bit schedule counter S, which advances by one
every core cycle. The top registers ``spine_sync`` and ``spine_timebase`` at
its ports and sends them to every partition through the same number of
register stages, listed below.

=====  ===============================================  ===============
Stage  Register                                         Place
=====  ===============================================  ===============
1      Top port registers                               West end
2      West-end stage                                   West end
3      Relay stage, one per partition                   North channel
4      ``sched_sync``, ``sched_time`` port registers    Partition
=====  ===============================================  ===============

The sync reaches every partition's ``sched_sync`` pin 3 cycles after the
cycle in which it is high at the spine port. The partition registers it at
its port and then loads ``sched_time`` + 4. When ``spine_sync`` is 1 with
``spine_timebase`` = T in cycle n, every schedule counter therefore holds T +
4 in cycle n + 5 and T + (m - n - 1) in every later cycle m, until the next
sync. Every partition loads in the same cycle, so all eight release compares
and both dies use one schedule. The top holds no schedule counter of its own.
Every sync after the first must carry ``spine_timebase`` = S + 1, where S is
the schedule count of the sync's cycle, so that no counter jumps, since a
timebase that moves the schedule moves the release of every word in flight.
When the sync is the first after ``LOCK_CTRL.start``, the top's 24-bit epoch
counter (section 10.5) is cleared in cycle n + 5 as well.

10. Bring-up and the latency-lock controller
============================================

10.1 States
-----------

The latency-lock controller at the top runs one state machine for each lane
group. All lane groups start together, and both dies start at the same spine
sync. The states are listed below.

=======  ==========================================================================
State    Lane group
=======  ==========================================================================
IDLE     Closed, sends idle flits
TRAIN    Sends the training sequence, waits for its receiver and the neighbour
MARKER   Sends a marker pair, waits for its own W and an echo
LOCKED   Offset loaded, has announced its lock, waits to open
RUN      ``tile_tx`` and release open
ERROR    Lock error, closed until ``LOCK_CTRL.start`` is written again
=======  ==========================================================================

The controller's outputs to partition g follow the state, as below.

======================  ==================================================================
Output                  Value
======================  ==================================================================
``lock_train``          1 in TRAIN
``lock_marker``         Pulse for each marker pair to send
``lock_state``          1 in LOCKED and RUN
``lock_request``        1 while W is not measured, and in LOCKED while the neighbour's
                        lock state 1 has not been seen
``lock_tx_open``        1 in RUN
``lock_rx_open``        1 in RUN, and in LOCKED once the epoch has passed ``START_COUNT``
``lock_retrain``        Pulse on every entry to TRAIN
``lock_offset_load``    Pulse on entry to LOCKED, with ``lock_offset`` = ``TARGET_LATENCY``
======================  ==================================================================

The status inputs from the partition return 7 cycles after a command leaves
the controller (west end, relay, partition and back). The controller
therefore ignores them for 15 cycles after every entry to TRAIN. W is
recorded in TRAIN as well as in MARKER, because the neighbour's first pair
can arrive while the lane group is still in TRAIN.

10.2 Initial bring-up
---------------------

Software sets ``TARGET_LATENCY`` and ``START_COUNT`` equally on both dies,
enables the lane groups and writes ``LOCK_CTRL.start``. The sequence is then
as follows.

#. At the spine sync that follows the write, the epoch counter is cleared and
   every lane group enters TRAIN. A lane group in any state is restarted.
#. In TRAIN the lane group sends the training sequence. It moves to MARKER
   when ``lock_rx_trained`` and ``lock_peer_trained`` are both 1, and sends a
   marker pair at once.
#. In MARKER it waits for its own W (``lock_marker_seen``) and an echo of its
   latest pair (``lock_echo_seen``). While either is missing, it sends the
   pair again 192 cycles after the latest pair that it sent, answers
   included. With both, it moves to LOCKED when 4 <= L - W <= 53 and to
   ERROR otherwise.
#. On every entry to LOCKED it loads the offset and sends one marker pair
   with lock state 1. It sends the pair again 192 cycles after the latest
   pair that it sent, answers included, while ``lock_peer_locked`` is 0.
#. When the epoch equals ``START_COUNT``, a lane group in LOCKED with
   ``lock_peer_locked`` = 1 moves to RUN and opens ``tile_tx`` and the release
   together. A lane group that has entered LOCKED since the restart goes on
   in whatever state it is, under the rules and the limit of section 11.2.
   Every other lane group moves to ERROR, raises its lock error and stays
   closed.

``lock_tx_open`` and ``lock_rx_open`` reach the partition pins at epoch
``START_COUNT`` + 2, and the first word sent is the one offered on
``tile_tx`` at epoch ``START_COUNT`` + 2, with the epoch counted from 0 in
cycle n + 5 for a sync in cycle n (section 9). For a sync in cycle 240 and a
``START_COUNT`` of 2048, the epoch is 0 in cycle 245 and ``START_COUNT`` in
cycle 2293, and the first word sent is the one offered in cycle 2295. Both
dies open every lane group in
the same cycle, so no word is sent to a closed receiver. Because the lock
state is announced and a lane group opens only with its neighbour's lock, a
lane group never opens alone while its neighbour stops in a lock error. When
the neighbour's lane group leaves LOCKED so close to the start count that its
new training reaches this controller at or after it, the rule of section 11.2
keeps both true.

The 192-cycle marker timeout must exceed the sum of the two directions'
latencies W and the echo turnaround, so that a resent pair never overtakes
the answer to the previous one.

10.3 Marker answers and the request bit
---------------------------------------

Every marker pair carries a request bit, which asks the neighbour for a
marker pair in answer. It is 1 while the sender has not yet measured its W,
and while it is in LOCKED and has not yet seen the neighbour's lock state 1.
A lane group in MARKER, LOCKED or RUN answers a correct pair that has the
request bit by sending its own pair. An answer follows the last pair sent by
at least 32 controller cycles (31 on the link when an echo delayed that
pair), and requests that wait together get one pair. A pair
without the request bit is never answered, so the two dies never answer each
other without end. The answer gives the neighbour its W, or its lock state,
when the first pair was lost or arrived before the neighbour could use it.

10.4 Retrain of one lane group
------------------------------

A lane group returns to TRAIN on the conditions below. It closes
``tile_tx`` and the release and keeps its offset.

================  ===========================================================================
State             Returns to TRAIN when
================  ===========================================================================
MARKER, LOCKED    ``lock_rx_trained`` is 0, or ``lock_peer_trained`` falls, which a status
                  flit with the trained flag 0 causes
RUN               ``lock_loss`` is 1, ``lock_peer_training`` rises or ``lock_peer_trained``
                  falls
================  ===========================================================================

A retrain after the start count has a limit (section 11.2).

A running lane group never receives training flits from a healthy neighbour,
so status flits that raise ``lock_peer_training`` in RUN are a retrain
request. The neighbour's lane group then retrains too, and the others of both
dies are not disturbed. A level whose rise the controller sampled before it
entered RUN, and which further flits keep up, gives no rise in RUN. A
neighbour of this design never sends such flits. Section 7.5 lists what
follows from every sequence around the opening of the release, and the
precedence of a retrain over the other moves.

A retrain runs through TRAIN and MARKER as above. Once the epoch has passed
``START_COUNT``, LOCKED works as follows.

#. On entry the lane group sends one marker pair with lock state 1 and opens
   its release at once. The release holds back the entries written before
   the retrain (section 8.3).
#. It opens ``tile_tx`` and moves to RUN when ``lock_peer_locked`` is 1.
#. Until then, it sends the pair again 192 cycles after the latest pair that
   it sent, answers included, and answers pairs that carry the request bit.

Each side's release is open before the other side's transmitter opens, so no
word is lost. Words offered while a lane group is closed are dropped and
counted (section 3).

10.5 Start count and epoch
--------------------------

The only time shared by the dies is the 8-bit spine timebase, which wraps
every 256 cycles. The start count is therefore compared with a 24-bit epoch
counter at the top, which both dies clear at the same spine sync, the first
one after ``LOCK_CTRL.start`` is written. Both dies then reach ``START_COUNT``
in the same cycle, after any number of marker retries that fit before it. The
epoch wraps after 2^24 cycles, 15.8 ms at 1,060 MHz and 14.6 ms at
1,150 MHz. The controller records when the epoch
reaches ``START_COUNT``, and this record, cleared with the epoch, selects the
initial or the retrain behaviour of LOCKED. ``LOCK_CTRL.start`` is accepted
in every state.

``START_COUNT`` must be at least 2048. The minimum covers training and marker
retries, as below.

=========================================================  ======
Part of the bring-up                                       Cycles
=========================================================  ======
Receiver training, 8 frames of 32 cycles                   256
Nine marker rounds of 192 cycles                           1,728
Offset load and open signals                               64
Minimum ``START_COUNT``                                    2,048
=========================================================  ======

Alignment takes two frames and deskew two more, so 8 frames leave room for
restarts after bit errors.

11. Error handling
==================

Every codeword released from the buffer is decoded at R9, control flits
included. The outcomes in the base revision are listed below. The events are
reported only for a flit that is delivered, that is, released with a matching
timestamp.

===================  ======================  ================================  =====================
Decode outcome       Column valid            Column data                       Event
===================  ======================  ================================  =====================
Clean                Received valid          Received data                     None
Single error         Corrected valid         Corrected data                    ``err_corrected[c]``
Double error         1                       Received data bits, uncorrected   ``err_uncorrected[c]``
===================  ======================  ================================  =====================

In the base revision a double error is counted and delivered with its valid
forced to 1, because the tile array has not approved a dropped word. This
holds when the error includes the valid bit itself, and it holds for an idle
slot, which is then delivered as a counted word. The valid is forced high so
that the result does not depend on which bits failed.

11.1 ECO revision
-----------------

The functional ECO after netlist freeze changes this rule in the partition
only, on the read path between the SRAM output registers and the ``tile_rx``
port registers and in ERR_FLAGS. The top, its netlist and the partition's
ports are unchanged. The outcomes of the ECO revision are listed below.

===================  ======================  ================================  ==============================================
Decode outcome       Column valid            Column data                       Event
===================  ======================  ================================  ==============================================
Clean                Received valid          Received data                     None
Single error         Corrected valid         Corrected data                    ``err_corrected[c]``
Double error         0                       0                                 ``err_uncorrected[c]``, ``discarded[c]`` set
===================  ======================  ================================  ==============================================

A double error drops the word in the cycle in which it would have been
delivered. This holds whatever bits failed, the valid bit included, and for an
idle slot. The word is still counted as uncorrected, and one cycle later it
sets the sticky ``discarded`` flag of its column in ERR_FLAGS, which drives
``err_irq`` under the column's ``uncorrected`` mask bit and is cleared by
writing 1. The bits, their timing and the outcome of a set and a clear on one
edge are given in the Kelso-D2D extender interface, section 3.6. The ECO adds
four flops, one flag per column, on the core clock with the synchronous core
reset.

The ECO revision's testbench checks the rule in the existing runs.
``+test=errors`` drops a double error on each column of every lane group, on
the valid bit and in idle slots, and checks the flag, the interrupt and the
clear. ``+test=meetings`` clears the flag one edge before, on and one edge
after the edge that sets it. ``+test=phy_reset`` and ``+test=core_reset``
inject double errors across a receive reset and a core reset.

11.2 Start count and late retrains
----------------------------------

The latency-lock controller at the top holds the rule of this section at the
start count and after it, so that a neighbour that retrains in the last
cycles before the start count cannot leave one die running while the other
reports the lock error.

The outcome that the rule must give is stated first. For every
sequence of section 7.5 that a neighbour of this design sends, both dies'
lane groups end in RUN, or both report the lock error (``lock_error`` in
LOCK_STATUS and the IRQ_STATUS bit of the interface, section 4.4), within
6,400 core cycles of the start count. No lane group runs while its
neighbour's die reports the lock error, and none waits in TRAIN, MARKER or
LOCKED after the start count without a lock error. A retrain of one lane
group in RUN (section 10.4) still returns it to RUN, on the longest links
that the 192-cycle marker timeout allows, and no training of a neighbour of
this design retrains a lane group more than once.

11.2.1 Rule
~~~~~~~~~~~

The start count is the cycle in which the epoch first equals
``START_COUNT`` after ``LOCK_CTRL.start`` restarts the lane groups, which
sets the record of section 10.5. ''After the start count'' means while that
record is set. Only a restart and a core reset clear it, and the epoch's
wrap does not act on it. The rule is as follows.

#. A retrain takes precedence over every other move, in the start-count
   cycle too. A lane group in MARKER or LOCKED whose receiver is untrained,
   or whose ``lock_peer_trained`` falls, in the start-count cycle returns
   to TRAIN.
#. In RUN, a fall of ``lock_peer_trained`` retrains the lane group, as a
   rise of ``lock_peer_training`` and ``lock_loss`` do.
#. The controller records for each lane group whether it has announced its
   lock, that is entered LOCKED, since the restart.
#. At the start count, a lane group in LOCKED with ``lock_peer_locked`` = 1
   and no retrain moves to RUN. A lane group that has announced its lock
   goes on under the rules that follow the start count (section 10.4), in
   whatever state it is: TRAIN, MARKER, or LOCKED without the neighbour's
   lock, where it opens its release at once and keeps resending its pair
   with the request bit. Every other lane group moves to ERROR. Its
   neighbour cannot be running, because it has never had this lane group's
   lock.
#. After the start count, each lane group counts limit ticks, the cycles in
   which the low 10 bits of the epoch are 0, while it is in TRAIN, in
   MARKER or in LOCKED without the neighbour's lock. The count is cleared
   at the restart, at the start count and on every retrain from RUN. A
   retrain from MARKER or LOCKED keeps it, so the rounds that follow one
   fault (section 7.5) count together.
#. At a tick that finds the count at 3, the lane group gives up: it
   retrains into a closing TRAIN, in which it sends the training sequence
   and does not leave TRAIN, and the count starts again from 0. At the
   second tick after that, 2,048 cycles later, it moves to ERROR. A
   neighbour that runs on the lane group's last lock announcement therefore
   receives its training and retrains long before the lock error is
   reported.

The counter's cycles are given below. A tick is counted in the cycle in
which it occurs, and a clear in the same cycle wins. A restart takes
precedence over every move, and a give-up over a retrain in the same
cycle. In the start-count cycle a lane group in MARKER that has not
announced its lock moves to ERROR, even if a retrain falls in the same
cycle, since its neighbour cannot be running.

=====================================  ======================================================
Event                                  Count and state
=====================================  ======================================================
Restart, start count, retrain from     Count cleared
RUN
Tick after the start count, in TRAIN,  Count advances, up to 3
MARKER or LOCKED without the lock
Tick with the count at 3               Give-up: closing TRAIN, ``lock_retrain``, count cleared,
                                       3,073 to 4,096 cycles after the clear
Second tick in the closing TRAIN       ERROR and the error event, 2,048 cycles after the
                                       give-up
=====================================  ======================================================

11.2.2 Limits and bound
~~~~~~~~~~~~~~~~~~~~~~~

The limit covers every retrain that can complete. A retrain
that starts d cycles after its neighbour's waits up to d for the
neighbour's flag 1, trains its receiver in up to 256 cycles, takes up to
nine marker rounds of 192 cycles (1,728 cycles) and waits up to d more in
LOCKED for the neighbour's lock, about 2,450 cycles on the longest link,
against the shortest limit of 3,073. ``+test=phy_reset`` measures three
rounds after one receive reset at 1,281 cycles on a link with W from 73 to
115 cycles (run 019), and the rounds share one count.

Here d is the number of cycles from a retrain on one die to the fall of
``lock_peer_trained`` at the other die's controller. It is the sum of the
command's path to the framer (the controller's output register, the west
end and the relay, 3 cycles), the first status flit with the flag 0 (at
most 5 cycles, section 7.4), the link and receive path up to R4, the flag's
crossing into the core (4 or 5 cycles, section 7.5) and the status path
back to the controller (3 cycles). The link and receive path is at most the
receive latency W of that direction, and W in one direction stays below the
192-cycle marker timeout, which covers both directions and the echo
turnaround (section 10.2). So d is less than 192 + 16, and 200 is taken.

The bound follows. Let B be a lane group that retrains k cycles before the
start count and A its neighbour on the other die. B's count is cleared at
the start count, so B is in RUN, or has given up, within 4,096 cycles of it,
and reports the lock error at most 2,048 cycles later. A is in RUN at the
start count or goes on. It retrains at most d cycles after the start count,
and gives up and reports the lock error at most 4,096 + 2,048 cycles after
that. LOCK_STATUS shows the state 3 cycles later. Both dies are therefore
in RUN, or both in ERROR, within 200 + 6,144 + 3 < 6,400 core cycles of the
start count, and software reads a final LOCK_STATUS from then on.

11.2.3 Cases
~~~~~~~~~~~~

The cases of section 7.5 then go as follows, with A this die and B the
neighbour that retrains k core cycles before the start count. Both lane
groups have announced their lock before.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
k > d: the fall or the rise reaches A before the    Both go on at the start count, retrain to LOCKED, open on entry
start count                                         and move to RUN, or both are in LOCKED with the lock and run
The fall reaches A in the start-count cycle         A retrains at the fall (rule 1). Both go on and return to RUN
k < d: the training reaches A after the start       A moves to RUN, B goes on (rule 4). A retrains at the first of the
count                                               fall and the rise (rule 2), and both return to RUN
The rise reaches A before the start count and the   A retrains at the fall, in LOCKED, in the start-count cycle or in
fall in it or after it (stale flag 1 of section     RUN (rules 1 and 2)
7.4)
B retrains before it has announced its lock         B moves to ERROR at the start count. A goes on, cannot run without
                                                    B's lock, and gives up at its limit
A has B's lock at the start count and B waits for   B goes on in LOCKED, opens, and resends its pair with the request
A's (a lost lock pair)                              bit. A answers from RUN and B moves to RUN
B's retrain cannot finish                           Both give up at their limits. Each retrains into a closing TRAIN,
                                                    so the other leaves RUN before either reports the lock error
==================================================  ==================================================================

The stale flag 1 of the first status flit (section 7.4) comes from the
partition's framer. It does not matter at the start count, since the
controller acts on the fall of the flag whichever of the two levels reaches
it last. The rows of section 7.5 for sequences that a neighbour of this
design never sends are not changed by this rule, since a flag-1 flit gives
no fall.

11.2.4 What software sees
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule adds no software register or field. A lane group that goes on at
the start count reads neither running nor in error, and locked only while
in LOCKED, until it returns to RUN or gives up, so LOCK_STATUS is final only
6,400 cycles after the start count. A lane group whose retrain after the
start count cannot finish reports the lock error within 6,144 cycles of the
retrain. Software restarts both dies for one spine sync after a lock error
(sections 10.2 and 12.2). A core reset or a restart of one die alone is
outside this rule (section 12.2). The words that A sends between the start
count and its retrain reach B's closed release and are lost, as in any
retrain in RUN (section 10.4).

11.2.5 Implementation and tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule takes 32 flops at the top, the lock announced, the closing flag
and the 2-bit count of each lane group, on the core clock with the
synchronous core reset, and one decode of the epoch's low 10 bits shared by
the eight state machines. ``+test=exchange`` sweeps the neighbour's retrain
over every core-cycle offset around the start count and checks the outcome
and the bound at each, and drops a lock pair so that a lane group waits in
LOCKED at the start count. ``+test=phy_reset`` runs a retrain after the
start count that cannot finish and checks the give-up, the closing TRAIN and
the lock error on both dies. The unit test ``tests/cases/lock_ctrl`` drives
the controller's epoch through a wrap.

12. Resets
==========

12.1 Reset structure
--------------------

The core reset ``core_rst_n`` is asynchronous and active low at the top. It is
synchronized once at the top by ``d2d_reset_sync`` (two flops with an
asynchronous reset), then passes through exactly two plain register stages,
one at the west end and one relay stage for each partition in the north
channel. It reaches the partition's ``core_rst_n``, which is a synchronous
reset inside the partition. The top's own core logic uses a copy at the same
depth, so every core flop of the extender leaves reset in the same cycle. The
first rising edge of ``core_clk`` at which the extender accepts
``tile_cfg_in`` and ``tile_tx`` is the 5th after ``core_rst_n`` rises. A
word sampled at the 4th edge is ignored.

The PHY receive reset ``phy_rx_rst_n_g`` goes straight to partition g's
``phy_rx_rst_n``, which is asynchronous. Inside the partition it passes a
two-flop reset synchronizer on ``phy_rx_clk`` and then two plain flops, and
every other receive-domain flop takes the second plain flop as a synchronous
reset. Assertion and release are therefore both synchronous and both timed,
which keeps an asserting reset from corrupting the write registers or the
SRAM address pins.

Only the reset synchronizer flops have an asynchronous reset. Every other
flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous
one, and datapath flops that need no reset have none.

12.2 Reset of each domain alone
-------------------------------

No port accepts a transfer while the logic behind it is in reset.
``tile_tx`` and ``tile_cfg_in`` are ignored during a core reset, and
``phy_rx_data`` is ignored during a receive reset. The effect of each reset
alone is listed below.

================  ================================================================================
Reset             Effect
================  ================================================================================
PHY receive, g    Lane group g loses its training and timestamp, raises ``lock_loss`` at once,
                  pulses ``err_framing`` once as the reset is asserted, holds
                  ``tile_rx_valid_g`` low and counts slips until the release closes (section
                  8.6). The controller retrains g alone (section 10.4) with
                  the offset unchanged. The neighbour sees training flits in RUN and retrains its
                  own lane group g. Other lane groups are not disturbed. The core-side registers
                  of g keep their values.
Core              All core logic of the extender returns to its reset values. ``CTRL.enable``
                  falls, which stops every receive domain through the enable synchronizer, and
                  every ``tile_rx_valid`` is low. Software must enable the lane groups again and
                  start a full bring-up on both dies (section 10.2).
================  ================================================================================

Clearing ``CTRL.enable`` also stops the receive domain, but it does not pulse
``err_framing``.

A core reset of one die sends no retrain request to the neighbour, whose lane
groups keep running on the idle flits that the reset die sends. The reset die
cannot lock against them alone. After a core reset of either die, software
therefore writes ``LOCK_CTRL.start`` on both dies for the same spine sync, and
both start a full bring-up.

13. Registers and ring
======================

Software reaches every register through configuration packets on the reserved
exchange column, ``tile_cfg_in`` and ``tile_cfg_out``. The configuration
decoder at the top executes packets in order. Top registers (target 8) are
executed at the decoder. Partition registers (targets 0 to 7) are reached over
the register ring, which runs from the decoder through partitions 0 to 7 and
back, with one register stage in each partition. The ring is hop-addressed, so
partition g executes the packet that arrives with hop count 0.

The register groups are summarized below. Their addresses, bits and the
outcome of colliding requests are given in the Kelso-D2D extender interface,
sections 3 to 9.

=========  ==============================================================================
Level      Registers
=========  ==============================================================================
Partition  CTRL, OFFSET, STATUS, LATENCY, ERR_FLAGS, ERR_MASK, PRESKEW, ALIGN, DESKEW
Top        LOCK_CTRL, TARGET_LATENCY, START_COUNT, LOCK_STATUS, IRQ_MASK, IRQ_STATUS,
           CFG_STATUS, EPOCH, error counters
=========  ==============================================================================

The error counters are 16-bit and saturating, per lane group and column for
corrected and uncorrected errors, and per lane group for slips, framing errors
and dropped words. ``spine_irq`` is the registered OR of the lane groups'
events under ``IRQ_MASK``.

14. Floorplan
=============

14.1 Partition size
-------------------

The partition's core was sized from the synthesized netlist of the first
layout: the cells and macros filled 50% of it at the start, every flop
counting at the size of its scan twin, with an aspect ratio of 1.2 to 1 and
the height snapped to 2.16 um. The core keeps that size, 102.816 um by
84.24 um, since the strip and the top's floorplan are built around it, and
the flow stops if a netlist fills it outside 45 to 55%. The plan below set
the first floorplan, from
24,000 cells and an average cell area of 0.12 um2, a planning figure for the
ASAP7 7.5-track library.

================================================  ================
Item                                              Value
================================================  ================
Cells, 24,000 at 0.12 um2                         2,880 um2
SRAMs, 3 at 8.36 um by 28.0 um                    702 um2
Content                                           3,582 um2
Core area at 50%                                  7,164 um2
Core at 1.2 to 1, 286 rows of 0.27 um             92.66 um by 77.22 um
Utilization of that core                          50.1%
================================================  ================

The partition is laid out at D = 12 with the figures below, measured at
placement in run 001 and unchanged in the signed-off layout of run 003. The
core is larger than planned because the scan flops and the deeper deskew
take more area than 0.12 um2 a cell. The start utilization of 52.0% is read
after global
placement, which adds the port buffers and the first timing repair (4,507 um2
of cells in all).

================================================  ======================
Item                                              Measured, D = 12
================================================  ======================
Cells and macros at the start                     4,326 um2
Core                                              102.8 um by 84.2 um
Die, with a 1.08 um margin                        105.0 um by 86.4 um
Aspect ratio                                      1.22 to 1
Start utilization                                 52.0%
Synthesized cells in sign-off (run 003)           20,492
Cell area in sign-off (run 003)                   4,072.6 um2
================================================  ======================

14.2 SRAM row and channels
--------------------------

The transmit path runs north to south in the west half, and the receive path
south to north in the east half. The three SRAMs stand side by side in their
own orientation (R0), with their pin edges facing west. Each pin edge faces a
vertical channel that holds that SRAM's write registers and output registers.
The write bus comes up the channel from the deskew logic to the south, and
the read bus leaves it northward to the decoder.

Each SRAM is 8.36 um by 28.0 um and has 208 signal pins on M4 along its west
edge, at 96 nm (two M4 tracks), from 0.10 um to 25.73 um above its south edge.
The read data pins are the southmost group, so the read bus runs north past
the write and mask pins, and the write bus passes the read pins. The channel width is derived below for
SRAM0 and SRAM1. SRAM2 holds 40 used bits and needs less.

===============================================================  =========
Item                                                             Value
===============================================================  =========
Write data, address, enable and output registers (64, 6, 1, 64)  135 flops
Area at 0.36 um2 per scan flop, with 50% for buffers             74 um2
Placement width at 60% over the 28 um macro height               4.4 um
Pin-access keep-out along the pin edge (first estimate)          1.0 um
Halo on the neighbouring SRAM's back edge (first estimate)       1.0 um
Vertical wires at the worst height (write bus and read bus)      about 140
Vertical tracks in 8 um (all of M5, a third of M3)               241
Channel width                                                    8.0 um
===============================================================  =========

In the plan, the cells and keep-outs take 6.4 um, and the remaining 1.6 um
holds the clock buffers. The buses use 58% of the vertical tracks, partly over
the cell band. Along the pin edge, each pin has its own M4 track, and the 208
escapes take 36% of the 583 M4 tracks beside the macro. The mask pins are tied
in the channel.

The layout keeps the 8.0 um channel and sets the margins as below. The
SRAMs stand at a pitch of 16.42 um, the SRAM width and the channel rounded
up to the 0.432 um grid, so each gap between two SRAMs is 8.06 um.

===============================================================  =========
Item (layout)                                                    Value
===============================================================  =========
Halo around every SRAM                                           0.54 um
Pin-access keep-out in front of the pin edge, no cells or taps   1.5 um
Gap between two SRAMs                                            8.06 um
Left for the channel's cells (8.06 - 0.54 - 0.54 - 1.5)          5.48 um
===============================================================  =========

The 5.48 um band holds the 4.4 um of registers and the clock buffers. The
keep-out is wider than the first estimate because the M4 pins fill the whole
west edge and the vias down from the pin tracks need the room. Taps that fall
in a keep-out are removed, since every channel row keeps a tap at its west
end.

In the plan, the row is three channels and three SRAMs, 49.1 um, plus a
1.0 um halo at the east edge, 50.1 um in all. It takes the east 50.1 um of
the core, so its first channel reaches 3.7 um into the west half and the
transmit path keeps the west 42.6 um. The row's north edge lies 13 um below
the partition's north edge, north of the east half's centre. The bands of the
east half are listed below.

=========================  ============  ============  =======================================
Band                       Height        Area          Content
=========================  ============  ============  =======================================
North band                 12.0 um       601 um2       Release compare, decode, ``tile_rx``
SRAM row with halos        30.0 um       1,502 um2     SRAMs and channels
South band                 35.2 um       1,764 um2     R1 to R4
=========================  ============  ============  =======================================

R1 to R3 need about 870 um2 of cells at D = 8, which fills the south band to
49%. A centred row would leave a band of 1,180 um2, 74% full. Each step of D
adds about 380 cells, most of them in R3, so the south band carries the
growth to D = 12. The north band also keeps spare cells and free area for the
ECO on the read path.

In the layout (runs 001 to 003), the SRAMs stand in their own orientation
(R0) at the places below, in die coordinates. The last SRAM stands flush
with the east edge of the core, because rows narrower than the tap distance
there would get no tap. The row's bottom edge lies on the 2.16 um grid above
the core's centre line, which it clears by 2.16 um, and its north edge lies
12.0 um below the core's north edge.

==========  ==================  ==============
SRAM        Lower-left corner   Orientation
==========  ==================  ==============
SRAM0       (62.64, 45.36) um   R0
SRAM1       (79.06, 45.36) um   R0
SRAM2       (95.47, 45.36) um   R0
==========  ==================  ==============

The first channel starts at x = 54.6 um, 2.1 um east of the core's centre
line, so the transmit path keeps the whole west half.

The spare cells are listed below. They are placed at the centroid of the
read-path registers, the SRAM output registers and the ``tile_rx`` port
registers, with their inputs tied. The region north of the SRAMs is held to
55% density for them and for the ECO.

==================  ======  =========================================
Spare cell          Count   Note
==================  ======  =========================================
``NAND2x1``         10
``NOR2x1``          10
``INVx1``           10
``XOR2x1``          8
``AO22x1``          8       With an inverter, in place of a 2:1 mux
``AO21x1``          6
``OA22x2``          6
``OA21x2``          6
``SDFHx1``          6       On ``core_clk``, in the core chains
==================  ======  =========================================

The floorplan is judged by global route. No GCell within 8 um of an SRAM may
exceed 100% demand on any layer, and a miss is mended at the floorplan, not by
router effort. In run 002 the peak beside the SRAMs was 100%, on M2, with no
GCell above it, and the floorplan was kept.

14.3 Partition pins
-------------------

Every partition has the same pin edges. Pins on the north and south edges are
on M5 (48 nm pitch), pins on the west and east edges on M4 (48 nm pitch), and
every pin takes two tracks (96 nm). The pin counts per edge are below, with
the edge lengths of the die as laid out.

=====  =========  ======================================================  ====  =======  =====
Edge   Length     Ports                                                   Pins  Span     Share
=====  =========  ======================================================  ====  =======  =====
North  104.98 um  ``tile_tx`` (west half), ``tile_rx`` (east half),       331   31.8 um  30%
                  ``sched_*``, ``lock_*``, ``err_*``, clock, reset, scan
South  104.98 um  ``phy_tx`` (west half), ``phy_rx``, clock, reset        322   30.9 um  29%
West   86.40 um   ``ring_in_*``                                           47    4.5 um   5%
East   86.40 um   ``ring_out_*``                                          47    4.5 um   5%
=====  =========  ======================================================  ====  =======  =====

The busiest half edge is the north edge's west half. Even with ``tile_tx`` and
every control pin there, it holds 199 pins in 19.1 um of 52.5 um. No pin
stands on the east edge beside the last SRAM, so the ring output pins stand
clear of the SRAM row.

14.4 Top strip
--------------

The top is a strip with the PHY on the south edge, the tile array on the north
edge and the spine ports at the west end. The partitions stand in one row
along the south edge with plain channels between them. A horizontal channel
along the north side of the row carries the ``sched_*``, ``lock_*``,
``err_*``, ring-return, scan and reset wiring to the west end, with register
stages where a path needs them. Tile-array wires cross it straight north.

The north channel is sized by the wires that cross its west end. Each
partition has 47 wires of its own (8 ``lock_*`` inputs, 17 ``lock_*``
outputs, 14 ``err_*`` outputs and 8 scan), 19 wires are shared by all
partitions (``sched_*``, ``lock_offset``, reset and ``scan_en``), and the
ring return has 47, so 442 wires cross the west end. A 20 um channel has 417
M4 tracks and 312 M6 tracks, of which the M6 straps take about 18%. The
wires use 66% of the remaining 673 tracks at the west end, and fewer further
east. In layout the channel is 25.92 um high (run 006). A channel of 17.28 um
overflowed by one M6 track at the corner of partition 0, where every wire from
the west end turns east. With the west end ended a channel's width short of
partition 0, the cells of hold repair above the partitions still overflowed it
by 1,048 tracks, so the channel was widened.

The strip length follows from the row. The plan and the layout are compared
below. The flow sets the strip at 10 to 1 from its height, and the west end
takes the length that the row and the east channel leave. The layout figures
are those of runs 006 to 008.

================================================  ==========  ======================
Item                                              Plan        Layout
================================================  ==========  ======================
Partition width (die)                             92.66 um    104.98 um
Channels between partitions                       12 um       8.64 um
Row, eight partitions and seven channels          825.3 um    900.29 um
West end for the top's logic                      50.0 um     276.9 um
Channel east of partition 7                       none        8.64 um
Length                                            875.3 um    1,188.0 um
Band of PHY port buffers south of the row         none        3.24 um
North channel                                     20 um       25.92 um
Height                                            97.2 um     118.8 um
Aspect ratio                                      9.0 to 1    10.0 to 1
================================================  ==========  ======================

The partitions stand in R0 with their lower-left corners at y = 4.32 um and
at x = 277.78 um plus 113.62 um for each partition after the first, the
row's start rounded down to the 0.432 um grid. The top's own 11,649 cells take
1,398 um2 at the planning figure, which needs a west end of 28.8 um at 50%.
The west end is much wider than that because the strip is set at 10 to 1,
and the room gives the 442 wires that end there space to turn. The channels
between partitions hold no cells.

14.5 Port budgets
-----------------

The top's port budgets are the specification's and are locked. Tile-array
ports have 425 ps, PHY data ports 330 ps and spine ports 470 ps of external
delay in ``func``, each with a minimum of 0 ps, a ``BUFx2_ASAP7_75t_R`` driver
and a 5 fF load. Scan ports have 40% of the period in ``shift``.

A partition's budgets are derived from the top's. The ``tile_*`` and
``phy_*`` ports of lane group g connect straight to partition g's pins with no
top logic, so the partition keeps the top's external delay and adds the top's
port buffer and its own wire from port to pin. For ``tile_*`` that wire crosses
the north channel. For ``phy_*`` the partition's south edge is the strip's
south edge and the wire is short. The core clock reference is the same at
both levels, because the top's tree is balanced to the partitions' insertion
delay. ``phy_rx_data`` is source-synchronous and counts from the clock at the
pin at both levels, so only the difference between the data and clock paths
at the top is added. The ``sched_*``, ``lock_*``, ``err_*`` and ring ports are
registered on both sides, and the partition's share of each such path is its
port register and pin wiring. The budgets in ``func`` are below.

=====================================  ==========  ==========================================  ==========
Partition ports                        Top         Added at the top                            Partition
=====================================  ==========  ==========================================  ==========
``tile_tx``, ``tile_rx``               425 ps      Port buffer 40 ps, wire 10 ps               475 ps
``phy_tx``                             330 ps      Port buffer 40 ps, wire 5 ps                375 ps
``phy_rx_data``, against the pin       330 ps      Data and clock mismatch 4 ps, wire 6 ps     340 ps
``sched_*``, ``lock_*``, ring inputs                                                           380 ps
``lock_*``, ``err_*``, ring outputs                                                            600 ps
Scan ports                                                                                     377 ps
=====================================  ==========  ==========================================  ==========

The control inputs leave 563 ps inside the partition for the ring node's
decode and the outputs 343 ps for the flop and its buffer. The two add up to
37 ps under the period, which the wire and the skew between partitions take.
In ``shift`` every partition port has 40% of the period.

At 1,150 MHz the budgets stay the same in ns, and so does the derivation
of the table: the top's stretch is its port buffer and wire, and on the
``tile_tx`` inputs also the hold cells it adds. Each level's sign-off judges
its own share, and flat timing across both levels judges the sum at each
grade (``make check-flat-timing-1150``). The control inputs then leave 489 ps inside the partition and the outputs
269 ps, which add up to 111 ps under the period, more than the wire and the
skew between partitions take. The partition meets both at the faster grade
with 34.0 ps to spare at SS, on ``ring_in_addr`` into the ring node and on
``ring_out_data`` (section 18.4).

The scan ports have 377 ps at both levels. A partition counts its own from
the mean arrival at its registers. At the top, a receive chain's port counts
from the PHY receive clock at the port, because no register of the top runs
on that clock, so the partition's own receive tree (about 175 ps at SS)
comes on top of its path. At 0.869 ns this left the receive chains' scan
outputs 37.8 ps short on the layout of release 1.0. The last flop of each
chain and the buffers from it to the ``scan_out`` pin are therefore SL cells,
which share the footprints of the R cells, so the swap changes no wire. It
takes about 100 ps off each path (section 17).

15. Clocking
============

The core clock enters on the north edge at the middle of the partition row,
over the channel between partitions 3 and 4, and feeds a balanced tree from
there. The tree reaches the eight partition clock pins and the top's
registers with equal delay, allowing for the insertion delay in each
partition's timing view. Each PHY receive clock enters its own partition
directly from the south edge and its tree is built inside the partition. Clock
gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``d2d_clock_gate``,
with ``scan_en`` on their test enable. They are used on register banks that
are written rarely, and never on the datapath pipelines.

15.1 Partition trees
--------------------

Each partition builds its two trees from ``BUFx4``, ``BUFx8`` and ``BUFx12``
cells under a ``BUFx16f`` root, with a skew target of 30 ps and tree nets on
M4 to M6. Each SRAM's clock pin loads 25 fF and has a ``BUFx4`` of its own,
fed from the net that drives the nearest leaf buffer, so it arrives with the
leaf's flops (run 003). The trees of the signed-off layout of run 003 measure
as below, from the port to the register clock pins on extracted wires, as
``make check-clock-tree`` reports them.

===============  ======  ===========  =================  ==========
Clock            Corner  Registers    Insertion          Skew
===============  ======  ===========  =================  ==========
``core_clk``     SS      3,341        195.3 to 212.5 ps  17.3 ps
``core_clk``     FF      3,341        85.4 to 96.0 ps    10.6 ps
``phy_rx_clk``   SS      3,455        166.7 to 179.4 ps  12.7 ps
``phy_rx_clk``   FF      3,455        72.1 to 80.1 ps    7.9 ps
===============  ======  ===========  =================  ==========

The SRAM clock pins are not in these figures, and timing through the SRAMs
rests on their typical-only timing view, so it is an estimate.

15.2 Top trunk
--------------

The top's core clock trunk is laid by hand. The ``core_clk`` pin stands on
the north edge over the channel between partitions 3 and 4 (x 730.1 um on
M5), in the channel's east quarter, at least 2 um from the scan pins of
partition 3, which keep to its west half. The trunk's first node, 23 um
west of the pin in the middle of the north channel, is its root. The node stands above the middle of the eight
partition clock pins, which lie 21 um west of their partitions' middles.
From it a binary tree of equal branches ends in one tap above each
partition's clock pin, eight taps at y = 104.76 um, 398 um of wire from the
root. The 19 trunk cells are ``BUFx12f_ASAP7_75t_L``, no run between two of
them is longer than 120 um, and the trunk nets keep to M6 and M7. Trees are
grown only under the taps, under the west end's root and under the clock
gates. Under each tap the relay stage's registers are delayed by the
partition's insertion delay from its view, about 210 ps at SS.

Up to release 1.0 the clock entered at the west edge, and a root buffer
there drove an express run of six stages along the north channel to the
tree's first node. Every register then saw about 725 um more trunk, and
the insertion at SS was 740 to 780 ps, most of a 0.869 ns period. Paths
from the tile ports, whose budget counts from a register of the top with
no common clock path, paid the 5% derates on both clock paths at SS and the
hold padding they needed at FF. At 0.869 ns the top missed setup by 47.1 ps
on that layout. Moving the pin to the tree's root takes those six stages
out of every clock path (run 014).

The west end's registers take their branch from the trunk node above
partitions 0 and 1. It ends at a buffer at the centroid of their
registers, and the 15 clock gates share a second buffer placed among them.
The tree builder balances each tree by itself, so once the trees are built
every branch of the top's registers is brought to the latest of them at
FF, where hold binds. The branches are the west end's net, the tree behind
each clock gate and the registers under each tap, and a branch more than
10 ps early gets ``BUFx4`` delay cells in front of it. The west end's
delay is thus made of cells, as the partitions' own is, and it follows
their views. A wire in its place would follow the strip's outline, not the
partitions' views. After global route, each partition clock pin gets ``BUFx4``
delay cells until the partition's total insertion, its pin arrival plus its
view's insertion delay, lies 22 ps after the mean arrival at the top's
registers at FF.

15.3 Balance at both corners
----------------------------

The trunk is long wires with few cells, while each partition's own tree
is all cells. Cell delay about doubles from FF to SS and wire delay hardly
moves, so a tree balanced at FF comes apart at SS:
the layout of run 009 had 95.0 ps of skew over the top's registers at SS.
The ratio of a buffer's delay at SS to FF depends on its flavour, about 2.0
for R, 1.8 for L and 1.7 for SL, and the flavours of one cell share its
footprint and pins.

After detailed routing the flow therefore trims the core clock by flavour.
It measures every top register and partition clock pin at both corners on
extracted wires (a partition counts its pin's arrival plus the middle of its
view's insertion delay), measures each clock cell's move to its other
flavours, and picks swaps by a greedy search until the skew over the top's
registers and the spread of the partitions against the top's mean are as
small as the cells allow at both corners, aiming at 36 ps. A swap changes
no wire. Timing repair on extracted wires follows. The table below gives
the core clock of the layout with the clock entering at the row's middle,
from ``make check-clock-tree`` on the sign-off's parasitics of run 015,
beside that of release 1.0 (run 013). The limit is 5% of the period,
47.1 ps at 1,060 MHz and 43.5 ps at 1,150 MHz; the layout and its
parasitics are the same at both grades.

=========================================  ================  ================  ================  ================
Figure                                     SS, run 015       FF, run 015       SS, run 013       FF, run 013
=========================================  ================  ================  ================  ================
Skew over the top's registers              34.3 ps           26.2 ps           40.6 ps           28.0 ps
Spread, partitions against the top's mean  25.8 ps           23.4 ps           28.6 ps           28.9 ps
Insertion, top's registers                 518 to 553 ps     257 to 283 ps     740 to 780 ps     405 to 433 ps
=========================================  ================  ================  ================  ================

16. Power
=========

The power grid of each level is listed below.

=========  ======================  ==================  ===================  ==================================
Level      Rails                   Straps              Supply pins          Fed from
=========  ======================  ==================  ===================  ==================================
Partition  M1, M2                  M5, M6              M6                   Top's M7 straps on the M6 pins
Top        M1, M2 in own regions   M7, M5 and M6 own   M7                   Die grid rows 50 um apart
=========  ======================  ==================  ===================  ==================================

The top's M7 straps run along the whole strip and join the partitions' M6
pins. The top's own regions, the west end and the north channel, have rails
and M5 and M6 straps under them. The die's grid crosses every M7 strap in rows
50 um apart, and the top's IR analysis is fed at those crossings. The 97.2 um
strip holds one or two such rows, depending on where the die places them.

16.1 Top straps over the partitions
-----------------------------------

The partitions draw nearly all of the top's supply current, so the top's M7
straps are sized for it. Each partition takes 37.2 mW in the workload (run
003), which is 53.1 mA on each rail at 0.7 V. The partition is 104.98 um wide
and 86.4 um tall, and its M6 supply pins, 5.4 um apart on each rail, spread
the current evenly along every M7 strap that crosses it. The partition row
runs from y = 4.32 um to 90.72 um, and the die's grid rows lie at y = 34.4 um
and 84.4 um. The longest stretch of strap fed from one end only is therefore
the 30.1 um between the partition's south edge and the first row.

For straps of width w at pitch p on each rail, a partition has 104.98 / p
straps of a rail, each carrying a current per unit length of

   j = 53.1 mA / ((104.98 um / p) x 86.4 um)

and a strap of length L fed at one end under an even load drops j r L^2 / 2,
where r = 0.401 ohm per square / w is the strap's resistance per unit length.
The table below gives this estimate for the straps of run 009 and for the
chosen ones.

=====================  =======  =======  ==============  ===============
Straps                 w        p        j               Drop at L = 30.1
=====================  =======  =======  ==============  ===============
Run 009                0.544    10.8     63.2 uA/um      21.1 mV (3.0%)
Chosen                 0.544    5.4      31.6 uA/um      10.5 mV (1.5%)
=====================  =======  =======  ==============  ===============

M7 admits no strap wider than 0.544 um, so the straps are made denser rather
than wider. Halving the pitch halves the drop, and brings the estimate to
1.5% against the top's 2% share, which leaves room for the vias and for the
partition's own 0.71% within the 3% of both levels. The estimate overstates
the measured drop of run 009 (2.19% VDD, 2.37% VSS), because the partition's
M6 pins also carry current across between straps.

Each strap crosses 16 M6 pins of its rail on a partition, so every crossing
carries about 0.17 mA. The vias between a strap and a pin follow the cut
pitch of 0.34 by 0.08 um, which keeps the deck's V6 spacing. Every second
strap serves only the partitions' current over the partition row, and its
vias onto the top's own M6 straps in the north channel above are removed,
because they took M6 room in the rows above the partitions that global
routing needs.

16.2 Drop budget
----------------

Static IR drop is within 3% of each rail in total. The drops of the two levels
add, so the limit is shared as 1% inside a partition and 2% at the top. The
cells' power comes from the sustained workload run at the signed-off period.
The measured figures are below.

=========================================  ==============  ==========  ======
Figure                                     Share or plan   Measured    Run
=========================================  ==============  ==========  ======
Partition power in the workload            none            37.2 mW     013
Partition static IR drop, VDD and VSS      1%              0.71%,      013
                                                           0.65%
Extender power in the workload             none            305.5 mW    011
Top static IR drop, VDD and VSS            2%              1.16%,      013
                                                           1.52%
Both levels, VDD and VSS                   3%              1.87%,      013
                                                           2.17%
Register files of one partition            none            21.1 mW     013
=========================================  ==============  ==========  ======

The sign-off counts each register file at the power that its typical-only
Liberty view gives for the workload's activity, about 5.8 mW, plus the
1.2 mW that the limits add to each instance, so 7.0 mW each and 21.1 mW of
the partition's 37.2 mW. The partition's drop, and through it the top's,
is taken at that power. The view has no model of the array itself, so
these figures are estimates. The partition's drop is taken with ideal supplies on its 48 VDD and
48 VSS pin shapes on M6, the top's at the die grid's crossings with the M7
straps. The combined drop of both levels is checked by ``make
check-ir-total``. The ECO revision draws 37.2 mW in each partition as well
and gives the same drops.

17. Scan
========

Full scan is used, and every chain stays in one clock domain. The chains are
listed below.

=========  ==============================  ===========  ================================  ================
Level      Chains                          Clock        Top scan pair                     Flops
=========  ==============================  ===========  ================================  ================
Partition  0, 1                            core         ``scan_in[4g]``, ``[4g+1]``       1,671 and 1,670
Partition  2, 3                            PHY receive  ``scan_in[4g+2]``, ``[4g+3]``     1,727 and 1,726
Top        own chains 0, 1                 core         ``scan_in[32]``, ``[33]``         1,564 each
=========  ==============================  ===========  ================================  ================

The top brings every chain to its own ``scan_in`` and ``scan_out`` pair, 34
pairs in all (four for each of eight partitions and two of the top). Chains
are stitched by placement. Every flop is scanned except the two
asynchronous-reset flops of each reset synchronizer, one at the top and one in
each partition. They are left out because no ASAP7 scan flop has an
asynchronous reset, and in ``shift`` their outputs are forced released
(``rst_n_out`` = synchronizer output OR ``scan_en``).

The last flop of each partition chain and the buffers from it to the
``scan_out`` pin are SL cells (section 14.5).

The chain lengths are those of the routed netlists of runs 003 and 008, as
traced and shifted by ``make check-scan-shift-top``. Each partition holds
6,794 scan flops, 3,341 on the core clock and 3,453 on its PHY receive clock,
and the 34 chains of the top hold 57,480 flops. The first stages of the 19
synchronizers are kept away from the ends of the chains.

18. Verification and closure targets
====================================

18.1 Testbench
--------------

The self-checking testbench stands at the top with a model of the neighbouring
die and its PHY. The model runs the same bring-up, echoes markers, and injects
lane skew, clock phase drift, bit errors and resets of each domain alone. A
reference model checks every delivered word, its cycle and the transmit and
receive latencies. Error injection, overrides, slips and retrains are
rotated over every lane group. The twelve bench runs are listed below. Each
is run by ``make bench`` and by the sign-off's ``bench`` check.

==========================  ===================================================================================
Run                         Content
==========================  ===================================================================================
``+test=workload``          Full traffic on all lane groups, throughput in a 512-cycle steady window, activity
                            for power, error flags and counters
``+test=bringup``           Unequal latencies in the two directions and per lane group, dies training at
                            different speeds, late echoes, and two lane groups whose neighbour never sends its
                            trained flag
``+test=skew``              Lane skew over the deskew range, bit offsets and pre-skew settings, and two lane
                            groups on the ALIGN and DESKEW overrides
``+test=drift``             Phase drift over two periods and back without a slip, a three-entry slip counted
                            once, and a stopped PHY clock after which one lane group retrains alone
``+test=errors``            Single and double errors in the first marker pair and non-consecutive timestamps,
                            single errors, double errors on the valid bit and a dead lane in traffic
``+test=phy_reset``         PHY receive reset of one lane group in mid-traffic, which retrains alone with its
                            offset kept, then a receive reset in MARKER on either side while the other side's
                            training flits are still on the link, on short links and on the longest that
                            the 192-cycle marker timeout allows, with the retrain counts and the return to
                            RUN on both dies
``+test=core_reset``        Every register of every level written, then a core reset in mid-traffic, a packet
                            and a spine sync at the 4th and the 5th edge after it, every register read back
                            as its reset value, then a full bring-up of both dies, a one-cycle core reset
                            over trained receivers, and a core reset released while every receive reset is
                            still held
``+test=registers``         Reset values, access types, unmapped addresses and targets, packets back to back,
                            a burst beyond the queue, a counter cleared while it counts, interrupt masks
``+test=window``            L - W at each edge of the window and one entry outside it, then two entries of
                            drift towards each edge
``+test=disable``           A running lane group disabled in mid-traffic, which raises loss and leaves the
                            others undisturbed, then enabled again, after which it retrains alone and runs
``+test=meetings``          A ring write to OFFSET in the cycle of the lock controller's load, one cycle
                            before and one after, and a counter clear on, before and after an increment of
                            dropped words and of corrected errors
``+test=exchange``          Echoes held back so that marker pairs are sent again, stray echoes and a marker
                            pair on the extender's own stamps, an echo, an answer and a restart meeting in the
                            framer, a restart of both dies with a dead lane on every link, every receive
                            reset in one cycle on one channel phase, and the fixed rows of section 7.5: a new
                            training of the neighbour after the opening, across it from MARKER and from
                            LOCKED, and just before the start count, and flag-1 status flits 4, 8 and 12
                            cycles apart and flag-0 flits 12 apart from LOCKED into RUN, each with the
                            retrain count seen on the link
==========================  ===================================================================================

``+test=exchange`` also sweeps the neighbour's retrain over 40 core-cycle
offsets around the start count, with and without a stale flag 1, and drops
two lock pairs, and ``+test=phy_reset`` runs a retrain that cannot finish
(section 11.2.5).

The throughput is measured by ``+test=workload`` as the figures
``tx_payload_bits_per_cycle`` and ``rx_payload_bits_per_cycle``, the least
over lane groups in the steady window. Both must be 128, and both measured
128 in the sign-off of run 003, where the receive latency was 12 cycles and
the transmit latency 3 to 14 cycles.

18.2 Protocol models
--------------------

The bring-up exchange and the elastic buffer's release are the link protocol
and are model-checked in Murphi by ``make model``, which fails on any error.
The models and their runs are below.

=====================  ============  ==========  ======================================================
Model                  States        Time        Holds
=====================  ============  ==========  ======================================================
``model/bringup.m``    4,380,329     155 s       Two dies, one lane group in both directions, the
                                                 controller states, the receiver and peer flags, the
                                                 peer-training level and the release opening, and
                                                 links of up to 7 training streams, marker pairs and
                                                 echoes
``model/buffer.m``     31,840        0.05 s      Write, crossing, release compare and SRAM read, one
                                                 core cycle per step, with 64 entries and 8-bit
                                                 timestamps
=====================  ============  ==========  ======================================================

The bring-up model injects a receive reset, a core reset, a corrupted marker
pair and a lost flit, at most two in one run. It checks that only a correct
marker pair validates a timestamp, that no die runs while its peer is
exchanging markers or is locked and closed, and that both dies reach RUN from
every reachable state when both directions are inside the window. The buffer
model starts at lock with L - W at either window edge, and lets the PHY phase
drift by up to 2 entries, slip by 6 or stop. It checks that no entry is read
in the cycle in which it or the entry 64 on is written, that no old entry is
released as valid, and that within the drift limits every entry is released
once, at its count, with the occupancy monitor quiet.

The bring-up model also holds the peer-training window of section 7.5: a
decoded status flit raises the level, the opening stops it unless the model
chooses a flit in R, and RUN retrains only on a rise. It covers a new
training of the neighbour whose status flits straddle the opening, and it
checks that both dies can still reach RUN after it. Two timing facts enter
as rules, since the model has no cycles: the window of a common training has
run out when a die enters LOCKED or RUN (``make check-open-window`` measures
the margin), and every training starts with the flag 0 (section 7.4).
Without time the model also reaches an exchange in which one receive reset
in MARKER retrains a die twice and sends the retrains round both dies more
than once. Its bound rests on the receiver's training time against the
link's round trip, and ``+test=phy_reset`` runs it at the longest links.

The bring-up model holds the start-count rule (section 11.2)
with the start count as a step of its own that races a retrain after a
fault, and ``make model-start-base`` shows the disagreement that the rule
without it gives (model/README.rst gives the trace). Two timing facts of the
rule enter
as rules: the lock error of a closing TRAIN follows the neighbour's decoding
of its flag-0 flits, and a die with both trained flags has left TRAIN before
the neighbour's lock pair arrives. The second is argued from path lengths
and is not measured.

The models leave out what follows. Frames, the word aligner and deskew are
one training step, so the receiver's training time is not held. Cycle counts,
the window's 8 cycles, the opening's crossing and the single start-count
cycle of section 7.5 are not held either. Data flits, the schedule counter, the echo turnaround and
timestamp values are not held in the bring-up model, and one lane group
stands for all eight. The buffer model holds neither the codeword contents
and correction nor the loads of the schedule counter and receive timestamp,
and a stopped PHY clock does not restart, because a restart is always
followed by a retrain.

The rules that the models settled are listed below. Each fails its model when
it is turned off.

===================================================  ==============================================
Rule                                                 Section
===================================================  ==============================================
A status flit with the flag 0 in MARKER or LOCKED,   10.4
or an untrained receiver there, returns to TRAIN
A correct marker pair counts as the peer trained     7.4
flag
Request bit in markers, answered in MARKER, LOCKED   10.3
and RUN, never answered without it
Lock announced on entry to LOCKED and resent, peer   10.2
lock needed at the start count
Echo counted only in MARKER against the latest pair  7.4, 10.2
Release closed by ``lock_loss``                      8.6
Lock window 4 <= L - W <= 53                         8.5
Occupancy monitor limit of 5 entries                 8.6
===================================================  ==============================================

18.3 Closure targets
--------------------

The targets are listed below with the check that holds each. Sign-off
checks are named as the ``signoff`` command reports them, and the
project's own checks by their make targets. ``make signoff`` builds both
levels of both revisions to GDS, runs the four whole sign-off runs at
1,060 MHz and then every own check of the table, for the ECO revision too.
``make signoff-1150`` runs the four whole runs of the same layouts at
1,150 MHz, then the own checks that read the period (flat timing, combined
drop and clock trees, as ``-1150`` targets) and the grade's hand-off. The
checks that depend on the layout alone run once, in ``make signoff``.

==============================  ================================================  ============================================
Target                          Value                                             Check
==============================  ================================================  ============================================
Core and PHY clock period       0.943 ns and 0.869 ns in ``func`` at SS with      ``slack`` and ``corners`` at each level
                                5% OCV, hold at FF, 10 ns in ``shift``
Clock uncertainty               28 ps setup, 8 ps hold                            ``sdc`` and ``clocks``
Flat timing                     setup at SS and hold at FF in both modes          ``make check-flat-timing``
                                across the hierarchy
Clock trees                     skew and partition insertion spread at most       ``make check-clock-tree``,
                                5% of the period (47.1 and 43.5 ps), at SS and    ``make check-clock-tree-1150``
                                FF
SLVT cells                      at most 35% of the routed netlist's cells at      ``make check-vt-share``
                                each level and revision
Partition shape and start       about 1.2 to 1, 50% utilization, SRAMs facing     ``make check-floorplan``
                                west north of the centre, chains whole
Top shape                       about 10 to 1, channels between partitions        ``make check-top-floorplan``
                                at most 12 um
SRAM neighbourhood              no GCell within 8 um of an SRAM over 100%         the partition's global route stage
                                demand after global route
Static IR drop                  1% partition, 2% top, 3% in total                 ``ir`` at each level,
                                                                                  ``make check-ir-total``
Transmit latency                at most D + 4 cycles, 16 at D = 12                ``bench``, ``+test=skew``
Receive latency                 at most 16 cycles                                 ``bench``, every run
Release compare                 1 cycle                                           ``slack``, ``+test=window``
Throughput                      128 payload bits per core cycle per               ``goals``, ``+test=workload``
                                direction per lane group
Scan                            shift through every chain of the routed           ``make check-scan-shift`` (both
                                netlists                                          partitions), ``make check-scan-shift-top``
Reset                           no unknown control output after either reset      ``make check-reset-x``
Mutants and coverage            caught mutants and line and branch coverage       ``mutants`` and ``coverage``, also in
                                at their locked bars                              ``make ci``
Hand-off views                  GDS, LEF, Liberty, netlist, SPEF, SDC and pin     ``make handoff``,
                                order of both levels and both revisions, at       ``make handoff-1150``
                                each grade
ECO revision                    at most 300 cells moved, no clock tree change,    ``frozen`` of the ECO partition,
                                top unchanged, equal to the patched RTL           ``make check-eco``
==============================  ================================================  ============================================

Timing through the SRAMs, the release compare included, rests on the
register file's typical-only timing view and is an estimate. So are the
power and IR drop figures of section 16.

18.4 Sign-off figures
---------------------

Release 1.3 is signed off at both grades by run 026, a ``make signoff``
and a ``make signoff-1150`` run, each from a clean checkout of the same
commit. The timing figures are below, setup at SS and hold at FF in
``func``, with each configuration's verdict.

=========================================  ==========  ==========  ==========  ==============
Configuration                              Setup,      Setup,      Hold        Verdict
                                           1,060 MHz   1,150 MHz
=========================================  ==========  ==========  ==========  ==============
Partition                                  +79.8 ps    +5.8 ps     +10.2 ps    SIGNOFF PASS
Extender                                   +100.3 ps   +26.2 ps    +10.1 ps    SIGNOFF PASS
Partition, ECO revision                    +79.0 ps    +5.0 ps     +10.2 ps    SIGNOFF PASS
Extender with the ECO partition            +98.9 ps    +24.9 ps    +10.1 ps    SIGNOFF PASS
Both levels flat, base                     +93.9 ps    +19.9 ps    +10.3 ps    own check
Both levels flat, ECO revision             +94.0 ps    +20.0 ps    +10.3 ps    own check
=========================================  ==========  ==========  ==========  ==============

The partition is laid out at the 1,060 MHz constraints. Its route stage
moves the combinational cells of every register-to-register path under
30 ps at SS and 1,150 MHz to the L flavour, on the layout's own
extraction, because the extender reads those paths only through the
views' minimum period. At 1,150 MHz the partition's worst paths are then
the ring's port budgets. At 1,150 MHz the partition draws 39.8 mW and the
extender 326.9 mW in the workload, with drops of 0.76% and 1.25% VDD /
1.63% VSS, 2.39% together.
