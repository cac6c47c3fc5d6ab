Integration notes
=================

The block ``rpc`` is delivered in two revisions with the same netlist logic and the same pins. The base revision ``rpc`` has the outline frozen at RTL freeze. The strip revision ``rpc_strip`` gives a full-width strip at the south edge to the data-array partition. It is made from the base's final database by ``make strip`` (``flow/strip.tcl``): the standard cells of the strip move into the rows that are left, the timing and the routing are repaired, and the macros and the north, east and west pins stay exactly where they are in the base.

Outline and origin
------------------

All coordinates here are in the base's frame, whose origin is the lower-left corner of the base die. The strip revision keeps that frame. Its die starts 5.670 um above the base's, so either revision is placed in the chip without moving its north edge. In an abstract (LEF) the origin is the lower-left corner of that revision's own die, so the top places the strip revision's abstract 5.670 um higher than the base's.

========= ================= =================== ================= =========================
Revision  Die (um)          Die lower-left (um) Core (um)         Free placement area (um2)
========= ================= =================== ================= =========================
rpc       211.896 x 142.830 (0, 0)              207.576 x 138.510 16,480
rpc_strip 211.896 x 137.160 (0, 5.670)          207.576 x 132.840 15,306
========= ================= =================== ================= =========================

The strip is 21 placement rows of 0.27 um, 5.670 um high and 1,177 um2 over the core width, which is 7.14% of the base's free placement area. The specification asks for 7% (1,153.6 um2), and the strip is rounded up to whole rows. Below the lowest macros the strip revision keeps 1.914 um of the 2 um macro halo. The free areas are those of the project's target check.

Pins
----

Pins on the west and east edges are on M4, and pins on the north and south edges on M5. Along each edge the pins follow the order of their prefixes in the table, and within a bus the order of the bits.

===== ==================================== ==== ========== ========================================================
Edge  Prefixes                             Pins Pitch (um) In the strip revision
===== ==================================== ==== ========== ========================================================
west  ``fl_ sn_ lk_ tp_``                  83   1.373      unchanged
south ``dr_rd_ dw_ dr_cmd_``               623  0.333      moved up 5.670 um with the edge, same x, order and pitch
east  ``wb_``                              305  0.374      unchanged
north ``scan_ clk_ rst_ s_axi_ cfg_ pwr_`` 160  1.297      unchanged
===== ==================================== ==== ========== ========================================================

No east or west pin lies in the southern 15% of its edge in either revision. The lowest is 26.9 um above the base's lower edge, and the strip revision's 15% ends 26.24 um above it.

The pin order file (``rpc.pins`` among the views) has one line for each signal pin with six fields: the port name, the edge (``N``, ``E``, ``S`` or ``W``), the position along the edge counted from 0 at the west end of the north and south edges and at the south end of the east and west edges, the layer, and the x and y of the pin's centre in um in the base's frame. Lines that begin with ``#`` are comments.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide, one pair every 10.8 um across the block's width. The top feeds them from M8 straps that run east and west. The sign-off drop analysis assumes one VDD strap at y = 5.4 + 21.6 k um and one VSS strap at y = 16.2 + 21.6 k um in the base's frame, each with a feed point where it crosses an M7 strap of its net (``signoff/power_sources.toml`` and ``signoff/power_sources_strip.toml``, written by ``make power-sources`` and ``make strip-sources``). The lowest VDD strap, at y = 5.4 um, lies below the strip revision's die, which starts at 5.670 um, so the strip revision is fed at 114 VDD and 120 VSS points, the base at 133 and 120. M8 and M9 are otherwise free over the block. The SRAM macros are taken at 1.2 mW (128x64) and 3.5 mW (64x256) at full access rate, the specification's figures. The block's static drop on that feed was 1.29% of the supply on VSS and 1.20% on VDD (9.06 and 8.43 mV, run R12 of release 1.0, the same as R11), against the 3% that the specification allows for each rail, so the top's own grid may use the rest of the rail's budget.

Clocks
------

======== ========== ===================================================================================================
Clock    Frequency  Relation
======== ========== ===================================================================================================
clk_core 937.5 MHz  reference
clk_cfg  468.75 MHz divided from clk_core outside the block, rising edges aligned with every other clk_core rising edge
clk_aon  19.2 MHz   asynchronous
======== ========== ===================================================================================================

