Runs S14 and S15: the strip revision routed in full, and its cells spread over a band
=====================================================================================

Runs S12 and S13 showed that keeping the base's wires does not shorten the strip revision's route. Commit b6f91ca puts that copy behind ``STRIP_KEEP_WIRES=1``, off by default, so the strip revision is routed in full again, and runs the strip revision's sign-off before its views in ``scripts/signoff.sh``, recorded in ``runs/signoff.csv`` like the base's.

Run S14: the lifted cells packed the rows above the new edge
-------------------------------------------------------------

Commit b6f91ca, the strip steps of ``scripts/signoff.sh`` (``make strip`` and what follows it) on run R11's final database, on fourteen threads, from 23:42. The strip script's database was S12's (the same script and inputs: make found the stage's content unchanged), and the global-route stage ran again without the copy of the base's wires: it ended, as in S12, at -6.27 ps of setup and +7.80 ps of hold, estimated, with no overflow and 796,759 um of global-route wire.

The router's passes, with the machine to itself (a CI run of the project at nice 15 during the first 20 minutes)::

    pass   violations   minutes
    0          37,374      27.4
    1          11,890      43.0
    2          11,631      32.1
    3           3,484      23.4
    4           2,407      10.7
    5           1,657       6.8

The base's full route (R11) left 26,399, 4,739, 3,764, 115 and 6 after its first five passes. The strip revision's count fell slowly from pass 3 on, and the router's reports put the violations at the new south edge: of pass 1's 11,890 markers, 6,754 lie below y = 20 um in the chip's frame, that is within 12.2 um of the reduced core's edge at 7.83 um; of pass 5's 1,657, 1,545 (93%) do. Pass 5's markers by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0     76      0     45      0      6      0      2      0
    EOL                  0     65      0     57      0     50      0     14      0      4      0      0
    Metal Spacing        9     50      0     86      0     22      0     14      0      2      0      0
    Recheck              0      5      0      2      0      0      0      0      0      0      0      0
    Short                0    144     13    127      3     68      1     22      0      3      0      1
    eolKeepOut           0    267      0    182      0    235      0     66      0     15      0      0

The cause is in the strip script's placement. It moved the 3,053 cells of the strip onto the new lowest row and let legalization find them the nearest free sites, which are the rows just above the new edge. A scratch session summed the standard-cell area (without taps and fill) in bins of 20 um by 2.7 um (ten rows). At x = 40 to 160 um, in R11's final database the ten rows above the base's core edge held 41 to 81% of their area in cells and the next ten 45 to 88%; in S14's strip database the ten rows above the reduced edge held 96 to 101% and the next ten 71 to 78%. With one site of padding on each side of every cell, a bin at 100% has no free site at all, and the router cannot reach the pins of those rows without breaking end-of-line and spacing rules on M2 to M4.

S14 was stopped in pass 6 at 02:23, after 2 hours 23 minutes of routing, since the spread of cells that S15 tests removes its cause.

Run S15: the cells of a band above the edge spread over the band less the strip
-------------------------------------------------------------------------------

Commit 20ab60a changes the strip script's placement. Below a band top, which is 40 um above the base's core edge or the halo of the lowest macro over the column if that is lower, the standard cells of each 10 um column (taps excepted) keep their vertical order and are placed again at the height that their share of the column's cell area reaches in the band less the strip, so that the band holds its cells at the band's mean density. Under the staging macros no row is left below their halo, and the cells there move onto the new lowest row as before and legalization takes them sideways. The rest of the script (hold buffers removed in the strip, legalization, repair on the placement estimate, legalization around the clock tree) is unchanged.

The strip script and the global-route stage ran on two threads beside S14's router (``make ... groute``); the first attempt stopped at the script's last lines with ``invalid command name "ew"`` because the script's file was edited while it ran (a correction of a count), and make deleted its database, so it was run again from the start. The script's log::

    strip: 113 taps removed, 3053 cells lifted out of the strip, 17615 cells above it spread again

Legalization moved cells over 16,991 um in all (S14: 47,789 um), 0.3 um on average and 44.3 um at most, and the estimated wire grew 3% (S14: 8%). The same bins (x = 40 to 160 um) read 74 to 88% in the ten rows above the new edge and 56 to 68% in the next ten, and 64 to 81% in the rows above them up to the band's top under the record macros. The strip script's repair ended at **+16.4 ps of setup and +9.2 ps of hold** (S14: -7.0 and +8.8 ps) on the placement estimate, and the global-route stage at **+10.6 ps and +10.6 ps** with no overflow and 763,840 um of global-route wire (S14: -6.3 ps, +7.8 ps and 796,759 um), estimated.
