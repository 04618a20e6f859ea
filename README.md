# tlpchk

tlpchk is the receive malformed-TLP checker of one x16 PCIe 6 root port in flit mode. It sits between the data link layer and the transaction layer, takes every 256-byte flit as two 1,024-bit beats, follows the TLP lengths across flits and judges each header in one of three check lanes (length against the maximum payload size, byte enables, 4 KB crossing, TC-to-VC mapping and prefix rules). Every beat leaves on the egress port with TLP start, end and drop marks, and the verdict of a TLP is known before its first beat leaves. A 256-entry header log keeps the header, error code, lane and timestamp of each dropped TLP, and an AHB-Lite slave on the 400 MHz fabric clock reads the log and the registers through register-based asynchronous FIFOs.

The block is one flat level in ASAP7 at 1,062.5 MHz (941.176 ps) with ten SRAM macros: eight fakeram7_64x256 form the hold buffer, and fakeram_256x128 and fakeram7_256x32 form the header log. Its clock trunk is planned in the floorplan, with one regional gate for ingress and extraction, each check lane, each hold-buffer set, egress and the log.

![Placed layout](runs/layout_pipeline.png)

## 1 Status

The block is not signed off. The placed target is met on the present RTL (commit fdf38f5): after detailed placement and setup repair at SS, with scan flops, clock gates, 5% OCV and uncertainty in, the worst setup slack is -5.4 ps against about -47 ps, with 40 failing endpoints (run place_pipeline_7, runs/place_pipeline.rst). The same RTL before its last trim gave -9.4 ps and -7.8 ps without and with the balanced fan-out trees. It takes the suffix scan over two stages, leaves no walk output more than two selects after the walk's head, and marks dropped DWs from ranges in the flit records, so egress needs no scan. The extra stage adds one cycle (12 cycles from ingress to egress, 13 for a flit of four TLPs, against 14), and the change was reviewed as an architecture change (R44 to R50). Thirteen earlier placements, each of which shortened one path family, had missed the target between -198.3 and -488 ps (runs/place_trees.rst and runs/place_done_last.rst list them).

Detailed routing and the sign-off have not been run on the present RTL. Its clock stage and global route (run place_pipeline_7) gave -195.3 ps of setup after the clock stage, against -360.5 ps before, but 628,705 tracks of global route overflow, twice that of the earlier RTL, so review finding R28 weighs more. The routed figures below and in signoff/pending come from run flow_pass_10 and sign-off run signoff_pass_11 on the RTL of commit 0c46357, before the second scan stage: 309,544 tracks of global route overflow and 591,493 detailed-route violations (runs/flow_pass_10.rst), and `SIGNOFF FAIL` with 21 groups passed, among them rtl, equiv, gatesim, crossings, grid, placement, power and IR, and DRC (22,529 markers), LVS (2,467 shorts), routing (3 of 44 items), slack (setup -820.7 ps at SS, hold -401.8 ps at FF), electrical (16,013 pins over the slew limit) and clocks (port skew 186.8 ps on `link_clk` against 47.1 ps) open (runs/signoff_pass_11.rst). Those misses follow from the east-west overflow of review finding R28, which the size of the extractor drives. The state of each part is listed here.

| Part | State |
|---|---|
| specification, plan, integration notes, review table | written, R1 to R27 with their covering runs, R28 and R29 from the layout open, their revision (plan section 12) reviewed with R30 to R43 and not yet built, the two-stage scan reviewed with R44 to R50 |
| reference model and generated cases | 28 model tests pass, the 21 committed cases equal the generator's output |
| RTL | every unit and all ten macros at full size, LANES 3, lint clean; frozen (runs/rtl_freeze.rst), changed for register names (runs/rtl_names.rst) and then for the placed target (runs/place_pipeline.rst); the `rtl`, equiv and gatesim checks passed on the databases of the earlier RTL and have not been run on the present one |
| testbench | 12 runs, all pass; the stalls run reaches the 96-beat stall for every seed from 1 to 20 (10 seeds fell short before, runs/flow_pass_9.rst), while the sign-off runs seed 1 only; coverage 99.6% of lines and 99.7% of branches, part of the function checks in CI |
| mutants | 27 of 30 caught against 26, control 19 of 20 against 14 (runs/place_pipeline.rst); the three survivors only hold a clock-gate enable on or give a one-cycle enable pulse its edge half a cycle early (runs/walk_columns.rst), and a fourth, on the carried count of a TLP found from DW 19, is caught since the spanning run follows carried ends from every search position |
| synthesis | 149,422 cells (run place_pipeline_7), above the planned 50,000 and within the sign-off's size limit of 150,000 (open) |
| floorplan | macros, pins, keep-out, grid, routing layers, clock trunk and regional gates placed by script, with soft blockages over the hold-buffer channels and east of the block; every macro pin on its M4 and M5 tracks, held by the pin track check and its self-test in CI |
| placement at 941.176 ps | -5.4 ps after detailed placement and setup repair, 40 failing endpoints (run place_pipeline_7), against about -47 ps, met; thirteen earlier attempts missed (runs/place_trees.rst, runs/place_done_last.rst) |
| scan | every flop a scan flop, 15 `link_clk` chains and one `hclk` chain stitched in the flow |
| clock tree | on the routed database of run flow_pass_10, insertion 1,518.4 ps at SS against 350 ps, skew 431.8 ps (`link_clk`) and 749.8 ps (`scan_clk`) at SS, regional gate enables to -578.2 ps at SS; the sign-off's port skew 186.8 ps on `link_clk` against 47.1 ps (run signoff_pass_11); the trunk and trees run through the overflow (open, estimates) |
| routing | run flow_pass_10 (RTL of commit 0c46357) routed globally with 309,544 tracks of overflow, 94% of it on M2, M4 and M6, and the detailed route ended with 591,493 violations, mostly shorts and end-of-line keep-outs from that overflow; fill, final report and GDS ran; runs flow_pass_6 to flow_pass_8 (earlier RTL) had 363,025 and 705,869, and in run flow_pass_9 the sign-off's routing check passed 3 of 45 items with 222,140 shorts (runs/flow_pass_6.rst, runs/flow_pass_9.rst, runs/flow_pass_10.rst, picture runs/layout_route_pass_6.png) (open) |

