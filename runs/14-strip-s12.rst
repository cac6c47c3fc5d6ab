Runs S12 and S13: the strip revision on R11's final database, keeping the base's wires
======================================================================================

A full route of the strip revision takes about as long as the base's (S10: 36,825 violations after its first pass, 46 minutes), so the release run, which routes the strip revision after the base, cannot end within about six hours that way. S12 and S13 try the other way: route only the nets that the strip changes, among the base's routed wires.

Method
------

Three things were tried first on the platform's example design (``gcd``, built in a scratch folder by the platform's own flow, routed to no violation), each with the router on one or two threads:

- Moving five cells by two rows, legalizing, removing the wires of every net of a moved cell (12 nets) and running the router: the router kept the other nets' wires, routed the 12 nets and converged to no violation after three passes. Removing only the wires of the nets of the five cells, and not of the cells that legalization moved as well, stopped the router with DRT-0206 (a pin not reached by the wire kept on its net), so every net of every moved cell must be routed again.
- Routing the unchanged routed database again read 4 spacing markers on M1, all on the two clock nets that carry the tree builder's non-default rule, and the router kept them over 20 passes; with those two nets' wires removed, it routed them afresh to no violation in one pass. The rpc database has 682 such nets (the clock tree's), so the strip revision routes them again.
- OpenROAD's Tcl has no command to copy a wire, but ``dbWire append`` copies a wire from another database: the base's wires copied onto the nets of a copy without wires (429 nets) and the two clock nets routed afresh gave no violation in one pass.

The first S12 attempt (commit ee22501) kept the wires in ``flow/strip.tcl`` through the strip's repair. The setup repair stopped with signal 11 in ``Resizer::makeBufferedNet`` (rebuffering) on the first endpoint. ``flow/strip.tcl`` therefore removes the wires as before, and ``flow/strip_wires.tcl`` (commit 58687d0), after the global-route stage, copies the base's wires onto each net that connects the same pins of the same cells with the same masters, places and orientations, whose port pins have the same shapes, that carries no non-default rule and whose base wires lie above the reduced core edge. The step stops with an error when no net takes the base's wires; it was seen to do so on a bad input, a scratch run whose base database was R11's global-route database, which has no wires (``strip wires: no net kept the base's wires``, in the wording of commit ee22501). The grid is built again with its M6 straps at the base's places in the chip's frame (a check in a scratch session compared the 50 M6 straps above the new edge with the base's: equal).

Run
---

Commit 58687d0, ``make BUILD=build/strip STRIP_BASE=<R11's build>/flow groute`` on fourteen threads, beside R11's sign-off, then ``route`` on fourteen threads from 21:05, beside R11's own checks and views and, from 21:37, a CI run of the project.

The strip script removed 21 rows (5.670 um), moved 623 south pins, removed 1,112 hold buffers in the strip and 113 taps, and lifted 3,053 cells. Legalization moved cells over 47,789 um in all (0.8 um on average, 46 um at most). The strip script's repair on the placement estimate added 903 and 1 hold buffers and ended at -7.0 ps of setup (TNS -13.6 ps) and +8.8 ps of hold; the global-route stage added 103 buffers in its design repair, 24 in its setup repair and 63 and 30 in its hold rounds, and ended at -6.3 ps (TNS -6.3 ps) and +7.8 ps, estimated. Then::

    strip wires: 47503 nets take the base's wires; 11156 changed nets, 668 nets with a non-default rule,
      0 nets whose wires reach below the core edge and 1138 nets new or unrouted in the base do not; the
      detailed router routes 12962 nets

The router's first pass took 26 minutes 53 seconds and left **48,766 violations**, more than a full route's (S10: 36,825; R11's base: 26,399)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1549      0   1656      0    361      0    314      0
    EOL                  0    862      0   1080      0    880      0    233      0    209      0     13
    Metal Spacing       21    898      0   2083      0   1204      0    512      0    308      0     20
    Recheck              4   1058      0   1001      0   1137      0    516      0    117      0     11
    Short                0   3694    325   5250     72   3992    229   1992     66   1655     13    497
    eolKeepOut           0   4407      0   3826      0   4612      0   1247      0    801      0     39

Where the base's first pass has most of its markers on M2 (end-of-line keep-outs next to the rails), the strip revision's are shorts on M3 to M7 (13,386 on the metal layers M3 to M7, against 2,224 in the base's first pass) and cut spacing on V3 to V6. They are the 12,962 rerouted nets crossing the kept wires: the global route that gave them their guides ran before the base's wires were copied back and did not count the tracks those wires hold, so it sent the rerouted nets, the 668 clock nets among them, through tracks that are already full. The routed wire after the first pass is 679,896 um, 58,000 um more than the base's.

Run S13: the changed nets routed globally among the copied wires
----------------------------------------------------------------

The global router skips a net that has wires and takes its wires' tracks out of the capacity: on the example design the routed database read 1,244 tracks of capacity on M2 where the same layout without wires read 2,516, and routed no net. S12's router was stopped in its second pass (38,665 violations at 30%, 21:46), and S13 took S12's global-route database after the copy, read the constraints (so that the clock nets keep the clock layers) and routed it globally again with the stage's layer reductions, as ``flow/strip_wires.tcl`` of commit ae391d1 now ends. This step was run by a script in a scratch folder on fourteen threads, not by make, on the same inputs. The global router routed the 12,954 unrouted nets, 283,029 um of guides, to no overflow in 19 minutes 5 seconds, most of them in extra iterations on one thread::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              257719         56792           22.04%             0 /  0 /  0
    M3              455756         99630           21.86%             0 /  0 /  0
    M4              429150         90443           21.07%             0 /  0 /  0
    M5              596683         87135           14.60%             0 /  0 /  0
    M6              501734         75983           15.14%             0 /  0 /  0
    M7              588107         21459            3.65%             0 /  0 /  0

The router's first pass then took 26 minutes 53 seconds and left **40,367 violations**, fewer than S12's 48,766 but still more than a full route of the strip revision (S10: 36,825)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0   1213      0   1225      0    294      0    241      0
    EOL                  0    685      0    913      0    697      0    180      0    174      0     11
    Metal Spacing       19    736      0   1804      0    933      0    457      0    381      0     50
    Recheck              1   1112      0   1010      0   1024      0    489      0    160      0     15
    Short                0   3097    276   4113     57   3182    199   1773     68   1350     20    292
    eolKeepOut           0   3651      0   3237      0   3524      0    972      0    695      0     36

The second pass took 35 minutes 49 seconds and left **6,207 violations** (the base's full route: 4,739 after 39 minutes), with 685,751 um of wire, and the route was stopped there at the end of the session. So S13 converges at about the pace of a full route, not faster::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    155      0    118      0     89      0     25      0
    EOL                  0    268      0    165      0    100      0     20      0      7      0      0
    Metal Spacing       13    198      0    712      0    194      0     53      0     27      0      1
    Recheck              3     61      0     52      0      9      0      0      0      0      0      0
    Short                0    709     22    478      6    231      4     74      1     30      3      5
    eolKeepOut           0   1221      0    522      0    470      0    128      0     33      0      0

Diagnosis and next step
-----------------------

Keeping the base's wires has not made the strip revision's route cheaper. The router's first pass visits the whole die whatever it routes (26.9 minutes in S12 and S13, 24.1 in the base's full route), and the 12,962 rerouted nets still meet the kept wires in more than 10,000 shorts on M3 to M7 even where the global route found free tracks for them, so the first pass leaves more to repair than a full route does. Two causes remain open: the 12,962 rerouted nets are a fifth of the design rather than the neighbourhood of the strip, since legalization moved cells over 47,789 um (11,156 changed nets for 3,053 lifted cells), and the kept wires cannot be moved by the first pass. A scratch session on S12's database before legalization compared the two ways to legalize: ``detailed_placement -max_displacement {2000 400}`` as the strip script runs it moved 6,512 cells (47,789 um), while ``detailed_placement -incremental`` with the same reach moved only the 3,207 illegal ones (3,206 of them away from their places, 46,825 um, at most 63.5 um) and left the rest in place, at 10% more estimated wire than before legalization against 8%; ``check_placement`` passed on both. The next attempt should take the incremental legalization (and the same in the later legalizations around the clock tree) before any further work on keeping wires; if the strip revision keeps being routed in full, its route must start beside the base's sign-off, as ``scripts/signoff.sh`` does, and then takes about as long as the base's (2 hours with the machine to itself).

What was not run
----------------

The strip revision's ECO, stream, sign-off, own checks and views. S13's global route and detailed route were run by scripts in a scratch folder (``flow/strip_wires.tcl`` of commit ae391d1 holds the same steps). S12's and S13's routes were stopped unfinished.
