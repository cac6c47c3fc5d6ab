Run S12: the strip revision on R11's final database, keeping the base's wires
===========================================================================

A full route of the strip revision takes about as long as the base's (S10: 36,825 violations after its first pass, 46 minutes), so the release run, which routes the strip revision after the base, cannot end within about six hours that way. S12 tries the other way: route only the nets that the strip changes, among the base's routed wires.

Method
------

Three things were tried first on the platform's example design (``gcd``, built in a scratch folder by the platform's own flow, routed to no violation), each with the router on one or two threads:

- Moving five cells by two rows, legalizing, removing the wires of every net of a moved cell (12 nets) and running the router: the router kept the other nets' wires, routed the 12 nets and converged to no violation after three passes. Removing only the wires of the nets of the five cells, and not of the cells that legalization moved as well, stopped the router with DRT-0206 (a pin not reached by the wire kept on its net), so every net of every moved cell must be routed again.
- Routing the unchanged routed database again read 4 spacing markers on M1, all on the two clock nets that carry the tree builder's non-default rule, and the router kept them over 20 passes; with those two nets' wires removed, it routed them afresh to no violation in one pass. The rpc database has 682 such nets (the clock tree's), so the strip revision routes them again.
- OpenROAD's Tcl has no command to copy a wire, but ``dbWire append`` copies a wire from another database: the base's wires copied onto the nets of a copy without wires (429 nets) and the two clock nets routed afresh gave no violation in one pass.

The first S12 attempt (commit ee22501) kept the wires in ``flow/strip.tcl`` through the strip's repair. The setup repair stopped with signal 11 in ``Resizer::makeBufferedNet`` (rebuffering) on the first endpoint. ``flow/strip.tcl`` therefore removes the wires as before, and ``flow/strip_wires.tcl`` (commit 58687d0), after the global-route stage, copies the base's wires onto each net that connects the same pins of the same cells with the same masters, places and orientations, whose port pins have the same shapes, that carries no non-default rule and whose base wires lie above the reduced core edge. The grid is built again with its M6 straps at the base's places in the chip's frame (a check in a scratch session compared the 50 M6 straps above the new edge with the base's: equal).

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

Diagnosis and next step
-----------------------

Keeping the base's wires does not make the first pass cheaper: the router's first pass visits the whole die whatever it routes (26.9 minutes here, 24.1 in the base's full route), and the rerouted nets meet blocked tracks. For the next attempt, the global route must see the kept wires as used capacity (copy the wires before a last global route of the changed nets, or reserve their tracks), and legalization should move fewer cells (47,789 um of displacement changed 11,156 nets, far more than the 3,053 lifted cells).