Each open item stands in signoff/pending with its figure.

## 2 Targets and results

The targets of the specification are listed below against the measured figures, each with the run that gave it. Runs are recorded in runs/ (runs/runs.csv and one record for each run that decided something). Figures marked as estimates rest on placement parasitics, not on a routed database, or on the macros' typical-only views. The routed figures of runs flow_pass_1 to flow_pass_10 and signoff_pass_10 are on the RTL of commit 0c46357 or earlier.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, sustained workload | 2,000 millicycles a flit | 2,000 | bench `test=workload` |
| ingress to egress without stall | 14 cycles | 13 | bench `test=workload` |
| egress gap after dense flits | 8 cycles | 0 | bench `test=dense` |
| placed WNS at SS | about -47 ps | -5.4 ps, TNS -66.9 ps | place_pipeline_7 |
| start utilization | 48% | 48.0% (die 353.808 x 221.130 um) | place_pipeline_7, floorplan log |
| synthesized cells | 150,000 (size check), plan 50,000 | 149,422 | place_pipeline_7 |
| SLVT share | 28% of cells | 15.84% on the routed database of the earlier RTL | flow_pass_10, `make cell-report` |
| hold buffers | 8% of cell area | 1.98% on the routed database; hold -401.8 ps at FF in the sign-off of the same database | flow_pass_10, `make cell-report`, signoff_pass_10 |
| insertion delay, link_clk and scan_clk | 350 ps | 1,518.4 ps at SS and 1,285.8 ps at FF, routed, estimates | flow_pass_10, `make clock-report` |
| skew, link_clk and scan_clk | 80 ps | link_clk 431.8 ps at SS and 496.4 ps at FF, scan_clk 749.8 ps and 827.8 ps, routed, estimates | flow_pass_10, `make clock-report` |
| buffer levels to a regional gate | 2 | 2 | flow_pass_10, `make clock-report` |
| link_clk flops behind a regional gate | 85% | 94.1% | flow_pass_10, `make clock-report` |
| gate enable setup | met | regional gates to -578.2 ps at SS and -114.8 ps at FF (flow_pass_10), local extractor gates to -482.4 ps (flow_pass_1), estimates | flow_pass_1, flow_pass_10 |
| static IR drop per rail | 3% | VDD 1.45%, VSS 1.55% at SS, estimates | flow_pass_7, sign-off ir |
| line coverage, branch coverage | 90% | 99.6%, 99.7% | function_freeze |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 19 | place_pipeline_7 |

## 3 Documents

| Document | Content |
|---|---|
| doc/interface.rst | ports, TLP format, check rules, egress marks, flow control, registers, ordering and resets |
| doc/plan.rst | units, data path, cycle plan, memories, clocks, clock trunk and gates, floorplan, power grid, scan |
| doc/integration.rst | placement in the port, resets, credit bounds, assumed chip power grid, scan |
| doc/design_review.rst | review findings R1 to R50 with their fixes and covering tests |
| runs/ | run table and run records |

## 4 Tools

The project needs the tools of the chip design machine image: Yosys with its built-in SystemVerilog front end, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, KLayout with its Python module, Python 3, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff run signoff/tlpchk.toml` signs the block off. The repository holds no file of the kit.

## 5 Use

The test command is `make ci`, which `.ci/run` calls after it installs the packages it needs. It runs the reference model's tests, the check that the committed cases equal the generator's output, the sign-off's function checks (lock, design, bench, coverage and mutants), and the flow through global placement with its constraint, macro and supply checks, the early sign-off on the placed database and the floorplan and scan check with its self-test (runs/flow_ci.rst).

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make cases` | regenerates tests/cases from the reference model |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow up to each stage, in build/flow |
| `make clock`, `make global-route`, `make route`, `make final` | clock trees, routing, fill, final reports and GDS |
| `make signoff` | the whole flow, `signoff run signoff/tlpchk.toml`, and the project's own checks below |
| `make function` | the sign-off's lock, design, bench, coverage and mutant checks |
| `make clock-report`, `make cell-report` | insertion, skew, gate levels, gated share and gate-enable setup, at SS and FF; utilization, SLVT share and hold-buffer share |
| `make scan-shift`, `make scan-shift-selftest` | the shift simulation through every chain of the final netlist, and its failure on a damaged chain list |
| `make xcheck`, `make reports-selftest` | the four-state simulation after reset, and the report scripts' failure on their bad cases |
| `make walk-proof`, `make walk-proof-selftest` | the proof that one beat of the segmented walk gives the reference walk's marks and carried state, in five stages, and its failure on end marks one slot late |
| `make check-pin-tracks-selftest` | the macro pin track check's failure on a macro moved 6 nm |
| `make feed-points` | the IR-drop feed points (signoff/feed_points.toml) from the floorplan's straps |
| `make picture` | the layout picture of the placed database |
| `make handoff` | the hand-off views in build/flow/handoff: GDS, abstract LEF, netlist, SPEF and timing models at SS and FF, SDC of both modes |

The block is one flat level, so the project has no flat timing across a hierarchy to check. A stage of the flow is redone only when the content of its inputs or settings changes, and `FLOW_DIR` moves the whole flow to another folder. `build/` may be a link to a cache folder.
