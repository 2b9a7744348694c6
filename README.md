# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

Release 1.8 lays every part out anew with the repair of the rate at the bank slot: when the beat issued seven
cycles earlier writes the bank that a waiting beat would read, the waiting beat now reads one cycle early instead
of stalling (see Hazards and forwarding in the plan). Before it, every part held ordered traffic at one beat in
two after its source had run at half rate. The same layouts feed the power grid from the chip's bump grid at
its worst phase, so the signed-off IR drop holds wherever the chip's bumps fall on the block. The four parts are:

| Part | Configuration | Outline and pins | REVISION |
| --- | --- | --- | --- |
| 900 MHz eight-macro part for tile slots of the old outline | `eag-full` | release 1.6's, 208.575 x 139.050 um | 6 |
| 900 MHz eight-macro part for tile slots of the small outline | `eag-area` | release 1.7's, 208.575 x 110.970 um | 7 |
| Four-macro derivative, four 256x256 SRAMs | `eag-w256` | release 1.5's | 9 |
| 1.0 GHz grade of release 1.1's function | `eag-1g` | release 1.2's | 1 |

Each layout was built in the work tree from the sources and flows committed up to commit c48427f, and
signed off there with `--record` (runs full-repair-1, area-repair-2, w256-repair-1 and grade-repair-1). The
figures below come from those runs. The release run, one `make signoff` on a clean clone, and the tag `v1.8` are
still to come. The earlier releases stay buildable at their own commits and keep the rate fault.

