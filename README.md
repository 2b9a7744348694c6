# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

The 900 MHz eight-macro part of record is release 1.4, the power-recovered layout of release 1.3 with spare
cells and a REVISION set in metal. Release 1.6, in progress, changes its function in metal alone and is to take
its place. The other parts are a 1.0 GHz grade and a derivative built from four 256x256 SRAMs, and the table of
parts and releases below lists them all.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of release 1.0 (run signoff-5), with wiring and fill hidden. The later layouts
are pictured in `runs/`.

## Targets of the part of record

Release 1.4's figures come from run eco2-1 unless the table names another run.

| Figure | Specification or goal | Release 1.4 (run eco2-1) |
| --- | --- | --- |
| Setup at SS (0.63 V, 100 C), func and bist | 1.111 ns, every mode; at least +30 ps (locked) | +44.0 ps (lane 5, dispatch to multiply); TNS 0 |
| Setup at SS, shift | met at 10 ns | +4,959.3 ps |
| Hold at FF, every mode | at least +7 ps (locked); release 1.4 at least +10 ps | +11.5 ps; TNS 0 |
| `ingress_ready`; ingress inputs setup / hold | 722 ps outside, clock insertion counted; `ingress_ready` at least +30 ps | +56.4; +46.3 / +13.1 ps |
| Mean `clk` insertion at SS | no later than 197.4 ps (release 1.1's) | 195.9 ps |
| Port-register skew; clock slew | within 5% of the period (55.6 ps); at most 60 ps at the clock pins | 45.1; 33.1 ps |
| Static IR drop, power virus | at most 2.4% a rail at its own power | VDD 1.54%, VSS 1.41% (hot spots in run lp-ir-1) |
| Logic power, power virus at TT | at most 18.5 mW (locked); release 1.4 at most 18.10 mW | 18.08 mW |
| Cells' leakage at SS | at most 0.30 mW; release 1.4 at most 0.289 mW | 0.2876 mW |
| Hold buffers | at most 1,900, the scan class at most 593; release 1.4 at most 1,200 | 1,176 (macro 160, scan 75, port 921, register 20) |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% |
| Bank write latency; forwarding | within 11 cycles; next beat to the same node and row 4 cycles later | 10 cycles; usable from 3 cycles |
| SLVT share | at most 35% of cells | 5.67% of 31,606 placed cells |
| Floorplan, pins | 3:2 at 54%, outline 28,990 to 29,015 um2; release 1.1's pins and pin order | die 208.575 x 139.050 um (29,002 um2); `frozen` passes against release 1.3 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS clean |
| Scan | full scan, 16 chains, none over 574 flops | 16 chains shift on the final netlist; 26 tied spare flops on none |
| Cells | at most 53,778 at synthesis | 26,588 at synthesis of release 1.4's RTL; 31,606 placed |
| REVISION | 2, each bit set in metal | 2; `equiv`, `rtl` and the bench at 2; the rehearsal reads 3 (run metal-1) |

Figures that rest on the SRAM power model or on its typical-only timing view are estimates. Every release's own
targets and results, what each changed, and what was closed and open at each step are in the release history
([doc/history.rst](doc/history.rst)).

## Parts and releases

| Release | Configuration | Commit | Tag | What it is | Status |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `eag` | c0b31f2 | `v1.0` | The tape-out database at 900 MHz | SIGNOFF PASS (run signoff-5) |
| 1.1 | `eag-eco1` | de1205f | `v1.1` | STALL_CYCLES and REVISION 1, a functional ECO on release 1.0 | SIGNOFF PASS (runs eco1-1, release-1.1) |
| 1.2 | `eag-1g` | 8f4e789 | `v1.2` | The 1.0 GHz grade of release 1.1, laid out anew in its outline and pins | SIGNOFF PASS (runs grade-1, release-1.2) |
| 1.3 | `eag-lp` | d18fab5 | `v1.3` | Release 1.1's function laid out again at 900 MHz for lower power | SIGNOFF PASS (runs lp-1, release-1.3); the part of record until release 1.4 |
| 1.4 | `eag-eco2` | 21eb9d9 | `v1.4` | Spare clusters and REVISION 2 from tie pairs, a functional ECO on release 1.3 | SIGNOFF PASS (runs eco2-1, release-1.4); the 900 MHz eight-macro part of record |
| Rehearsal | `eag-metal` | 21eb9d9 | `v1.4` | REVISION bit 0 moved to its TIEHI in metal on release 1.4, reading 3; not a release | SIGNOFF PASS (runs metal-1, release-1.4) |
| 1.5 | `eag-w256` | a097abf | `v1.5` | A derivative of release 1.4 for the next tile, with four 256x256 SRAMs and REVISION 8 | SIGNOFF PASS (runs w256-1, release-1.5) |
| 1.6 | `eag-eco3` | | | CLEAR_FLAGS also clears BIST_MASK, and REVISION reads 4, made in metal alone on release 1.4 | In progress |

One uninterrupted `make signoff` on a clean clone of commit a097abf gave SIGNOFF PASS for the six databases and
the rehearsal, with the project's own checks passing and all seven layouts byte for byte those of their runs
(run release-1.5). A clone carries no tags, so a release is built from its commit (`git checkout COMMIT`, then
`make signoff`); the tag stands beside it.

## Building and signing off

`make ci` is the test command that CI runs. It runs the model and lane-count checks, the bench of all five
configurations, release 1.0's coverage and mutants under the sign-off command, and each layout through placement
with its checks and early sign-off run, release 1.3's to its end with release 1.4's ECO and the rehearsal on it.
The release history lists each step. A clean clone's `make ci` took 18 minutes on 7 cores beside another run.

`make signoff` builds every database from a clean checkout to the GDS, runs the whole sign-off with its planted
faults and the project's own checks, and writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF
per corner, SDC per mode, IR reports and the hot-spot record, with a manifest). It first checks that 60 GB are
free for the build folders and the planted faults' copies (`make disk-check`). Parts of it run alone:

