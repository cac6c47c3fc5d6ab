# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

![placed layout of run P5: record macros in the north-west, staging macros in the east column, pins on all four edges](runs/place.png)

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the runs are recorded in [runs/](runs/).

## Status

The RTL, the testbench, and the flow through synthesis, floorplan, placement, clock tree and global route are complete, and the RTL and the outline are frozen (below). Detailed routing has not yet finished on any run, so there is no routed database, no GDS and no `signoff` verdict: the block is **not signed off**. The figures below name their runs in [runs/](runs/runs.rst). The bench, coverage and mutant figures come from `signoff run --only design,bench,coverage,mutants` on the RTL of commit 072ecb2 (unchanged since) with the bench of commit b0e9200. The layout figures come from run R4, made by the flow of commit fff9e71, on wires estimated from placement or global route, not on extracted parasitics.

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | +13.6 ps after the clock tree, -74.6 ps (TNS -2,771 ps) after global route (R4) | open: not routed, misses at global route |
| Hold at SS and FF | slack at least 0 | +7.2 ps after the clock tree with 14,184 hold buffers, -67.1 ps after global route (R4) | open |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints, checked by `signoff --early` | met |
| Outline | about 3:2, long side south, 51% of the free area | core 207.576 x 138.510 um; 45.4% placed, 55.16% after the clock tree (R4) | frozen; utilization missed (hold buffers) |
| Southern strip | 7% of the free area over the core width | 7.56 um (5.56 um plus the 2 um halo), no macro in it | met |
| East and west pins | none in the southern 15% of the edge, in both outlines (26.15 um, 18.3% of the base edge) | lowest at 18.8% | met |
| Signal layers | M2 to M7 | set in the flow; global route on M2 to M7 without overflow (R4) | not routed yet |
| Static IR drop | at most 3% per rail | not measured; feed points derived in the plan | open |
| SLVT share | at most 28% of cells | 7.24% (R4, after the clock tree) | met before routing |
| Idle standard-cell power | at most 15% of full load | 12.69% (3.431 of 27.031 mW, R4 after the clock tree, typical corner) | met before routing |
| Cells | about 50,000 | 52,356 synthesized, 68,253 after the clock tree, of which 14,184 hold buffers (R4) | planned size corrected in the plan |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | met, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | met |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets | met (RTL) |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains (8,858 flops) on R4's clock-tree netlist; chain 17 ends on a clk_aon flop loaded from clk_core | open: stitch rule |
| Gate simulation, equivalence, crossings, DRC, LVS, antennas | sign-off | not run: no routed database | open |

**RTL freeze.** The RTL is frozen as of commit 072ecb2; the clock-tree and routing runs called for no RTL change (their misses lie in the clock tree, see below). The outline is frozen with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the reduced-outline revision removes 5.56 um. The plan derives these figures from 51% of the free area at the routed size.

Open work, in order: balance the gated clock subtrees, whose means spread over 237 ps at SS (R4), and stitch the scan chains in clock-tree order, which should remove most of the hold buffers and the utilization miss; finish detailed routing; then GDS, `make signoff` in both modes, the IR-drop measurement and the scan shift simulation on the final netlist, and an ECO stage for the last violations. The reduced-outline revision has not been started. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and in the run records; the main ones are these:

- The gated subtrees are balanced only roughly by the tree builder once the unit gates are cloned (subtree means from 494.7 to 731.5 ps at SS in R4), so 14,184 hold buffers (27% of the placed cells) sit mostly on scan inputs and record macro inputs, and some of them lie on setup-critical paths. The latest subtree was slowed by five macro clock buffers hung on its gate's own output.
- The first detailed-routing pass of R3p left 23,827 violations, in a database that the router did not finish.
- Two mutants survive in the main draw: the sequencer's ENTER edge detect (no port shows it, since `cfg_enter` is one clk_cfg cycle and is refused outside RUN), and one of the eight claim positions of the scan engine's compare against a passed-over set, which the hammer run reaches for five of the eight positions. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
- The four-state check runs on the RTL only. It finds registers that stay unknown after reset, not a missing reset on a register that already holds a known value.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells (corrected to about 68,000 once routed), so the size check's bar (1.5 times that figure) is looser than the plan.
- Flat timing across levels is not needed while the design is one flat level, and no script for it exists.

The misses of the project's own checks stand in `signoff/pending`.

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs, in this order:

| step | what it runs |
|---|---|
| lock | `signoff lock` |
| function | `signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants` (the twelve bench runs take about 12 s after a 90 s build) |
| place | `make place`: synthesis, scan swap, floorplan, power grid, placement, scan stitching, timing repair |
| early | `signoff run signoff/rpc.toml --early build/flow/place.odb` |
| floorplan | `make check-floorplan`: utilization of the free area (scaled to the routed design), keep-outs, pin sides and zones, macro orientation, scan chains, routing layers |

`make signoff` (`scripts/signoff.sh`) is the full sign-off and runs outside CI. It builds every stage into `build/flow/` (`make gds`: synthesis, floorplan, placement, clock tree, global route, detailed route, fill, stream), writes the power feed points into `signoff/power_sources.toml`, runs `signoff run signoff/rpc.toml` in both modes at every corner, and then the project's own checks on the final database:

| target | script | checks |
|---|---|---|
| `make check-targets` | `scripts/check_targets.tcl` | utilization of the free area (51% within 2 points) and SLVT share (at most 28% of cells) |
| `make clock-skew` | `scripts/clock_skew.tcl` | insertion delay and skew of each gated subtree at SS and FF (figures only, the specification sets no limit) |
| `make idle-power` | `scripts/idle_power.sh` | standard-cell power in the bench's idle window against the workload's, at most 15% |
| `make scan-shift` | `scripts/scan_shift.sh` | shift simulation of every chain on the final netlist, with lengths and inversions traced from the database |
| `make four-state` | `tests/four_state/run.sh` | Icarus run of the RTL from unknown registers, with no control output unknown after each reset alone |

Each of these was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `finish` and `gds`. Every stage keeps its database under `build/flow/` and runs again only when the content of its inputs changes. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
