# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs are recorded in [runs/](runs/).

## Status

The base revision `rpc` is signed off: run R11, `make signoff LEVELS=rpc` of commit f8d5cdf in a clean checkout with an empty build folder, built every stage from synthesis on fourteen threads and gave **SIGNOFF PASS** (`SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`), recorded its figures in `runs/signoff.csv`, and the project's own checks passed on the same database. It took **3 hours 23 minutes from synthesis to the verdict** (stream after 2 hours 47 minutes, the router 1 hour 57 minutes, sign-off 36 minutes), within the 4.5 hours asked for. Its databases equal R10's (the same router counts after every pass, the same ECO swaps and the same sign-off figures); R10 took 4 hours 50 minutes because other runs shared the machine. The strip revision `rpc_strip` passes sign-off on its own run, not yet in the release run: run S15, the strip script of commit 20ab60a with the ECO script of commit c5c722e, on R11's final database, gave **SIGNOFF PASS** (`SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, from `signoff run signoff/rpc_strip.toml --record`, whose figures are in `runs/signoff.csv`), and the project's own checks passed on its final database. Its script spreads the cells of a band above the old south edge over that band less the strip; S14, which lifted the strip's cells onto the new lowest row, packed the rows there to 96 to 101% of their sites and its route was stopped in pass 6 with 1,657 violations, 93% of them at that edge ([runs/15-strip-s14.rst](runs/15-strip-s14.rst)). **Release 1.0 is not made**: one `make signoff` that builds and signs off both revisions on one commit has not been run. Figures below are from R11 unless a row names another run (S15 for the strip revision) ([runs/13-run-r11.rst](runs/13-run-r11.rst)); earlier runs are in [runs/](runs/runs.rst). The bench, coverage and mutant figures are from R11's sign-off (testbench of commit e933e17, RTL of commit 072ecb2). Figures marked "estimated" rest on wires estimated from placement or global route.

