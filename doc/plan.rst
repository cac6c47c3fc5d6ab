Retention partition controller
==============================

The retention partition controller (RPC) sits in each 1 MiB slice of the system cache, between the tag pipeline on the west, the data-array partition on the south, the fabric on the east and the control and power network on the north. It keeps one 128-bit record for each of the slice's 1,024 sets. The record maps each of the 16 logical ways to the physical way that holds its data and carries the valid and dirty bits of every logical way. The tag pipeline asks the block for the physical way of a line on every access. On low-power entry the block moves each dirty line of a way that is about to lose power into a free retained way of the same set, writes back to the fabric the dirty lines that do not fit, invalidates the clean ones, and then tells the power controller which data banks may turn off.

The ports, registers and the rules at every port are specified in the interface document. This document gives the structure, the pipelines, the clocking, the floorplan and the sizes.

The block is one flat level, ``rpc``. A hardened partition was not chosen, because a boundary would cost a register stage on the lookup path and the block places and routes flat.

Units
-----

====================== ================================================================ ======================
Unit                   Function                                                         Memories
====================== ================================================================ ======================
``rpc_lookup``         six-stage lookup pipeline, record decode, busy and
                       retained flags
``rpc_record_bank``    one bank of the record store (8 instances), address register,    2 x fakeram7_128x64
                       write buffer, bypass of newer writes, its share of the read mux
``rpc_update``         read-modify-write of records for snoops, fills, scan reads,
                       move commits and error injection
``rpc_request``        snoop and fill compare, grant, claims and responses
``rpc_lock``           line lock table of ``N_MOVES`` entries and its compare ports
``rpc_scan``           scan and placement engine, four open sets
``rpc_move``           read commands, (72,64) decode and correction, staging,           2 x fakeram7_64x256
                       re-encode, data-array write and fabric writeback
``rpc_regs``           AXI4-Lite registers and interrupt (clk_cfg)
``rpc_seq``            power-state sequencer and status counters (clk_core)
``rpc_pwr_aon``        four-phase bank-off handshake (clk_aon)
====================== ================================================================ ======================

The leaf modules are wrappers: ``rpc_sram_128x64`` and ``rpc_sram_64x256`` around the macros, ``rpc_icg`` around the kit's clock-gate cell, ``rpc_sync`` (two-stage synchronizer), ``rpc_reset_sync``, and the encoder, syndrome and correction modules of the two SEC-DED codes.

Lookup pipeline
---------------

A lookup is answered exactly six cycles after it is taken, whatever else the block is doing, because lookups always win the record bank.

===== =====================================================================================
Cycle Work
===== =====================================================================================
1     west input registers
2     bank decode, row driven across the block into the bank's address register
3     SRAM access, lock-table compare of the line in parallel
4     each bank gates its data, 8:1 OR on the way back west, registered
5     syndrome, and bypass of record writes newer than the SRAM read
6     correction, way select, busy and retained flags, west output registers
===== =====================================================================================

Each record bank keeps one write buffer entry. A record update is written into the buffer and reaches the SRAM in the first cycle with no lookup on that bank. The bank reports, for each read it served, the newest write to the same row that entered or left its buffer after the read, and the lookup and the update pipeline take that record instead of the SRAM's. An update is visible to lookups from the cycle after it enters the buffer.

Requests, lock table and updates
--------------------------------

A snoop or fill is registered at the west pins. In the next cycle it is compared against the lock table, the open scan sets, the claims and the other channel's pending grant, and the result gates a registered grant. The compare was first planned straight from the pins, within the input side's 60% of the period. After placement that path missed by 424 ps: each request bit drives about 100 compare inputs, which took 270 ps of buffering, and the compare and grant logic took 14 gate levels. With the pin registers the compare has a whole cycle. The cost is one cycle of grant latency, and each channel takes one request every three cycles instead of two. The requirements set no snoop or fill rate.

The update pipeline reads a record, applies one operation, re-encodes and writes the bank's buffer. It issues at most one read and one write per cycle to banks that no lookup uses, taking its sources (snoops, fills, commits and scan reads) in turn. A bank has one update in flight at a time, and a record read waits while an earlier update of the same set lies between its read and its write. Updates of one line are applied in grant and allocation order. Updates of different lines of one set may be applied in either order, because each changes only its own line's bits, or swaps the remap entries of a move's source and target lines, which are both locked.