![Final layout of the old outline's part, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of `eag-full` (run full-repair-1), with wiring and fill hidden. The other layouts
are pictured in `runs/`.

## Targets of release 1.8

Sign-off at SS (0.63 V, 100 C) for setup and at FF for hold, power on the power virus at TT. Where a part's
target differs, the grade's comes after the semicolon.

| Figure | Target | `eag-full` | `eag-area` | `eag-w256` | `eag-1g` |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, func and bist | at least +30 ps; the grade at least 0 at 1.000 ns | +44.8 ps | +44.2 ps | +45.4 ps | +32.3 ps |
| Hold at FF, every mode | at least +7 ps; at least 0 | +11.2 ps | +9.5 ps | +11.6 ps | +9.4 ps |
| `ingress_ready` setup | at least +30 ps; at least +20 ps | +44.8 ps | +45.1 ps | +52.8 ps | +32.3 ps |
| Mean `clk` insertion at SS | at most 196.9 ps (`eag-full`) and 197.4 ps (`eag-area`); none for the others | 191.4 ps | 187.5 ps | 196.9 ps | 201.4 ps |
| Port-register skew; clock slew | at most 55.6 ps (the grade 50 ps); at most 60 ps | 40.4; 35.5 ps | 47.8; 40.1 ps | 25.5; 46.6 ps | 31.5; 30.8 ps |
| Logic power, power virus at TT | at most 18.10 mW (18.5 locked); the derivative at most 19.47 mW; none for the grade | 17.824 mW | 18.030 mW | 18.331 mW | 40.12 mW with the macros |
| Cells' leakage at SS | at most 0.30 mW, eight-macro parts | 0.2817 mW | 0.2461 mW | 0.2523 mW | not measured |
| Static IR drop at the bump grid's worst phase, VDD / VSS | at most 2.4% a rail at its own power | 1.73 / 1.47% | 1.61 / 2.12% | 1.80 / 2.11% | 2.30 / 1.90% |
| Hold buffers, scan class | at most 1,900 and 593; the grade at most 2,823 | 1,105, 100 | 1,117, 63 | 1,033, 80 | 1,680, 59 |
| Stall share, sustained workload | at most 10% | 3.07% | 3.07% | 3.07% | 3.07% |
| SLVT share | at most 35% | 6.02% | 5.31% | 4.50% | 6.73% |
| Cells at synthesis | at most 54,972 (the grade 53,778) | 26,796 | 26,594 | 26,416 | 26,914 |
| Chains | 16, none over 574 flops | 16, 112 to 543 | 16, 112 to 541 | 16, 112 to 538 | 16, 112 to 544 |
| Ports, pins, outline (`frozen`) | the earlier part's | ports, pins, pin order, outline | ports, pin order | ports, pins, pin order, outline | ports, pins, pin order, outline |
| DRC, LVS; `equiv`, `rtl` | no class of error beyond a stock block's; against the part's RTL | clean; both pass | clean; both pass | clean; both pass | clean; both pass |

The IR figures are sign-off's at the phase where the router's estimate over one repeat of the bump grid found a
rail's worst drop (`make ir-estimate`). The estimate's worst over every phase is 1.76 / 1.71% for `eag-full`,
2.21 / 2.28% for `eag-area`, 2.18 / 2.20% for `eag-w256` and 2.35 / 2.34% for `eag-1g`. At the other rail's
worst phase, sign-off's IR check alone read 1.45 / 1.63%, 2.02 / 1.69%, 2.11 / 1.78% and 1.92 / 2.28%. The derivative's IR,
macro power and logic power rest on the plan's model of the 256x256 macro, and every figure that rests on the SRAM
power model or on its typical-only timing view is an estimate.

The requirements ask for a 3:2 outline at 54% starting utilization. `eag-area` departs from that rule, as
release 1.7 did, because a smaller outline is its purpose: 1.88:1 with the cells and macros at 73% of the core.

Every release's own targets and results, what each changed, and what was closed and open at each step are in the
release history ([doc/history.rst](doc/history.rst)).

## Parts and releases

| Release | Configuration | Commit | Tag | What it is | Status |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `eag` | c0b31f2 | `v1.0` | The tape-out database at 900 MHz | SIGNOFF PASS (run signoff-5) |
| 1.1 | `eag-eco1` | de1205f | `v1.1` | STALL_CYCLES and REVISION 1, a functional ECO on release 1.0 | SIGNOFF PASS (runs eco1-1, release-1.1) |
| 1.2 | `eag-1g` | 8f4e789 | `v1.2` | The 1.0 GHz grade of release 1.1, laid out anew in its outline and pins | SIGNOFF PASS (runs grade-1, release-1.2); replaced by release 1.8 |
| 1.3 | `eag-lp` | d18fab5 | `v1.3` | Release 1.1's function laid out again at 900 MHz for lower power | SIGNOFF PASS (runs lp-1, release-1.3) |
| 1.4 | `eag-eco2` | 21eb9d9 | `v1.4` | Spare clusters and REVISION 2 from tie pairs, a functional ECO on release 1.3 | SIGNOFF PASS (runs eco2-1, release-1.4) |
| Rehearsal | `eag-metal` | 21eb9d9 | `v1.4` | REVISION bit 0 moved to its TIEHI in metal on release 1.4, reading 3; not a release | SIGNOFF PASS (runs metal-1, release-1.4) |
| 1.5 | `eag-w256` | a097abf | `v1.5` | A derivative of release 1.4 for the next tile, with four 256x256 SRAMs and REVISION 8 | SIGNOFF PASS (runs w256-1, release-1.5); replaced by release 1.8 |
| 1.6 | `eag-eco3` | 5483e9e | `v1.6` | CLEAR_FLAGS also clears BIST_MASK, and REVISION reads 4, made in metal alone on release 1.4 | SIGNOFF PASS (runs eco3-1, release-1.6); replaced by release 1.8 |
| 1.7 | `eag-area` | 6d8318f | `v1.7` | Release 1.6's function at REVISION 5 in a die of 23,146 um2, laid out anew | SIGNOFF PASS (runs area-1, release-1.7); replaced by release 1.8 |
| 1.8 | `eag-full`, `eag-area`, `eag-w256`, `eag-1g` | this tree | | The rate repair laid out anew in each part, signed off at the bump grid's worst phase | SIGNOFF PASS for each (runs full-repair-1, area-repair-2, w256-repair-1, grade-repair-1); release run and tag to come |

Releases 1.0 to 1.7 hold ordered traffic at one beat in two after a half-rate start, and were signed off with the
bump grid centred on the die. One uninterrupted `make signoff` on a clean clone of commit 6d8318f gave SIGNOFF
PASS for their eight databases and the rehearsal (run release-1.7). A clone carries no tags, so a release is built
from its commit (`git checkout COMMIT`, then `make signoff`); the tag stands beside it.

## Building and signing off

`make ci` is the test command that CI runs. It runs the model and lane-count checks, the bench of every
configuration, release 1.0's coverage and mutants under the sign-off command, the shared flow through placement
with its gates, equivalence and early sign-off run, the grade's placement and early run, and both eight-macro
parts' placements with their floorplan, chain and tie-pair checks and early runs. The derivative's placement and
its checks are left to `make signoff`. The release history lists each step. A clean clone's `make ci` of commit
1dc624f passed in 26 minutes on four cores beside other runs, and its placements of `eag-full`, `eag-area` and
`eag-1g` came out byte for byte those of the signed-off layouts.

`make signoff` builds the four parts of release 1.8 from a clean checkout to the GDS, runs each one's whole
sign-off with its planted faults and the project's own checks, and writes the hand-off views (GDS, LEF, Liberty
per corner, netlist, SPEF per corner, SDC per mode, IR reports and the hot-spot record, with a manifest). It first
checks that 60 GB are free for the build folders and the planted faults' copies (`make disk-check`). Parts of it
run alone:

