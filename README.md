# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of release 1.0 (run signoff-5), with wiring and fill hidden. The release 1.1
layout is the same with 467 cells added; `runs/eco1-1_layout.png` highlights them.

**Status: two releases, each with SIGNOFF PASS.**

- **Release 1.0** (commit c0b31f2, tag `v1.0`) is the tape-out database. `make signoff` on a clean clone of that
  commit, with an empty home folder, rebuilt the RTL (cd90ca7) to the GDS and gave SIGNOFF PASS (30 passed, 4 not
  applicable), with the project's own checks passing on the same layout (run signoff-5).
- **Release 1.1** (commit de1205f, tag `v1.1`) adds the STALL_CYCLES register and CONFIG REVISION = 1 as a
  functional ECO on the release 1.0 database: no start cell moved, removed or resized, and ports, pins and
  outline are unchanged. Its sign-off configuration `signoff/eag-eco1.toml` holds the same limits, a `[frozen]`
  table against the release 1.0 layout, and the ECO's own goals on `frozen`'s figures and on timing. `make
  signoff` on a clean clone of that commit, with an empty home folder, gave SIGNOFF PASS for `eag` (30 passed)
  and for `eag-eco1` (31 passed, `frozen`, `record` and 13 of 13 goals among them, 3 not applicable), with the
  project's own checks passing on both layouts (run release-1.1). The release 1.1 figures below come from run
  eco1-1, which that rebuild reproduced byte for byte.

The frozen RTL and bench stay as they were, so `make` still rebuilds release 1.0 byte for byte. Release 1.1 is
built on top of it: `eco/` holds the RTL and bench patches, which make applies to a copy in `build/eco1/src`,
and the netlist patch, which the ECO stages (`flow/eco1_*.tcl`) apply to the release 1.0 final database.
`make signoff` builds and signs off both.

## Targets

| Target | Specification | Release 1.0 (run signoff-5) | Release 1.1 (run eco1-1) |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C) | 1.111 ns, every mode; release 1.1 at least +30 ps in func and bist | +44.3 ps func and bist (lane 1, align to add), +5396.7 ps shift; TNS 0 | +38.4 ps func and bist (`ingress_ready`), +5312.1 ps shift; TNS 0 |
| Hold at FF | met, every mode | +8.7 ps in every mode; TNS 0 | +8.8 ps in every mode; TNS 0 |
| `ingress_ready` window | 722 ps outside, clock insertion counted; release 1.1 at least +30 ps | +48.5 ps | +38.4 ps |
| Static IR drop, power virus | at most 2.4% at its own power (3% at 1.25 times) | VDD 1.60%, VSS 1.52% | VDD 1.60%, VSS 1.52% |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% | 3.07% |
| Bank write latency | within 11 cycles | 10 cycles | 10 cycles |
| Forwarding | next beat to the same node and row 4 cycles later | usable from 3 cycles | usable from 3 cycles |
| Clock slew | at most 60 ps at the clock pins | 41.8 ps | 41.8 ps |
| Port register skew | within 5% of the period (55.6 ps) | 29.0 ps | 29.1 ps |
| SLVT share | at most 35% of cells | 7.12% of 32,308 placed cells | 7.02% of 32,775 |
| Floorplan | 3:2 at 54%, outline 28,990 to 29,015 um2 | die 208.575 x 139.050 um (29,002 um2) | unchanged (`frozen`) |
| Routing layers | signals on M1 to M7 | M2 to M7, M1 for pin access | M2 to M7, M1 for pin access |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean | 0 violations; LVS clean |
| Scan | full scan, 16 chains | 16 chains shift on the final netlist | 16 chains shift on the ECO netlist; 26 tied spare flops on none |
| ECO goals | moved 0, removed 0, resized at most 40, added at most 700, nets rerouted at most 2,000 | | moved 0, removed 0, resized 0, added 467, nets rerouted 439 |
| Cells | about 26,000 at synthesis (first estimate 48,000) | 26,254 at synthesis, 32,308 placed, 2,811 of them hold buffers | 26,889 at synthesis of the changed RTL; 32,775 placed, 2,823 of them hold buffers |
| Power, power virus at TT | (no limit) | 36.6 mW, of which SRAMs 17.3 mW (estimate) | 36.7 mW, of which SRAMs 17.2 mW (estimate) |

Figures that rest on the SRAM power model or on its typical-only timing view are estimates.

## What release 1.1 changed and cost

- **Function:** STALL_CYCLES at 0x018 counts the cycles in which a beat was offered and refused, one cycle late,
  clears with the sticky flags, holds at 0xFFFFFF and travels in the status copy beside PASS_COUNT; CONFIG[15:12]
  reads REVISION = 1 (`doc/interface.rst`).
- **Logic:** 73 scan flops and 251 gates from `eco/netlist.patch`, 12 hold buffers and a slew buffer from the
  repair of the new paths, and 130 spare cells in 13 clusters for a later metal-only fix. 25 pins of release
  1.0 were moved (the read data and error of the APB read port).