The scan engine's record read is itself a read-modify-write. It invalidates the valid clean lines of the set's non-retained ways, and writes only when there is such a line. The set leaves the open-set compare only after its last lock entry has entered the lock compare, so no request on a moving line can pass in between.

Relocation
----------

The scan engine walks the sets in bank-interleaved order and holds up to four sets open, so that the read of the next set overlaps the allocations of the current one. A set whose bank stays busy with lookups for 8 cycles is passed over and taken up again. The move data path issues one read command per line and takes both beats, corrects them and writes them into the staging macros, beat 0 into one and beat 1 into the other, at the row given by the move's tag. Each cycle one staging macro is written by the returning beat, so the write-out side reads the other one.

Move round trip and ``N_MOVES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================================== ==========
Step                                                               Cycles
================================================================== ==========
allocation to read command on the port, with no queue              4
data-array read latency, command to first beat                     64
second beat                                                        1
last beat to commit request (pin register, syndrome, correction,   6
staging write or direct path, encode, both beats accepted)
commit: record read, modify, write buffer, entry freed             10
total, with no waiting                                             85
================================================================== ==========

At one line every two cycles, 85 cycles need 43 moves in flight. In the workload run at ``N_MOVES`` = 48 an entry was held 89.7 cycles on average, because read commands queue behind one another and commits wait for their bank, and the lock table was full in 118 cycles of the measuring window. The workload then moved 494 lines per 1,000 cycles against the goal of 500. At 56 and at 64 entries it moves 500. ``N_MOVES`` is set to 56, which leaves 27 cycles for waits and comes nearest the planned 50,000 cells (see Size). A longer read latency lowers the rate in proportion: with 56 entries and a 128-cycle latency the latency run moves 385 lines per 1,000 cycles.

Size
----

The first synthesis counted 45,627 cells at ``N_MOVES`` = 48, with 6,308 um2 of standard cells. After the retiming of the request and allocation paths and the rewrite of the move write-out, synthesis gives the counts below. Buffers that synthesis adds are included.

============ ========= ====================== ===============
``N_MOVES``  Cells     Cells without buffers  Area (um2)
============ ========= ====================== ===============
56           49,634    45,535                 6,642
64           52,523    48,094                 7,008
============ ========= ====================== ===============

Without synthesis clock gates in the lock table (see Clock tree), synthesis gives 52,356 cells at ``N_MOVES`` = 56 (47,658 without buffers, 6,865 um2), and placement 51,260 cells (run R4). The clock and scan-enable trees add about 3,000 cells with the balancing chains, and hold repair at the clock tree added 14,184 buffers in run R4 and 5,170 in run R5 once the gated subtrees were balanced (see the run records). The block therefore comes to about 63,000 cells after the clock tree and 64,617 once routed (run R5), against the planned 50,000, and the planned size is corrected to about 65,000 cells for this netlist. The logic itself is within 5% of the plan. Most of the remaining hold buffers sit on scan inputs, where neighbouring flops of a chain hang on different leaves of the tree, and on registers behind input ports. A scan order that follows the tree's leaves would remove most of the first kind.

Clocks, resets and modes
------------------------

clk_core (937.5 MHz) clocks everything except the AXI4-Lite registers on clk_cfg (468.75 MHz, divided from clk_core outside the block, rising edges aligned) and the bank power handshake on clk_aon (19.2 MHz, asynchronous). clk_core and clk_cfg are timed together. A pulse from clk_core to clk_cfg is held for two clk_core cycles, so exactly one clk_cfg edge sees it, and a clk_cfg pulse is seen by the core side on its rising edge. Only the synchronized request and acknowledge and the held bank mask cross to and from clk_aon.

Each domain has its own reset port, asserted asynchronously and released by ``rpc_reset_sync``. Every other register has a synchronous reset or none, because ASAP7's scan flops have no asynchronous reset. Ready and valid outputs are ANDed with the synchronized reset so that they fall with it.

The modes are ``func`` and ``shift``. In ``shift`` every clock port runs at 100 MHz and ``scan_en`` is 1 by case analysis.

Clock tree
~~~~~~~~~~

The clk_core tree is gated by unit group: lookup, requests and lock, update, scan, move in and move out. Each gate is enabled from its group's registered state and a registered wake-up request, and is open through reset so that the synchronous resets take effect. The west input registers stay on the free clock, so the first cycle of a lookup or request is never lost. Wide enable registers below the unit gates get clock gates from synthesis, except in the lock table, whose entry enables come from the allocation compare and would reach a gate too late. The lock table sits behind the request unit's gate, so it is still stopped in idle.

