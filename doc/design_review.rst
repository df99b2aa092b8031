=========================
Kelso-D2D design review
=========================

1. Reviews
==========

The plan of the Kelso-D2D extender was reviewed against its requirements
before design work, and reviewed again later. Each finding is a concrete case
worked through the plan that shows a fault. The plan was then fixed, and the
Kelso-D2D extender specification holds the result. The protocol models then
found further cases, which changed the plan again. The section numbers in the
tables refer to the specification.

Each finding is covered by a bench run (``+test=NAME``), a Murphi model
(``model/bringup.m`` or ``model/buffer.m``, run by ``make model``), a
sign-off check or one of the project's own checks (``make check-NAME``),
named in the last column. The bench runs and checks are those of the
specification, sections 18.1 and 18.3.

2. First review
===============

The findings of the first review and their fixes are listed below.

+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| 1    | An echo could not be told from a marker.   | serious  | Four flit kinds. An echo carries the       | ``model/bringup.m`` with both  |
|      | When both dies send markers at the same    |          | timestamp of the marker pair it answers,   | dies starting together,        |
|      | count, each takes the other's marker for   |          | is never echoed and never loads a counter  | ``+test=workload``,            |
|      | its own echo, reloads its receive counter  |          | (sections 4.3 and 7.4).                    | ``+test=bringup``              |
|      | from it, and the dies then echo each       |          |                                            |                                |
|      | other's echoes without end.                |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 2    | The round trip cannot give a die its own   | serious  | Each lane group measures its own W as the  | ``+test=bringup``, which       |
|      | receive latency. One-way latencies of 20   |          | count at which the second marker's entry   | checks that each W follows its |
|      | and 24 give the same round trip as 22 and  |          | is seen written minus its timestamp. The   | own direction's latency        |
|      | 22, and with L = 23 one direction then     |          | round trip is only a link check (section   |                                |
|      | releases entries that are not yet written. |          | 7.3).                                      |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 3    | Bring-up advanced on each die's own state. | serious  | Training flits carry the receiver-trained  | ``model/bringup.m``,           |
|      | One die stops training before the other    |          | flag and markers the lock state. Both dies | ``+test=bringup``              |
|      | has trained, so the other never trains,    |          | open at one configured start count, and a  |                                |
|      | and the dies open ``tile_tx`` in different |          | lane group not locked by then raises a     |                                |
|      | cycles, so words are lost on neither die's |          | lock error (section 10.2).                 |                                |
|      | count.                                     |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 4    | There was no occupancy window. At an       | serious  | The release timestamp follows the          | ``model/buffer.m``,            |
|      | occupancy of 1, a phase move of one entry  |          | schedule. A missing or mismatched entry is | ``+test=drift``,               |
|      | leaves the due entry unwritten, the read   |          | held invalid and counted as a slip, a lane | ``+test=window``               |
|      | side waits a whole wrap and 256 words are  |          | group locks only inside an occupancy       |                                |
|      | lost with no slip counted. A large L       |          | window, and it leaves lock when its write  |                                |
|      | overwrites every entry before release, and |          | timestamp stops (section 8). The window    |                                |
|      | a stopped PHY clock replays old entries.   |          | was narrowed by case 2 of the second       |                                |
|      |                                            |          | review and again by the buffer model (case |                                |
|      |                                            |          | M5).                                       |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 5    | The marker timestamp was used without      | serious  | The marker fields are (40,33) codewords    | ``+test=errors``, with single  |
|      | correction. One flipped bit loads 0x31 for |          | decoded at R4, and the counter loads only  | and double errors and non-     |
|      | 0x30, and the lane group then runs one     |          | from a correct pair with consecutive       | consecutive timestamps in the  |
|      | cycle late with every check passing.       |          | timestamps. Any other marker sequence is a | first marker pair              |
|      |                                            |          | framing error, and the marker exchange is  |                                |
|      |                                            |          | repeated (section 7.2).                    |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 6    | The lane-group enable was treated as a     | serious  | The enable crosses through a two-flop      | ``crossings``,                 |
|      | static crossing, yet it is written while   |          | synchronizer. The receive domain reads a   | ``+test=core_reset``,          |
|      | the lane group runs, and a core reset      |          | copy of the settings that loads only while | ``+test=disable``,             |
|      | clears it and the settings while the       |          | the lane group is disabled, and a core     | ``+test=skew`` with the        |
|      | receive domain runs.                       |          | reset stops the receive domain through it  | overrides                      |
|      |                                            |          | (section 6.3).                             |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 7    | The core reset was synchronized separately | serious  | The core reset is synchronized once at the | ``+test=core_reset``, with a   |
|      | at the top and in each partition, so parts |          | top and reaches every partition as a       | packet and a spine sync at the |
|      | of the core could leave reset up to two    |          | synchronous reset through equal register   | 4th and the 5th edge           |
|      | cycles apart. A register access in the     |          | stages (section 12.1).                     |                                |
|      | first cycle was then lost in a partition,  |          |                                            |                                |
|      | and a spine sync in that window loaded     |          |                                            |                                |
|      | only some schedule counters.               |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 8    | The top's grid was M7 only, fed at points  | serious  | The die's grid crosses every M7 strap in   | ``ir`` and ``grid`` at both    |
|      | 50 um apart, so part of the drop fell in   |          | rows 50 um apart, which are the top's feed | levels, and                    |
|      | neither level's share, and the top's own   |          | points, and the top's own regions get      | ``make check-ir-total``        |
|      | cells had no rails.                        |          | rails and M5 and M6 straps (section 16).   |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 9    | The locked cell figures are twice the      | minor    | Not changed. The locked figure is a        | ``size``, and the cell count   |
|      | planned sizes, so the size check passes    |          | ceiling, because synthesis settings alone  | of each synthesis in the run   |
|      | far above the plan.                        |          | move the count by half. The plan is held   | record                         |
|      |                                            |          | by the project's own count at the first    |                                |
|      |                                            |          | synthesis and by ``DESKEW_DEPTH``, which   |                                |
|      |                                            |          | was set to 12 there (section 2).           |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 10   | The receive front end did not fit south of | minor    | The SRAM row sits north of the east half's | ``make check-floorplan``, and  |
|      | a centred SRAM row. R1 to R3 need about    |          | centre, which leaves a 1,760 um2 band to   | the SRAM congestion check of   |
|      | 870 um2 of cells at D = 8, which would     |          | the port registers, alignment and deskew   | global route, peak 100% on M2  |
|      | fill the band south of a centred row to    |          | (section 14.2).                            | in run 002 (section 14.2)      |
|      | about 74%.                                 |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 11   | The receive bound of D + 8 did not follow  | minor    | The receive bound is 16 cycles from the    | Latency checks of every bench  |
|      | from the stage table, which gives 12       |          | latest lane at every D (section 5).        | run, ``+test=skew``            |
|      | cycles at every D from the latest lane.    |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 12   | Words dropped on ``tile_tx`` before a lane | minor    | A dropped-word event and a counter for     | ``+test=workload``,            |
|      | group opens were not counted.              |          | each lane group (section 3).               | ``+test=registers``,           |
|      |                                            |          |                                            | ``+test=meetings``             |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

