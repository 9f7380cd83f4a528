# SEAFARER-CGW

SEAFARER-CGW (`cgw`) is the inbound RapidIO globally-shared-memory coherence
gateway of a space-grade radar DSP. It sits behind the chip's 4x SRIO port,
serves home requests against a sparse 4-way directory of local memory (2,048
entries in four 512x32 SRAMs), serves owner and sharer interventions against the
local caches through a 64-bit ACE-Lite master, and moves granule data between the
link and core clocks in two dual-clock SRAM buffers. It is implemented flat in
sky130hd with OpenROAD-flow-scripts: 24 transaction-table entries, eight SRAM
macros, clk_core 83.3 MHz, clk_link 62.5 MHz, pclk 25 MHz, functional and
scan-shift modes, slow and fast corners.

![placed layout](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit b8b7e3a, and every
testbench run passes on it with 90% line and branch coverage. The layout has been
taken from the frozen outline through clock-tree synthesis, but global routing
does not converge, so there is no routed database, GDS or whole sign-off run yet.
The picture shows run rc2 after the clock trees (`runs/06_rc2.rst`). What is
open stands in `signoff/pending` and in the table below.

## Targets

The following table gives each target of the specification against the latest
measured figure and the run that made it. Layout figures rest on placement
estimates of wire RC, and those that involve the SRAM timing views are
estimates, since the views are typical only.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Testbench runs on the RTL | all pass | 11 of 11, 9.1 s of simulation | `signoff --only bench` (RTL b8b7e3a, bench 857fed8) | met |
| Core cycles per request | at most 2.0 | 2.005 | workload run (b8b7e3a) | open: see `signoff/pending` |
| Link cycles per granule, in / out | at most 4.0 | 4.000 / 4.000 | workload run (b8b7e3a) | met |
| Line and branch coverage | 90% | 98.2% of lines, 96.9% of branches | `signoff --only coverage` (RTL b8b7e3a, run at 12bd453) | met; in CI |
| Synthesized cells | at most 76,000 | 54,224 (TABLE_DEPTH 24) | rc2 (b8b7e3a) | met |
| Starting utilization | 48% | 48.2% (scan-inserted, globally placed) | rc2 (b8b7e3a) | met |
| Aspect ratio | at most 1.5 | 1.30 | outline 1,550 x 2,010 um | met |
| Setup, ss_100C_1v60 | slack at least 0 | -0.264 ns after the tree (2.2% of the period) | rc2 (b8b7e3a) | open |
| Hold, ff_n40C_1v95 | slack at least 0 | +0.050 ns at the flow's repair | rc2 (b8b7e3a) | not signed off |
| Insertion delay | at most 3.5 ns | clk_core 4.471, clk_link 3.700, pclk 1.895 (best tree so far: 3.809, 3.519, 1.767 in run 05) | rc2, own clock report | open |
| Skew within a domain | at most 0.6 ns | clk_core 1.003, clk_link 1.111, pclk 0.110 (run 05: 0.620, 0.639, 0.069) | rc2, own clock report | open |
| Hold buffers | under 8% of cell area | 0.23% (163 buffers, all paths within one domain) | rc2, own hold report | met at the tree; not routed |
| Port budgets, modes, exceptions | as locked | sdc, constrained, exceptions pass | CI early run | met before routing |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` on the RTL of b8b7e3a | met |
| Scan | 8 chains within 10%, lockups | 8 chains of 1,300 to 1,303 flops, a dlxtn_1 at each change of domain | CI placement (b8b7e3a) | met |
| Four-state reset simulation | no control output unknown after each reset | 22 control outputs known after each 320 ns reset (Icarus, RTL as Yosys elaborates it) | `scripts/reset_sim.py` (b8b7e3a) | met on the RTL; netlist not run |
| Scan shift through every chain | length and content | not run on a final netlist (run on a stitched stand-in only) | - | open |
| Routing on met1 to met4 | no overflow, no DRC | global routing does not converge (61.6% utilization, 71.7% of rows after the tree) | rc1, rc2 | open |
| Static IR drop | at most 3% | not run (no routed database) | - | open |
| DRC, LVS, antennas, GDS, views | clean | not reached | - | open |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed tools below and nothing else.

| Tool | Use |
|---|---|
| `signoff` (1.6d) | sign-off of the block: function, logic, timing, layout, decks; configured in `signoff/cgw.toml` with the locked limits `signoff/cgw.limits.toml` |
| OpenROAD-flow-scripts, OpenROAD, Yosys with `read_slang` | synthesis to GDS (`flow/`) |
| Verilator, Icarus Verilog | testbench, reset and scan simulations |
| rumur (Debian package) | protocol models (`make model`, outside CI) |
| sky130A kit: sky130_fd_sc_hd, sky130_sram_macros | cells and memories, read from `$PDK_ROOT` |


## Test command

CI runs `.ci/run`, which runs `make ci`:

1. `signoff run signoff/cgw.toml --only lock,design,bench,coverage` (the testbench
   on the RTL and its line and branch coverage), then `--only mutants` in a run of
   its own;
2. the flow through global placement with scan chains stitched, then
   `flow/place_checks.tcl` (macros placed, inside the core, on the grid and apart;
   every supply pin connected; the grid whole on the floorplan);
3. `signoff run signoff/cgw.toml --early` on the placed database;
4. `scripts/run_own_checks.sh ci` (utilization, keep-outs, pin sides, macro
   orientations, routing layers, scan chains).

Open items stand in `signoff/pending` with their figures; a check whose every
failing item is listed there reports OPEN. On this machine, with other runs
beside it, the whole command took about 31 minutes at commit 864249e (bench 3,
mutants 15, synthesis to detailed placement 20, early sign-off 2), and coverage
adds about 6 minutes (352 s alone, at three threads).

## Known limits of the checks

- Icarus cannot compile the RTL as written (a loop index into a packed array of
  arrays in `cgw_dir_pipe.sv` and `cgw_txn_table.sv`), so the four-state reset
  simulation runs on the RTL as Yosys elaborates it, where an unknown condition
  gives an unknown result rather than the else branch.
- The scan shift, clock and hold scripts have run on stand-ins and on the
  databases after the clock trees, not on a final routed database.
- The model counterexamples in `tests/cases` are written as directed sequences;
  the testbench does not read them (`doc/design_review.rst` names the runs that
  drive each case).

## Make targets

| Target | Does |
|---|---|
| `make synth floorplan place cts route final` | each flow stage from the saved database of the one before (`VARIANT=` selects the build) |
| `make ci` | the CI test command above |
| `make signoff` | the whole flow from a clean checkout, `signoff run`, and every own check |
| `make handoff` | GDS, abstract LEF, Liberty per corner (each in its own session), netlist, SPEF and the SDC of both modes under `build/handoff` |
| `make own-signoff`, `make own-faults` | own checks on the final database, and each own check on its bad input |
| `make model` | the Murphi protocol models and their fault variants |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, packets, coherence behaviour, resets and registers, as verified by the testbench.
- `doc/integration.rst`: notes for the chip top.
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests.
- `tb/plan.rst`: the testbench's runs.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
