# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of run signoff-4 (RTL cd90ca7), with wiring and fill hidden.

**Status: signed off.** `make signoff` on a clean checkout of commit 62424ce rebuilt the frozen RTL (cd90ca7) to
the GDS and gave SIGNOFF PASS (29 passed, 5 not applicable), and the project's own checks passed on the same
layout (run signoff-4). The RTL was frozen at commit 2839a4d;
the one change since, cd90ca7, fixes a crossing fault that the APB crossing model found (run crossing-1).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C) | 1.111 ns, every mode | +36.5 ps worst slack | signoff-4 |
| Hold at FF | met, every mode | +7.6 ps worst slack | signoff-4 |
| Static IR drop, power virus | at most 2.4% at its own power (3% at 1.25 times) | VDD 1.86%, VSS 1.77% (2.06%, 2.15% before the local straps) | ir-1, ir-2, signoff-4 |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% | signoff-4, `+test=sustained` |
| Bank write latency | within 11 cycles | 10 cycles | plan, pipeline table |
| Forwarding | next beat to the same node and row 4 cycles later | usable from 3 cycles | `+test=hazards` |
| `ingress_ready` window | 722 ps outside, clock insertion counted | +36.5 ps slack (the worst setup path) | signoff-4 |
| Clock slew | at most 60 ps at the clock pins | 41.2 ps | signoff-4 |
| SLVT share | at most 35% of cells | 7.00% of 33,190 placed cells | signoff-4 |
| Floorplan | 3:2 at 54% | die 208.575 x 139.050 um, core 206.388 x 136.890 um, 54.2% | place-2 |
| Routing layers | signals on M1 to M7 | M2 to M7, M1 for pin access | signoff-4 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean | signoff-4 |
| Scan | full scan, 16 chains | 16 chains shift on the final netlist | signoff-4 |
| Cells | about 48,000 (an estimate) | 26,254 at synthesis, 33,190 placed | signoff-4 |
| Power, power virus at TT | (no limit) | 36.2 mW, of which SRAMs 17.2 mW (estimate) | signoff-4 |

Figures that rest on the SRAM power model or on its typical-only timing view are estimates.

## What is closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes and review table.
- Bit-exact reference model and its generated cases; Murphi models of the ordering and of the APB
  crossing (`make model`).
- RTL of every unit at full size, eight lanes (four also builds), frozen (cd90ca7).
- Self-checking testbench, eleven runs; coverage and mutants meet their bars in CI.
- Constraints by mode, synthesis, equivalence, floorplan, grid, scan, placement, clock tree, routing, ECO and GDS.
- SIGNOFF PASS on the final layout, the scan shift and reset runs on its netlist, the IR and hot-spot records
  (local straps cleared the channel hot spot) and the hand-off views.

Open:

- Each macro's port registers should sit at its pins so that its clock gate shares their leaf; this holds for 2
  of the 8 macros, and hold repair covers the rest (3,819 hold buffers in the final layout); an attempt with
  placement regions overflowed the global route (`runs/dr16-1.rst`).
- Three mutants survive; each was shown to change nothing at the ports (`runs/mutants-1.rst`).
- The outline is to join the locked limits now that the RTL is frozen.

## Using it

The test command, which CI runs:

    make ci

It runs the model checks, the lane-count check, the testbench with its coverage and mutants under the sign-off
command, the flow through placement with its gates, the floorplan check, the equivalence proof of the placed
netlist and the early sign-off run. `make signoff` builds everything from a clean checkout to the GDS, runs the
whole sign-off and the project's own checks, and writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF per corner, SDC per mode) into `build/handoff`. `make model` runs the Murphi models outside CI.

Needed on the machine: the sign-off command `signoff` (the project's sign-off), the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file |
| `tb/` | Testbench and simulation models |
| `model/` | Reference model, case generator, Murphi models |
| `tests/` | Generated cases, scan shift and reset benches |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts by stage |
| `signoff/` | Sign-off configuration and limits |
| `scripts/` | Checks and helpers of the flow |
| `tools/` | Everything that names the tools |
| `doc/` | Specification, plan, integration notes, review |
| `runs/` | Run table (`runs.csv`), records and the sign-off figures |