The block's clock trees are built and balanced inside it, and clk_cfg is balanced to clk_core's insertion delay. Both modes' constraints create clk_core and clk_cfg on their ports at time 0, so every path between the two (the ENTER, EXIT and INJECT pulses, status and counter reads) was signed off with the two port edges aligned, with +2.0 ps of hold at FF. clk_cfg must therefore reach its port with its rising edges aligned to clk_core's at clk_core's port. The top balances both ports to clk_core's mean clock arrival at the block's registers, not clk_cfg's port to clk_cfg's own, and times any skew between the two ports flat with the block's netlist and parasitics. clk_aon is asynchronous and its port is balanced to its own mean arrival. ``make views`` writes the mean arrivals for each corner (``rpc_SS_insertion.txt`` and the like). In release 1.0 (run R12, whose base database equals R11's, built on the same machine) the mean arrival of clk_core was 546.2 ps at SS, 408.3 ps at TT and 328.8 ps at FF, that of clk_cfg 602.3, 437.6 and 340.3 ps, and that of clk_aon 72.9, 57.2 and 48.2 ps. In the strip revision of the same run they were 549.2, 410.4 and 330.3 ps for clk_core, 602.8, 438.0 and 340.7 ps for clk_cfg, and 72.1, 56.2 and 47.2 ps for clk_aon. Each port was signed off against its budget from that mean arrival:

=================== ======== ===== ======
Ports               Clock    Input Output
=================== ======== ===== ======
``lk_ sn_ fl_ tp_`` clk_core 40%   45%
``dr_ dw_``         clk_core 50%   40%
``wb_``             clk_core 50%   50%
``s_axi_ cfg_``     clk_cfg  50%   50%
``pwr_``            clk_aon  50%   50%
=================== ======== ===== ======

A budget is the share of the clock period that logic outside the block may use, and the minimum delay at every port is zero. In shift mode every clock port runs at 100 MHz, and every port has 50% of that period.

The block's own hold slack is small: +2.0 ps at FF in the base and +2.2 ps in the strip revision (run R12), after their ECOs. The timing models are written one corner a session from an SDC without the clock port's driving cell, so the fast model carries the fast corner's delays. Timing both levels flat at the top can read hold inside a block a few picoseconds worse than the block alone; the block keeps no margin for that, so the top should time the block's boundary paths flat, with the block's netlist and parasitics, before it relies on the models for hold.

Resets
------

Each clock domain has its own active-low reset port (``rst_core_n``, ``rst_cfg_n``, ``rst_aon_n``), asserted asynchronously and released through a two-stage synchronizer. While a domain is in reset, its ready and valid outputs are low and its ports take no transfer. What a reset of one domain alone does at the ports is stated in the Interface document, section Clocks and resets. A core reset abandons relocation and initializes the records for 128 cycles, a configuration reset restores the registers and loses an AXI4-Lite transfer in progress, and an always-on reset drops ``pwr_req`` and repeats the handshake afterwards with the same bank mask.

Rules for the neighbours
------------------------

The neighbours must keep the rules of the Interface document, section Rules for the neighbours, which the testbench models keep. In short:

- The tag pipeline sends done in response order, and keeps the drain and power-off handshakes (sections Snoops and fills, and Drain and power-off handshakes).
- The data array applies accepted writes ahead of later reads of the same location, and the fabric orders an accepted writeback ahead of later reads of the same line.
- On ``rst_core_n`` the data array empties its return queue, and the fabric drops partial lines and restarts its credits at 8 (section East edge: fabric writeback).
- The tag pipeline accepts the one-cycle ``lk_ready`` bubble that follows 16 cycles in which a record access lost its bank (section Lookups).
- ``pwr_bank_off`` is acted on only while ``pwr_req`` is high.

Scan
----

The block has 18 scan chains, with ``scan_en`` common to all of them and ``scan_in[17:0]`` and ``scan_out[17:0]`` on the north edge. Chains 0 to 15 run on clk_core, chain 16 on clk_cfg and chain 17 on clk_aon, with at most 600 flops each. The chains are stitched after the clock tree in the order of its leaves, so their membership and lengths come from the layout (run R12: 545 flops in chains 0 to 14, 543 in chain 15, 117 in chain 16 and 23 in chain 17). ASAP7's scan flop has only an inverted output, so each flop inverts the shifted data. Shift runs at 100 MHz on every clock with ``scan_en`` high.

Views
-----

``make views`` builds the base's views from its final database into ``build/flow/views/``, and ``make strip-views`` builds the strip revision's into ``build/strip/views/``. Neither is committed. Run R12, release 1.0, wrote both from the final databases that its sign-off passed. A clean build repeats these databases exactly on one machine but not across machines: on a second machine of the same kind (run R12b) the clock-tree repair stage mirrored two clock delay buffers otherwise, every later database differed, and both revisions signed off again, with setup at +3.8 ps in the base and +5.3 ps in the strip revision and the same hold of +2.0 and +2.1 ps. The figures in these notes are R12's, and views built elsewhere can differ from them by a few picoseconds.

================================================= ==============================================================================================================================
File                                              Content
================================================= ==============================================================================================================================
``rpc.gds``                                       the merged stream
``rpc.lef``                                       abstract with the pins on their layers and every layer up to M7 obstructed, so that the top routes over the block on M8 and M9
``rpc_SS.lib``, ``rpc_TT.lib``, ``rpc_FF.lib``    timing models, each written in a session with only its corner loaded, from the constraints without the ports' driving cell
``rpc_SS_insertion.txt`` and the like             mean clock arrival at the registers of each clock, at that corner
``rpc.v``                                         final netlist
``rpc_SS.spef``, ``rpc_TT.spef``, ``rpc_FF.spef`` parasitics that sign-off extracts from the final layout, for each corner
``rpc_func.sdc``, ``rpc_shift.sdc``               constraints of each mode as the block was signed off with them
``rpc.pins``                                      pin order, in the format above
================================================= ==============================================================================================================================

Late change 1: revisions of release 1.1
---------------------------------------

Release 1.1 adds two revisions, ``rpc_eco1`` and ``rpc_strip_eco1``, made from the final databases of ``rpc`` and ``rpc_strip`` by one layout change (``flow/eco1.tcl``). They add the dropped-beat interrupt, IRQ_STATUS bit 3 and IRQ_ENABLE bit 3 (Interface document, section Dropped-beat interrupt). Nothing else changes for the top:

- The outline, origin, pins, pin order, macros and supply straps of each ECO revision are those of the revision it starts from, and its sign-off holds them so (``[frozen]``: ports, pins, pin order, outline, placement). No existing cell moves; new cells stand in free sites.
- ``cfg_irq`` also rises one clk_cfg cycle after IRQ_STATUS bit 3 is set while IRQ_ENABLE bit 3 is 1. With IRQ_ENABLE bit 3 at 0 the port behaves as in release 1.0.
- The scan chains are the same chains, each new flop stitched directly after a flop on the same clock leaf, so chain 16 (clk_cfg) is two flops longer and the clk_core chain of each new clk_core flop one flop longer. The scan ports and ``scan_en`` are unchanged.
- The clock ports' budgets and the reset behaviour are those of the tables above. The change rebuilds no clock tree and adds four flops to existing leaves; each ECO revision's views give its own mean clock arrivals (``rpc_SS_insertion.txt`` and the like). In run R13 they were, at SS, TT and FF, 546.3, 408.4 and 328.9 ps for clk_core, 606.3, 440.3 and 342.4 ps for clk_cfg and 74.0, 58.0 and 49.0 ps for clk_aon in ``rpc_eco1``, and 549.2, 410.4 and 330.3 ps, 605.7, 440.0 and 342.1 ps and 74.4, 57.9 and 48.6 ps in ``rpc_strip_eco1``: clk_cfg's mean is up to 4.0 ps later than in the revision each starts from (over 121 registers, two of them new) and clk_aon's up to 2.3 ps later (over the same 25 registers); the cause of either shift was not traced. The top balances each ECO revision's clk_core and clk_cfg ports to that revision's clk_core mean arrival, with clk_cfg's edges aligned to clk_core's at the ports, as above.

============== ========== ============================== =========================================================
Revision       ID         IRQ_STATUS, IRQ_ENABLE         Built by
============== ========== ============================== =========================================================
rpc            0x52504301 bits [2:0]; bit 3 reads 0      ``make gds``, views ``make views`` (``build/flow/views/``)
rpc_strip      0x52504301 bits [2:0]; bit 3 reads 0      ``make strip``, views ``make strip-views`` (``build/strip/views/``)
rpc_eco1       0x52504302 bits [3:0]                     ``make eco1``, views ``make eco1-views`` (``build/eco1/flow/views/``)
rpc_strip_eco1 0x52504302 bits [3:0]                     ``make strip-eco1``, views ``make strip-eco1-views`` (``build/strip_eco1/views/``)
============== ========== ============================== =========================================================

Firmware tells the revisions apart by ID. Each ECO revision's views have the same files as the table under Views, named after the block (``rpc.gds``, ``rpc.lef``, ``rpc_SS.lib`` and so on), since the block's name does not change; they are written by the same script, one corner a session. ``make eco1-views`` builds ``rpc`` first if its final database is missing, and ``make strip-eco1-views`` needs the strip revision's final database (``make strip``). The RTL of the ECO revisions is release 1.0's with ``eco/eco1.patch`` applied by ``make eco1-source`` in ``build/eco1/source/``, and their reference netlist is that RTL's synthesis, ``make eco1-synth`` (``build/eco1/synth/synth.v``), against which sign-off proves each ECO netlist equivalent.
