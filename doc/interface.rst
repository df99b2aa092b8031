==============================
Kelso-D2D extender interface
==============================

1. Ports
========

The extender ``d2d_extender`` joins the tile array on its north edge, the PHY
on its south edge and the chip spine at its west end. It contains eight
lane-group partitions ``d2d_lane_group``. Each lane group's tile-array, PHY,
clock and reset ports at the top connect straight to the pins of its
partition with no top logic. All ports use positive logic unless the name
ends in ``_n``. Directions are seen from the module.

1.1 Partition ports
-------------------

The ports of ``d2d_lane_group`` are listed below. Every input other than a
clock, reset, scan or ring port is registered inside the partition at the
port. The ring inputs pass the node's address decode before its register.
Every output other than ``scan_out`` is driven from a flop.

========================  ===  =====  ===========  =====  ==================================================================
Port                      Dir  Width  Clock        Edge   Function
========================  ===  =====  ===========  =====  ==================================================================
``core_clk``              in   1                   north  Core clock
``core_rst_n``            in   1      core         north  Core reset, synchronous, active low
``scan_en``               in   1                   north  Shift mode
``scan_in``               in   4                   north  Chains 0 and 1 core, 2 and 3 PHY receive
``scan_out``              out  4                   north  Chains 0 and 1 core, 2 and 3 PHY receive
``phy_rx_clk``            in   1                   south  Forwarded PHY receive clock
``phy_rx_rst_n``          in   1      async        south  PHY receive reset, active low
``tile_tx_data``          in   128    core         north  Column c at [32c+31:32c]
``tile_tx_valid``         in   4      core         north  Valid of column c at [c]
``tile_rx_data``          out  128    core         north  Column c at [32c+31:32c]
``tile_rx_valid``         out  4      core         north  Valid of column c at [c]
``phy_tx_data``           out  160    core         south  Lane l at [8l+7:8l], bit 0 sent first
``phy_rx_data``           in   160    PHY receive  south  Lane l at [8l+7:8l], bit 0 received first
``sched_sync``            in   1      core         north  Load pulse for the schedule counter
``sched_time``            in   8      core         north  Value that goes with ``sched_sync``
``lock_train``            in   1      core         north  Send the training sequence
``lock_marker``           in   1      core         north  Pulse, send a marker pair
``lock_state``            in   1      core         north  Lock state carried in markers (1 = locked)
``lock_request``          in   1      core         north  Request bit carried in markers
``lock_tx_open``          in   1      core         north  ``tile_tx`` words are sent, else dropped and counted
``lock_rx_open``          in   1      core         north  Release enabled, else ``tile_rx_valid`` low
``lock_retrain``          in   1      core         north  Pulse, clear receiver training and timestamp
``lock_offset_load``      in   1      core         north  Pulse, load OFFSET from ``lock_offset``
``lock_offset``           in   8      core         north  Release offset L
``lock_rx_trained``       out  1      core         north  Receiver trained (synchronized level)
``lock_peer_trained``     out  1      core         north  Trained flag of the latest status flit, set by a correct marker pair
``lock_peer_training``    out  1      core         north  A status flit arrived in the last 8 receive cycles, window stopped at the opening
``lock_peer_locked``      out  1      core         north  Lock state of the latest correct marker pair
``lock_peer_request``     out  1      core         north  Request bit of the latest correct marker pair
``lock_marker_pair``      out  1      core         north  Pulse, a correct marker pair arrived
``lock_marker_seen``      out  1      core         north  Pulse, a correct pair loaded the timestamp and W was measured
``lock_latency``          out  8      core         north  W, valid from ``lock_marker_seen`` on
``lock_echo_seen``        out  1      core         north  Pulse, an echo of the latest marker pair sent arrived
``lock_loss``             out  1      core         north  Loss of the write timestamp or of training, held until retrain
``err_corrected``         out  4      core         north  Pulse per column, single error corrected in a delivered word
``err_uncorrected``       out  4      core         north  Pulse per column, double error in a delivered word
``err_slip``              out  1      core         north  Pulse, a slip event
``err_framing``           out  1      core         north  Pulse, a bad marker sequence or a receive reset
``err_dropped``           out  3      core         north  Number of ``tile_tx`` words dropped this cycle (0 to 4)
``err_irq``               out  1      core         north  OR of (ERR_FLAGS and ERR_MASK)
``ring_in_valid``         in   1      core         west   Ring packet valid
``ring_in_write``         in   1      core         west   1 = write, 0 = read
``ring_in_done``          in   1      core         west   Packet already executed
``ring_in_hop``           in   4      core         west   Hops left to the target
``ring_in_addr``          in   8      core         west   Register address
``ring_in_data``          in   32     core         west   Write data or read data
``ring_out_valid``        out  1      core         east   As ``ring_in_valid``
``ring_out_write``        out  1      core         east   As ``ring_in_write``
``ring_out_done``         out  1      core         east   As ``ring_in_done``
``ring_out_hop``          out  4      core         east   As ``ring_in_hop``
``ring_out_addr``         out  8      core         east   As ``ring_in_addr``
``ring_out_data``         out  32     core         east   As ``ring_in_data``
========================  ===  =====  ===========  =====  ==================================================================

