# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

![Placed layout: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the placed design of commit 2839a4d (run place-2).

**Status: not signed off.** The design is placed; the clock tree, routing and a whole sign-off run are still
open (see below).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.111 ns at SS, 0.63 V, 100 C | +60 ps worst setup slack, ideal clocks, after placement | place-2 |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% | bench `+test=sustained` |
| Bank write latency | within 11 cycles | 10 cycles by construction | plan, pipeline table |
| Forwarding | usable by the next beat to the same node and row 4 cycles later | met from 3 cycles | bench `+test=hazards` |
| Cells | about 48,000 (an estimate) | 26,073 at synthesis, 28,545 placed | synth-1, place-2 |
| SLVT share | at most 35% of cells | 1.9% at synthesis | synth-1 |
| Floorplan | 3:2 at 54% | 208.575 x 139.050 um die, 54.2% | place-2 |
| Setup and hold at SS and FF, routed | met | not yet measured | open |
| Static IR drop, power virus | at most 2.4% at its own power | not yet measured | open |
| DRC, LVS | clean | not yet measured | open |

Figures are from commit 2839a4d and the bench at commit 8e63474.

## What is closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes and review table.
- Bit-exact reference model and its generated cases; Murphi model of the ordering (`make model`).
- RTL of every unit at full size, eight lanes (four also builds).
- Self-checking testbench, eleven runs, passing; mutants pass the bars.
- Constraints by mode, synthesis, equivalence of the synthesized and placed netlists with the RTL.
- Floorplan, power grid, scan insertion and stitching, placement; scan shift and four-state reset runs.

Open:

- Clock tree, routing, ECO, GDS and a whole `signoff run` in every mode.
- Power-virus IR drop and the hot-spot record.
- Coverage in CI and RTL freeze.
- The Murphi model of the APB crossing checks a four-phase handshake; the RTL's toggle handshake is being
  modelled.

## Using it

The test command, which CI runs:

    make ci

It runs the model checks, the lane-count check, the testbench and its mutants under the sign-off command, the
flow through placement with its gates, the floorplan check, the equivalence proof of the placed netlist and the
early sign-off run. Other targets: `make synth`, `make layout`, `make model` (outside CI), `make scan-shift`,
`make xcheck`.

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
| `runs/` | Run table and records |