3. Second review
================

The cases of the second review and their fixes are listed below. They are
numbered as in that review. All six are fixed.

+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| 1    | A lane group whose PHY receive domain is   | serious  | Fixed. A training flit received in RUN is  | ``model/bringup.m``,           |
|      | reset alone cannot lock again. It needs    |          | a retrain request, so the neighbour's lane | ``+test=phy_reset`` with a     |
|      | training flits and a marker pair from the  |          | group closes and retrains too. After the   | neighbour that follows the     |
|      | neighbour, whose lane group is healthy and |          | start count, LOCKED opens the release at   | same rules, ``+test=drift``    |
|      | running and is never told to send them.    |          | once and ``tile_tx`` when the neighbour    | with a stopped PHY clock,      |
|      | The start count has passed, and no rule    |          | reports lock (section 10.4). After a core  | ``+test=core_reset``           |
|      | reopens the lane group. A core reset of    |          | reset, software starts both dies at one    |                                |
|      | one die does the same on all lane groups.  |          | spine sync (section 12.2).                 |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 2    | An occupancy of 61 lets an entry be        | serious  | Fixed. An entry is treated as overwritten  | ``model/buffer.m``,            |
|      | overwritten before it is read. With a      |          | once the synchronized write timestamp is   | ``+test=window`` at both edges |
|      | 3-cycle crossing, the next write to the    |          | 59 or more ahead of it. The window of 3 to | with two entries of drift      |
|      | due entry's address lands in its release   |          | 56 proposed with the case was narrowed by  |                                |
|      | cycle, and with two entries of drift two   |          | the buffer model to 4 to 53 (sections 8.4  |                                |
|      | cycles earlier, while the synchronized     |          | and 8.5, case M5).                         |                                |
|      | write timestamp still passes the check.    |          |                                            |                                |
|      | Valid words are then dropped with no slip. |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 3    | A double error that includes the valid bit | serious  | Fixed. In the base revision a double error | ``+test=errors``, with double  |
|      | drops the word in the base revision. A     |          | forces the column's valid to 1 and         | errors on the valid bit and a  |
|      | failed lane inverts the valid and one      |          | delivers the received data as a counted    | dead lane                      |
|      | other bit, the decoder cannot correct it,  |          | word, idle slots included. The ECO clears  |                                |
|      | and the received valid of 0 removes a word |          | that valid (section 11).                   |                                |
|      | that the base revision must deliver.       |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 4    | An 8-bit start count cannot give both dies | serious  | Fixed. The start count is compared with a  | ``model/bringup.m``,           |
|      | one opening time. The timebase wraps every |          | 24-bit epoch that both dies clear at the   | ``+test=bringup`` with lane    |
|      | 256 cycles, so the count comes either      |          | first spine sync after the start, and it   | groups that lock at different  |
|      | before a lane group that needs a marker    |          | must be at least 2048 (section 10.5).      | times                          |
|      | retry is locked, or in different wraps on  |          |                                            |                                |
|      | the two dies.                              |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 5    | The die that trains last can stop training | serious  | Fixed. A correct marker pair counts as the | ``model/bringup.m``,           |
|      | before its neighbour has seen its trained  |          | neighbour's trained flag, so the repeated  | ``+test=bringup`` with two     |
|      | flag. The neighbour keeps training, the    |          | markers release the neighbour (section     | lane groups whose neighbour    |
|      | first die's markers go unanswered, and the |          | 7.4).                                      | never sends its trained flag   |
|      | lane group ends in a lock error on a       |          |                                            |                                |
|      | healthy link.                              |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| 6    | The PHY receive reset asserted             | serious  | Fixed. The reset synchronizer is followed  | ``crossings``, ``slack``,      |
|      | asynchronously into flops with synchronous |          | by two plain flops on ``phy_rx_clk``, and  | ``+test=phy_reset``            |
|      | resets. An assertion that reaches only     |          | the second drives every synchronous reset, |                                |
|      | some bits of the write register can write  |          | so assertion and release are both          |                                |
|      | a flit over another entry with a matching  |          | synchronous and timed (section 12.1).      |                                |
|      | timestamp, which is then delivered as      |          |                                            |                                |
|      | valid, and the SRAM address pins can go    |          |                                            |                                |
|      | metastable.                                |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

4. Protocol models
==================

The Murphi models of the bring-up exchange and the elastic buffer found the
cases below, each as a counterexample to the plan as it stood after the
second review. Each fix is held by its model, and the model fails the case
when the fix is turned off.

+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| M1   | A retrains after a receive reset while B   | serious  | A status flit with the flag 0 takes back   | ``model/bringup.m``,           |
|      | is in MARKER. B gets status flits with the |          | the peer trained flag, and in MARKER or    | ``+test=phy_reset``            |
|      | trained flag clear and has no rule for     |          | LOCKED a fall of that flag or an untrained |                                |
|      | them, and without frames from B, A never   |          | receiver returns the lane group to TRAIN   |                                |
|      | trains. A receive reset in MARKER also     |          | (sections 7.4 and 10.4).                   |                                |
|      | leaves a die there with an untrained       |          |                                            |                                |
|      | receiver, so it never sees W and the link  |          |                                            |                                |
|      | stalls.                                    |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M2   | Answering every marker pair with lock      | serious  | Markers carry a request bit, set while the | ``model/bringup.m``,           |
|      | state 0 makes the two dies answer each     |          | sender has no W or is in LOCKED without    | ``+test=bringup``,             |
|      | other without end, and the link overflows. |          | the neighbour's lock. A lane group in      | ``+test=drift`` and            |
|      | Answering none leaves a die without W when |          | MARKER, LOCKED or RUN answers a pair with  | ``+test=phy_reset`` with a     |
|      | its neighbour reached RUN first after a    |          | the bit by its own pair, at most once      | retrain                        |
|      | retrain, and leaves a die in LOCKED for    |          | every 32 cycles, and never answers one     |                                |
|      | ever when its lock announcement was lost.  |          | without it (section 10.3).                 |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M3   | One direction is outside the window. That  | serious  | On every entry to LOCKED a lane group      | ``model/bringup.m``,           |
|      | die stops in a lock error, and the other   |          | sends a pair with lock state 1 and resends | ``+test=window`` with lane     |
|      | opens at the start count alone.            |          | it every 192 cycles until it sees the      | groups outside the window      |
|      |                                            |          | neighbour's lock. At the start count it    |                                |
|      |                                            |          | runs only with the neighbour's lock, and   |                                |
|      |                                            |          | otherwise raises a lock error (section     |                                |
|      |                                            |          | 10.2).                                     |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M4   | An echo of a pair sent before a retrain    | serious  | The partition reports an echo only when    | ``model/bringup.m``,           |
|      | can still be on the link and is taken as   |          | its timestamp equals that of the latest    | ``+test=bringup`` with late    |
|      | the answer to the latest pair, and an echo |          | second marker sent, and the controller     | echoes                         |
|      | arriving outside MARKER is taken as new.   |          | counts it only in MARKER (section 7.4).    |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M5   | With L - W at 56, the writes 1, 2, 0 after | serious  | The window is 4 <= L - W <= 53, from the   | ``model/buffer.m``,            |
|      | a lock measured at a 3-cycle crossing give |          | availability limit of 58, two below the    | ``+test=window``               |
|      | wts - t = 59 and a slip on a legal link.   |          | largest safe 60, and an occupancy that     |                                |
|      | With L - W at 3 the opposite sequence      |          | moves 5 above and 4 below its lock value   |                                |
|      | gives -1.                                  |          | (section 8.5).                             |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M6   | An occupancy monitor limit of 2, 3 or 4    | serious  | The monitor raises a slip only when the    | ``model/buffer.m``,            |
|      | entries flags a legal drift of two         |          | occupancy moves more than 5 entries from   | ``+test=drift`` with two       |
|      | entries, which the crossing's uncertainty  |          | its value at opening (section 8.6).        | periods of drift and no slip   |
|      | shows as a move of up to 5.                |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| M7   | A stopped PHY clock with the release still | serious  | The release compare finds no entry         | ``model/buffer.m``,            |
|      | open replays the entries written 256       |          | available while ``lock_loss`` is 1         | ``+test=drift`` with a stopped |
|      | cycles earlier as valid words.             |          | (sections 8.3 and 8.6).                    | PHY clock                      |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

5. Review of the 1,150 MHz grade
================================

The 1,150 MHz grade moved the core clock pin from the west edge to the
north edge at the middle of the partition row, which changes the die's
interface, and turned the scan outputs' last cells to SL. Before the
change landed it was reviewed against the requirements and the changed
plan by a reviewer who had no part in it. The findings and their fixes
are listed below.

+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| R1   | The integration notes still gave release   | serious  | The integration notes give the insertion   | ``make check-clock-tree`` and  |
|      | 1.0's insertion (765.6 ps mean at SS) for  |          | of the released layout at both corners,    | ``make check-clock-tree-1150`` |
|      | the new pin. A die that balances to it     |          | the pin's layer and place, and the skew    | on run 015's parasitics        |
|      | clocks the extender's registers about 200  |          | allowance of each grade (47.1 and 43.5     |                                |
|      | ps early, and the tile and spine ports     |          | ps).                                       |                                |
|      | fail setup and hold.                       |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R2   | The 1,150 MHz figures had no run behind    | serious  | Runs 014 and 015 record them, with rows in | the whole runs of run 015      |
|      | them, and the ECO revision's slack at the  |          | runs/runs.csv, and section 18.4 gives both |                                |
|      | grade was not stated.                      |          | grades and both revisions.                 |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R3   | The SL swap on the scan outputs changes    | medium   | Kept. The RTL is frozen, not the layout.   | ``slack`` (hold in func and    |
|      | the partition's layout after release and   |          | The swap changes flavours only, no wire.   | shift at FF) of both           |
|      | takes in functional cells (chain 0's last  |          | Hold is judged in both modes at FF by the  | partitions, ``frozen``, ``make |
|      | flop and its inverter, a tile_rx port      |          | partition's sign-off, and the ECO revision | check-eco``                    |
|      | register on chain 1). Their fan-out could  |          | is laid out again from the new base and    |                                |
|      | lose hold at FF.                           |          | checked.                                   |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R4   | Flat timing at 1,150 MHz was unproven, and | medium   | Section 14.5 names the hold cells and      | ``make                         |
|      | section 14.5 said that the top adds only   |          | leaves the sum to flat timing at each      | check-flat-timing-1150`` and   |
|      | its port buffer and wire, while it also    |          | grade.                                     | ``make                         |
|      | adds hold cells on the tile inputs.        |          |                                            | check-flat-timing-eco-1150``   |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R5   | The clock-tree limit at 1,150 MHz is 43.5  | medium   | The check takes the limit from each        | ``make check-clock-tree-1150`` |
|      | ps, and release 1.0 had 40.6 ps of skew at |          | grade's SDC, and the documents state both  |                                |
|      | SS.                                        |          | limits.                                    |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R6   | The clock pin stood 0.10 um from           | risk     | The scan pins of that channel keep to its  | ``make check-top-floorplan``   |
|      | scan_out[15], a receive chain that toggles |          | west half and the clock pin to its east    | (2 um, fails the first         |
|      | on an unrelated clock in func.             |          | quarter, 5.76 um from the nearest pin.     | layout), coupling from run     |
|      |                                            |          |                                            | 015's SPEF                     |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R7   | The integration notes gave the receive     | low      | The notes give pin and state the           | the extender's ``slack``       |
|      | chains' scan ports the mean as reference,  |          | partition's receive tree in front of the   | (output_setup) at both grades  |
|      | while the top counts them from the receive |          | data.                                      |                                |
|      | clock at the pin.                          |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R8   | Stale text: the epoch's wrap time, the     | low      | Updated: section 10.5 gives both wrap      | reading against run 015        |
|      | supply figures at the faster grade, the    |          | times, the integration notes the grade's   |                                |
|      | hand-off of the grade, a clock-tree        |          | power and hand-off, and the README both    |                                |
|      | comment and the README still held release  |          | grades.                                    |                                |
|      | 1.0's values.                              |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

6. Review of the status flits around the release opening
=========================================================

Release 1.2 settles in sections 7.4 and 7.5 what a lane group does with
status flits that arrive around the opening of its release. The change to
the lock protocol's specified behaviour was reviewed against the
requirements, with the changed sections and sections 10.1 to 10.4 as its
only other input, by a reviewer who had no part in it. The RTL was frozen
then, so each fix was to the text. The findings on the start count (P3, P4
and the stale flag of P7) are closed by the rule of section 11.2, which the
RTL of both revisions now holds (section 7 below). The findings are listed
below.

+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| P1   | A flit at R + 1 and none in R was said to  | serious  | Section 7.5 now says that the level holds  | Section 7.5, fixed and free    |
|      | hold the level. It leaves a low of one     |          | only with flits in both R0 and R0 + 1, and | cycles. The free placements    |
|      | receive cycle in R + 2, which may or may   |          | that other placements in R0 to R0 + 2 are  | are not tested                 |
|      | not reach the pin, so a lane group in RUN  |          | free.                                      |                                |
|      | may retrain.                               |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P2   | At the start count RUN begins about six    | serious  | The rows now turn on whether the           | Section 7.5 table. Bench:      |
|      | cycles before R, so a flag-1 flit shortly  |          | controller samples the rise in RUN, and    | flag-1 flits whose rise is     |
|      | before R raises the level in RUN and       |          | section 10.4 speaks of a rise sampled      | sampled in LOCKED run into RUN |
|      | retrains the lane group. Two rows said     |          | before RUN.                                | with no retrain (groups 3 and  |
|      | that it did not.                           |          |                                            | 4), ``+test=exchange``         |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P3   | The start count and a fall of              | serious  | No change to the frozen RTL. Section 7.5   | Not covered. The bench cannot  |
|      | ``lock_peer_trained`` in the same cycle    |          | states the precedence (a retrain wins,     | place a fall in that one       |
|      | had no stated outcome. The design moves to |          | except in the start-count cycle), gives    | cycle, and the bring-up model  |
|      | RUN and drops the fall, and if the rise is |          | the outcome as free, and names it a        | has no cycles                  |
|      | sampled in the same cycle the lane group   |          | weakness. The README lists it as open, for |                                |
|      | can run while its neighbour stops in       |          | a later change with its own review.        |                                |
|      | ERROR.                                     |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P4   | A neighbour that retrains just before the  | serious  | Section 10.2 now bounds its two            | Section 7.5 table. Bench: a    |
|      | start count stops in ERROR, while the lane |          | statements, and section 7.5 gives the      | new training of the neighbour  |
|      | group opens, retrains once and waits in    |          | outcome: the lane group waits in TRAIN and | 3 cycles before the start      |
|      | TRAIN with no lock error. Section 10.2     |          | the neighbour's die reports the lock       | count opens the lane group,    |
|      | said that this never happens.              |          | error. Listed open with P3.                | retrains it once and leaves it |
|      |                                            |          |                                            | in TRAIN without a lock error  |
|      |                                            |          |                                            | (group 2), ``+test=exchange``  |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P5   | A neighbour that keeps sending flag-1      | serious  | The statement now covers the trainings of  | Section 7.5. Bench: flag-1     |
|      | flits 12 cycles apart retrains the lane    |          | a neighbour of this design, and the last   | flits 12 cycles apart retrain  |
|      | group each time it reaches RUN. The text   |          | row of the table says that other sequences | once in RUN (group 5),         |
|      | said that no sequence retrains more than   |          | can retrain again on every entry to RUN.   | ``+test=exchange``. Repeated   |
|      | once.                                      |          |                                            | retrains need a neighbour that |
|      |                                            |          |                                            | also sends frames, which the   |
|      |                                            |          |                                            | bench does not model           |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P6   | A marker pair sent before the neighbour's  | serious  | Section 7.4 now states why the retraining  | ``model/bringup.m`` (covers: a |
|      | training and arriving after                |          | lane group cannot leave TRAIN on such a    | die retrains twice after one   |
|      | ``lock_retrain`` sets the peer trained     |          | pair: its receiver trains only on frames   | fault, the exchange goes round |
|      | flag again. If the receiver trained before |          | of the training sequence, and the          | twice). Bench: a receive reset |
|      | the neighbour's status flits came, the     |          | neighbour's first status flits with the    | in MARKER on either side at W  |
|      | lane group could leave TRAIN and retrain   |          | flag 0 clear the flag first. The other     | from 14 to 115 cycles,         |
|      | again.                                     |          | lane group, still in TRAIN, can take the   | ``+test=phy_reset``            |
|      |                                            |          | pair and leave, and section 7.5 now        |                                |
|      |                                            |          | describes the rounds that follow on a long |                                |
|      |                                            |          | link. The bring-up model reached them too. |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P7   | Nothing said that the first status flits   | medium   | No change to the frozen RTL. Section 7.4   | Bench: after each retrain of   |
|      | after a retrain carry the flag 0, so they  |          | states what the design does: the flag is 0 | an extender lane group that it |
|      | could carry the 1 from before it. They     |          | from the cycle after the retrain is taken, | counts, the neighbour model    |
|      | can: the training sequence keeps its slot  |          | and at most the first status flit carries  | checks that no status flit     |
|      | count, and a status flit decided in the    |          | a stale 1. Section 7.5 counts the up to 4  | after the first carries the    |
|      | retrain's own cycle still carries the 1.   |          | receive cycles that this can put between   | flag 1 before the extender's   |
|      |                                            |          | the rise and the fall at the start count,  | receiver can have trained, in  |
|      |                                            |          | and names it with P3.                      | every run. Its first form,     |
|      |                                            |          |                                            | flag 0 from the first flit,    |
|      |                                            |          |                                            | failed on the RTL (run 019)    |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P8   | The margin before R was an estimate and a  | medium   | The row now says that the outcome does not | ``make check-open-window``, 25 |
|      | sample, and 18 is twice 9, not 8. The      |          | depend on the margin, and ``make check-    | receive cycles at the least    |
|      | first row's outcome does not depend on it. |          | open-window`` measures it in every bench   | (run 019)                      |
|      |                                            |          | run and fails if a window still runs at an |                                |
|      |                                            |          | opening with the flag 1.                   |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P9   | Section 7.4 said that a flit after the     | medium   | Section 7.4 now says that the controller   | Section 7.4                    |
|      | opening retrains the lane group, while     |          | retrains on the rise at the start count,   |                                |
|      | after a retrain the lane group is in       |          | and that after a retrain the stop has no   |                                |
|      | LOCKED at R.                               |          | effect on the controller.                  |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P10  | No purpose was given for the stop, and it  | medium   | Section 7.4 gives the purpose (flits still | Bench: flag-1 flits 4 and 8    |
|      | does not act at the entry to RUN after a   |          | arriving after the opening raise the level | cycles apart from LOCKED into  |
|      | retrain.                                   |          | again, which retrains a lane group that is | RUN, no retrain (groups 3 and  |
|      |                                            |          | in RUN at the start count) and says that   | 4), ``+test=exchange``         |
|      |                                            |          | it has no effect after a retrain. The      |                                |
|      |                                            |          | table states that such a lane group runs   |                                |
|      |                                            |          | while the neighbour sends status flits.    |                                |
|      |                                            |          | The RTL is frozen.                         |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P11  | The port description of                    | medium   | The row now reads ''window stopped at the  | Interface, section 1.1         |
|      | ``lock_peer_training`` disagreed with      |          | opening'' and section 7.5 gives the        |                                |
|      | section 7.5.                               |          | cycles.                                    |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P12  | The timing of ``lock_peer_trained`` was    | medium   | Section 7.5 gives the flag's change in s + | Section 7.5                    |
|      | not given, and the rise can follow its     |          | 1, the common crossing and the 0 to 2 core |                                |
|      | fall by two core cycles, not one.          |          | cycles between the fall and the rise at    |                                |
|      |                                            |          | the pins.                                  |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P13  | R cannot be placed from the ports, and the | medium   | Section 7.5 counts at R4 of the receive    | Section 7.5. Bench: a new      |
|      | free placements are R0 to R0 + 2, not two  |          | path of section 5, names R0, gives the     | training whose first flit      |
|      | cycles. The table did not mark rows fixed  |          | free placements as R0 to R0 + 2, and the   | reaches R4 about 5 to 8        |
|      | or free.                                   |          | table marks each row fixed or free.        | receive cycles before R        |
|      |                                            |          |                                            | (groups 6 and 7). The rows     |
|      |                                            |          |                                            | that need a flit within R0 to  |
|      |                                            |          |                                            | R0 + 2 are not tested          |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P14  | What a close of the release or a short     | medium   | Section 7.5: only a rise flips the toggle, | Section 7.5                    |
|      | opening does was not said.                 |          | a close does nothing to the window, and    |                                |
|      |                                            |          | every rise gives one R.                    |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P15  | A reset of one domain alone was not        | medium   | Section 7.5 adds a paragraph on a receive  | ``+test=phy_reset``,           |
|      | covered.                                   |          | reset and a core reset.                    | ``+test=core_reset``           |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P16  | The port notes looked cut off, and the     | low      | The interface's notes under the port table | Interface, section 1.1         |
|      | effect of ``lock_retrain`` on the flags    |          | are whole. The excerpt of the change cut   |                                |
|      | was missing.                               |          | them. Section 7.4 now states that          |                                |
|      |                                            |          | ``lock_retrain`` does not stop the window. |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P17  | The row for a last flit within 8 cycles of | low      | The row now reads within 7 cycles, with    | Section 7.5                    |
|      | R had wrong cycles.                        |          | the level 0 from R + 2 instead of from s + |                                |
|      |                                            |          | 10.                                        |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P18  | ''Flits at most 8 cycles apart before R    | low      | Removed. The rows now turn on where the    | Section 7.5                    |
|      | never give a rise'' ignored the first      |          | first rise is sampled.                     |                                |
|      | flit.                                      |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| P19  | The row for gaps of 9 or more covered RUN  | low      | The row now gives LOCKED too: a flag 0     | Section 7.5                    |
|      | only.                                      |          | retrains through the fall, a flag 1 is     |                                |
|      |                                            |          | ignored.                                   |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+

