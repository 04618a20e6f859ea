# tlpchk

tlpchk is the receive malformed-TLP checker of one x16 PCIe 6 root port in flit mode. It sits between the data link layer and the transaction layer, takes every 256-byte flit as two 1,024-bit beats, follows the TLP lengths across flits and judges each header in one of four check lanes (length against the maximum payload size, byte enables, 4 KB crossing, TC-to-VC mapping and prefix rules). Every beat leaves on the egress port with TLP start, end and drop marks, and the verdict of a TLP is known before its first beat leaves. A 256-entry header log keeps the header, error code, lane and timestamp of each dropped TLP, and an AHB-Lite slave on the 400 MHz fabric clock reads the log and the registers through register-based asynchronous FIFOs.

The block is one flat level in ASAP7 at 1,062.5 MHz (941.176 ps) with ten SRAM macros: eight fakeram7_64x256 form the hold buffer, and fakeram_256x128 and fakeram7_256x32 form the header log. Every data bus is one beat wide: the front decodes, walks and gathers one beat a cycle, four check lanes judge the headers, and the beat data crosses the block from the ingress pins in the west through the front to egress in the east, with the hold-buffer columns beside egress. Its clock trunk is planned in the floorplan, with one regional gate for ingress and extraction, each check lane, each hold-buffer set, egress and the log.

![Placed layout](runs/layout_beat_front_3.png)

## 1 Status

The block is not signed off. The data path was rebuilt beat-wide (plan sections 3 and 4, review findings R51 to R61), because the flit-wide front could not be routed: its walk built columns in which every DW position selected among all positions, and its global route left 628,705 tracks of overflow (run place_pipeline_7). The new front walks one beat a cycle with a segmented walk, chosen from three forms timed alone at SS (runs/walk_study.rst), and its cycle plan takes a beat from ingress to egress in 12 cycles (plan section 4). The RTL is not frozen, because the gate for detailed routing is not met.

The gate figures of the present RTL are listed below (runs/place_beat_front.rst).

| Gate for detailed routing | Goal | Present | Run |
|---|---|---|---|
| every cut ratio, east-west and north-south | at most 0.6 | 0.76 at x = 150 um (the window's registers over hold-buffer slice 0), every other cut 0.57 or less, north-south 0.19 or less | beat_front_3 |
| global route | no overflow | 108,739 tracks in the study route of the placed database (87,117 in run beat_front_2, 628,705 for the flit-wide front) | beat_front_3 |
| placed WNS at SS | about -47 ps | -96.3 ps, the walk's table stage, decode and the reset of the control side | beat_front_3 |
| synthesized cells | near 100,000 | 136,231 (31,780 flops, about 20,600 of them beat data) | beat_front_3 |
| bench | pass | 16 of 16 items (twelve runs), 2,000 millicycles a flit, 12 cycles | this commit, function check |
| coverage, mutants | pass | coverage 3 of 3 items; mutants 27 of 30 caught (3 by time-out), control 20 of 20; survivors 25, 27 and 30 listed in runs/place_beat_front.rst | this commit, function check |
| walk proof, lint | pass | pass (`make walk-proof`); lint clean apart from five warnings in the walk | commit 5b8bb12 |

The dense run's drain check failed on the first integration, because a beat from the beat bus could load only one of the two read registers of its set; with either register free to it, the backlog after a 20-cycle stall drains during line-rate traffic (runs/place_beat_front.rst, section 7). The placement runs of the table above are of the RTL before that change.

Detailed routing and the sign-off have not been run on the beat-wide RTL. The routed figures in signoff/pending come from run flow_pass_10 and sign-off run signoff_pass_11 on the RTL of commit 0c46357, two designs back, as each row says.

| Part | State |
|---|---|
| specification, plan, integration notes, review table | the plan describes the block as built; the beat-wide change was reviewed before its RTL (R51 to R61), and the fixes as built are recorded there |
| reference model and generated cases | overflow tested at beat 0, four lanes; the committed cases equal the generator's output |
| RTL | beat-wide front at full size, LANES 4; not frozen |
| testbench | twelve runs from the specification, all pass; coverage and mutants pass |
| walk proof | one beat of the segmented walk equals the reference walk for every beat and carried state, in five stages (`make walk-proof`) |
| synthesis | 136,231 cells (run beat_front_3), within the size limit of 150,000 and 36% above the planned 100,000 |
| floorplan | hold-buffer columns in the south-east beside egress, log macros in the north-west corner, ingress pins below them; die 350.622 x 219.240 um (76,870 um2 against the goal of 75,600 um2) |
| placement | -96.3 ps after detailed placement and repair (run beat_front_3) against about -47 ps (open) |
| clock tree, routing, sign-off | not run on the beat-wide RTL; figures of earlier RTL in signoff/pending |

## 2 Targets and results

The targets of the specification are listed below against the measured figures, each with the run that gave it. Figures marked as estimates rest on placement parasitics or on the macros' typical-only views. Rows from runs flow_pass_10 and signoff_pass_11 are of the RTL of commit 0c46357, before the beat-wide front.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, sustained workload | 2,000 millicycles a flit | 2,000 | bench `test=workload`, commit 5b8bb12 |
| ingress to egress without stall | 14 cycles | 12 | bench `test=workload`, commit 5b8bb12 |
| egress gap after dense flits | 8 cycles | 0 | bench `test=dense`, commit 5b8bb12 |
| placed WNS at SS | about -47 ps | -96.3 ps, TNS -41,989 ps | beat_front_3 |
| start utilization | 48% | 48.0% (die 350.622 x 219.240 um) | beat_front_3, floorplan log |
| die area goal | 75,600 um2 | 76,870 um2 (open) | beat_front_3 |
| synthesized cells | 100,000 planned, 150,000 size limit | 136,231 | beat_front_3 |
| SLVT share | 28% of cells | 15.84% on the routed database of earlier RTL | flow_pass_10, `make cell-report` |
| hold buffers | 8% of cell area | 1.98% on the routed database of earlier RTL | flow_pass_10, `make cell-report` |
| insertion delay, link_clk and scan_clk | 350 ps | 1,518.4 ps at SS, earlier RTL, estimates | flow_pass_10, `make clock-report` |
| skew, link_clk and scan_clk | 80 ps | link_clk 431.8 ps, scan_clk 749.8 ps at SS, earlier RTL, estimates | flow_pass_10, `make clock-report` |
| buffer levels to a regional gate | 2 | 2 | flow_pass_10, `make clock-report` |
| link_clk flops behind a regional gate | 85% | 94.1%, earlier RTL | flow_pass_10, `make clock-report` |
| static IR drop per rail | 3% | VDD 1.45%, VSS 1.55% at SS, earlier RTL, estimates | flow_pass_7, sign-off ir |

The egress gap after dense flits is the longest gap between the egress transfers of consecutive beats of flits of at most four TLPs, after the first flit with more, while input runs at full rate and eg_ready is high.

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
