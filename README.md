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

![rc5 after detailed routing (cells and macros; wires hidden)](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit b8b7e3a, and every
testbench run passes on it and on the final netlist, with 98.2% line and 96.9%
branch coverage. The outline is die 1,550 x 2,010 um, core 1,546.3 x 2,004.6 um.
The directory is split into a north and a south row with all other logic in
the band between them (run 08), as the picture shows for the release variant
rc5.

Run 09 (`runs/09_routed_rc5.rst`) took rc5 through the initial pass of
detailed routing, fill and GDS, and `signoff run` ran whole on it, in both
modes and at every corner, with figures committed in `runs/signoff.csv`. The
routes do not converge on met1 to met4: in the east region, where the
transaction table and its readers sit, the global routes ask for 103% of the
met2 tracks (`scripts/route_demand.py`), and the one routing pass left 542,685
violations. On that layout, function, equivalence, structure, placement,
macros, grid, parasitics, power and static IR drop (0.19%) pass; routing, DRC,
LVS, antennas, slack, clocks and electrical rules fail on the shorts. The
whole run also found a scan-stitch fault (a synchronizer's first stage ending
a chain segment), fixed in commit 0805a17; rc6, routed from that commit, passes the crossings check. What is open
stands in `signoff/pending` and in the table below.

## Targets

The following table gives each target of the specification against the latest
measured figure and the run that made it. Run 09's layout figures are
extracted from rc5's routes, which hold 184,430 shorts, so they show that each
check runs on a routed database rather than what the design reaches. Figures
that involve the SRAM timing views are estimates, since the views are typical
only.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Testbench runs on the RTL and the final netlist | all pass | 16 of 16 bench items on the RTL; 22 of 22 gatesim items on rc5's final netlist | whole run on rc5 (run 09, 480afbb) | met |
| Core cycles per request | at most 2.0 | 2.005 | workload run (b8b7e3a); whole run on rc5 (run 09, 480afbb) | open: see `signoff/pending` |
| Link cycles per granule, in / out | at most 4.0 | 4.000 / 4.000 | whole run on rc5 (run 09, 480afbb) | met |
| Line and branch coverage | 90% | 98.2% of lines, 96.9% of branches | `signoff --only coverage` (RTL b8b7e3a, run at 12bd453); whole run on rc5 (run 09, 480afbb) passes | met; in CI |
| Equivalence, structure, rtl | pass | pass, with the listed constant outputs, unread inputs and recoded header bits | whole run on rc5 (run 09, 480afbb) | met |
| Crossings | pass | 30 of 31 items pass; u_in_buf's release synchronizer stage 1 ends chain 7's link segment and feeds its lockup latch | whole run on rc5 (run 09, 480afbb); rc6 (0805a17) passes all 32 items | open in rc5 |
| Placement, macros, grid | pass | pass | whole run on rc5 (run 09, 480afbb) | met |
| Synthesized cells | at most 76,000 | 54,216 (TABLE_DEPTH 24) | whole run on rc5 (run 09, 480afbb) | met |
| Starting utilization | 48% | 48.2% (scan-inserted, globally placed), own floorplan check | rc5 (bcd1625) | met |
| Aspect ratio | at most 1.5 | 1.30 | outline 1,550 x 2,010 um | met |
| Setup, ss_100C_1v60 | slack at least 0 | -4.526 ns on the shorted routes (3,665 of 16,776 endpoints); -0.074 ns after the tree with placement estimates | whole run on rc5 (run 09, 480afbb); rc5 tree | open |
| Hold, every corner | slack at least 0 | func passes; shift -2.121 ns at ss_100C_1v60, -0.850 ns at ff_n40C_1v95 (u_apb_regs/request to u_core_regs/u_request_sync/stage1), on the shorted routes | whole run on rc5 (run 09, 480afbb) | open |
| Insertion delay | at most 3.5 ns | clk_core 4.555, clk_link 4.320, pclk 1.719 at ss_100C_1v60 on sign-off's parasitics | rc5, own clock report (run 09) | open |
| Skew within a domain | at most 0.6 ns | clk_core 0.832, clk_link 1.251, pclk 0.036 at ss_100C_1v60; every clock passes at ff_n40C_1v95 | rc5, own clock report (run 09) | open |
| Hold buffers | under 8% of cell area | 0.35% (229 buffers, 2,292 um2, all on paths within one domain), every buffer classified | rc5, own hold report on sign-off's parasitics (run 09) | met |
| Port budgets, modes, exceptions | as locked | sdc, constrained, exceptions pass; clk_link port skew 0.813 ns against 0.5 | whole run on rc5 (run 09, 480afbb) | open (port skew) |
| Mutants | 26 of 30, 14 of 20 in control | passed | whole run on rc5 (run 09, 480afbb) | met |
| Scan | 8 chains within 10%, lockups | 8 chains of 1,300 to 1,303 flops, a dlxtn_1 at each change of domain; one segment ends on a synchronizer's first stage in rc5 | rc5, own scan rules (run 09); fixed in 0805a17 | open in rc5 |
| Four-state reset simulation | no control output unknown after each reset | 22 control outputs known after each 320 ns reset, on the RTL (as Yosys elaborates it), the synthesized netlist and rc5's final netlist (Icarus) | `scripts/reset_sim.py` (run 09) | met |
| Scan shift through every chain | length and content | 8 chains of 1,300 to 1,303 flops, 2,622 shift cycles at 40 ns, no mismatch | `scripts/scan_shift.py` on rc5's `6_final.v` (run 09) | met |
| Routing on met1 to met4 | no overflow, no DRC | global routing overflow 66,808; the east region's guides at 103% of its met2 tracks; the initial detailed-route pass left 542,685 violations; sign-off counts 184,430 shorts | whole run on rc5 (run 09, 480afbb); `scripts/route_demand.py` | open |
| Power, static IR drop | at most 3% | 129.7 mW at tt_025C_1v80 on the workload run; 0.19% drop (VSS), 0.19% (VDD), estimates on the shorted routes | whole run on rc5 (run 09, 480afbb) | met as measured |
| DRC, LVS, antennas | clean | DRC 77,246 violations; LVS 589 shorts and 89,009 wires on the SRAMs' met1; 1,054 antenna nets | whole run on rc5 (run 09, 480afbb) | open |
| GDS and hand-off views | written | GDS, LEF, Liberty for ss_100C_1v60 and ff_n40C_1v95 (a session each), netlist, SPEF, SDC of both modes under `build/handoff` | `make handoff` on rc5 (run 09) | written, not from a passing run |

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
failing item is listed there reports OPEN. On this machine, a clean clone of commit f1e17c5 ran
`.ci/run` in 31 minutes with an empty HOME while a detailed route ran beside it
at eight threads.

## Known limits of the checks

- Icarus cannot compile the RTL as written (a loop index into a packed array of
  arrays in `cgw_dir_pipe.sv` and `cgw_txn_table.sv`), so the four-state reset
  simulation runs on the RTL as Yosys elaborates it, where an unknown condition
  gives an unknown result rather than the else branch.
- The clock and hold reports, the scan shift simulation and the reset
  simulation have run on rc5's routed database with sign-off's parasitics
  (run 09). Those parasitics come from routes with shorts, so the clock
  figures are not what a converged route would give.
- `runs/signoff.csv` holds the figures of run 09's whole run, written by
  `signoff run --record`.
- Run 09's rc5 was stitched by the script as it stood before commit 0805a17. `make
  signoff` from a later commit stitches with the fix of 0805a17, so its chain
  order, and the crossings and scan_ends results, differ from run 09's.
- The model counterexamples in `tests/cases` are written as directed sequences;
  the testbench does not read them (`doc/design_review.rst` names the runs that
  drive each case).

## Make targets

| Target | Does |
|---|---|
| `make synth floorplan place cts route final` | each flow stage from the saved database of the one before (`VARIANT=` selects the build) |
| `make ci` | the CI test command above |
| `make signoff` | the whole flow of the release variant rc5 from a clean checkout, `signoff run`, and every own check on sign-off's parasitics; fails if either fails |
| `make handoff` | GDS, abstract LEF, Liberty per corner (each in its own session), netlist, sign-off's SPEF of each corner and the SDC of both modes under `build/handoff`, from the release variant rc5 after `make signoff` |
| `make own-signoff`, `make own-faults` | own checks on the final database, and each own check on its bad input |
| `make model` | the Murphi protocol models and their fault variants |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, packets, coherence behaviour, resets and registers, as verified by the testbench.
- `doc/integration.rst`: notes for the chip top.
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests.
- `tb/plan.rst`: the testbench's runs.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
