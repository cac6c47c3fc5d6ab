Run R18: the strip levels' setup in a clean build
=================================================

``make signoff`` of commit 6b57675 from a clean checkout, run on two machines outside this project's runs, built all four levels and failed setup at SS on the two strip levels, on one endpoint each::

    rpc_strip:slack:setup/func/SS: -0.001032 ns (at least 0), u_update/init_active$_SDFF_PN1_/QN to u_lookup/u_gate.u_cell_clone1_macro13/ENA; 1 of 19589 endpoints miss
    rpc_strip_eco1:slack:setup/func/SS: -0.001073 ns (at least 0), u_update/init_active$_SDFF_PN1_/QN to u_lookup/u_gate.u_cell_clone1_macro13/ENA; 1 of 19597 endpoints miss

Run R18 is the same ``make signoff`` of commit 6b57675 in a clean checkout on this machine (15 cores, 47 GB), started at 02:27 with the project's thread counts (``THREADS=14``, ``SIGNOFF_JOBS=8``), to rebuild that strip database. Once the base's stream was written, the run was stopped and the strip revision was built alone in the same folder, by the make target that ``make strip`` calls, told not to remake the base's final database, so that its router had the machine to itself. Lines of the run are in ``r18_excerpts.txt``.

Base
----

================================ ========== ========================================================================
Stage                            Ended      Figures
================================ ========== ========================================================================
synthesis                        02:29      52,116 cells, as R16
clock tree and repair            02:51      ``cts.odb`` md5 8d4cb364..., as R16
global route                     03:05      setup -31.19 ps, TNS -236.84 ps, hold +11.96 ps, as R16
detailed route                   04:48      26,067, 4,434, 3,705, 147, 9, 2, 2 and none after pass 7, as R16 (1 h 43 min)
ECO                              04:56      92 swaps, setup -28.46 to +1.30 ps, hold -6.26 to +2.80 ps, as R16
fill, buffer step and stream     05:24      the changes of R17b: the same data rounds, and the clock round's buffer on R17b's site
================================ ========== ========================================================================

The detailed route took 1 hour 43 minutes here, against 68 minutes in R16 on another machine of the same kind, with the same counts after every pass. The base's sign-off was not run. Its final database was extracted by sign-off (``signoff run signoff/rpc.toml --only parasitics``) in a scratch folder and read in a timing session: setup +1.57 ps at SS and hold +3.76 ps at FF, R17b's sign-off figures (+1.566 and +3.763 ps). The worst path is R16's, ``u_update/scan_read_grant[3]`` into the enable of ``u_lookup/u_gate.u_cell_clone2``. Its launching register is clocked 607.2 ps after the port, below the update unit's clock gate and a balancing chain of eight buffers, and the lookup gate 249.5 ps after it, and every cell between them is SLVT. In the base, the paths from ``u_update/init_active`` have at least 20.2 ps, and the path into ``u_lookup/u_gate.u_cell_clone1_macro13`` at least 16.1 ps.

Final timing round
------------------

Commit 772f6cd adds a round to the finish stage: sign-off extracts the final database, and where it misses setup or hold, ``flow/eco.tcl`` runs on it with ``ECO_DATABASE=final``, with the clock swaps of ``launch_clock_swaps`` after the edge swaps, and ``flow/eco_apply.tcl`` puts its list on the final database. It was run on a copy of R18's base final database:

======================================= ===================================================================
Round                                   Result
======================================= ===================================================================
as committed                            ``eco: the final database meets setup and hold, nothing changed``; the database stands byte for byte
trigger raised to 5 ps (scratch copy)   data-path swaps 0, edge swaps 0, one clock swap, setup +1.57 to +5.17 ps, hold +3.76 ps unchanged
======================================= ===================================================================

::

    eco: setup round 1, worst setup slack 1.57 ps, 0 cells held at their outline
    edge swaps: round 1, 1 endpoints within 5 ps, 0 swaps, worst setup slack 1.57 ps
    edge swaps: clkbuf_4_7__f_u_update\/gclk_regs takes BUFx12_ASAP7_75t_SL for setup
    launch clock swaps: round 1, 1 endpoints within 5 ps, 1 swaps, worst setup slack 5.17 ps
    eco: 1 cells swapped to another threshold voltage

The swapped buffer is the leaf buffer of ``u_update/scan_read_grant[3]`` and 8 other registers of the update unit. The trigger of 5 ps was set in a copy of ``flow/eco.tcl`` in the scratch folder only.