- **Timing:** the stall sample's gate is a new load on the ready register's output, and `ingress_ready` fell
  from +48.5 to +38.4 ps, now the worst path; every other figure moved by 0.2 ps or less. Hold buffers rose by
  12 (2,811 to 2,823). The longest scan chain grew from 526 to 574 flops.

## What is closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes and review table, with the
  release 1.1 register and the ECO review (CR-1 to CR-8).
- Bit-exact reference model and its generated cases; Murphi models of the ordering and of the APB
  crossing (`make model`).
- RTL of every unit at full size, eight lanes (four also builds), frozen (cd90ca7); release 1.1 as a patch.
- Self-checking testbench, eleven runs in release 1.0 and twelve in release 1.1 (`+test=stall_count`);
  coverage and mutants meet their bars in CI on both; the register's runs at four lanes (`make eco-lanes4`).
- Constraints by mode, synthesis, equivalence, floorplan, grid, scan, placement, clock tree, routing, ECO and GDS.
- All eight macros share one clock leaf with their port registers, and the hold buffers fell from 3,819 to
  2,811, each class with its cause (run dr16-2).
- IR hot spots cleared by clock buffer spacing and M6 straps along the macros' south edge (run hotspot-1).
- A planted fault for each of the project's own checks and for the bench, in both releases; sign-off's
  `faults` check passes (10 in release 1.0, 14 in release 1.1).
- Release 1.1 as a scripted ECO on the release 1.0 database: `frozen` passes against it, the ECO's goals are met,
  `equiv` and `rtl` prove the ECO netlist against the changed RTL, and the project's own equivalence proof of the
  ECO netlist passes (`make equivalence-eco1`).
- SIGNOFF PASS on both layouts, the scan shift and reset runs on both netlists, and the hand-off views of both
  releases with their manifests (`doc/integration.rst`). Each hand-off SDC is read alone in the static timer at
  SS and FF, and every endpoint is timed in every mode.

Open:

- 1,211 hold buffers serve the ingress inputs, whose 0 ps minimum delay meets capture registers clocked about
  35 ps after the tree's mean at FF behind the slot gates; stronger slot subtrees or an earlier tap would remove
  most of them (run dr16-2).
- The worst IR spots, 1.60% and 1.52%, are still led by gate roots in the channel between the second and third
  low macros; M6 straps along the channels overflowed the global route (run hotspot-1).
- Three synchronizer first stages are reached in shift mode only from reset and BIST ports that a
  `set_max_delay` bounds without an input delay; the hand-off SDC check lists them apart as bounded, and
  OpenSTA's `check_setup` reports them as unconstrained (`doc/integration.rst`).
- Three mutants survive in release 1.0; each was shown to change nothing at the ports (`runs/mutants-1.rst`).
- In release 1.1 the count and status registers lie about 30 um north of the link logic, since the nearer rows
  are full, and hang on six lane leaves; the ready register's output carries the one new load of the ingress
  window (run eco1-1).
- A fourth mutant survives in release 1.1: the APB status copy loading in every cycle but the toggle's, which
  shows the same values earlier than the handshake and no port sees within the specified 8 `pclk` cycles. The
  count's saturation takes 16.8 million cycles and runs only at four lanes (`make eco-lanes4`), outside the
  sign-off bench (run eco1-1).

## Using it

The test command, which CI runs:

    make ci

It runs the model checks, the lane-count check, the testbench of both releases (release 1.1 on the patched
copy) and the coverage and mutants of release 1.0 under the sign-off command, the flow through placement with
its gates, the floorplan check, the equivalence proof of the placed netlist and the early sign-off run.

`make signoff` builds everything from a clean checkout to the GDS, runs the whole sign-off with its planted
faults and the project's own checks, and writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF
per corner, SDC per mode, IR reports and the hot-spot record, with a manifest) into `build/handoff`. It then
runs the release 1.1 ECO on that database, signs it off with `signoff/eag-eco1.toml`, runs the same checks on
its netlist with its equivalence proof, and writes its views into `build/handoff-eco1`. Release 1.0 alone is
`make handoff` (or `git checkout v1.0` and `make signoff`); release 1.1 alone from a built release 1.0 is
`make signoff-eco1`. `make model` runs the Murphi models outside CI.

Needed on the machine: the sign-off command `signoff` (the project's sign-off), the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL of release 1.0, one module per file |
| `eco/` | Release 1.1: RTL and bench patches, patch logic, netlist patch and the ECO's make rules |
| `tb/` | Testbench and simulation models |
| `model/` | Reference model, case generator, Murphi models |
| `tests/` | Generated cases, scan shift and reset benches |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts by stage |
| `signoff/` | Sign-off configurations of both releases and the limits |
| `scripts/` | Checks and helpers of the flow |
| `tools/` | Everything that names the tools |
| `doc/` | Specification, plan, integration notes, review |
| `runs/` | Run table (`runs.csv`), records and the sign-off figures |