``lock_peer_trained``, ``lock_peer_locked`` and ``lock_peer_request`` are
cleared by ``lock_retrain``. ``lock_peer_locked`` and ``lock_peer_request``
change only with ``lock_marker_pair``, so both are valid in the cycle of the
pulse. The round trip of a counted echo has no port and is read from
LATENCY.

1.2 Top ports
-------------

The ports of ``d2d_extender`` are listed below. The suffix g runs from 0 to 7
and names the lane group. The top registers ``tile_cfg_*`` and ``spine_*`` at
its ports. The scan pins of partition g (bits 4g to 4g+3) sit on the north
edge over the channel east of that partition, and bits 32 and 33 sit on the
west edge. ``core_clk`` sits on the north edge over the channel between
partitions 3 and 4, at the middle of the partition row, where the core
clock tree has its root. Up to release 1.0 it sat on the west edge.

==========================  ===  ========  ================  ========  =========================================================
Port                        Dir  Width     Clock             Edge      Function
==========================  ===  ========  ================  ========  =========================================================
``core_clk``                in   1                           north     Core clock, over the channel between partitions 3 and 4
``core_rst_n``              in   1         async             west      Core reset, active low
``scan_en``                 in   1                           west      Shift mode
``scan_in``                 in   34                          see text  Bits 4g to 4g+3 partition g, bits 32 and 33 top chains
``scan_out``                out  34                          see text  Same order as ``scan_in``
``phy_rx_clk_g``            in   1 each                      south     Forwarded PHY receive clock of lane group g
``phy_rx_rst_n_g``          in   1 each    async             south     PHY receive reset of lane group g, active low
``tile_tx_data_g``          in   128 each  core              north     As the partition's ``tile_tx_data``
``tile_tx_valid_g``         in   4 each    core              north     As the partition's ``tile_tx_valid``
``tile_rx_data_g``          out  128 each  core              north     As the partition's ``tile_rx_data``
``tile_rx_valid_g``         out  4 each    core              north     As the partition's ``tile_rx_valid``
``phy_tx_data_g``           out  160 each  core              south     As the partition's ``phy_tx_data``
``phy_rx_data_g``           in   160 each  ``phy_rx_clk_g``  south     As the partition's ``phy_rx_data``
``tile_cfg_in_data``        in   32        core              north     Configuration packet word
``tile_cfg_in_valid``       in   1         core              north     ``tile_cfg_in_data`` holds a word
``tile_cfg_out_data``       out  32        core              north     Read response data
``tile_cfg_out_valid``      out  1         core              north     Read response, one cycle
``spine_sync``              in   1         core              west      Sync pulse for the schedule counters
``spine_timebase``          in   8         core              west      Schedule count that goes with ``spine_sync``
``spine_irq``               out  1         core              west      Registered OR of (IRQ_STATUS and IRQ_MASK)
==========================  ===  ========  ================  ========  =========================================================

1.3 Port behaviour
------------------