| Command | What it does | Views |
| --- | --- | --- |
| `make handoff` | Release 1.0 | `build/handoff` |
| `make signoff-eco1` | Release 1.1 from a built release 1.0 | `build/handoff-eco1` |
| `make signoff-1g` | The grade from a built release 1.1 | `build/handoff-1g` |
| `make signoff-lp` | Release 1.3 from a built release 1.1, power by class in `build/signoff/power-lp` | `build/handoff-lp` |
| `make signoff-eco2` | Release 1.4 from a built release 1.3, power by class in `build/signoff/power-eco2`, ending with the rehearsal (`make signoff-metal`) | `build/handoff-eco2` |
| `make eco2-checks`, `make metal-checks` | The project checks of release 1.4 and of the rehearsal | |
| `make signoff-w256` | Release 1.5 from a built release 1.4, power by class in `build/signoff/power-w256` | `build/handoff-w256` |
| `make w256-checks` | The project checks of release 1.5 | |
| `make w256-trial W256_CHANNEL=W W256_DIR=build/w256-channel-W` | Release 1.5's channel trial at a width of W um | |
| `make w256-grid-check` | Release 1.5's empty-grid check | |
| `make eco-status-copy`, `make w256-status-copy` | The status-copy checks of releases 1.1 and 1.5, outside CI | |
| `make model` | The Murphi models, outside CI | |

Needed on the machine: the sign-off command `signoff` (the project's sign-off, described by `signoff help`), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`. `build/` may be a link to a cache folder.

## Open

- Release 1.6 (`eag-eco3`) is in progress. The four-macro derivative keeps release 1.4's function, and bringing
  release 1.6's change to it is a later job.
- The grade's own equivalence proof runs with the ready register's copy folded back, because on the unfolded
  netlist it found no relation for the copy from power-up (run grade-1). Sign-off's `equiv` and `rtl` take the
  unfolded netlist.
- Surviving mutants: release 1.0's three (run mutants-1), release 1.1's mutant 90, caught by
  `make eco-status-copy` outside CI, and release 1.5's mutants 22 and 90, with mutant 25 in some draws.
- The benches of releases 1.4 and 1.5 do not check BIST_MASK's bit order, since BIST_INVERT fails every macro at
  once.
- The ingress inputs keep 1,211 hold buffers in releases 1.0 and 1.1, 879 in the grade and 921 in release 1.3,
  each layout with its own IR spots.
- Release 1.3's trim of the mean insertion acts on the tree stage's estimate and keeps 1.5 ps of margin at
  sign-off. Its port-register skew rose from 29.1 to 45.1 ps, within the 55.6 ps limit.
- Release 1.3's tree steps keep two settings that only trials used.
- The shift budget of the reset and BIST ports did not bind in a trial with a larger value.
- Some scripts and benches repeat lines of older ones, mostly so that older releases rebuild unchanged, which
  `duplicates` shows.
- Release 1.4's tie-pair check meets only the plain case of its access rule on release 1.4, and a span of some
  length only on the rehearsal's bit 0.
- The planted faults of release 1.1 and the grade work in whole copies of the project, 1.8 to 2.9 GB each (run
  release-1.4), so the release run keeps within the disk by the disk check and eight sign-off cores.
- Release 1.5 is built at eight lanes only, a departure from the requirements' range of 4 to 8 for that part
  alone, because the 256x256 macro has no write mask.
- Release 1.5's IR, macro power and logic power rest on the plan's model of the 256x256 macro, an estimate, and
  its worst IR spots lie in the middles of the channels (run w256-ir-1).

The release history gives each item in full. `signoff/pending` is empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL of release 1.0, one module per file |
| `eco/` | Release 1.1: RTL and bench patches, patch logic, netlist patch and the ECO's make rules |
| `grade/` | Release 1.2: the 1.0 GHz grade's design description, make rules and floorplan cut |
| `lp/` | Release 1.3: the power-recovered layout's make rules and settings |
| `eco2/` | Release 1.4: RTL and bench patches, patch logic, netlist patch, make rules of the ECO, rehearsal and checks |
| `w256/` | Release 1.5: RTL and bench patches, the 256x256 model, floorplan cut, make rules of the layout and checks |
| `eco3/` | Release 1.6: RTL and bench patches, the logic mapping and the make rules |
| `tb/` | Testbench and simulation models |
| `model/` | Reference model, case generator, Murphi models |
| `tests/` | Generated cases, scan shift and reset benches, bench checks outside sign-off, planted faults |
| `constraints/` | SDC by mode; the grade's in `constraints/grade` |
| `flow/` | Layout scripts by stage |
| `signoff/` | Sign-off configurations of the databases and the rehearsal, and the limits |
| `scripts/` | Checks and helpers of the flow |
| `tools/` | Everything that names the tools |
| `doc/` | Specification, plan, integration notes, review, release history |
| `runs/` | Run table (`runs.csv`), records and the sign-off figures |