7. Review of the start-count rule
=================================

The start-count rule of section 11.2 changes the architecture of the
latency-lock controller. Its first draft was reviewed against the
requirements, with the changed sections (7.4, 7.5, 10.1 to 10.5 and 11.2)
as the only other input, by a reviewer who had no part in it. The draft let
a lane group that had reached LOCKED with its neighbour's lock go on at the
start count, and gave a retrain after it up at the third limit tick, into
ERROR at once. The findings changed the rule to the one that section 11.2
now gives, and they are listed below.
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| No.  | Failing case                               | Severity | Fix, or reason for none                    | Covered by                     |
+======+============================================+==========+============================================+================================+
| S1   | When the 24-bit epoch wraps and equals     | serious  | Section 11.2.1 defines the start count as  | Unit bench                     |
|      | START_COUNT again, the rule could act a    |          | the first match after the restart, with    | tests/cases/lock_ctrl (make    |
|      | second time on running lane groups, and a  |          | the record of section 10.5 cleared only by | unit): the epoch wraps         |
|      | retrain then would have no limit.          |          | a restart or a core reset. The RTL already | past START_COUNT with seven    |
|      |                                            |          | holds the record until then.               | lane groups in RUN and one     |
|      |                                            |          |                                            | retraining; nothing changes,   |
|      |                                            |          |                                            | and the retrain gives up at    |
|      |                                            |          |                                            | its limit                      |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S2   | A lost lock pair leaves A in LOCKED with   | serious  | Rule 4: a lane group that has announced    | +test=exchange, lost lock      |
|      | B's lock and B in LOCKED without A's at    |          | its lock goes on in any state, LOCKED      | pairs in both directions: both |
|      | the start count. A ran and B went to       |          | without the lock included, opens its       | end in RUN with no word lost.  |
|      | ERROR, and A ran on for good.              |          | release and resends its pair with the      | Model cover: a die goes on in  |
|      |                                            |          | request bit. A answers from RUN.           | LOCKED without the lock        |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S3   | The requirements name one functional ECO,  | serious  | The rule is part of the base RTL of both   | The layouts and sign-off runs  |
|      | of the partition; this revision is a       |          | revisions and is laid out with the top, so | of both revisions              |
|      | second one, of the top. The text also said |          | no second ECO remains. The text says that  |                                |
|      | every register was unchanged next to 24    |          | no software register changes.              |                                |
|      | new flops.                                 |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S4   | A lane group that gave up in LOCKED after  | medium   | Rule 6: a give-up first retrains into a    | +test=phy_reset limit case.    |
|      | announcing its lock went to ERROR while    |          | closing TRAIN that sends training and does | Model: GIVE_UP_CLOSES_TRAIN    |
|      | its neighbour, taking that announcement,   |          | not leave TRAIN; the lock error follows    | off finds the case             |
|      | moved to RUN and ran on.                   |          | 2,048 cycles later, after the neighbour    |                                |
|      |                                            |          | has retrained.                             |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S5   | The third tick (2,049 cycles) was shorter  | medium   | Give-up at the fourth tick, 3,073 to 4,096 | +test=phy_reset returns to RUN |
|      | than a retrain that the base completes on  |          | cycles after the clear; section 11.2.2     | after three rounds. A retrain  |
|      | the longest link with lost marker pairs,   |          | derives the retrain budget.                | with lost pairs near the limit |
|      | about 2,450 cycles.                        |          |                                            | is not tested                  |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S6   | Every entry to TRAIN cleared the count, so | medium   | The count is cleared only at the restart,  | +test=phy_reset rounds on the  |
|      | rounds of retrains after one fault had no  |          | the start count and a retrain from RUN;    | longest links return to RUN.   |
|      | bound.                                     |          | retrains from MARKER or LOCKED keep it.    | Repeated resets every 400      |
|      |                                            |          |                                            | cycles are not run             |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S7   | The bring-up model was not updated for the | medium   | bringup.m holds the start count as a step  | make model, make model-start-  |
|      | changed protocol.                          |          | of its own and the revised rule with its   | base                           |
|      |                                            |          | switches; make model-start-base finds the  |                                |
|      |                                            |          | base rule's disagreement.                  |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S8   | d < 200 and the bound were not derived,    | low      | Section 11.2.2 builds d from its parts and | +test=exchange measures d (21  |
|      | and the bound left out the status path.    |          | the bound as limit, closing TRAIN, d and   | to 24 cycles on its link)      |
|      |                                            |          | status path (6,400 cycles).                |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S9   | The limit was not defined to the cycle,    | low      | Table of section 11.2.1: clear wins over a | +test=phy_reset: give-up at a  |
|      | nor the order of a give-up against other   |          | tick, restart over every move, give-up     | tick, error 2,048 cycles       |
|      | moves.                                     |          | over a retrain; MARKER without an          | later; unit bench lock_ctrl    |
|      |                                            |          | announcement goes to ERROR at the start    |                                |
|      |                                            |          | count.                                     |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S10  | LOCK_STATUS at the start count is no       | low      | Section 11.2.4 and the interface, section  | Section 11.2.4                 |
|      | longer final.                              |          | 4.3: final 6,400 cycles after the start    |                                |
|      |                                            |          | count.                                     |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S11  | A core reset or a restart of one die alone | low      | No change: section 12.2 already asks       | Section 12.2, +test=core_reset |
|      | was not covered.                           |          | software to restart both dies.             |                                |
|      |                                            |          |                                            |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S12  | Base text in sections 7.5, 10.2 and 10.4   | low      | Each base rule now names section 11.2; the | Sections 7.5, 10.2, 10.4 and   |
|      | still read as the rule, and a case was     |          | table gains the rows of a retrain before   | 11.2.3                         |
|      | missing from the table.                    |          | the announcement and a lost lock pair.     |                                |
+------+--------------------------------------------+----------+--------------------------------------------+--------------------------------+
