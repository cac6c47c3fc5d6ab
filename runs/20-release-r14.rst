Run R14: release 1.1, make signoff of commit 5f913ff, stopped
============================================================

Run R14 is ``make signoff`` of commit 5f913ff in a clean checkout with an empty build folder, started at 16:46 on this project's machine (15 cores, 47 GB), with the project's thread counts and ``--record`` on every sign-off. It was meant to build and sign off the four levels of release 1.1 in one run. It signed off ``rpc`` and was stopped unfinished at about 22:30, with the strip revision's detailed router in its third pass and ``rpc_eco1``'s scratch route running, when the working day ended. Release 1.1 therefore still has no single run of one commit.

Other work shared the machine for the first 3 hours: run F1's stages through global route, the bench and the Murphi models, and two CI runs. F1's clock-tree stages ran beside R14's clock-tree repair, and R14's repair wrote R12b's variant of the database (md5 d434301b5e8d16bb314d89afd04917b1, ``cts_repeat_excerpts.txt``), not R12's and R13's. Every later base figure equals R12b's and R9's (router counts, the ECO's 96 swaps), so the base is the second signed-off variant of release 1.0's layout. The load also stretched the base's stages from R13's 1 h 29 min to 3 h 29 min.

================================ ========== ========================================================================
Stage                            Ended      Figures
================================ ========== ========================================================================
synthesis                        16:47      52,356 cells
clock tree and repair            17:18      ``cts.odb`` R12b's variant (md5 d434301b...)
global route                     17:34      setup -73.13 ps, TNS -261.56 ps, hold +12.00 ps
detailed route                   20:03      26,604, 4,655, 4,067, 124, 7 and none after pass 5 (2 h 27 min), 620,893 um,
                                            peak 27.7 GB
ECO, fill and stream             20:15      63 setup swaps (-43.73 to +3.77 ps), 33 hold swaps
sign-off                         21:04      **SIGNOFF PASS rpc**, 28 checks, 2,938 s; setup +3.767 ps, hold +2.044 ps
own checks and views             21:45      utilization 51.05%, SLVT 8.49%, idle power 12.03%, scan shift 18 of 18
                                            chains (8,858 flops), four-state, clock skew, views: all passed
================================ ========== ========================================================================

The step that writes the power feed points (``make power-sources``) failed after 1 s: the strip chain, started at the same time, checked the same content stamp, and the two ``make`` processes shared the temporary file ``build/flow/synth.hash.new``, which one removed under the other (``rm: cannot remove 'build/flow/synth.hash.new'``). The sign-off read the committed ``signoff/power_sources.toml``, and the same script, run afterwards on R14's floorplan database into another file, wrote that file byte for byte, so the sign-off's inputs were right. With the old rule, two ``make synth`` at once on one folder failed 10 times in 20. Commit 12216ae gives each ``make`` its own temporary stamp (0 failures in 20).

The strip revision's global route ended at 20:40, and its router left 29,799 violations after pass 0 (R12 and R13: 29,276, from R12's base) and 5,674 at 10% of pass 2. ``rpc_eco1``'s layout change started beside it (33 cells and 33 nets added, 37 nets changed, as in R13). Its scratch route took up to 19 GB beside the strip router's 27 GB, and the machine had under 1 GB of its 47 GB free at 22:09 and again at 22:20 (sampled every 30 s). Nothing was killed. Commit 6551d78 makes ``rpc_eco1``'s change wait for the strip ECO level's change, which has not yet been seen in a release run.

Not run: ``rpc_eco1``'s sign-off, the strip revision's route to the end, its ECO, sign-off and checks, and ``rpc_strip_eco1``. ``runs/signoff.csv`` keeps R13's figures.