One gate cell cannot drive a unit's 500 to 1,300 registers from the root: its subtree would be about 300 ps deep, and the enable would lose that much of the cycle. After placement each unit gate is therefore cloned into copies of about 150 registers each, grouped by their positions (k-means), and each copy is placed at the centre of its group. The copies share the enable and the test enable. The tree builder then builds each gated subtree and balances the gated subtrees against the ungated registers with delay buffers at the top of the tree. It does so only roughly, and in run R4 the subtree means spread from 494.7 to 731.5 ps at SS. The ungated part of the tree (the west input registers, the sequencer and the gates themselves) spans the whole die, so in idle the root and these branches toggle, and every gated subtree is stopped.

After the tree is built, every clock net is given the delay that all sinks below it still lack against one target, the latest mean arrival of any leaf net's registers. The delay is a chain of BUFx2 cells ahead of the buffer that drives the net, so it sits as high in the tree as the sinks allow and mostly behind the clock gates, where it does not toggle in idle. The step runs in rounds on placement estimates, the first filling half of each shortfall. In run R5 it added 615 buffers, brought the leaf-net means of clk_core to 562 to 634 ps at SS (290 to 330 ps at FF), and cut the hold buffers from 14,184 to 5,170. On global-route wires some leaves were about 80 ps apart again, so the step must also run once the wires are known.

The SRAM clock pins are taken off the tree before it is built, because the tree builder would give the macros a tree of their own. Afterwards each macro gets a copy of its unit's clock gate beside its clock pin (ICGx4, since the pin takes 25 fF), or a buffer for the ungated staging macros, clocked from the nearest buffer of the ungated tree. Its target is 60 ps ahead of the registers, so that its 50 ps hold time needs few hold buffers and the read path gets the lead. In run R5 the six macros measured were clocked 24 to 57 ps ahead of the clk_core register mean at SS, since a copy cannot arrive earlier than its own delay allows.

Three further steps follow from run R5. A leaf buffer that the tree builder left more than 10 um from the centre of its registers is moved there before the balancing, since some leaves across a bank channel missed the 60 ps clock-pin slew limit at TT (118 buffers moved in run R6). Leaf nets with a register that captures an input port are balanced 25 ps ahead of the target, because an input path with a minimum delay of zero from the mean arrival otherwise needs hold buffers on the port, and the port window allows 53 ps either side of the mean. After the timing repair of each later stage, legalization keeps every clock-tree cell where the balancing left it, because in the first try of run R6 hold buffers pushed a macro's delay chain away from its clock pin and made that macro 54 ps later at FF.

The enables of the unit gates are the tightest paths of the block, since a gate sits near the root and its enable comes from registers at the leaves: in the base, the update unit's registers are clocked about 607 ps after the port at SS and the lookup gates 229 to 250 ps, so such a path has about 360 ps less than a cycle. Where the final database still misses setup on such a path once every data cell is SLVT, the clock buffers above its launching register take a faster threshold voltage, which clocks that leaf a few picoseconds earlier. The flow's final timing round does this only where sign-off would otherwise fail, and keeps a swap only while hold stays above -3 ps, which the hold swaps that follow take up.

clk_cfg gets its own small tree, which the same step delays to clk_core's target, because the AXI registers exchange data with clk_core every cycle. The constraints are read again after the tree is built, so that the port budgets count from the mean clock arrival at the registers.

Floorplan
---------

The core is about 3:2 with the long side on the south, sized so that standard cells fill 51% of the free placement area (the core less the macros and their halos). The block is laid out in columns that follow the data flow from west to east.

=============================== ====================================================================
Region                          Contents
=============================== ====================================================================
west band                       west port registers, request compare and grant, lock table, lookup
                                input and output stages
record store, north-west        two column pairs by four rows of record macros. The two macros of a
                                bank face each other (MY and R0) across an 8 um channel that holds
                                the bank's registers and its share of the mux
south-west band                 move decode pipeline above the read-return pins
centre column                   update pipeline, scan engine, staging write and read, encode and the
                                write-out registers
staging column, east            the two staging macros stacked, pins facing west
north-east corner               AXI4-Lite registers, sequencer, clk_aon island near the ``pwr_`` pins
southern strip                  no macro
=============================== ====================================================================

