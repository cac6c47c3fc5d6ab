Run F1: the FLUSH rule and the frozen outline, through global route
===================================================================

The sequencer left FLUSH only when no claim of either snoop or fill channel was held and no record update of any kind was in the update stages or bank write buffers (``moves_idle`` in ``rpc_update``). A claim lasts from its grant to its done, about 17 cycles with the tag pipeline's usual done delay, and a channel may be granted once every three cycles, so a steady stream of snoops to retained lines kept some claim held in every cycle, and ``tp_off_req`` stayed low for as long as the snoops came. Since commit 6c6023d ``moves_idle`` counts relocation's own work alone: lock entries, queued move commits, commit and scan accesses in the update stages, and relocation writes waiting in a bank buffer (one flag per bank, 8 flops).

The bench's run ``exit_enter`` ends with a round of snoop probes to retained lines back to back from ENTER, each done 8 to 12 cycles after its response, lookups in 30% of cycles, and late moves in the last sets scanned, and requires ``tp_off_req`` within 5,000 cycles of ENTER while the snoops still run. Sign-off allows a bench twelve runs, so the round is the last part of an existing run.

=================== ===========================================================================================
RTL                 ``exit_enter``
=================== ===========================================================================================
commit 5f913ff      ``BENCH FAIL cycle 42014: tp_off_req still low 5001 cycles after ENTER, with 841 snoops on
                    retained lines granted since``
commit 6c6023d on   ``tp_off_req rose 2691 cycles after ENTER, 378 snoops granted in between``, ``BENCH PASS``
=================== ===========================================================================================

The check of the old rule (no claim older than four cycles when ``tp_off_req`` rises) became one of the new rule: every data access of a claim when ``tp_off_req`` rises or later goes to a way in the mask copy. It was seen to fail on a copy of the RTL whose scan ignores claims, with a probe held on a line of physical way 12 (``BENCH FAIL cycle 7815: tp_off_req rose while set 1023 way 12, granted at cycle 7704, holds its claim for a data access to physical way 12, which is not retained``).

Layout trial
------------

Commit 61d883c sets ``core_size`` to the frozen core, so the floorplan no longer follows the synthesized area. The RTL of 6c6023d was built in the working folder through global route on fourteen threads, beside run R14's clock-tree and routing stages (so neither run's times mean anything):

============================ ======================= ====================================
Stage                        F1 (RTL of 6c6023d)     R14, same stage (RTL of 5f913ff)
============================ ======================= ====================================
synthesis                    52,116 cells            52,356 cells
placement, setup at SS       +21.9 ps                +21.0 ps
floorplan check              every check passes, outline as frozen, 51.2% once routed, 8,866 scan flops
global route, setup at SS    -31.2 ps, TNS -236.8 ps -73.1 ps, TNS -261.6 ps
global route, hold at FF     +12.0 ps                +12.0 ps
global route, overflow       0, 728,356 um           0, 731,152 um
============================ ======================= ====================================

R14's base reached -73.1 ps at global route, where R13 had -28.2 ps, because its clock-tree repair database is R12b's variant (md5 d434301b...), not R12's: the stage's ``optimize_mirroring`` depends on how its threads are scheduled, and F1's stages ran beside it. F1 was not routed. Its global-route setup miss is of the size that the ECO stage's swaps have taken up before (-40.8 ps in R12), which is judged from global route alone, and global route is not a repeatable estimate of this layout.
