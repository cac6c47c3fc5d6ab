Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row is a case that failed on the plan as it then stood, with the fix that was made and the test or run that covers it. Rows R are from the first review, M from the protocol models, C from the review of later changes to the architecture, E from the review of late change 1 (the dropped-beat interrupt), and T from mutants that no test can catch (the pin register on the request channels, the scan read that does the closing update, updates of one set taken in turn, and the clock structure that the first clock trees called for). Bench runs are named by their ``+test`` argument. Murphi properties are in the message model (``model/rpc_messages.m``) and the pipeline model (``model/rpc_pipeline.m``).

==== ======== ======================================================= ======================================================= ==========================================
Id   Severity Failing case                                            Fix                                                     Covered by
==== ======== ======================================================= ======================================================= ==========================================
R1   high     A fill is granted in the cycle the scan engine reads    A set is opened in the request compare one cycle        bench ``collide`` (every cycle offset);
              its set. A move then targets the filled way and one     before its read, and the read waits for every earlier   pipeline model
              line is lost.                                           request of the set.
R2   high     With one open set the engine finds 0.29 moves per       Four sets open, sets whose bank is busy passed over.    bench ``workload``
              cycle against the 0.5 needed.
R3   high     EXIT and then ENTER before the tag pipeline drops its   ON_REQ is left only after the acknowledges have         bench ``exit_enter``
              acknowledge. SCAN starts with a store still queued.     fallen.
R4   medium   Lookups every cycle to one bank stop the scan's read.   Such sets are passed over and taken up again.           bench ``hammer``
R5   high     The mask is rewritten, or the register block reset,     The sequencer works from its own copy. Mask writes      bench ``reset_cfg``, ``registers``
              during FLUSH, and a bank with moved lines turns off.    outside RUN get SLVERR.
R6   high     A core reset while banks are off returns to RUN and     The always-on side holds the mask and finishes its      bench ``reset_core``
              answers a fill into a bank that is off.                 handshake. After a core reset the sequencer starts in
                                                                      ON_REQ.
R7   high     A ready is high from the compare when the core reset    Ready and valid outputs are ANDed with the synchronized bench ``reset_core``, ``reset_cfg``,
              asserts, and the request is lost.                       reset. Stray read returns are dropped and counted.      ``reset_aon``