No pin lies in the southern 18% of the east or west edge. East and west pins keep their coordinates in the reduced-outline revision, so they are placed above the strip height plus 15% of the reduced edge.

The outline is computed by the floorplan script from the cell area of the scan-swapped netlist, the 4.5% that placement adds in buffers and sizing, the 12% that the clock and scan-enable trees, hold buffers and routing repair add after it, and the macros with their 2 um halos. The 4.5% was measured in runs P5 and R3. The 12% is an allowance, estimated from the clock trees of runs R1 and R2 without their hold buffers, and run R4 measured 21% once the hold buffers of its unbalanced subtrees were in (see Clock tree), so that run's cells fill 55.2% of the free area. Run R5, with the subtrees balanced, measured 16.4% after the clock tree and 52.9% of the free area, within the 2 points that the utilization target allows. The RTL is frozen as of commit 072ecb2, and the outline is frozen with it at these figures (runs R3 and R4):

================================== ===============================
Quantity                           Value
================================== ===============================
core                               207.576 x 138.510 um, 28,751 um2
die (2.16 um margin)               211.896 x 142.830 um, 30,265 um2
macros with halos                  12,272 um2
free placement area                16,480 um2
placed standard cells (R4)         7,488 um2, 45.4% of the free area
southern strip                     7.56 um (5.56 um removed in the reduced outline, plus the halo)
lowest east or west pin            18.8% of the edge
pins, west                         83 at 1.373 um pitch
pins, south                        623 at 0.333 um pitch
pins, east                         305 at 0.374 um pitch
pins, north                        160 at 1.297 um pitch
================================== ===============================

The strip that the reduced-outline revision removes is 7% of the free area over the core width, 5.56 um, which the strip script rounds up to 21 placement rows, 5.670 um (7.14%). The southern strip of the floorplan adds the 2 um macro halo above 5.56 um, which gives 7.56 um, so the rounding leaves 1.914 um of halo below the lowest macros in the reduced outline. The reduced die edge is 137.16 um, and its southern 15% ends 26.24 um above the base die's south edge, which is 18.4% of the base edge. The floorplan check holds east and west pins above the higher of 18% of the base edge and that figure, so it checks both revisions at once. Pins are placed from 1 um above 18% of the base edge, and the lowest lies at 18.8%.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins. Signal routing stays on M2 to M7, and M8 and M9 belong to the top. Macros get M5 straps over their M4 supply pins.

======== ============= ============ ============ ==========================================
Layer    Direction     Width (um)   Pitch (um)   Use
======== ============= ============ ============ ==========================================
M1, M2   horizontal    0.018        0.54         rails on every row
M5       vertical      0.12         5.4          straps, also across the macros' M4 pins
M6       horizontal    0.288        5.4          straps
M7       vertical      0.544        10.8         straps, the block's supply pins
======== ============= ============ ============ ==========================================

The cut pitch between M6 and M7 is set to 0.34 by 0.08 um, because the default via arrays put the V6 cuts closer than the rules allow.

The top feeds the block from M8 straps that run east and west across it. The plan takes one VDD and one VSS strap of M8 every 21.6 um each, 10.8 um apart, so each supply net is fed every 10.8 um along the block's width (at each of its M7 straps) and every 21.6 um along its height. The sign-off drop analysis uses these crossings as the feed points (``signoff/power_sources.toml``, written by ``scripts/power_sources.tcl`` from the floorplan database). The pitch follows from the drop that it leaves on M7. An M7 strap of 0.544 um has about 0.74 ohm/um (0.4 ohm per square), so a 21.6 um span between feed points has 16 ohm. The span carries the current of a 10.8 by 21.6 um tile. At 100 mW over the 28,750 um2 core at 0.7 V, a generous figure for the block, that is 1.2 mA, and a span fed from both ends drops I R / 8 = 2.4 mV, about 0.3% of the supply. That leaves most of the 3% budget (21 mV) to the M6 and M5 straps, the rails and the vias below. A strap of M8 every 43.2 um would have cost four times as much on M7.

Scan
----

Flops are swapped to scan flops after synthesis and stitched by location after global placement, each chain in one clock domain and none ending on a synchronizer's first stage. Once the clock tree is built, the chains are stitched again in the order of the tree's leaves: the flops of one leaf net follow each other, and leaves that share a parent are next to each other, so consecutive flops share most of their clock path and the shift path needs few hold buffers (1,685 scan inputs needed them in run R5, where chains were stitched by location only). The chain ends keep the same rules. Sixteen chains of at most 600 flops run on clk_core, one on clk_cfg and one on clk_aon. Clock gates take ``scan_en`` on their test enable, and the scan-enable tree is built after the clock gates are cloned and copied, so that it drives their test enables too (run R5 left those pins at 0.6 ns of slew).