``tile_tx`` carries one word per column and cycle, qualified by its valid,
with no backpressure. ``tile_rx`` delivers in the same way. The word on
``tile_tx`` in the cycle with schedule count s appears on the neighbour's
``tile_rx`` in the cycle with schedule count s + L + 5, where L is
``TARGET_LATENCY``. The data of a column whose valid is 0 carries no meaning.

No port accepts a transfer while the logic behind it is in reset.
``tile_tx`` and ``tile_cfg_in`` are ignored while the core domain is in reset,
and ``phy_rx_data_g`` is ignored while lane group g's receive domain is in
reset. During a core reset every ``tile_rx_valid_g``, ``tile_cfg_out_valid``,
``spine_irq`` and every control output of the partitions is 0 from the
third rising edge of ``core_clk`` after ``core_rst_n`` falls, one cycle after
the reset reaches the partitions. ``phy_tx_data_g``
carries idle flits (all zero) from the (D + 4)th rising edge of ``core_clk``
after ``core_rst_n`` falls.

2. Access types
===============

The access types used in the register tables are listed below.

======  ==================================================================
Type    Meaning
======  ==================================================================
rw      Read and write
ro      Read only, writes are ignored
w1c     Read, and a write of 1 clears that bit, a write of 0 has no effect
rc      Read, and any write clears the whole register
rws     Read and write, a written 1 is cleared by the hardware
======  ==================================================================

Bits that no table names read as 0 and ignore writes. Every reset value is 0.
Logic that uses a register sees its old value in the cycle in which a write
executes and the new value from the next cycle.

3. Partition registers
======================

3.1 Register map
----------------

Each lane group has the registers below, reached with target g (0 to 7).
Every address not listed is unmapped.

=========  ==================  ======  =====  ==================================================
Address    Name                Access  Reset  Function
=========  ==================  ======  =====  ==================================================
0x00       CTRL                rw      0      Enable and overrides
0x01       OFFSET              rw      0      Release offset L
0x02       STATUS              ro      0      Training, lock and open state
0x03       LATENCY             ro      0      Measured W, round trip and occupancy at open
0x04       ERR_FLAGS           w1c     0      Sticky error events
0x05       ERR_MASK            rw      0      Events that drive ``err_irq``
0x08       PRESKEW0            rw      0      Pre-skew of lanes 0 to 7
0x09       PRESKEW1            rw      0      Pre-skew of lanes 8 to 15
0x0A       PRESKEW2            rw      0      Pre-skew of lanes 16 to 19
0x0C       ALIGN0              rw      0      Alignment override of lanes 0 to 7
0x0D       ALIGN1              rw      0      Alignment override of lanes 8 to 15
0x0E       ALIGN2              rw      0      Alignment override of lanes 16 to 19
0x10       DESKEW0             rw      0      Deskew override of lanes 0 to 7
0x11       DESKEW1             rw      0      Deskew override of lanes 8 to 15
0x12       DESKEW2             rw      0      Deskew override of lanes 16 to 19
=========  ==================  ======  =====  ==================================================

3.2 CTRL
--------

CTRL enables the lane group's receive domain and selects the overrides. Its
bits are below.

=====  ===================  ======  =====  ==========================================================
Bits   Field                Access  Reset  Function
=====  ===================  ======  =====  ==========================================================
0      ``enable``           rw      0      Receive domain runs, 0 holds it as in reset
1      ``align_override``   rw      0      Offsets from ALIGN0 to ALIGN2 instead of training
2      ``deskew_override``  rw      0      Deskew values from DESKEW0 to DESKEW2 instead of training
=====  ===================  ======  =====  ==========================================================

The receive domain reads the overrides, ALIGN and DESKEW from a copy that
the core loads only while the lane group is disabled (the specification,
section 6.3). A change made while ``enable`` is 1 reads back at once and takes
effect only after ``enable`` has been cleared and set again, also across a
receive reset. An ``enable`` set within eight cycles of its clear, or of the
end of a core reset, reaches the receive domain up to eight cycles late.
Clearing ``enable`` in mid-traffic stops the receive domain, which raises
``lock_loss`` but does not pulse ``err_framing``.