R8   high     An east pin at 22 um is legal in the base outline but   East and west pins lie above 18% of the base edge       floorplan check in CI; strip check
              not in the reduced one.                                 (24.94 um in the floorplan check). The strip check      (``make check-strip``) in run R12
                                                                      holds them above the reduced outline's southern 15%
                                                                      (26.24 um in the base's frame); the lowest is at
                                                                      26.9 um.
R9   high     A snoop writes back an uncorrectable record with fresh  An update that reads an uncorrectable record writes      bench ``ecc``
              check bits, and a dirty line's bank is turned off.      nothing. A skipped set turns no bank off.
R10  high     A grant driven combinationally from the compare misses  The grant is registered. The compare first ran at the   placement timing report, path from
              the west output budget.                                 pins and missed by 424 ps after placement, so the       ``sn_*``/``fl_*`` into the grant flops
                                                                      request is now registered at the pins and compared in
                                                                      the next cycle (row C1).
R11  high     48 moves cover an 80-cycle read latency with no margin. The read latency is taken as 64 cycles, and             bench ``workload``, ``latency``
                                                                      ``N_MOVES`` is not set below 40.
R12  high     The outline came to 45.5% utilization and the macros    The outline was restated at about 195 by 130 um in      floorplan check in CI
              did not fit the height.                                 columns from west to east.
R13  high     A core reset in OFF_REQ restarts the sequencer in RUN   After every core reset the sequencer starts in ON_REQ   bench ``reset_core``
              while the always-on side still turns the banks off.     with every way treated as not retained, and leaves
                                                                      only when the always-on side is idle.
R14  high     A move commits when its beats are accepted, while the   A port rule: the data array and the fabric order        not testable at the block's ports. The
              data may still sit in a fabric buffer. A later read of  accepted writes ahead of later reads of the same line.  rule is in the interface document and
              the line can overtake it.                                                                                       the bench's models keep it
R15  high     A snoop's data read is still queued when the scan       Every snoop and fill holds a claim on its line until    bench ``collide``; message model
              engine moves another line into the same way, or when    the tag pipeline's done. A set is read only after its
              the bank turns off.                                     claims end. ``tp_off_req`` and ``tp_off_ack`` stop
                                                                      every access to a non-retained way before ``pwr_req``.
R16  high     A core reset alone leaves the fabric's credits and the  A port rule: the fabric drops partial lines and         bench ``reset_core``
              block's count out of step.                              restarts its credits with ``rst_core_n``.
R17  medium   Lookups with a stride of eight sets keep one bank busy  When a record read or buffered write has lost its bank  bench ``hammer``; pipeline model
              and starve snoops and move commits.                     for 16 cycles in a row, ``lk_ready`` is low for one
                                                                      cycle.
R18  high     A commit that reads an uncorrectable record keeps its   A scan read or commit that reads an uncorrectable       bench ``ecc``
              lock entry, and FLUSH never ends.                       record frees its entry or closes its set and marks the
                                                                      relocation as skipped.
M1   high     A snoop and a fill present one line together. The       A grant is a claim. Each channel's compare also checks  pipeline model (``CHECK_PENDING_GRANT``);
              snoop wins, the fill is presented again in the snoop's  the other channel's pending grant.                      bench ``collide``
              transfer cycle, sees no claim yet, and is granted too.
M2   high     A snoop reads its set's record while a fill of another  A record read waits while an earlier update of the same pipeline model (``STALL_READ_AFTER_READ``);
              way of the same set is between read and write. The      set is between its read and its write.                  bench ``collide``
              fill's valid bit is lost.
M3   high     A core reset while the request is in the always-on      After a core reset the sequencer waits until the        message model (``AWAIT_AON_IDLE``); bench
              side's synchronizer. The sequencer finds the handshake  always-on side has reported idle for 256 cycles in a    ``reset_core``
              idle and returns to RUN while a stale handshake starts, row, and treats every way as not retained until then.
              so a later OFF is reported with the banks still on.
C1   high     After placement the compare from the west pins missed   The request is registered at the pins and compared in   placement timing report, path from the
              by 424 ps. With a pin register alone, 100 loads on each the next cycle. The pin registers are copied so that    pin registers into the grant flops
              request bit still cost 270 ps of buffering and the      each copy drives a share of the compare.
              path misses by 50 to 100 ps (review of the change).
C2   medium   The pipeline model still had the compare at the pins,   The pipeline model was brought up to the pin register,  pipeline model
              a separate closing update and a fixed queue order, so   the merged scan read, updates taken in turn, one update
              it no longer covered the update pipeline as built.      per bank. Its order property is per line, with
                                                                      responses in order on each channel.
C3   low      The closing update was merged into the scan read but    The documents were corrected. The set leaves the open   bench ``collide``
              the documents still named it, and a set could leave     set compare only after its last lock entry has entered
              the open-set compare before its last lock entry         the lock compare.
              entered the lock compare.
C4   high     Each unit-group clock gate sat in one cluster at the    Each unit-group gate is cloned after placement into     clock-tree runs R1 to R3, gate-enable
              root and drove 500 to 1,300 registers across its unit,  copies of about 150 registers, grouped by position, so  endpoints in the setup report
              so its subtree was about 300 ps deep and the enable     each subtree stays local. The ungated register tree
              reached the gate 157 to 221 ps late (run R1).           spans the die anyway, so idle power loses little.
C5   high     The lock table's synthesis clock gates take their       The lock table keeps its enables in the data path, with clock-tree run R2 onwards, setup report
              enables from the allocation compare, which reached      no synthesis clock gate. It sits behind the request
              them 221 ps late once the gates sat ahead of their      unit's gate, so idle power is unchanged.
              registers in the tree.
C6   high     A macro clock pin on the nearest leaf or trunk buffer   Each macro clock pin gets a buffer of its own, fed from clock-tree run R3, hold report at the
              was clocked 240 to 250 ps after its write-data          the level of its own net's tree that arrives just       macro inputs
              registers, and its 50 ps hold time took 1,585 inputs    before its earliest driving register, never above its
              and 7,000 hold buffers (runs R1, R2).                   clock gate.
T1   low      The sequencer's ENTER edge detect made level-sensitive  None needed: the register block raises cfg_enter for    mutants check (survivor), comment above
              (enter_q stuck at 0, mutant 1 of the main draw)         two clk_core cycles only while the sequencer is in RUN, bench exit_enter
              survives every bench run.                               the sequencer leaves RUN on the first, and RUN is the
                                                                      only state that reads the edge, so no port can tell the
                                                                      detect from a level.
E1   high     Routing only the touched nets is what release 1.0's ECO The change is routed in a scratch session that holds    route trial on a scratch copy of R12's
              stage gave up: on run R6 an ECO that added cells made   every other net's wires as routing obstructions, and    database (every untouched net's wire
              the router rework the whole die for 47 minutes a pass   the wires of the touched nets are copied back. The nets compared); run E1; the crossing nets after
              and stop with DRT-1231 on an untouched net, and ending  that cross a new cell's footprint on M1 to M3 are       an LVS failure with 7 shorts; release
              the global router's incremental mode destroyed the      routed again too, and so is a net that a violation      1.1's make signoff
              wires of 201 nets.                                      names. A rule check around the change stops the step on
                                                                      any marker between the change and other metal.
E2   high     The new clk_core to clk_cfg path needs about 53 ps of   Each new flop takes its template's leaf net and follows sign-off of rpc_eco1 and rpc_strip_eco1 in
              data delay at FF, more than a flop and one gate give,   that flop in the chain; bit 2's gates are copied with   both modes, hold at SS and FF; run E1
              and in shift a new flop chained to a neighbour on       their hold buffers; both modes are timed before
              another leaf sees up to 76 ps of root skew.             routing, with delay buffers below 10 ps of hold.
E3   medium   Four levels in one release run: the strip revision's    The ECO levels route their touched nets in minutes and  release 1.1's make signoff (run R13)
              final database came 5 h 38 min into run R12, and two    about 8 GB, so they run beside the strip revision's
              detailed routers side by side need about 56 GB of the   route and sign-off, and the run's expected length is in
              machine's 47 GB.                                        the plan.
==== ======== ======================================================= ======================================================= ==========================================

Cases traced without a fault: a lookup racing a move commit on the same line, back-to-back lookups, single snoops and fills, two moves in one set, the staging-macro schedule, the bank-off handshake in normal use, an always-on reset with banks off, the lock table full while snoops arrive, EXIT during SCAN, and scan shift.