Protocol models
---------------

The lock and record-update protocol was model-checked in Murphi before the RTL of the request, lock, update and scan units was written. ``make model`` runs both models. It is not part of CI.

================= ============ ============ ======== ===========================================================
Model             States       Rules fired  Time     Scope
================= ============ ============ ======== ===========================================================
``rpc_messages``  13,348,193   58,064,248   242 s    one set, two logical ways (one retained), one lock entry,
                                                     one request per channel, at most one core reset and one
                                                     uncorrectable record, each line written once, no
                                                     always-on reset
``rpc_pipeline``  1,570,012    5,468,638    138 s    cycle by cycle: pin registers and compare, two sets in two
                                                     banks, two logical ways, one lock entry, requests to one
                                                     set and one claim per channel, the write buffers, the
                                                     update stages taken in any order, one update per bank,
                                                     lookups that win the bank with the bubble after 3 lost
                                                     cycles, one low-power entry, no record errors
================= ============ ============ ======== ===========================================================

Both check ownership (no line has two claims or pending grants, or one of them and a lock entry, and no move is allocated on a claimed line), data (every read of a line returns its latest version, no valid line sits in a bank that is off, and no request still claimed when the banks turn off reads or writes a way that is not retained), order (at most one update of a line between its grant or allocation and its write, no update of a set lost, and responses in grant order on each channel) and deadlock (every request is answered, FLUSH ends, and a record access waits a bounded time for its bank). The times are with six threads, beside a layout run. FLUSH waits only for relocation's own work (the lock entry, move commits and scan updates), so requests keep arriving through FLUSH and after it in both models. The message model treats a message that its state does not expect as an error. Each model states at its top what it leaves out. Larger sizes ran past five minutes: two writes per line took 8 minutes in the message model, and two lock entries did not finish in the pipeline model.

The models found four faults in the protocol as first written. Each is kept in its model behind a switch (``CHECK_PENDING_GRANT``, ``STALL_READ_AFTER_READ``, ``LOOKUP_BUBBLE`` and ``AWAIT_AON_IDLE``), and ``make -C model counterexamples`` shows that each returns when its fix is switched off. The pipeline model was brought up to the request pin registers, the scan read that also does the closing update, and updates taken in turn, and found no new fault.

- A request's claim starts at its grant, not at its transfer. Otherwise a fill that loses to a snoop on the same line and is presented again in the snoop's transfer cycle sees no claim and is granted too.
- A record read waits while an earlier update of the same set lies between its read and its write. Otherwise two updates of one set read the same old record and the second one undoes the first.
- Lookups that hit one bank in every cycle starve snoop, fill and commit updates for ever. When a record access has lost its bank for 16 cycles in a row, ``lk_ready`` is low for one cycle.
- A core reset while the bank-off request is on its way into the always-on side's synchronizer lets the sequencer find the handshake idle and return to RUN while a stale handshake starts. The sequence and the banks then disagree, and a later OFF can be reported with every bank still on. The sequencer now waits after a core reset until the always-on side has reported idle for 256 cycles, which is more than four clk_aon periods, and treats every way as not retained until RUN. The message model checks this fix, with the 256 cycles abstracted as an empty synchronizer.

Decisions that the models required are written into the interface document: fills of every kind are retried when the physical way is not retained, mark dirty also when the line is not valid, the retry is decided in the cycle of the record read, and the tag pipeline abandons its outstanding requests when ``rst_core_n`` is asserted.

Late change 1: dropped-beat interrupt
-------------------------------------

Release 1.1 adds IRQ_STATUS bit 3, set by every read beat that the move path drops (interface document, Dropped-beat interrupt). It is made as an ECO of both signed-off revisions, giving the levels ``rpc_eco1`` (from ``rpc``) and ``rpc_strip_eco1`` (from ``rpc_strip``). Release 1.0's RTL, bench, scripts and databases are unchanged, so ``make`` still builds release 1.0.

