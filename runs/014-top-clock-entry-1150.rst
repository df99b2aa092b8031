.. ----------------------------------------------------------------------------
.. 014-top-clock-entry-1150.rst : the top at 1,150 MHz, clock entry moved
.. ----------------------------------------------------------------------------

===================================================
014 The extender at 1,150 MHz: core clock entry
===================================================

This run decided how the extender meets the 1,150 MHz grade (0.869 ns).
It first timed the layouts of release 1.0 against the grade's limits, then
moved the core clock pin and re-laid the top at the grade's constraints
(commits ddf7a48 and d8813be). Timing was judged with ``signoff run ...
--only timing`` into folders of their own, and the whole runs that
followed are run 015.

Release 1.0 at 0.869 ns
=======================

The partitions meet the grade as built: setup +34.0 ps at SS and hold
+10.6 ps at FF for the base, +19.6 ps and +10.6 ps for the ECO revision.
The extender does not::

    FAIL  slack        40 of 42 items passed, 818 s
            fail setup/func/SS: -0.047116 ns (at least 0), u_top_regs.target_latency[2]$_SDFF_PP0_/QN to
                 u_relay_7.lock_offset_out[2]$_DFF_P_/D; 451 of 9223 endpoints miss, by 11.69 ns in all
            fail output_setup/func/SS: -0.037824 ns (at least 0), u_lane_group_2/scan_out[2] to scan_out[10];
                 14 of 2404 endpoints miss, by 0.3115 ns in all

The ten worst setup paths at SS were these (ps)::

      -47.1  u_top_regs.target_latency[2]  ->  u_relay_7.lock_offset_out[2]
      -43.7  u_top_regs.target_latency[6]  ->  u_relay_7.lock_offset_out[6]
      -43.5  u_top_regs.target_latency[5]  ->  u_relay_7.lock_offset_out[5]
      -43.0  u_lock_ctrl.gen_group[7].u_lock_fsm.lock_train  ->  u_relay_7.lock_train_out
      -40.1  tile_tx_data_7[119]  ->  u_lane_group_7
      -37.8  u_lane_group_2  ->  scan_out[10]
      -36.8  u_lane_group_4  ->  scan_out[18]
      -36.5  u_lane_group_0  ->  scan_out[2]
      -35.1  u_lane_group_1  ->  scan_out[6]
      -34.7  u_lane_group_5  ->  scan_out[22]

Three causes stand behind them.

- Every core clock path started with the express run from the west edge
  to the tree's first node, six stages and 256 ps at SS. The tile path
  above launches from a reference register of the top at 766.5 ps and is
  captured at partition 7's pin at 531.7 ps; the 5% derates act on both
  whole paths, since an external launch shares no clock path, and the
  bit carries 206 ps of hold cells (HB4, HB2, HB1) that FF asked for.
- The west end's paths to the east relay stages cross 1,000 um in one
  cycle, 762 ps of buffered wire, with the launch behind the west end's
  clock gates at 777 ps.
- A receive chain's ``scan_out`` budget counts from the receive clock at
  the port, since no register of the top runs on it, while the partition's
  arc from its ``phy_rx_clk`` pin is 406 ps, its own receive tree (173 ps)
  included.

Changes
=======

- The ``core_clk`` pin moves to the north edge over the channel between
  partitions 3 and 4, and the trunk's first node is the root. The express
  run and its six stages go.
- The top is laid out at the 1,150 MHz constraints, so repair aims at the
  faster grade.
- In the partition's route stage, the last flop of each scan chain and the
  buffers to its pin take the SL flavour (same footprints and pins). An
  experiment on the routed partition first showed what each step gives on
  ``scan_out[2]`` at SS: 424.1 ps as built, 376.9 ps with the two buffers
  in SL, 322.5 ps with the flop too, and hold from that flop at FF stayed
  at +25.2 ps.
- The first global route after the move left one track of overflow in the
  halo gcell at partition 0's north-east corner (14 nets, ``capacity:19
  usage:14 congestion:1``). A 3% adjustment on M4 rounds to the same track
  as 5%, so M4 keeps its full capacity; the route then had no overflow.
- A review of the change found the clock pin 0.10 um from ``scan_out[15]``,
  a receive chain that toggles on an unrelated clock in func. Its scan
  pins now keep to the channel's west half and the clock pin to its east
  quarter, 5.76 um from the nearest pin; ``make check-top-floorplan``
  checks 2 um and fails the first layout. The extracted coupling between
  ``core_clk`` and that chain's net was 0.01 fF before the move.

Figures
=======

The clock figures are the flow's, on its own extraction after the clock
trim; the sign-off's are in run 015.

===============================================  ===================  ===================
Figure                                           Release 1.0          This run
===============================================  ===================  ===================
Insertion at SS, top's registers                 740 to 780 ps        510 to 543 ps
Insertion at SS, partition totals                786 to 794 ps        549 to 556 ps
Insertion at FF, top's registers                 405 to 433 ps        250 to 273 ps
Skew over the top's registers, SS and FF         40.6, 28.0 ps        33.0, 22.2 ps
Hold-repair cells at the top                     4,288                3,268
of these HB4 and HB3                             761 and 469          35 and 295
Top setup at SS, 0.869 ns (sign-off timing)      -47.1 ps             +43.9 ps
Top setup at SS, 0.943 ns (sign-off timing)      +26.9 ps             +117.9 ps
Top hold at FF (sign-off timing)                 +12.9 ps             +10.7 ps
===============================================  ===================  ===================