| Command | What it does | Views |
| --- | --- | --- |
| `make signoff-full` | The old outline's eight-macro part, power by class in `build/signoff/power-full` | `build/handoff-full` |
| `make signoff-area` | The small outline's eight-macro part, power by class in `build/signoff/power-area` | `build/handoff-area` |
| `make signoff-w256` | The derivative, power by class in `build/signoff/power-w256` | `build/handoff-w256` |
| `make signoff-1g` | The grade | `build/handoff-1g` |
| `make full-checks`, `make area-checks`, `make w256-checks` | Each part's project checks without a sign-off run: scan shift, reset run, floorplan, tie pairs, SLVT, hold buffers, equivalence and the status copy | |
| `make ir-estimate IR_DEF=DEF IR_DIR=DIR` | The router's IR estimate of a layout at each phase of the bump grid over one repeat | |
| `make area-trial AREA_HEIGHT=H` | The small outline's trial at a legal die height of H um, in `build/area-trial-H` | |
| `make area-variant AREA_VARIANT=NAME AREA_VARIANT_SETTINGS=...` | A comparison layout of the small outline with some means left out | |
| `make w256-trial W256_CHANNEL=W W256_DIR=build/w256-channel-W`, `make w256-grid-check` | The derivative's channel trial at a width of W um, and its empty-grid check | |
| `make signoff-eag` | The shared flow in release 1.0's outline on the RTL of this tree, which is no part | `build/handoff` |
| `make eco-status-copy`, `make w256-status-copy`, `make full-status-copy` | Status-copy checks outside CI | |
| `make model` | The Murphi models, outside CI | |

The ECO stages of releases 1.1, 1.4 and 1.6 and the rehearsal (`eco/`, `eco2/`, `eco3/` and their stages in
`flow/`), with the checks that compared committed floorplan cuts with those releases' layouts, stay in the tree
outside the build and CI. Their netlist patches and metal mapping name cells of netlists synthesized before the
rate repair, so they run at commit 6d8318f (`v1.7`), as do `make signoff-eco1`, `signoff-lp`, `signoff-eco2`,
`signoff-metal` and `signoff-eco3`.