![routed layout of run R11 after its ECO: record macros in the north-west, staging macros in the east column](runs/route_r11.png)
![routed layout of the strip revision, run S15 after its ECO: the same macros, the die 5.670 um shorter at its south edge](runs/route_s15.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | R11 `signoff`: +5.7 ps at SS after the ECO's 113 swaps, +148.9 ps at TT, +214.1 ps at FF, met in shift; before the ECO -40.8 ps (sign-off's parasitics of the routed database) | met in R11 |
| Hold at SS and FF | slack at least 0 | R11 `signoff`: +2.0 ps at FF, +4.1 ps at SS, func and shift alike; before the ECO -5.4 ps at FF | met in R11 |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints (`signoff` sdc) | met |
| Outline | about 3:2, long side south, 51% of the free area | core 207.576 x 138.510 um; 51.05% of the free area (R11 routed, 8,413 um2 in 16,480 um2) | met in R11 |
| Southern strip | 7% of the free area over the core width | 7.56 um in the base; the strip revision gives up 21 rows, 5.670 um, 7.14% | met |
| East and west pins | none in the southern 15% of the edge, in both outlines | lowest at 26.9 um in the base's frame; the strip revision's limit is 26.24 um | met (strip check on S15's final database) |
| Signal layers | M2 to M7 | R11: routed on M2 to M7 (621,001 um of wire), no open, short or spacing marker (`signoff` routing), LVS clean | met in R11 |
| DRC | no class of marker beyond a stock ASAP7 block's | R11 `signoff` drc: none beyond a stock block's classes on the 66 of 330 windows that the deck ran on (25,956 markers in 15 classes that stock blocks have too) | met in R11, on the sampled windows |
| Static IR drop | at most 3% per rail | R11 `signoff` ir: 1.29% on VSS (9.06 mV, at a bank 4 macro) and 1.20% on VDD (8.43 mV), at the M8 feed points (120 VSS and 133 VDD points) | met in R11 (estimate: macro power from the specification's figures) |
| SLVT share | at most 28% of cells | 8.52% (R11 routed, 5,031 of 59,015 cells) | met in R11 |
| Idle standard-cell power | at most 15% of full load | 12.03% (3.212 of 26.705 mW, R11 routed, typical corner, sign-off's TT parasitics) | met in R11 |
| Cells | about 50,000 | 52,356 synthesized; 59,015 in R11 as the target check counts them | planned size corrected in the plan |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | met, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | met; the survivor cannot be seen at the ports (below) |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets | met (RTL) |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains, 8,858 flops, on R11's final netlist | met in R11 |
| Sign-off checks, base | SIGNOFF PASS | SIGNOFF PASS (R11, `make signoff LEVELS=rpc` of commit f8d5cdf from a clean checkout, recorded in `runs/signoff.csv`): 28 checks passed, none open | met in R11 |
| Sign-off checks, strip revision | SIGNOFF PASS | SIGNOFF PASS (S15, the strip script of commit 20ab60a and the ECO of commit c5c722e on R11's final database, recorded in `runs/signoff.csv`): 29 checks passed, none open; setup +6.8 ps at SS, +144.7 ps at TT, +207.4 ps at FF after the ECO's 139 swaps (before it -101.2 ps), hold +2.2 ps at FF, +16.2 ps at SS; frozen ports, logic and pin order against the base: 0 changes; IR 1.31% VSS, 1.20% VDD; 647,614 um of wire, no router violation, LVS clean, DRC none beyond a stock block's classes on 62 of 308 windows; clock slew 50.6 ps, port skew 50.3 ps against 53.3 ps; die 211.896 x 137.160 um | met in S15, not in a release run |
| Strip revision, own checks | strip check, 55% of the reduced free area, SLVT, idle power, scan shift | S15: outline, 18 of 18 macros, 548 north, east and west pins kept and 623 south pins moved 5.670 um in order and pitch, no east or west pin below 26.244 um; utilization 55.17% of 15,306 um2; SLVT 8.83%; idle power 11.90% of full load; scan shift 18 of 18 chains | met in S15 |

**RTL freeze.** The RTL is frozen as of commit 072ecb2; the clock-tree and routing runs called for no RTL change (their misses lie in the clock tree and the route). The outline is frozen with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2, the locked limit's goal is at most 30,266 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the strip revision removes 5.670 um (21 rows). The plan derives these figures from 51% of the free area at the routed size.

**What is closed.** The base revision, in one `make signoff LEVELS=rpc` of a clean checkout (R11, commit f8d5cdf): the route converges (no violation after pass 7, in 1 hour 57 minutes), routing, LVS and DRC find nothing beyond a stock block's markers, every switching port is buffered, setup and hold are met at every corner in both modes, no pin is over the slew or load limits, every register's clock pin is under 60 ps of slew at TT (51.3 ps at worst) and every port register lies inside its port window (38.3 ps against 53.3 ps), `runs/signoff.csv` holds R11's figures, and `signoff/pending` holds no row for `rpc`. The base took 3 hours 23 minutes from synthesis to its verdict. The fixes that closed R8's last misses are in the global-route stage: smaller layer reductions (commit 67dbb1b), every register hung on a leaf net of its clock tree (commit e37ee54; R8's `u_request/lock_snoop_way[15]` sat on an upper net), a 12 ps hold margin against the 10.7 ps that hold drifted from global route to the routed parasitics in R8, and a second design repair after the timing repairs (commit 463fb11). The ECO stage makes only threshold-voltage swaps on the routed database and runs no router (R11: setup -40.8 to +5.7 ps, hold -5.4 to +2.0 ps, 113 swaps). Utilization (51.05%), SLVT share (8.52%), idle power (12.03%), scan shift through the restitched chains and the four-state check pass on R11. The base's views were written from R11's final database (all corners, both modes, abstract, netlist, parasitics and pin order), one corner a session. The strip revision on its own run (S15, on R11's final database): its route converges (no violation after pass 13, in 2 hours 18 minutes), sign-off passes with `[frozen]` ports, logic and pin order unchanged against the base, and the strip check, utilization (55.17% of the reduced free area), SLVT share (8.83%), idle power (11.90%) and scan shift (18 of 18 chains) pass on its final database, and its views were written from it (all corners, both modes, abstract, netlist, parasitics and pin order).

**What is open**, in order: a `make signoff` from a clean checkout that builds and signs off both revisions on one commit, which is release 1.0 with both revisions' figures in this table and in `runs/signoff.csv`; and its time. From R11 and S15 with the machine to one run at a time, the strip revision's verdict would come about 6 hours 10 minutes after the start (the base's stream at 2 hours 47 minutes, then the strip script and global route about 20 minutes, its route 2 hours 18 minutes, ECO, fill and stream 8 minutes, sign-off 34 minutes), beside the base's sign-off, checks and views, which share the machine with the strip's route; that is at the edge of the about six hours asked for. Known weaknesses:

- The base's margins are thin: setup +5.7 ps at SS and hold +2.0 ps at FF after the ECO, on sign-off's parasitics (R11). The ECO's repair aims at 5 ps of setup and 2 ps of hold margin, and a slower threshold voltage gives a hold path only a few picoseconds.
- The router's first pass still leaves about 26,000 violations (R11: 26,399, 6,903 of them end-of-line keep-outs on M2), and its first two passes take 63 minutes with the machine to itself; the router is most of the flow's time (R11: 1 hour 57 minutes on fourteen threads, 22.9 CPU hours, 28.1 GB at its peak). Its run time depends on the machine's load: R10 routed the same database to the same counts in 3 hours 0 minutes beside other runs.
- The ECO stage can only swap threshold voltages. An ECO that added cells took 47 minutes a router pass over the whole die on R6 and then stopped with DRT-1231 on a pin it had not touched, and the repair's own global-route updates destroy the routed wires of the nets they touch, so the swaps are found in one session and applied to the routed database in another. A swap to a slower threshold voltage gives a hold path a few picoseconds at FF, so larger hold misses and every slew miss must be met before detailed routing.
- Global route is not a repeatable estimate of this layout: a fresh global route of R8's database read -42.4 ps of hold where the flow's own stage, incremental after its repairs, read +5.0 ps on the same cells, and in R9 setup moved from +10.5 ps at the end of the stage's setup repair to -73.1 ps after its hold rounds and their reroutes (R8: +4.0 to -99.9 ps). The routed ECO has so far taken up what moved (R9: -43.7 ps on sign-off's parasitics).
- Three registers hung on upper nets of their clock trees after the clock-tree stage; the global-route stage now moves them to the nearest leaf net, and which step of the clock-tree stage leaves them there has not been traced.
- R11 signed off the base with `LEVELS=rpc`, which leaves the strip revision out, and S15 signed off the strip revision on R11's database in runs of its own; the release run with both revisions on one commit has not been made. S15's strip script and global route ran on two threads beside another run, while `make signoff` runs them on fourteen; the flow's runs repeat exactly at one thread count, and that these two give the same database has not been shown.
- The strip revision's margins are thin too: setup +6.8 ps at SS and hold +2.2 ps at FF after the ECO, and its port registers' clocks lie up to 50.3 ps from the mean against a window of 53.3 ps (S15). Its setup moved from +10.6 ps at global route to -101.2 ps on the routed database's parasitics (paths into `u_move/wb_data`), which the ECO's 126 setup swaps took up; the base moved from -28.2 to -40.8 ps.
- The global router keeps only the clock nets that drive no register to the clock layer range, so leaf nets are routed as signal nets, mostly on M2 and M3. R7 answers this with short leaves; the clock tree is still estimated on M5.
- The strip revision's placement is a script on the base's: it removes the hold buffers and taps in the strip, spreads the cells of a band up to 40 um above the old edge (or to the lowest macro's halo) over that band less the strip, and legalizes. Under the staging macros no row is left below their halo, so the cells there are legalized sideways; no global placement runs, and the band under the record macros holds about 70% of its sites in cells against about 60% in the base (S15). Runs S5 to S14 record the earlier ways: lifting the strip's cells onto the new lowest row (S14: the ten rows there at 96 to 101% and a route stopped with 1,657 violations after pass 5) and keeping the base's wires on unchanged nets (S12, S13: no shorter route).
- Balancing the clock again on global-route wires to the latest leaf (run R6g) made the tree deeper and the clock-gate enable paths worse, so it was not adopted.
- One mutant survives in the main draw: the sequencer's ENTER edge detect made level-sensitive. The register block raises `cfg_enter` for two clk_core cycles only while the sequencer is in RUN, the sequencer leaves RUN on the first of them, and RUN is the only state that reads the edge, so no port can tell the two apart. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
- The four-state check runs on the RTL only. It finds registers that stay unknown after reset, not a missing reset on a register that already holds a known value.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells (corrected to about 65,000 once routed), so the size check's bar (1.5 times that figure) is looser than the plan.
- Flat timing across levels is not needed while the design is one flat level, and no script for it exists.
- DRC ran on 66 of the die's 330 windows, the sample that sign-off's deck draws.

The misses of `signoff` and of the project's own checks stand in `signoff/pending`, which holds no row for `rpc` or `rpc_strip`.

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs, in this order:

| step | what it runs |
|---|---|
| lock | `signoff lock` |
| function | `signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants` (the twelve bench runs take about 12 s after a 90 s build) |
| place | `make place`: synthesis, scan swap, floorplan, power grid, placement, scan stitching, timing repair |
| early | `signoff run signoff/rpc.toml --early build/flow/place.odb` |
| floorplan | `make check-floorplan`: utilization of the free area (scaled to the routed design), keep-outs, pin sides and zones, macro orientation, scan chains, routing layers |

`make signoff` (`scripts/signoff.sh`) is the full sign-off and runs outside CI, with fourteen threads in every multi-threaded flow step and eight in `signoff`. It builds every stage into `build/flow/` (`make gds`: synthesis, floorplan, placement, clock tree, global route, detailed route, ECO, fill, stream), writes the power feed points into `signoff/power_sources.toml`, runs `signoff run signoff/rpc.toml --record` in both modes at every corner, then the project's own checks on the final database, and last the views:

| target | script | checks |
|---|---|---|
| `make check-targets` | `scripts/check_targets.tcl` | utilization of the free area (51% within 2 points) and SLVT share (at most 28% of cells) |
| `make clock-skew` | `scripts/clock_skew.tcl` | insertion delay and skew of each gated subtree at SS and FF (figures only, the specification sets no limit) |
| `make idle-power` | `scripts/idle_power.sh` | standard-cell power in the bench's idle window against the workload's, at most 15% |
| `make scan-shift` | `scripts/scan_shift.sh` | shift simulation of every chain on the final netlist, with lengths and inversions traced from the database |
| `make four-state` | `tests/four_state/run.sh` | Icarus run of the RTL from unknown registers, with no control output unknown after each reset alone |

After the base, `make signoff` builds the strip revision, unless `LEVELS=rpc` is given, which builds and signs off the base alone. `make strip` builds it into `build/strip/`: `flow/strip.tcl` on the base's final database (the strip's rows, taps and hold buffers go, the south pins move up with the edge, the standard cells of a band up to 40 um above the old edge, or up to the lowest macro's halo, are placed again over that band less the strip, column by column in their vertical order at the band's mean density, then legalization and repair on the placement estimate), then global route, a detailed route of every net, ECO, fill and stream. With `STRIP_KEEP_WIRES=1`, `flow/strip_wires.tcl` copies the base's routed wires onto every net that the strip left unchanged after the global-route stage and routes the other nets globally again among them; it is off, since it did not shorten the route (runs S12 and S13). The grid is built again on the reduced core with its horizontal straps at the base's places in the chip's frame. Then come the strip revision's feed points, views and sign-off (`signoff/rpc_strip.toml`), and these checks on it:

| target | script | checks |
|---|---|---|
| `make check-strip` | `scripts/check_strip.tcl` | strip height against 7% of the base's free area, macros at the base's positions and orientations, north, east and west pins unchanged, south pins moved up with the edge in the same order and pitch, no east or west pin in the southern 15% of the reduced edge |
| `make strip-targets` | `scripts/check_targets.tcl` with `scripts/strip_targets.tcl` | utilization of the reduced free area (55% within 2 points) and SLVT share |

The routed database's last timing misses are repaired by `make eco`: sign-off extracts the routed database (`signoff run --only parasitics -D stage=route`), `flow/eco.tcl` repairs setup on those parasitics by swaps to a faster threshold voltage, then hold by swaps to a slower one on the data paths that miss it (each kept only while the swapped cell's output keeps 20 ps of setup slack), and lists the swaps, and `flow/eco_apply.tcl` puts them on the routed database, so that every routed wire stands and no router runs. On R6's routed database it swapped 79 cells and took setup at SS from -79.8 ps to met (run R6e), and the hold swaps, added later, took hold at FF from -10.8 to +2.0 ps with 114 more (a scratch run of the stage on the same database, recorded in [runs/10-full-run.rst](runs/10-full-run.rst)). On R9's routed database it swapped 96 cells (63 for setup, 33 for hold) and took setup from -43.7 to +3.8 ps and hold from -4.7 to +2.0 ps, the database that sign-off passed ([runs/11-run-r9.rst](runs/11-run-r9.rst)). `make views` writes the hand-off views of the base into `build/flow/views/` (see the integration notes).

Each check was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The strip check failed on `tests/cases/check_strip/macro_pin_moved.tcl`, which moves one record macro by one site and `wb_credit` by one track (`macros FAIL 17 of 18 macros at the base's position and orientation`, `pins FAIL ... 1 differ: wb_credit`, exit 1). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `eco`, `finish` and `gds`. Every stage keeps its database under `build/flow/` (another folder with `BUILD=`, and `-D flow=` for `signoff`) and runs again only when the content of its inputs changes. `ROUTE_PASSES=N` stops the detailed router after pass N for a first look at a layout (run R5 used 1), and `make picture` writes the routed layout picture into `runs/`. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), ImageMagick's `convert` for `make picture`, and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
