# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of run signoff-5, with wiring and fill hidden.

**Status: signed off, release 1.0 (commit c0b31f2, tag `v1.0`).** `make signoff` on a clean clone of that
commit, with an empty home folder, rebuilt the RTL (cd90ca7) to the GDS and gave SIGNOFF PASS (30 passed, 4 not
applicable), with the project's own checks passing on the same layout (run signoff-5). Every figure below comes
from that run. The RTL
was frozen at commit 2839a4d; the one change since, cd90ca7, fixes a crossing fault that the APB crossing model
found (run crossing-1).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C) | 1.111 ns, every mode | +44.3 ps func (lane 1, align to add), +5396.7 ps shift, +44.3 ps bist; TNS 0 | signoff-5 |
| Hold at FF | met, every mode | +8.7 ps in every mode; TNS 0 | signoff-5 |
| Static IR drop, power virus | at most 2.4% at its own power (3% at 1.25 times) | VDD 1.60%, VSS 1.52% | signoff-5, hotspot-1 |
| IR hot spots | cleared by local straps and by spreading clock buffers, no timing lost | VDD 1.66% to 1.60%, VSS 1.58% to 1.52%; no timing figure worse | hotspot-1 |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% | signoff-5, `+test=sustained` |
| Bank write latency | within 11 cycles | 10 cycles | plan, pipeline table |
| Forwarding | next beat to the same node and row 4 cycles later | usable from 3 cycles | `+test=hazards` |
| `ingress_ready` window | 722 ps outside, clock insertion counted | +48.5 ps slack | signoff-5 |
| Clock slew | at most 60 ps at the clock pins | 41.8 ps | signoff-5 |
| Port register skew | within 5% of the period (55.6 ps) | 29.0 ps | signoff-5 |
| SLVT share | at most 35% of cells | 7.12% of 32,308 placed cells | signoff-5 |
| Floorplan | 3:2 at 54%, outline 28,990 to 29,015 um2 | die 208.575 x 139.050 um (29,002 um2), core 206.388 x 136.890 um | signoff-5 |
| Routing layers | signals on M1 to M7 | M2 to M7, M1 for pin access | signoff-5 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean | signoff-5 |
| Scan | full scan, 16 chains | 16 chains shift on the final netlist | signoff-5 |
| Cells | about 26,000 at synthesis (first estimate 48,000) | 26,254 at synthesis, 32,308 placed, 2,811 of them hold buffers | signoff-5, units-1 |
| Power, power virus at TT | (no limit) | 36.6 mW, of which SRAMs 17.2 mW (estimate) | signoff-5 |

Figures that rest on the SRAM power model or on its typical-only timing view are estimates.

## What is closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes and review table.
- Bit-exact reference model and its generated cases; Murphi models of the ordering and of the APB
  crossing (`make model`).
- RTL of every unit at full size, eight lanes (four also builds), frozen (cd90ca7).
- Self-checking testbench, eleven runs; coverage and mutants meet their bars in CI.
- Constraints by mode, synthesis, equivalence, floorplan, grid, scan, placement, clock tree, routing, ECO and GDS.
- All eight macros share one clock leaf with their port registers, and the hold buffers fell from 3,819 to
  2,811, each class with its cause (run dr16-2).
- IR hot spots cleared by clock buffer spacing and M6 straps along the macros' south edge (run hotspot-1).
- A planted fault for each of the project's own checks and for the bench; sign-off's `faults` check passes.
- SIGNOFF PASS on the final layout, the scan shift and reset runs on its netlist, and the hand-off views with
  their manifest (`doc/integration.rst`), each SDC read alone in the static timer at SS and FF.

Open:

- 1,211 hold buffers serve the ingress inputs, whose 0 ps minimum delay meets capture registers clocked about
  35 ps after the tree's mean at FF behind the slot gates; stronger slot subtrees or an earlier tap would remove
  most of them (run dr16-2).
- The worst IR spots, 1.60% and 1.52%, are still led by gate roots in the channel between the second and third
  low macros; M6 straps along the channels overflowed the global route (run hotspot-1).
- The hand-off SDC check leaves 13,152 shift-mode endpoints unconstrained in OpenSTA, because the kit's clock
  gate views pass no clock while the test enable is held; sign-off times them (`doc/integration.rst`).
- Three mutants survive; each was shown to change nothing at the ports (`runs/mutants-1.rst`).

## Using it

The test command, which CI runs:

    make ci

It runs the model checks, the lane-count check, the testbench with its coverage and mutants under the sign-off
command, the flow through placement with its gates, the floorplan check, the equivalence proof of the placed
netlist and the early sign-off run. `make signoff` builds everything from a clean checkout to the GDS, runs the
whole sign-off with its planted faults and the project's own checks, and writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF per corner, SDC per mode, IR reports and the hot-spot record, with a manifest)
into `build/handoff`. `make model` runs the Murphi models outside CI.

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