Needed on the machine: the sign-off command `signoff` (the project's sign-off, described by `signoff help`), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`. `build/` may be a link to a cache folder.

## Open

- Release 1.8 has no release commit yet: its four layouts were built and signed off in the work tree, each at the
  flow's eight threads, and one uninterrupted `make signoff` on a clean clone, which must give the same layouts,
  and the tag `v1.8` are still to come. The old outline's part and the derivative were each built twice from a
  clean folder with byte-identical final DEFs, and a clean clone's CI gave the placements of the two eight-macro
  parts and the grade byte for byte; past placement the small outline's part and the grade were built once.
- A sign-off run feeds the grid from one bump set, so each part was signed off at the phase of one rail's worst
  estimate. The other rail's worst phase was judged by sign-off's IR check alone, in runs outside the committed
  configurations (see each part's record).
- The grade keeps 0.1 point of VDD margin at its worst phase (2.30%), at the slot gate roots and ingress hold
  buffers by the west end of the macros' south edge. Its drain read path into the egress head closes only in the
  route stage's repair, since the egress read logic now stands in the east region (run grade-repair-1). The
  grade reads REVISION 1 like releases 1.1 to 1.3, so its two layouts are told apart by the chip's netlist alone.
- The small outline's part keeps 0.07 mW of logic power headroom against the 18.10 mW goal, on a tree that
  departs from release 1.3's settings in three ways (25 um leaf clusters, SLVT BUFx2 and BUFx3 leaves, BUFx6f in
  the inner levels). Its band straps for the worst phase are added only at its 110.97 um height, and its east
  channel's gcell edge at x = 184 um came within one track of overflow in trial layouts (run area-repair-2).
- REVISION 6 and 7, which the plan kept for the next metal fix of each eight-macro part, are taken by these
  layouts, so the eight-macro code space is used up and the next fix to either part needs a wider one.
- The `frozen` references are committed floorplans, which the old releases' cut checks proved equal to those
  releases' layouts at their own commits. The derivative's is the floorplan stage's DEF made from its committed
  cut, because the check refuses a start without cells. The bump feed-point checks of the four parts were each
  seen to fail by hand, and have no planted fault.
- The old outline's part reuses the small outline's planted bench and RTL faults with its own paths, and has no
  planted fault of its own for the port-slack, leakage and IR-report checks (run full-repair-1).
- The derivative keeps release 1.4's function (CLEAR_FLAGS leaves its BIST_MASK), is built at eight lanes only,
  a departure from the requirements' range of 4 to 8 for that part alone because the 256x256 macro has no write
  mask, and its IR, macro power and logic power rest on the plan's model of that macro. Its bench does not check
  BIST_MASK's bit order, since BIST_INVERT fails every macro at once.
- Surviving mutants: on the RTL with the early read, 11 (a bank request forced high through the early read's term,
  which changes power only), 23 and 26 (run mutants-3), and 91 on the old outline's part; release 1.1's
  function's 90, caught by `make eco-status-copy` outside CI; the derivative's 22 and 90, with 25 in some draws.
  Mutant 26 is read as equivalent without a proof.
- The grade's own equivalence proof runs with the ready register's copy folded back, because on the unfolded
  netlist it found no relation for the copy from power-up (run grade-1). Sign-off's `equiv` and `rtl` take the
  unfolded netlist.
- The ingress inputs keep most of each part's hold buffers: 1,006 in the grade, 981 in the small outline's part
  and 903 in the derivative.
- The shift budget of the reset and BIST ports did not bind in a trial with a larger value, and release 1.3's tree
  steps keep two settings that only trials used.
- Some scripts repeat lines of others, which `duplicates` shows: the small outline's strap step repeats the grid
  script's collection of supply boxes, which was left as it is so that no grid stage changes after sign-off; the
  old outline's source and sign-off rules and each part's bump feed-point rule have the shape of the small
  outline's; older scripts and benches repeat lines so that older releases rebuild unchanged.

The release history gives each item of the earlier releases in full. `signoff/pending` is empty; no limit was
found to misstate the requirements.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The shared RTL, release 1.0's with the rate repair, one module per file |
| `eco/` | Release 1.1: RTL and bench patches, which every later part's sources take, and the ECO's patch logic, netlist patch and make rules, which run at 6d8318f |
| `grade/` | The 1.0 GHz grade (releases 1.2 and 1.8): design description, make rules and floorplan cut |
| `lp/` | Release 1.3: the power-recovered layout's make rules and the settings that the eight-macro parts start from |
| `eco2/` | Release 1.4: RTL and bench patches, which the later parts' sources take, and the patch logic, netlist patch, make rules of the ECO, rehearsal and checks, which run at 6d8318f |
| `w256/` | The four-macro derivative (releases 1.5 and 1.8): RTL and bench patches, the 256x256 model, floorplan cut, make rules of the layout and checks |
| `eco3/` | Release 1.6: RTL and bench patches and the macro model, which the eight-macro parts take, and the logic mapping and metal stage's make rules, which run at 6d8318f |
| `area/` | The small outline's part (releases 1.7 and 1.8): RTL and bench patches, the floorplan written from release 1.6, make rules of the layout, trial and checks |
| `full/` | The old outline's part of release 1.8: RTL and bench patches on the small outline's, the floorplan cut from release 1.6 and the make rules that run the small outline's flow in it |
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
