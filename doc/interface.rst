Interface
=========

The retention partition controller (RPC) keeps the set records of one 1 MiB system-cache slice and relocates dirty lines before banks of the data array are turned off. This document gives everything that is seen at its ports and registers. The sizes and the floorplan are in the plan.

Clocks and resets
-----------------

========== ============ ============================================== ==========================
Clock      Frequency    Source                                         Logic
========== ============ ============================================== ==========================
clk_core   937.5 MHz    port                                           everything not listed below
clk_cfg    468.75 MHz   port, divided from clk_core, rising edges      AXI4-Lite registers
                        aligned with every other clk_core rising edge
clk_aon    19.2 MHz     port, asynchronous                             bank power handshake
========== ============ ============================================== ==========================

Each clock has its own active-low reset port. A reset is asserted asynchronously and released through a two-stage synchronizer, so logic behind it leaves reset two edges of its clock after the port rises. While a domain is in reset, every ready and valid output of that domain is low, and no transfer takes place on its ports.

Core reset alone (``rst_core_n``)
  All relocation is abandoned. Lock entries, claims, open sets, staged beats and the writeback credit count are cleared, and the credit count restarts at 8. The records are written again with the identity map and every way invalid, which takes 128 cycles, and ``lk_ready``, ``sn_ready`` and ``fl_ready`` stay low until then. The sequencer restarts in ON_REQ with ``tp_drain_req`` and ``tp_off_req`` high, and every way is reported as not retained (so every fill is retried) until it reaches RUN. It leaves ON_REQ once the records are written and the always-on side has reported its handshake idle for 256 cycles in a row, then drops both requests and waits for both acknowledges to fall. An always-on side in reset reports no idle. The 256 cycles cover a request that was on its way into the always-on side's synchronizer when the reset asserted. The tag pipeline sees ``rst_core_n`` too and abandons its outstanding snoops and fills, so no response or done from before a core reset reaches the block after it. A read return for a tag without a lock entry is dropped and counted. The status counters are cleared and an armed injection is cancelled. The register block and the always-on side are otherwise unaffected. An always-on handshake that is in progress is finished by the always-on side, with the mask that it loaded before the reset.

Configuration reset alone (``rst_cfg_n``)
  The registers return to their reset values (RETAIN to 0xFFFF, IRQ_ENABLE and IRQ_STATUS to 0), ``cfg_irq`` falls, and an AXI4-Lite transfer in progress is lost without a response. The sequencer keeps its own copy of the mask and its state, so a power-off in progress completes with the mask that was copied at ENTER. A write takes effect at the first clk_cfg edge after its address and data have both been taken, so a reset asserted after that edge loses only its response.

Always-on reset alone (``rst_aon_n``)
  ``pwr_req`` falls at once and ``pwr_bank_off`` at the first clk_aon edge in reset. If the sequencer is in OFF_REQ or OFF it keeps its request high, returns to OFF_REQ, and the always-on side repeats the handshake after its reset, with the same bank mask.

The first cycle after a reset
  A lookup, snoop or fill can be presented in the first cycle after ``rst_core_n`` rises. It is held, because ready stays low, until the records are written. An AXI4-Lite request presented in the first clk_cfg cycle after ``rst_cfg_n`` rises is accepted two clk_cfg edges later, when the synchronized reset is released.

West edge: tag pipeline
-----------------------

All west ports are on clk_core.