Sign-off's timing and clock checks on that scratch database (``signoff run signoff/rpc.toml -j 3 --only parasitics,slack,clocks``) agreed with the round's report::

    PASS  slack        42 of 42 items passed, 411 s
    PASS  clocks       22 of 22 items passed, 2646 s
    figures: period_ns=1.0667 setup_slack_ns=0.005174 hold_slack_ns=0.003763

The clock slew stayed at 42.0 ps at TT, and the clk_core port registers at 43.8 ps of the 53.3 ps window at SS, R17b's figures.

Strip revision
--------------

The strip revision was built by ``make -o build/flow/final.odb BUILD=build/strip STRIP_BASE=build/flow SIGNOFF_CONFIG=signoff/rpc_strip.toml build/strip/final.odb`` at commit 6b57675 in the same folder, with the same thread counts, and nothing else heavy beside it.

================================ ========== ========================================================================
Stage                            Ended      Figures
================================ ========== ========================================================================
strip script                     05:28      setup +3.15 ps, hold +9.16 ps, as R16s
global route (two threads)       05:45      setup +2.28 ps, hold +10.76 ps, 246 and 42 hold buffers (R17s2: -13.35 ps)
detailed route                   07:39      28,788, 5,632, 5,061, 879, ..., 5, 5 and none after pass 12 (1 h 54 min), 645,088 um
ECO                              07:48      76 swaps, setup -38.35 to -1.03 ps, TNS -1.03 ps, hold +4.03 ps
================================ ========== ========================================================================

The ECO ended at the clean build's figure, on its one endpoint, with its swaps spent: each of its four setup rounds ended at -1.03 ps, the three cells that the repair had resized to another outline were held at theirs (``place8700``, ``u_update/_4478_``, ``u_update/place9185``), and the edge swaps found no swap that kept the worst slack::

    eco: setup round 4, worst setup slack -1.03 ps, 0 cells held at their outline
    edge swaps: round 1, 3 endpoints within 5 ps, 0 swaps, worst setup slack -1.03 ps

So the miss is the ECO's and not the buffer step's, whose first round then split a lookup net (``u_lookup/_0356_``) and read -1.03 ps again on its estimate.

The final timing round of commit b885ff0 was run on a copy of this ECO database, as the final database, with the ECO's parasitics (the wires are the same). The data-path and edge swaps again found nothing, and two clock buffers above ``u_update/init_active``'s register took SLVT::

    edge swaps: clkbuf_4_10__f_u_update\/gclk_regs takes BUFx12_ASAP7_75t_SL for setup
    edge swaps: clkbuf_3_5_0_u_update\/gclk_regs takes BUFx12_ASAP7_75t_SL for setup
    launch clock swaps: round 1, 3 endpoints within 5 ps, 2 swaps, worst setup slack 7.11 ps

Setup went from -1.03 to +7.11 ps, and hold stayed at +4.03 ps.

The buffer step of commit 6b57675 then wrote the strip's final database at 07:55, which a clean build at that commit signs off with the miss. Sign-off extracted that final database in a scratch folder (``--only parasitics``), and the round of commit b885ff0, run on it as the finish stage runs it, gave the same two swaps and put them on the database::

    launch clock swaps: round 1, 3 endpoints within 5 ps, 2 swaps, worst setup slack 7.10 ps
    eco: 2 cells swapped to another threshold voltage

Setup went from -1.03 to +7.10 ps on the final database, with hold unchanged at +4.03 ps.

Sign-off's timing check on the repaired database (``signoff run signoff/rpc_strip.toml -j 8 --only parasitics,slack``, with the pending rows of the two strip items still in place)::

    FAIL  slack        42 of 43 items passed, 163 s
            fail pending/setup/func/SS: nothing fails under the pending row rpc_strip:slack:setup/func/SS: remove the row
    figures: period_ns=1.0667 setup_slack_ns=0.007104 hold_slack_ns=0.004032

Every setup and hold item passed, so the two rows were removed. ``rpc_strip_eco1``'s row went with them, since its miss was the same path inherited from the strip's final database, but that level was not rebuilt on the repaired database.

Not run or unchecked
--------------------

- The round ran on the strip's final database by hand, in a scratch folder, and not inside a ``make signoff``. Sign-off's full run of the repaired strip database was not made, only its timing check.
- ``rpc_strip_eco1`` was not built in R18, so its setup on the repaired database is not shown, and the base's sign-off, checks, views and ``rpc_eco1`` were not run.