The event follows bit 2's path. The sequencer registers ``evt_drop`` (``drop_event_q``) and holds it for a second clk_core cycle (``seq_evt_drop``, the OR of the event and its register, registered), so that the next rising edge of the half-rate clk_cfg always samples it, and the register block sets bit 3 from it. The change is a patch, ``eco/eco1.patch``, to ``rpc.sv``, ``rpc_regs.sv``, ``rpc_seq.sv`` and the bench, which ``make eco1-source`` applies to a copy in ``build/eco1/source/``. Synthesis of the copy (``make eco1-synth``) gives the netlist that sign-off proves the ECO levels against.

The layout change is ``flow/eco1.tcl``, run by make on each revision's final database into its own build folder (``build/eco1/flow/`` and ``build/strip_eco1/``). It adds 4 flops and 29 gates, by query on the registers' names:

==================================== =============================================================================
Part                                 Cells
==================================== =============================================================================
``u_seq/drop_event_q``               a scan flop on the data input of the drop counter's first flop, which already
                                     holds the reset-qualified event
``u_seq/seq_evt_drop``               a scan flop and a copy of ``seq_evt_error``'s input gates (2)
IRQ_STATUS bit 3, IRQ_ENABLE bit 3   two scan flops and copies of bit 2's input gates (13), its five hold buffers
                                     on the clk_core to clk_cfg path included
``cfg_irq``                          2 gates ahead of the flop's data input
read data bits 0, 1 and 3            12 gates: the address decode of ID, IRQ_STATUS and IRQ_ENABLE from the read
                                     address flops, and one gate ahead of each changed data flop
==================================== =============================================================================

A copy takes every gate of bit 2's input cone that sees one of bit 2's own signals (its flop, its write data bit, its event) and shares the rest, so that the new path gets bit 2's structure and delay. Each new flop is drawn on its template's cell and clock leaf net (the drop counter's first flop, ``seq_evt_error``, ``irq_status[2]``, ``irq_enable[2]``), where bit 2's identical path meets hold, and is stitched into its chain directly after that flop, so that two scan nets change and the shift path shares its clock. Every other cell is locked while the new cells are legalized to the nearest free sites, fill is placed again around them, and no existing cell, macro or pin moves.

The new paths are timed on the placement estimate in mode func, then in mode shift in a session of its own with ``scan_en`` left free, as the clock-tree stage does. An endpoint under 10 ps of hold slack gets a delay buffer, and a miss of either check stops the stage before anything is routed. On the base the clk_core to clk_cfg path held by +25.2 ps at FF with the copied buffers (run E1, ``runs/18-eco1.rst``), so no buffer was added.

Only the 70 nets that the change touched are routed again (the new nets and the nets that gained or lost a pin, three clock leaf nets and three scan-enable nets among them), with the nets whose M1, M2 or M3 metal comes within 40 nm of a new cell, about 105 more, since the router cannot move held metal over a cell. A detailed route of the routed block reworks the whole die (run R6: 47 minutes a pass, then DRT-1231 on an untouched net), so the route runs in a scratch session that reads the database as a DEF, holds every other net's wires as routing obstructions and routes the touched nets alone, and their wires are then copied into the database. The nets at a remaining violation are routed again with them, up to three rounds, and the rules are checked again around the change. On the route trial this took about 5 minutes at a peak of 8 GB, and every untouched net kept its wire; on the strip revision it took 10 minutes (run E1).

Release 1.1 is one ``make signoff`` from a clean checkout that builds and signs off ``rpc``, ``rpc_strip``, ``rpc_eco1`` and ``rpc_strip_eco1``, each with its own checks and views. Since an ECO level's layout change takes minutes and about 8 GB, ``rpc_eco1`` follows the base's sign-off beside the strip revision's route, and ``rpc_strip_eco1`` starts as soon as the strip revision's final database exists, beside that revision's sign-off. The run is therefore release 1.0's run plus the strip revision's ECO level and its sign-off, which overlap the strip revision's own: the layout change took 9 minutes and the sign-off 22 minutes in run R13, so about 35 minutes more than release 1.0 once the strip revision's final database exists. In run R13, on a machine on which the base's stages took 1 hour 29 minutes (3 hours in R12), the four verdicts came 1 hour 52 minutes, 3 hours 4 minutes, 4 hours 37 minutes and 4 hours 44 minutes after the start, about 50 minutes of which were a strip route lost to the kernel's memory limit; without that loss, about 4 hours 30 minutes for the whole run with its views (estimated). On a machine as slow as R12's it would take about 7 hours 15 minutes. Two detailed routers at once, or one beside other sessions that load a whole database, exhaust the machine's 47 GB (R13).