================ ===== ==== ===============================================================
Port             Width Dir  Function
================ ===== ==== ===============================================================
lk_valid         1     in   lookup request
lk_ready         1     out  lookup grant, see Lookups
lk_set           10    in   set
lk_way           4     in   logical way
lk_rsp_valid     1     out  response, exactly six cycles after the lookup
lk_rsp_way       4     out  physical way that holds the line's data
lk_rsp_hit       1     out  valid bit of the logical way
lk_rsp_dirty     1     out  dirty bit of the logical way
lk_rsp_busy      1     out  a move of this line, or into this logical way, is in flight
lk_rsp_retained  1     out  the physical way stays powered
lk_rsp_error     1     out  the set's record is uncorrectable (way, hit and dirty are then 0)
sn_valid         1     in   snoop request
sn_ready         1     out  snoop grant
sn_set           10    in   set
sn_way           4     in   logical way
sn_op            2     in   0 probe, 1 clean, 2 invalidate, 3 reserved (acts as probe)
sn_rsp_valid     1     out  snoop response, one cycle, in grant order
sn_rsp_way       4     out  physical way
sn_rsp_hit       1     out  valid bit before the operation
sn_rsp_dirty     1     out  dirty bit before the operation
sn_rsp_error     1     out  record uncorrectable, nothing was changed
sn_done          1     in   one pulse for each snoop response, in response order
fl_valid         1     in   fill request
fl_ready         1     out  fill grant
fl_set           10    in   set
fl_way           4     in   logical way
fl_op            2     in   0 fill clean, 1 fill dirty, 2 mark dirty, 3 reserved (acts as mark dirty)
fl_rsp_valid     1     out  fill response, one cycle, in grant order
fl_rsp_way       4     out  physical way to write
fl_rsp_retry     1     out  nothing was changed, the request must be repeated later or elsewhere
fl_rsp_error     1     out  record uncorrectable, nothing was changed
fl_done          1     in   one pulse for each fill response, in response order
tp_drain_req     1     out  the block is leaving RUN
tp_drain_ack     1     in   every write to a non-retained way is finished and none will start
tp_off_req       1     out  the block is about to turn banks off
tp_off_ack       1     in   no data access to a non-retained way is in flight and none will start
================ ===== ==== ===============================================================

Lookups
~~~~~~~

A lookup is taken in every cycle in which ``lk_valid`` and ``lk_ready`` are both high. Its response is on ``lk_rsp_*`` with ``lk_rsp_valid`` exactly six cycles later. Lookups never change a record and always win the record bank. ``lk_ready`` is high in every cycle outside reset and the 128-cycle record initialization, with one exception. When a record read or a buffered record write has lost its bank to lookups for 16 cycles in a row, ``lk_ready`` is low for exactly one cycle, so that the waiting access gets the bank. Lookups to random sets never cause this in practice. Lookups that hit one bank in every cycle lose at most one cycle in 17.

The response reflects every record update that became visible before the lookup's third cycle (the cycle after it was taken is the first). An update that becomes visible later may or may not be reflected. ``lk_rsp_busy`` reports a lock entry whose source or target line is the lookup's line in that same cycle. ``lk_rsp_retained`` is 1 for every way in RUN, the bit of the retained-way mask copied at ENTER from QUIESCE to ON_REQ, and 0 for every way while the sequencer is in ON_REQ after a core reset.

Snoops and fills
~~~~~~~~~~~~~~~~

Each channel is a valid/ready channel. A request must hold its valid and fields until it is taken. The request is registered at the pins in the cycle in which it is presented. In the next cycle its line (set, logical way) is compared with every lock entry's source and target line, with every set that the scan engine holds open, and with every claim of either channel. A snoop is also compared with the fill that is being granted, and a fill with every snoop presented on its line, which it then waits behind until that snoop's done. If nothing matches, ready rises in the cycle after the compare and the request is taken then, two cycles after it was first presented. After a transfer, ready is low for at least two cycles, so each channel takes at most one request every three cycles. When a snoop and a fill on the same line are compared in the same cycle, the snoop is granted first.

Every request holds a claim on its line from its grant (the cycle in which its ready is high) until its done pulse. Each channel holds at most four claims and keeps ready low while it holds four. The tag pipeline sends one ``sn_done`` or ``fl_done`` pulse for each response, in response order, once its data access to the way named in the response has finished. For a retry or error response, done follows the response without a data access.

Responses come in grant order on each channel, once the record has been read and its update written. A response is given for every request that was taken. The operations are:

============== ==================================================== =================================
Operation      Record change                                        Retry
============== ==================================================== =================================
probe          none                                                 never
clean          dirty := 0                                           never
invalidate     valid := 0, dirty := 0                               never
fill clean     valid := 1, dirty := 0                               physical way not retained
fill dirty     valid := 1, dirty := 1                               physical way not retained
mark dirty     dirty := 1                                           physical way not retained, or line
                                                                    not valid
============== ==================================================== =================================

"Not retained" means that ``lk_rsp_retained`` would be 0 for that physical way in the cycle in which the update reads the record. A retried or erroneous request changes nothing. The tag pipeline writes fill data only after a fill response without retry or error, to the way that the response names, and reads the data of a snooped line only after the snoop response. Every data write of the tag pipeline goes through a fill request (fill clean, fill dirty or mark dirty), never through a lookup.

Drain and power-off handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tp_drain_req`` rises when the sequencer leaves RUN. The tag pipeline raises ``tp_drain_ack`` once it has finished every write to a way that ``lk_rsp_retained`` reports as not retained, and then starts none until ``tp_drain_req`` falls. ``tp_off_req`` rises after relocation has finished. The tag pipeline raises ``tp_off_ack`` once no data access (read or write) to a non-retained way is in flight, and starts none until ``tp_off_req`` falls. Both requests fall together when the banks are powered again, and the sequencer returns to RUN only after both acknowledges have fallen. Each acknowledge falls after its request falls.

South edge: data array
----------------------

All south ports are on clk_core.

============== ===== ==== =============================================================
Port           Width Dir  Function
============== ===== ==== =============================================================
dr_cmd_valid   1     out  read command
dr_cmd_ready   1     in   command accepted
dr_cmd_set     10    out  set
dr_cmd_way     4     out  physical way
dr_cmd_tag     6     out  tag, returned with the data
dr_rd_valid    1     in   read return beat
dr_rd_tag      6     in   tag of the command
dr_rd_beat     1     in   beat number
dr_rd_data     288   in   four (72,64) words
dw_valid       1     out  write beat
dw_ready       1     in   beat accepted
dw_set         10    out  set
dw_way         4     out  physical way
dw_beat        1     out  beat number
dw_data        288   out  four (72,64) words
============== ===== ==== =============================================================

A line is two 288-bit beats. The block sends at most one read command every two cycles and holds a command until ``dr_cmd_ready``. The data array returns the two beats of a command on consecutive cycles, in either beat order, with the command's tag, and beats of different commands in any order relative to each other. There is no ready on the return path and the block takes every beat. A beat whose tag has no read outstanding, or whose beat number has already arrived for that tag, is dropped and counted in DROPPED. The data array must empty its return queue when ``rst_core_n`` is asserted. The throughput figures assume a read latency of 64 cycles from command to first beat.

The write port takes one beat per cycle under ``dw_valid`` and ``dw_ready``. A line's two beats are sent in either order, and beats of other lines may come between them. The data array must apply an accepted write before any read of the same set and way that it accepts later, because the block commits the move once both beats are accepted and a later lookup then names the new way.

East edge: fabric writeback
---------------------------

============ ===== ==== ==============================================================
Port         Width Dir  Function
============ ===== ==== ==============================================================
wb_valid     1     out  writeback beat, one cycle per beat
wb_set       10    out  set
wb_way       4     out  logical way of the line
wb_beat      1     out  beat number
wb_data      288   out  four (72,64) words
wb_credit    1     in   one credit returned
============ ===== ==== ==============================================================

A beat is sent only while the block holds a credit, and each beat uses one. A line's two beats are sent in either order, and beats of other lines may come between them. The block starts with 8 credits after a core reset. The fabric returns one credit per pulse of ``wb_credit``. The fabric must drop any partial line and restart its own credit count when ``rst_core_n`` is asserted, and must order an accepted writeback ahead of any later read of the same line, because the block invalidates the line once both beats are sent.

North edge: registers, interrupt and power
------------------------------------------

