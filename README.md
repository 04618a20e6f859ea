# tlpchk

tlpchk is the receive malformed-TLP checker of one x16 PCIe 6 root port in flit mode. It sits between the data link layer and the transaction layer, takes every 256-byte flit as two 1,024-bit beats, follows the TLP lengths across flits and judges each header in one of four check lanes (length against the maximum payload size, byte enables, 4 KB crossing, TC-to-VC mapping and prefix rules). Every beat leaves on the egress port with TLP start, end and drop marks, and the verdict of a TLP is known before its first beat leaves. A 256-entry header log keeps the header, error code, lane and timestamp of each dropped TLP, and an AHB-Lite slave on the 400 MHz fabric clock reads the log and the registers through register-based asynchronous FIFOs.

The block is one flat level in ASAP7 at 1,062.5 MHz (941.176 ps) with ten SRAM macros: eight fakeram7_64x256 form the hold buffer, and fakeram_256x128 and fakeram7_256x32 form the header log. Every data bus is one beat wide: the front decodes, walks and gathers one beat a cycle, four check lanes judge the headers, and the beat data crosses the block from the ingress pins in the west through the front to egress in the east, with the hold-buffer columns beside egress. Its clock trunk is planned in the floorplan, with one regional gate for ingress and extraction, each check lane, each hold-buffer set, egress and the log.

![Layout after the clock tree, run flow_beat_1](runs/layout_flow_beat_1.png)

## 1 Status

The block is not signed off. The beat-wide RTL of commit 24ae781 was taken through routing to GDS in run flow_beat_1 (runs/flow_beat_1.rst), and the sign-off was run on that database. It fails on the clock tree and on the routing. The regional gates see the clock about 1,000 ps before the flops behind them, so every gate enable misses setup, insertion and skew are far over their targets, and hold repair stopped at its cap with hold still open at FF. The global route left 293,994 tracks of overflow on the three east-west layers, so the detailed route holds 456,601 violations and DRC, LVS and the routing check fail. The function checks pass. Every miss stands in signoff/pending with its figure.

Two changes of that commit are in the RTL and its tests. No drop record is lost while the log has room: the front passes a group of starts to the lanes only while the 24-entry drop queue has room for its records, so a stream that drops more than one TLP a cycle runs at the log's one record a cycle (interface specification, sections 6.3 and 7.1). The crossing FIFOs' reset exchange has a defined state from a power-up reset, so the four-state simulation now makes AHB-Lite transfers and sends flits with dropped TLPs after reset and finds no unknown control output (plan section 6).

The state of each part is listed below.

| Part | State |
|---|---|
| specification, plan, integration notes, review table | the plan describes the block as built; the beat-wide change was reviewed before its RTL (R51 to R61) |
| reference model and generated cases | every drop record kept while the log has room; the committed cases equal the generator's output |
| RTL | beat-wide front at full size, LANES 4, drop queue of 24 records; not frozen |
| testbench | twelve runs from the specification, 16 of 16 items pass; coverage 3 of 3; mutants 29 of 30 caught and control 20 of 20, with survivor 27 (a term of the walk's start rank held at 0) in need of a better test |
| four-state simulation, walk proof, scan shift | pass (`make xcheck`, `make walk-proof`, `make scan-shift` on run flow_beat_1, 16 chains) |
| synthesis | 149,843 cells, 34,256 flops (run flow_beat_1), twice the size check's 75,000 |
| floorplan | hold-buffer columns in the south-east beside egress, log macros in the north-west corner; die 359.640 x 224.910 um (80,885 um2) |
| placement, clock tree, routing | run flow_beat_1: -5.6 ps placed, -476.9 ps after the tree, 293,994 tracks of global route overflow, 456,601 detailed route violations |
| sign-off | run flow_beat_1 with the present sign-off configuration; results below and in runs/flow_beat_1.rst |

## 2 Targets and results

The targets of the specification are listed below against the measured figures, each with the run that gave it. Figures from run flow_beat_1 rest on the macros' typical-only views and are estimates where they depend on the macros' timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, sustained workload | 2,000 millicycles a flit | 2,000 | bench `test=workload`, commit 24ae781 |
| ingress to egress without stall | 14 cycles | 12 | bench `test=workload`, commit 24ae781 |
| egress gap after dense flits | 8 cycles | 0 | bench `test=dense`, commit 24ae781 |
| dropped TLPs, stream of drops only | one a cycle (interface specification, section 6.3) | 1,000 a kilocycle | bench `test=ahb`, commit 24ae781 |
| setup at SS | 0 ps | not met: -1,014.8 ps, 16,088 endpoints, estimates | flow_beat_1, sign-off slack |
| hold at FF | 0 ps | not met: -517.7 ps, 16,480 endpoints, estimates | flow_beat_1, sign-off slack |
| every gate enable meets setup | 0 ps | not met: -929.4 ps at SS (front), -339.9 ps at FF (front), estimates | flow_beat_1, `make clock-report` |
| insertion delay, link_clk and scan_clk | 350 ps | not met: 1,696.3 ps at SS, 1,429.2 ps at FF, estimates | flow_beat_1, `make clock-report` |
| skew, link_clk and scan_clk | 80 ps | not met: link_clk 741.7 ps, scan_clk 902.3 ps at SS, estimates | flow_beat_1, `make clock-report` |
| buffer levels to a regional gate | 2 | 2 | flow_beat_1, `make clock-report` |
| link_clk flops behind a regional gate | 85% | 95.4% | flow_beat_1, `make clock-report` |
| SLVT share | 28% of cells | 14.09% | flow_beat_1, `make cell-report` |
| hold buffers | under 8% of cell area | not met until hold closes at FF: 1.9%, where hold repair stopped at its cap of 4% of the cells (RSZ-0060) with 18,419 endpoints short | flow_beat_1, `make cell-report` |
| static IR drop per rail | 3% | VDD 1.12%, VSS 1.23% at SS, estimates | flow_beat_1, sign-off ir |
| start utilization | 48% | 47.97% | flow_beat_1, `make cell-report` |
| die area goal | 75,600 um2 | not met: 80,885 um2 | flow_beat_1, floorplan log |
| placed standard cells | about 50,000 planned, 75,000 synthesized cells by the size check | not met: 149,843 synthesized (137,560 by the size check's count), 175,163 placed and routed | flow_beat_1, sign-off size and `make cell-report` |

The egress gap after dense flits is the longest gap between the egress transfers of consecutive beats of flits of at most four TLPs, after the first flit with more, while input runs at full rate and eg_ready is high.

## 3 Documents

| Document | Content |
|---|---|
| doc/interface.rst | ports, TLP format, check rules, egress marks, flow control, registers, ordering and resets |
| doc/plan.rst | units, data path, cycle plan, memories, clocks, clock trunk and gates, floorplan, power grid, scan |
| doc/integration.rst | placement in the port, resets, credit bounds, assumed chip power grid, scan |
| doc/design_review.rst | review findings R1 to R61 with their fixes and covering tests |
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