3.3 OFFSET
----------

OFFSET holds the release offset L in bits 7:0 (rw, reset 0). The controller
loads it with ``TARGET_LATENCY`` through ``lock_offset_load`` on entry to
LOCKED. A pulse on the ``lock_offset_load`` pin in cycle n is registered at
the port and loads OFFSET at the end of cycle n + 1. Section 8 gives the
outcome when a ring write meets the load.

3.4 STATUS
----------

STATUS shows the lane group's state as the core domain sees it. Its bits are
below.

=====  ================  ======  =====  ==================================================
Bits   Field             Access  Reset  Function
=====  ================  ======  =====  ==================================================
0      ``rx_trained``    ro      0      Receiver trained, as ``lock_rx_trained``
1      ``peer_trained``  ro      0      As ``lock_peer_trained``
2      ``peer_locked``   ro      0      As ``lock_peer_locked``
3      ``ts_valid``      ro      0      Receive timestamp loaded, core copy
4      ``tx_open``       ro      0      ``lock_tx_open`` at the port register
5      ``rx_open``       ro      0      ``lock_rx_open`` at the port register
6      ``loss``          ro      0      As ``lock_loss``
=====  ================  ======  =====  ==================================================

Bits 0, 1, 2 and 6 are the values that the partition's ``lock_*`` port
registers take at the next edge.

3.5 LATENCY
-----------

LATENCY holds the lane group's measurements. Its bits are below.

=======  ===============  ======  =====  ==========================================================
Bits     Field            Access  Reset  Function
=======  ===============  ======  =====  ==========================================================
7:0      ``latency``      ro      0      W, updated with ``lock_marker_seen``
15:8     ``round_trip``   ro      0      Round trip of the latest counted echo
23:16    ``occupancy``    ro      0      occ0, captured when ``lock_rx_open`` rises
=======  ===============  ======  =====  ==========================================================

3.6 ERR_FLAGS and ERR_MASK
--------------------------

ERR_FLAGS holds a sticky bit for each error event, set by the event and
cleared by writing 1. ERR_MASK has the same layout (rw), and ``err_irq`` is
driven from a flop that holds the OR of the bits set in both. The bits are
below.

=======  =================  =================  =============================================
Bits     Field              ERR_FLAGS access   Set by
=======  =================  =================  =============================================
3:0      ``corrected``      w1c                ``err_corrected[c]`` of column c
7:4      ``uncorrected``    w1c                ``err_uncorrected[c]`` of column c
8        ``slip``           w1c                ``err_slip``
9        ``framing``        w1c                ``err_framing``
10       ``dropped``        w1c                ``err_dropped`` not 0
=======  =================  =================  =============================================

A flag sets on the same edge as its ``err_*`` port register, and
``err_irq`` follows one cycle later. For a word offered on ``tile_tx`` in
cycle c and dropped, ``err_dropped`` shows the count in cycle c + 2,
``dropped`` is set from cycle c + 2 on, and ``err_irq`` rises in cycle c + 3
when the bit is unmasked.

In the ECO revision, ERR_FLAGS has one more bit for each column, listed
below. Bits 31:15 read 0.

=======  =================  =================  =====  ================================================
Bits     Field              ERR_FLAGS access   Reset  Set by
=======  =================  =================  =====  ================================================
14:11    ``discarded``      w1c                0      A word of column c dropped for a double error,
                                                      bit 11+c
=======  =================  =================  =====  ================================================

A word of column c with a double error is dropped on ``tile_rx``. In the
cycle in which it would have been delivered, ``tile_rx_valid[c]`` is 0 and
column c of ``tile_rx_data`` is 0, for a valid word and an idle slot alike.
``discarded[c]`` is set on the next edge, which also sets ``uncorrected[c]``
and the ``err_uncorrected[c]`` port register. For a word dropped in cycle k,
the bit reads 1 from cycle k + 1 on, and ``err_irq`` rises in cycle k + 2 when
the bit is unmasked.