=============== ===== ==== ========= ================================================
Port            Width Dir  Clock     Function
=============== ===== ==== ========= ================================================
s_axi_aw*       14    in   clk_cfg   write address channel (awvalid, awready out, awaddr 12 bits)
s_axi_w*        37    in   clk_cfg   write data channel (wvalid, wready out, wdata 32, wstrb 4)
s_axi_b*        4     out  clk_cfg   write response (bvalid, bready in, bresp 2)
s_axi_ar*       14    in   clk_cfg   read address channel (arvalid, arready out, araddr 12 bits)
s_axi_r*        36    out  clk_cfg   read data channel (rvalid, rready in, rdata 32, rresp 2)
cfg_irq         1     out  clk_cfg   interrupt, level, high while an enabled IRQ_STATUS bit is set
pwr_req         1     out  clk_aon   bank-off request
pwr_ack         1     in   clk_aon   bank-off acknowledge
pwr_bank_off    8     out  clk_aon   banks to turn off, held from before pwr_req rises until after pwr_ack falls
scan_en         1     in   none      scan shift enable, 0 in functional mode
scan_in         18    in   none      scan chain inputs
scan_out        18    out  none      scan chain outputs
=============== ===== ==== ========= ================================================

The AXI4-Lite slave handles one write and one read at a time. The write address and data may arrive in either order or together. ``s_axi_bvalid`` rises at the first clk_cfg edge after the one at which address and data have both been taken, so the response can be taken at the second. ``s_axi_rvalid`` likewise rises at the first edge after the one at which the read address is taken. Ready stays low until the response is taken. A register is written only when all four strobes are set. Otherwise a write to a mapped address is ignored with OKAY, outside RUN too. Writes to read-only registers are ignored with OKAY. An address whose bits [1:0] are not zero is unmapped. ``cfg_irq`` follows IRQ_STATUS one clk_cfg cycle later.

=========== ============= ======== ==================================================================
Offset      Name          Access   Content
=========== ============= ======== ==================================================================
0x000       ID            RO       0x52504301
0x004       CTRL          WO       bit 0 ENTER, bit 1 EXIT, other bits ignored. Reads 0.
0x008       RETAIN        RW       [15:0] retained-way mask, 1 = the physical way stays powered. Reset 0xFFFF.
0x00C       STATUS        RO       [2:0] state, [4] relocation skipped a set, [15:8] bank-off mask of the last request
0x010       IRQ_STATUS    RW1C     bit 0 OFF reached, bit 1 RUN reached after ON_REQ, bit 2 uncorrectable error
0x014       IRQ_ENABLE    RW       [2:0]. Reset 0.
0x018       INJECT        WO       [9:0] set, bit 16 double, [30:24] record bit. Reads 0.
0x020       REC_CORR      RO       corrected record reads, 16-bit saturating
0x024       REC_UNCORR    RO       uncorrectable record reads
0x028       BEAT_CORR     RO       read beats with a corrected word
0x02C       BEAT_UNCORR   RO       read beats with an uncorrectable word
0x030       DROPPED       RO       dropped read beats
0x034       MOVED_WAY     RO       lines moved into a retained way
0x038       MOVED_FABRIC  RO       lines written back to the fabric
=========== ============= ======== ==================================================================

Dropped-beat interrupt
~~~~~~~~~~~~~~~~~~~~~~

The revisions ``rpc_eco1`` and ``rpc_strip_eco1`` (release 1.1) add an interrupt source for dropped read beats, and their registers differ from the table above in these fields only:

=========== ============= ======== ==================================================================
Offset      Name          Access   Content in ``rpc_eco1`` and ``rpc_strip_eco1``
=========== ============= ======== ==================================================================
0x000       ID            RO       0x52504302
0x010       IRQ_STATUS    RW1C     bits 0 to 2 as above, bit 3 DROPPED: a read beat was dropped
0x014       IRQ_ENABLE    RW       [3:0]. Reset 0.
=========== ============= ======== ==================================================================