The sign-off timing figures of this run are those of the first layout,
before the clock pin was moved clear of the scan pins; run 015 times the
final one. Hold-repair cells are the cells that repair adds for hold
(named ``hold*``); release 1.0 also had 635 ``BUFx2`` among them. The
ten worst paths at 0.869 ns after the move were these (ps)::

    extender, setup at SS
      +43.9  u_err_counters.uncorrected_q[29]  ->  u_err_counters.gen_group[7].gen_counter[5].u_counter.count[0]
      +45.2  u_timebase.epoch[2]  ->  u_timebase.epoch[23]
      +52.7  u_timebase.epoch[2]  ->  u_timebase.epoch[22]
      +59.2  u_lane_group_0  ->  scan_out[2]
      +59.2  u_lane_group_1  ->  scan_out[6]
      +60.9  u_lane_group_2  ->  scan_out[10]
      +61.1  u_lane_group_4  ->  scan_out[18]
      +61.2  u_lane_group_3  ->  scan_out[14]
      +61.4  u_lane_group_5  ->  scan_out[22]
      +61.5  u_err_counters.gen_group[6].gen_counter[10].u_counter.count[0]  ->  ...count[2]
    extender, hold at FF
      +10.7  tile_cfg_in_data[25]  ->  u_cfg_decoder.in_data[25]
      +11.0  tile_cfg_in_data[8]  ->  u_cfg_decoder.in_data[8]
      +11.5  tile_cfg_in_data[20]  ->  u_cfg_decoder.in_data[20]
      +11.7  tile_cfg_in_data[6]  ->  u_cfg_decoder.in_data[6]
      +11.8  u_cfg_decoder.gen_entry[1].entry[9]  ->  u_cfg_decoder.read_pointer[1]
      +12.2  scan_in[30]  ->  u_lane_group_7
      +12.5  scan_in[19]  ->  u_lane_group_4
      +13.0  scan_in[14]  ->  u_lane_group_3
      +13.4  scan_in[7]  ->  u_lane_group_1
      +14.9  scan_in[26]  ->  u_lane_group_6
    partition, setup at SS
      +34.0  ring_in_addr[6]  ->  u_ring_node.ring_out_data[22]
      +34.7  u_ring_node.ring_out_data[19]  ->  ring_out_data[19]
      +35.0  u_tx_path.u_framer.send_data  ->  u_tx_path.flit[0]
      +41.3  ring_in_addr[6]  ->  u_ring_node.ring_out_data[8]
      +44.4  u_sched_counter.count[0]  ->  u_rx_path.u_buffer.g_bank[2].u_sram.u_macro
      +63.5  u_rx_path.u_train.delay[62]  ->  u_rx_path.u_control.parity
      +65.8  u_rx_path.u_train.delay[62]  ->  u_rx_path.u_control.syndrome[4]
      +73.2  u_rx_path.u_train.delay[79]  ->  u_rx_path.u_control.syndrome[1]
      +73.6  u_rx_path.u_train.delay[75]  ->  u_rx_path.u_control.syndrome[2]
      +89.8  u_rx_path.u_train.delay[45]  ->  u_rx_path.u_control.syndrome[0]
    partition, hold at FF
      +10.6  ring_in_data[19]  ->  u_ring_node.g_bank[1].preskew_value[19]
      +11.2  ring_in_data[23]  ->  u_ring_node.g_bank[1].preskew_value[23]
      +11.6  ring_in_data[19]  ->  u_ring_node.g_bank[0].preskew_value[19]
      +11.7  ring_in_data[19]  ->  u_ring_node.g_bank[1].deskew_value[19]
      +12.0  ring_in_data[20]  ->  u_ring_node.ring_out_data[20]
      +14.5  u_rx_path.g_lane[0].u_deskew.shift[69]  ->  u_rx_path.g_lane[0].u_deskew.shift[68]
      +14.5  u_rx_path.g_lane[17].u_align.offset[1]  ->  u_rx_path.g_lane[14].u_align.earlier[2]
      +14.6  u_rx_path.g_lane[6].u_deskew.shift[43]  ->  u_rx_path.g_lane[5].u_align.aligned[0]
      +14.7  u_rx_path.g_lane[12].u_deskew.shift[70]  ->  u_rx_path.g_lane[12].u_deskew.shift[14]
      +14.8  u_rx_path.g_lane[3].u_align.earlier[2]  ->  u_rx_path.g_lane[14].u_align.aligned[0]

The partition's worst setup paths are its ring ports, which take 34.0 ps
at both the port's input and output budgets. These are measured (the
partition's own sign-off timing at the grade); the worst path is the same
one as at 0.943 ns, which is why its slack moved by the period's 74 ps
exactly.

Not done
========

Fewer trunk stages beyond the express run, a tree balanced two ways from
the pin, and moving the west end's per-lane-group logic above its
partitions were not needed for the grade and were not tried. The
partition was not laid out again at the faster grade (specification,
section 2.1).