ERR_MASK keeps its 11 bits and has no bits of its own for ``discarded``. Bit
11+c is masked by ERR_MASK bit 4+c, the ``uncorrected`` bit of the same
column, so ``err_irq`` is the OR of (ERR_FLAGS[10:0] and ERR_MASK) and of
(ERR_FLAGS[14:11] and ERR_MASK[7:4]). Every bit is cleared alone by writing 1
to it. A clear of ``uncorrected[c]`` leaves ``discarded[c]`` set, and
``err_irq`` stays high until both are cleared or unmasked. When a double
error sets a ``discarded`` bit on the same edge as a write of 1 clears it,
the set wins and the bit stays set, as for the other flags (section 8). A
core reset clears the bits, and a PHY receive reset leaves them as they are.

3.7 PRESKEW, ALIGN and DESKEW
-----------------------------

The per-lane settings share one packing. Lane 8j + i is held in bits
[4i+3:4i] of register j (PRESKEW j, ALIGN j or DESKEW j). Lanes 20 to 23 do
not exist, so bits 31:16 of PRESKEW2, ALIGN2 and DESKEW2 read 0. The fields
are below.

=========  ============  =======================================================================
Register   Field width   Function
=========  ============  =======================================================================
PRESKEW    4 bits        Transmit pre-skew of the lane in cycles, D or more is taken as D-1
ALIGN      3 bits        Bit offset k of the lane's word aligner, bit 4i+3 reads 0
DESKEW     4 bits        Deskew d_l of the lane in cycles, D or more is taken as D-1
=========  ============  =======================================================================

PRESKEW and DESKEW hold all four bits of each field as written, and the
limit to D-1 is applied where the value is used. A PRESKEW write that
executes in cycle n takes effect in the transmit path from cycle n + 2,
because the pre-skew stage registers its select. The registers hold the
values written, and the values found in training are not readable.

4. Top registers
================

4.1 Register map
----------------

The top's registers are reached with target 8 and are listed below.

=================  ==================  ======  =====  ============================================================
Address            Name                Access  Reset  Function
=================  ==================  ======  =====  ============================================================
0x00               LOCK_CTRL           rws     0      Start of bring-up
0x01               TARGET_LATENCY      rw      0      Target latency L, bits 7:0
0x02               START_COUNT         rw      0      Epoch count at which the lane groups open, bits 23:0
0x03               LOCK_STATUS         ro      0      Controller state per lane group
0x04               IRQ_MASK            rw      0      Lane groups that drive ``spine_irq``, bits 7:0
0x05               IRQ_STATUS          w1c     0      Lane groups with an event, bits 7:0
0x06               CFG_STATUS          w1c     0      Packet overflow, bit 0
0x07               EPOCH               ro      0      Epoch counter, bits 23:0, counts every core cycle from reset
0x40 + 16g + k     COUNTER g,k         rc      0      Error counter k of lane group g, bits 15:0
=================  ==================  ======  =====  ============================================================

4.2 LOCK_CTRL
-------------

Bit 0 of LOCK_CTRL is ``start``. A write loads the bit. A written 1 arms a
bring-up, and the bit reads 1 until the next spine sync, which clears the
epoch, moves every lane group to TRAIN from any state and clears the bit. A
written 0 disarms a bring-up that has not started. ``START_COUNT`` must be
2048 or more. After a core reset of either die, ``start`` is written on both
dies for the same spine sync.

4.3 LOCK_STATUS
---------------

LOCK_STATUS shows each lane group's controller state. Its fields are below.

=======  =================  ======  =====  ===========================================
Bits     Field              Access  Reset  Function
=======  =================  ======  =====  ===========================================
7:0      ``locked``         ro      0      Bit g, lane group g in LOCKED or RUN
15:8     ``lock_error``     ro      0      Bit 8+g, lane group g in ERROR
23:16    ``running``        ro      0      Bit 16+g, lane group g in RUN
=======  =================  ======  =====  ===========================================

After the start count a lane group can go on in TRAIN, MARKER or LOCKED
and reads neither running nor in error, and locked only while in LOCKED,
until it returns to RUN or gives up, so LOCK_STATUS is final 6,400 core
cycles after the start count (the specification, section 11.2).

4.4 IRQ_STATUS and IRQ_MASK
---------------------------

