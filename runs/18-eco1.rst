Run E1: late change 1 on release 1.0's databases
================================================

Run E1 is ``make eco1`` and ``make strip-eco1`` on copies of run R12's base and strip build folders, with the scripts of the commits that record this run and fourteen threads, followed by ``signoff run --record`` on each level. It is not a release run: release 1.0's stages were not built again, and no ``make signoff`` of one commit has built the four levels yet.

Route trial
-----------

Before the change was written, a stand-in change of 4 flops and 22 gates beside ``u_regs/irq_status[2]`` and ``u_seq/error_event_q`` was routed on a scratch copy of R12's final database (36 touched nets):

- A plain ``detailed_route`` after the global route of the touched nets ran pin access on all 342,873 instances and track assignment over the whole design (``DRT-0184 Done with 297860 vertical wires``, against 297,714 in the full route). Its first pass reached 40% after 17 minutes with 795 violations and 21 GB, and was stopped. The router treats a routed database as a new route of the die, as in run R6.
- Holding every other net's wires as special wiring, the router counted no violation, but ``drt::check_drc`` on the spliced database found 10 markers that the base does not have (corner spacing and end-of-line against held nets), since the router does not apply those rules to special wiring.
- Holding them as routing obstructions, the route took 4 minutes 49 seconds (89 s of routing) at a peak of 8 GB, and left 0 new markers in the box around the change. Of 60,439 untouched nets, 0 changed their wires or pin lists, and the 60,309 supply shapes were the same.
- A held wire over a new cell's M2 wiring or pins cannot be moved and is not reported, since both shapes are fixed. ``flow/eco1.tcl`` therefore routes again every net whose M1, M2 or M3 metal comes within 40 nm of a new cell.

Layout change
-------------

``flow/eco1.tcl`` added the same 33 cells to both revisions (4 scan flops and 29 gates, the plan's section Late change 1). On the placement estimate the new paths kept hold in both modes with bit 2's copied buffers, so no delay buffer was added (``irq_status[3]/D`` +25.2 ps at FF in func, the shift inputs of the new flops +15.7 ps at worst).

====================================== ====================================== ======================================
                                       ``rpc_eco1``                           ``rpc_strip_eco1``
====================================== ====================================== ======================================
nets crossing new cells                105                                    110
nets routed                            175, then 183 in a second round        180
router violations left                 9 after round 1, 0 after round 2       0
scratch route                          1,449 s                                598 s
rule check around the change           23 markers, 5 on ``u_regs/_108_``      0 markers
result                                 stopped before the stream              final database, stream
====================================== ====================================== ======================================

In ``rpc_eco1`` the rule check found metal-spacing and end-of-line markers on one rerouted net, ``u_regs/_108_`` (a read-address flop's output, which gained a load), against held metal, after the router's second round had ended with no violation. The stage stops on them, so ``rpc_eco1`` has no final database from the final script and was not signed off. An earlier version of the script, which held the other nets as special wiring, built it and its sign-off passed lock, placement, size, structure, design, parasitics, electrical, slack, corners, crossings, frozen and grid before LVS failed on 7 shorts of new cells against held M2 (the cause of the crossing-net rule above); that run was then stopped.

``rpc_strip_eco1`` was built by the script before its last change, which only adds the handling of markers against unnamed held metal after a round with violations; its single round had none.

Sign-off of ``rpc_strip_eco1``
-------------------------------

``signoff run signoff/rpc_strip_eco1.toml -j 8 --record``, patched bench and RTL of the final patch, the patched synthesis as ``files.synth``::

    SIGNOFF PASS rpc_strip_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============ ===============================================================================================================
Check        E1, ``rpc_strip_eco1``
============ ===============================================================================================================
slack        setup +6.8 ps at SS, hold +2.1 ps, both modes (``rpc_strip``: +6.8 and +2.2 ps)
frozen       ports, pins, pin order, outline and placement against R12's strip database: 33 cells added, 0 removed,
             0 moved, 0 resized, 176 nets rerouted
equiv, rtl   the final netlist against the patched synthesis (52,233 cells) and the patched RTL: passed
bench        the twelve runs of the patched bench on the RTL and gate-level, coverage and mutants: passed
routing      647,991 um of wire (``rpc_strip``: 647,614 um), LVS and sampled DRC passed
own checks   strip check (outline, 18 of 18 macros, 548 pins kept and 623 moved, pin zone), utilization 55.20%,
             SLVT 8.83% (of 59,359 cells), scan shift 18 of 18 chains (8,862 flops); clock skew and idle power were
             not run on this level
============ ===============================================================================================================

What was not run
----------------

``rpc_eco1``'s sign-off on the final script, both ECO levels' views, ``rpc_strip_eco1``'s clock-skew and idle-power checks, and the release run.