IRQ_STATUS bit 3 is set by every beat that is dropped (see South edge: data array), including beats that arrive after DROPPED has saturated. The sequencer passes each drop on as a pulse of two clk_core cycles, so the first rising edge of clk_cfg within the pulse sets the bit. A write of 1 to bit 3 clears it, and a drop whose pulse is sampled by the edge that completes the clearing write leaves the bit set, as for the other bits. ``cfg_irq`` is high one clk_cfg cycle after an enabled bit is set. A core reset alone leaves IRQ_STATUS and IRQ_ENABLE as they are and cancels a pulse in progress. A configuration reset alone clears bit 3 with the rest of IRQ_STATUS and IRQ_ENABLE, and a beat dropped while clk_cfg is in reset is counted in DROPPED but sets no bit. Revisions ``rpc`` and ``rpc_strip`` (release 1.0) read ID 0x52504301, keep IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 at 0, and ignore writes to them.

The state codes are RUN 0, QUIESCE 1, SCAN 2, FLUSH 3, OFF_REQ 4, OFF 5 and ON_REQ 6. STATUS bit 4 is cleared at ENTER and by the core reset, and set when relocation skips a set. STATUS bits [15:8] are loaded in OFF_REQ and cleared by the core reset. A read of an unmapped address returns 0 with SLVERR, and a write to one is ignored with SLVERR. ENTER is accepted only in RUN and EXIT only in OFF. A CTRL write that sets a bit outside those states, or sets both bits, is refused with SLVERR and has no effect. A write to RETAIN outside RUN is refused with SLVERR and the mask is unchanged. The counters are cleared by the core reset. A lookup and an update that meet errors in the same cycle both count.

A write to INJECT arms an error injection. The next record write to the given set after the write takes effect has the given record bit flipped after encoding, and also the next bit up (bit 0 after bit 127) when bit 16 is set. The injection is then disarmed. A later INJECT write replaces an armed one. A record is written by a snoop that changes the line, by a fill that is not retried, by every move commit, and by a scan read that invalidates a clean line. A probe, or a snoop that changes nothing, does not write. Every update reads its record once, and each lookup reads it once, so REC_CORR and REC_UNCORR count one for each such read that meets an error. A beat with both a corrected and an uncorrectable word counts in BEAT_CORR and in BEAT_UNCORR.

Power-state sequence
--------------------

========== ===================================================== ==========================================================
State      Action                                                Leaves when
========== ===================================================== ==========================================================
RUN        normal operation, every way reported retained          ENTER is written. The mask is copied.
QUIESCE    ``tp_drain_req`` high, lookups report the mask copy    ``tp_drain_ack`` is high
SCAN       the scan engine walks all 1,024 sets                   every set is closed
FLUSH      moves and writebacks finish                            no lock entry remains, and every move commit and scan
                                                                  update has been written
OFF_REQ    ``tp_off_req`` high, then the bank mask is loaded and  the always-on side reports ``pwr_ack`` high
           ``pwr_req`` rises once ``tp_off_ack`` is high
OFF        banks are off                                          EXIT is written
ON_REQ     ``pwr_req`` falls                                      the always-on side is idle (``pwr_ack`` has fallen), then
                                                                  both requests fall and both acknowledges have fallen
========== ===================================================== ==========================================================

The always-on side reports a change of ``pwr_ack`` to the sequencer within three clk_aon periods and three clk_core cycles.

Data bank ``b`` holds physical ways 2b and 2b+1 and is turned off only when neither is in the mask copy. If relocation skipped a set because its record was uncorrectable, the handshake still runs, with a bank mask of zero. The interrupt sources are set when OFF is reached, when RUN is reached from ON_REQ, and on every uncorrectable record or beat.

Snoops and fills are taken in every state, and FLUSH does not wait for them. When ``tp_off_req`` rises, no valid line is left in a way that is not retained (unless a set was skipped), so a request taken then finds its line in a retained way, misses, or is retried, and ``tp_off_ack`` covers the data access of any request still in flight.

Relocation
----------