IRQ_STATUS bit g is set when any counter of lane group g counts an event,
also one that finds the counter at 0xFFFF, when lane group g enters ERROR, and in every cycle in which lane group g's
``err_irq`` is 1. ``spine_irq`` is the registered OR of the bits set in both
IRQ_STATUS and IRQ_MASK. A clear while ``err_irq`` is still 1 leaves the bit
set.

4.5 Error counters
------------------

Each lane group has eleven 16-bit saturating counters at 0x40 + 16g + k. A
read returns the count in bits 15:0, and any write clears it. The counters
are below.

======  ================================  ===============
k       Counts                            Increment
======  ================================  ===============
0 to 3  Corrected errors of column k      1 per pulse
4 to 7  Uncorrected errors of column k-4  1 per pulse
8       Slips                             1 per pulse
9       Framing errors                    1 per pulse
10      Dropped ``tile_tx`` words         ``err_dropped``
======  ================================  ===============

Addresses 0x40 + 16g + 11 to 0x40 + 16g + 15 are unmapped. A counter at
0xFFFF stays there until it is cleared. Every top register access, counters
included, takes 3 cycles from the decoder to its response.

5. Configuration packets
========================

5.1 Format
----------

Software sends packets on ``tile_cfg_in``, one 32-bit word in every cycle in
which ``tile_cfg_in_valid`` is 1. A read is one header word. A write is a
header word followed by exactly one data word, which is the next word with
``tile_cfg_in_valid`` = 1. The header is below.

=======  ==========  ====================================================
Bits     Field       Function
=======  ==========  ====================================================
31       write       1 = write, 0 = read
30:28    reserved    Ignored, 0 by convention
27:24    target      0 to 7 lane group, 8 top
23:8     reserved    Ignored, 0 by convention
7:0      address     Register address
=======  ==========  ====================================================

A read returns one word on ``tile_cfg_out_data`` with ``tile_cfg_out_valid``
= 1 for one cycle. A write returns nothing. A write to target 9 to 15 or to an
unmapped address is ignored, and a read of one returns 0.

5.2 Order and queue
-------------------

Packets are executed in the order they arrive, one at a time, and read
responses come in that order. Target 8 is executed at the decoder without the
ring, in the same order as the rest. The decoder holds up to four packets,
counting the one that executes. A packet takes a place when its last word
arrives, the header of a read or the data word of a write, and keeps it until
it completes. It completes when its response is sent or, for a write, when
the packet has returned to the decoder or the top register has been written.
Fullness is judged in the cycle in which the last word arrives, and a place
freed in that cycle does not count. A packet that finds four places taken is
dropped whole, together with its data word, and sets
``CFG_STATUS.overflow``. A dropped read gets no response. Seen at the
ports, a packet whose last word is on ``tile_cfg_in`` in cycle k is dropped
when four packets are held in cycle k + 2. A read is held up to the cycle
before its response appears on ``tile_cfg_out``, and a write up to the cycle
before a read in its place would have answered.

6. Register ring
================

The decoder sends every packet for targets 0 to 7 around the ring, which runs
through partitions 0 to 7 in order and back to the decoder through the top's
return stages. The ring packet has the fields below, carried on
``ring_in_*`` and ``ring_out_*``.

=========  =====  ==============================================================
Field      Width  Function
=========  =====  ==============================================================
valid      1      Packet present
write      1      1 = write, 0 = read
done       1      Packet executed
hop        4      Nodes to pass before the target, the target g when sent
addr       8      Register address
data       32     Write data, or read data once done
=========  =====  ==============================================================

Each partition node is one register stage and treats a packet as below.

====================================  ============================================================
Packet at the node                    Action
====================================  ============================================================
valid, not done, hop = 0              Execute. A write sets the register to data, a read sets data
                                      to the register. The packet leaves with done = 1.
valid, not done, hop not 0            Pass with hop - 1
valid and done                        Pass unchanged
not valid                             Pass unchanged
====================================  ============================================================

Every packet travels the whole ring, so a read takes the same time for every
lane group.

7. Read response timing
=======================

