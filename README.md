# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

![placed layout](runs/place.png)

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the runs are recorded in [runs/](runs/).

## Status

The RTL, the testbench and the flow through placement are complete. The block has not been through the clock tree, routing or the full sign-off yet, so it is **not signed off**, and no figure below comes from a routed design. The figures come from commit 608d8b1: the bench and mutant figures from `signoff run --only lock,design,bench,mutants` on that commit, and the placement figures from run P5 in [runs/](runs/runs.rst), made from the same RTL.

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | +13.4 ps, TNS 0, at placement with ideal clocks | placement only |
| Request compare into the grant flops | slack at least 0 | +108.5 ps at placement | placement only |
| Hold at SS and FF | slack at least 0 | not measured | open: no clock tree |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints, checked by `signoff --early` | met |
| Outline | about 3:2, long side south, 51% of the free area | core 200.016 x 133.380 um, 50.5% of 14,407 um2 | met, not frozen |
| Southern strip | 7% of the free area over the core width | 7.04 um, no macro in it | met |
| East and west pins | none in the southern 15% of the edge, in both outlines (24.94 um, 18.1% of the base edge) | lowest at 18.9% | met |
| Signal layers | M2 to M7 | set in the flow | not routed yet |
| Static IR drop | at most 3% per rail | not measured | open |
| SLVT share | at most 28% of cells | 9.3% | met at placement |
| Idle standard-cell power | at most 15% of full load | not measured | open |
| Cells | about 50,000 | 49,634 synthesized, 48,937 placed (`N_MOVES` = 56) | before clock tree and hold repair |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | met |
| Coverage, gate simulation, equivalence, crossings, DRC, LVS | sign-off | not run | open |

Open work: the clock tree, hold repair, routing, GDS, the full `signoff run` in both modes, coverage, the idle-power and IR-drop measurements, and RTL freeze. The reduced-outline revision has not been started. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and in the run records; the main ones are these:

- `dw_ready` arrives at 50% of the period and steers the move write-out's hold and commit logic, which is the worst placed path (+13.4 ps).
- Two mutants survive in the main draw: the sequencer's ENTER edge detect (no port shows it, since ENTER is refused outside RUN), and the scan engine's compare of a fill claim against a deferred set, which the bench cannot reach because its tag pipeline holds `tp_drain_ack` until every fill claim has ended.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells, so the size check's bar (1.5 times that figure) is looser than the plan.

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs, in this order:

| step | what it runs |
|---|---|
| lock | `signoff lock` |
| function | `signoff run signoff/rpc.toml --only lock,design,bench,mutants` (the twelve bench runs take about 10 s after a 90 s build) |
| place | `make place`: synthesis, scan swap, floorplan, power grid, placement, scan stitching, timing repair |
| early | `signoff run signoff/rpc.toml --early build/flow/place.odb` |
| floorplan | `make check-floorplan`: utilization of the free area, keep-outs, pin sides and zones, macro orientation, scan chains, routing layers |

Other targets: `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`), and `make synth`, `make floorplan` and `make place` run the flow's stages. Every stage keeps its database under `build/flow/` and reruns only when the content of its inputs changes.

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`, read in place), and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