In SCAN every set is visited once. For each valid dirty line in a physical way that is not retained, a move is started. Its target is a logical way of the same set whose physical way is retained and which is invalid and not the target of another move, or the fabric if there is none. Valid clean lines in ways that are not retained are invalidated. A move reads the line with one read command, corrects it, and writes it to the target way on ``dw_*`` or to the fabric on ``wb_*``. When both beats have been accepted, the record is updated. For a move into a way, the remap entries of the source and target logical ways are swapped, so the line keeps its logical way and its valid and dirty bits. For a writeback, the line's valid and dirty bits are cleared.

A beat with an uncorrectable word is written out with check bits 0 and 1 of each of its four words inverted, so that its next reader sees an uncorrectable error. The data bits of an uncorrectable word are written as they were read. A corrected word is written out corrected.

A set whose scan read or commit update finds an uncorrectable record is left unchanged, counted, and marks relocation as skipped, so no bank is turned off.

Record and code formats
-----------------------

============ =========================================================
Bits         Field
============ =========================================================
[63:0]       remap: bits [4l+3:4l] hold the physical way of logical way l
[79:64]      valid, by logical way
[95:80]      dirty, by logical way
[119:96]     zero
[127:120]    check bits of the (128,120) code
============ =========================================================

Set ``s`` is held in record bank ``s[2:0]`` at row ``s[9:3]``. After a core reset each record holds the identity map (logical way l in physical way l) with every way invalid and clean.

Both codes are Hsiao SEC-DED codes with the check bits above the data bits. Data bit i has as its column the i-th entry of this list: the 8-bit values of weight 3 in increasing order, then those of weight 5, then those of weight 7. The (72,64) code uses the first 64 entries and the (128,120) code all 120. Check bit j has the column with only bit j set, and is the XOR of the data bits whose column has bit j set. The syndrome is the XOR of the stored and recomputed check bits. A zero syndrome is clean. A syndrome equal to one bit's column is a single error in that bit, which is corrected. Any other syndrome is uncorrectable. A 288-bit beat holds word w in bits [72w+71:72w], carrying data bits [64w+63:64w] of the line's 256-bit beat.

Where requests meet
-------------------

The outcome of every case in which two requests meet on one line, set or resource:

==================================================== =========================================================================
Case                                                 Outcome
==================================================== =========================================================================
Lookup and a move commit on the same line            The lookup returns either the old way with busy 1, or the new way. A
                                                     lookup taken after the commit is visible returns the new way.
Lookup and a snoop or fill update on the same set    Order is free within the window given under Lookups. Every lookup that
                                                     is taken after the response sees the update.
Snoop or fill and a move on the same line            The request is not granted until the move's commit is visible.
Snoop or fill and an open scan set                   The request is not granted until the set is closed.
Snoop and fill on the same line, compared together   The snoop is granted first. The fill waits for the snoop's done.
Two requests on one line                             The second waits until the first one's done.
Allocation and a pending grant on the same line      The allocation loses. A set is opened only after every request to it
                                                     that was granted earlier has received its done.
Lookups and record updates in one bank               The lookup takes the bank. The update waits in the bank's write buffer,
                                                     which lookups and later updates read through.
Read return beats and staging writes                 Each cycle one staging macro is written by the returning beat, and the
                                                     write-out reads the other one. Returns are never stalled.
Two moves in one set                                 They have different source and target lines, and commit in any order.
==================================================== =========================================================================

Rules for the neighbours
------------------------

These rules are part of the interface. The testbench models keep them and check the block against them.

- The tag pipeline sends done for every snoop and fill response, in response order.
- The tag pipeline abandons its outstanding snoops and fills when ``rst_core_n`` is asserted.
- The data array empties its return queue, and the fabric drops partial lines and restarts its credits, when ``rst_core_n`` is asserted.
- The data array applies accepted writes ahead of later reads of the same location, and the fabric orders an accepted writeback ahead of later reads of the same line.
- ``pwr_bank_off`` may be acted on only while ``pwr_req`` is high.