A read whose header is on ``tile_cfg_in`` in cycle n, with the queue empty,
returns its data on ``tile_cfg_out`` in cycle n + R. R depends only on the
target, as below.

==============  ==========  ===============================================================
Target          R           Path
==============  ==========  ===============================================================
0 to 7          16          Port register, queue, one stage per partition, three return
                            stages, response register
8               8           Port register, queue, top register access of 3 cycles,
                            response register
9 to 15         4           Port register, queue, response register, data 0
==============  ==========  ===============================================================

The values hold for an empty queue. With packets waiting, each read's
response comes no earlier than R after its header and after the
previous response.

8. Colliding requests
=====================

The outcome wherever two requests meet on one register or resource is listed
below. A ring access in cycle k is the packet at the partition node's ring
input in cycle k, and it takes effect at the end of that cycle.

=========================================================  ====================================================================
Requests                                                   Outcome
=========================================================  ====================================================================
``lock_offset_load`` on the partition pin in cycle n and   The load takes effect at the end of n + 1. A ring write in n + 1 is
a ring write to OFFSET                                     lost, and one in n is overwritten a cycle later, so the load wins.
                                                           A ring write from n + 2 on wins. The packet completes as usual.
Counter increment and a clear of that counter on one edge  The counter holds the increment (1, or 1 to 4 for dropped words),
                                                           so the event is not lost.
Counter increment at 0xFFFF                                The counter stays at 0xFFFF.
ERR_FLAGS bit set by an event and cleared by a write in    The bit stays set. IRQ_STATUS and CFG_STATUS behave the same way.
one cycle
Two packets back to back                                   Both are executed, in order. A read's response follows the earlier
                                                           packets' responses.
Last word of a packet with four packets held               The packet and its data word are dropped, ``CFG_STATUS.overflow``
                                                           is set, and no response is sent.
Read of a register and an update by the hardware           The read returns the value before the update.
Write of 1 to LOCK_CTRL.start while it is armed            It stays armed, and one bring-up starts at the next spine sync.
Write to LOCK_CTRL in the cycle in which a bring-up        The bring-up starts, and the bit takes the written value, so a 1
starts                                                     arms the following spine sync as well.
Write to CTRL, ALIGN or DESKEW while enabled               Read back at once, taken by the receive domain only after
                                                           ``enable`` is cleared and set again.
Echo and marker pair due together in the framer            The echo goes first. A marker pair already started is not split.
New echo request while an echo is pending                  The new request replaces the pending one, so the latest timestamp
                                                           is sent.
Marker request while a marker pair is pending              The requests merge into one pair.
Marker or echo in a slot while ``tile_tx`` is open         The words offered in that cycle are dropped and counted.
=========================================================  ====================================================================

9. Access after a reset
=======================

9.1 Core reset
--------------

The extender accepts ``tile_cfg_in`` and ``tile_tx`` from the 5th rising
edge of ``core_clk`` after ``core_rst_n`` rises, provided that the rise meets
the synchronizer's setup time before the first of those edges. A header
sampled at the 5th edge is taken and executed, and a read returns its data R
cycles later. A word sampled at the 4th edge is ignored. Every partition
node and every schedule counter leaves reset at the same edge, so a packet or
a spine sync in that first cycle reaches all of them. All registers then hold
their reset values, so every lane group is disabled and idle.

9.2 PHY receive reset
---------------------

The registers are in the core domain, and a PHY receive reset does not reset
them. Packets are executed normally during and after the receive reset, and
OFFSET and the settings keep their values. The receive domain leaves reset
at the 5th rising edge of ``phy_rx_clk_g`` after ``phy_rx_rst_n_g`` rises.
Its enable synchronizer restarts with it, and it reads the overrides, ALIGN
and DESKEW from the copy loaded when the lane group was last enabled. A
STATUS read
in the first cycle after the receive reset ends returns ``rx_trained`` = 0
and ``ts_valid`` = 0. Both stay 0 until the lane group has trained again and
received a correct marker pair. ``loss`` is set as the reset is asserted and
is cleared by the controller's retrain, and ``ERR_FLAGS.framing`` is set
once.
