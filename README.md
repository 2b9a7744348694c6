# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz.

The 900 MHz eight-macro part of record is release 1.6: the power-recovered layout of release 1.3 with release
1.4's spare cells and metal-set REVISION, in which CLEAR_FLAGS also clears BIST_MASK, a change made in metal
alone. Release 1.7 lays the same function out again in a die of 208.575 x 110.970 um (23,146 um2, 80% of release
1.6's) and reads REVISION 5; it signed off in run area-1 and in the clean rebuild of its release commit (run
release-1.7), and it is the part of record for tile slots of its outline, while release 1.6 stays the part for
slots of the old one. The other parts
are a 1.0 GHz grade and a derivative built from four 256x256 SRAMs, and the table of parts and releases below
lists them all.

Every part built so far holds ordered traffic at one beat in two after its source has run at half rate, until
the source pauses or the pass ends. The sums stay right and only the rate is lost. The RTL and bench at this
commit carry the repair: a beat whose bank is written in the cycle it would read now reads one cycle early
instead of waiting (see Hazards and forwarding in the plan), and the bench run `ordered_rate` fails without it.
The parts' new layouts with the repair, and their sign-off at the worst phase of the chip's bump grid, are still
to come, so every figure below is of a layout built before the repair, at its release commit.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of release 1.0 (run signoff-5), with wiring and fill hidden. The later layouts
are pictured in `runs/`.

## Targets of the part of record

Release 1.6's figures come from run eco3-1, on the release 1.4 layout of run eco2-1, unless the table names
another run. The clean rebuild of commit 5483e9e (run release-1.6) gave the same layout and figures.

| Figure | Specification or goal | Release 1.6 (run eco3-1) |
| --- | --- | --- |
| Setup at SS (0.63 V, 100 C), func and bist | 1.111 ns, every mode; at least +30 ps (locked); within 2 ps of release 1.4's +44.0 ps | +44.0 ps (lane 5, dispatch to multiply); TNS 0 |
| Setup at SS, shift | met at 10 ns | +4,957.7 ps |
| Hold at FF, every mode | at least +7 ps (locked); within 2 ps of release 1.4's +11.5 ps | +11.5 ps; TNS 0 |
| New paths, through the wired spares | setup at least +100 ps at SS, hold at least +10 ps at FF | +102.2 ps (the old mask clear through the new AO22), +319.6 ps from the command registers; hold +134.8 ps |
| `ingress_ready`; ingress inputs setup / hold | 722 ps outside, clock insertion counted; `ingress_ready` at least +30 ps; each within 1 ps of release 1.4's | +56.0; +45.8 / +13.1 ps |
| Mean `clk` insertion at SS | within 1 ps of release 1.4's 195.9 ps | 196.3 ps |
| Port-register skew; clock slew | within 5% of the period (55.6 ps); at most 60 ps at the clock pins; each within 1 ps of release 1.4's | 45.1; 33.1 ps |
| Static IR drop, power virus | at most 2.4% a rail at its own power | VDD 1.54%, VSS 1.41% (hot spots in run lp-ir-1) |
| Logic power, power virus at TT | at most 18.5 mW (locked); at most 18.10 mW | 18.08 mW |
| Cells' leakage at SS | at most 0.30 mW; at most 0.289 mW | 0.2876 mW |
| Hold buffers | at most 1,900, the scan class at most 593; release 1.4's 1,176 | 1,176 (scan 75) |
| Cells placed, moved, removed, resized | none, but the flipped REVISION bits' tie cells, allowed by name | 0; 2 added and 2 removed, the tie cells of bits 1 and 2; six spares wired in |
| Nets rerouted; layers changed | the mapping's nets alone; none above M5 | the mapping's 17; M1 to M5, V5 to V9 and M6 to M9 unchanged |
| Throughput | at most 10% stall cycles, sustained workload | 3.07% |
| Bank write latency; forwarding | within 11 cycles; next beat to the same node and row 4 cycles later | 10 cycles; usable from 3 cycles |
| SLVT share | at most 35% of cells | 5.67% of 31,606 placed cells |
| Floorplan, pins | 3:2 at 54%, outline 28,990 to 29,015 um2; release 1.1's pins and pin order | die 208.575 x 139.050 um (29,002 um2); `frozen` passes against release 1.4 |
| DRC, LVS; `equiv`, `rtl` | no class of error beyond a stock block's; against release 1.6's RTL | 0 violations; LVS clean; both pass |
| Scan | full scan, 16 chains, none over 574 flops | 16 chains shift on the final netlist; 26 tied spare flops on none |
| REVISION | 4, bits set in metal | 4; the tie check passes with bit 1 on its TIELO and bit 2 on its TIEHI |

## Targets of release 1.7

Release 1.7 (`eag-area`) is release 1.6's function at REVISION 5, laid out anew in a lower die with release 1.6's
width, macro columns, ports and pin order. Its figures come from run area-1 on the layout of commit 4972390; the
outline trial is run area-trial-1 and the hot spots run area-ir-1.

| Figure | Target | Release 1.7 (run area-1) |
| --- | --- | --- |
| Die area | at most 23,200 um2 (23,600 um2 locked) | 23,146 um2 (208.575 x 110.970 um) |
| Ports; pin edges and order | release 1.6's | `frozen` passes against release 1.6 (`ports`, `pin_order`) |
| Setup at SS, func and bist; hold at FF | at least +30 ps; at least +7 ps (locked) | +37.8 ps (egress); +10.2 ps; TNS 0 |
| `ingress_ready`; mean `clk` insertion at SS | at least +30 ps; at most 197.4 ps | +38.9 ps; 191.8 ps |
| Port-register skew; clock slew | at most 55.6 ps; at most 60 ps | 24.7 ps; 43.7 ps |
| Logic power, power virus at TT; cells' leakage at SS | at most 18.10 mW (18.5 locked); at most 0.30 mW | 17.930 mW; 0.2566 mW |
| Hold buffers | at most 1,900, the scan class at most 593 | 1,169 (scan 88) |
| Static IR drop, power virus | at most 2.4% a rail | VDD 1.84%, VSS 1.76% |
| Stall share; SLVT share | at most 10%; at most 35% | 3.07%; 5.52% |
| Cells at synthesis | at most 54,972 (locked) | 26,586 |
| Chains; spares; REVISION | 16, at most 574 flops; release 1.1's rule; 5 | 16; 6 clusters; 5, the tie check passes |
| DRC, LVS; `equiv`, `rtl` | clean; against release 1.7's RTL | 0 violations; LVS clean; both pass |

The requirements ask for a 3:2 outline at 54% starting utilization. Release 1.7 departs from that rule, for this
part alone and as its purpose: its outline is 1.88:1 with the cells and macros at 73% of the core. Releases 1.0 to
1.6 keep the rule and their outline.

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
| 1.4 | `eag-eco2` | 21eb9d9 | `v1.4` | Spare clusters and REVISION 2 from tie pairs, a functional ECO on release 1.3 | SIGNOFF PASS (runs eco2-1, release-1.4); the part of record until release 1.6 |
| Rehearsal | `eag-metal` | 21eb9d9 | `v1.4` | REVISION bit 0 moved to its TIEHI in metal on release 1.4, reading 3; not a release | SIGNOFF PASS (runs metal-1, release-1.4) |
| 1.5 | `eag-w256` | a097abf | `v1.5` | A derivative of release 1.4 for the next tile, with four 256x256 SRAMs and REVISION 8 | SIGNOFF PASS (runs w256-1, release-1.5) |
| 1.6 | `eag-eco3` | 5483e9e | `v1.6` | CLEAR_FLAGS also clears BIST_MASK, and REVISION reads 4, made in metal alone on release 1.4 | SIGNOFF PASS (runs eco3-1, release-1.6); the 900 MHz eight-macro part of record |
| 1.7 | `eag-area` | 6d8318f | `v1.7` | Release 1.6's function at REVISION 5 in a die of 23,146 um2, laid out anew | SIGNOFF PASS (runs area-1, release-1.7); the part of record for tile slots of its outline |

One uninterrupted `make signoff` on a clean clone of commit 6d8318f gave SIGNOFF PASS for the eight databases and
the rehearsal, with the project's own checks passing and every layout's sign-off figures those of its run
(run release-1.7). A clone carries no tags, so a release is built from its commit (`git checkout COMMIT`, then
`make signoff`); the tag stands beside it.

## Building and signing off

`make ci` is the test command that CI runs. It runs the model and lane-count checks, the bench of every
configuration, release 1.0's coverage and mutants under the sign-off command, each layout through placement with
its checks and early sign-off run, and release 1.4's synthesis. Release 1.5's placement and its checks are left
to `make signoff`, so that CI keeps to about 20 minutes. The release history lists each step. A clean clone's `make ci`
of commit a1e3de4 passed in 31 minutes on seven cores beside the release 1.7 rebuild.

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
| `make signoff-eco3` | Release 1.6 from a built release 1.4, power by class in `build/signoff/power-eco3` | `build/handoff-eco3` |
| `make eco3-checks` | The project checks of release 1.6: scan shift, reset run, floorplan, tie pairs at REVISION 4, the metal check, the new paths, SLVT, hold buffers and both equivalence proofs | |
| `make eco3-rehearsal` | The metal stage on one spare connection, in `build/eco3-rehearsal` | |
| `make eco3-mutants` | Mutants on release 1.6's RTL, outside CI | |
| `make w256-trial W256_CHANNEL=W W256_DIR=build/w256-channel-W` | Release 1.5's channel trial at a width of W um | |
| `make w256-grid-check` | Release 1.5's empty-grid check | |
| `make signoff-area` | Release 1.7 from a built release 1.6, power by class in `build/signoff/power-area` | `build/handoff-area` |
| `make area-checks` | The project checks of release 1.7: scan shift, reset run, floorplan with the core utilization, tie pairs at REVISION 5, SLVT, hold buffers, equivalence and the status copy | |
| `make area-trial AREA_HEIGHT=H` | Release 1.7's outline trial at a legal die height of H um, in `build/area-trial-H` | |
| `make area-variant AREA_VARIANT=NAME AREA_VARIANT_SETTINGS=...` | A comparison layout of release 1.7 with some means left out | |
| `make eco-status-copy`, `make w256-status-copy` | The status-copy checks of releases 1.1 and 1.5, outside CI | |
| `make model` | The Murphi models, outside CI |
| `make ir-estimate IR_DEF=DEF IR_DIR=DIR` | The router's IR estimate of a layout at each phase of the bump grid over one repeat | |

Needed on the machine: the sign-off command `signoff` (the project's sign-off, described by `signoff help`), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Everything that names those four tools stands in `tools/`. `build/` may be a link to a cache folder.

## Open

- The repair of the rate (the early read at the bank slot) is in the RTL, the bench and the ordering model, but
  no part has been laid out with it yet: releases 1.2, 1.5, 1.6 and 1.7 each need a new layout, or release
  1.6 a new flow in place of its ECOs, and sign-off. The release 1.0 flow on the repaired RTL passed CI's
  placement checks and its early sign-off run, with +48.1 ps of setup at placement in the lanes, and its global
  route at four threads overflowed one gcell edge at the north edge by x = 184 um (run repair-probe-1). Release
  1.7's flow on it stopped in the tree step at the scan-chain check, as one of its trial layouts did before
  (run area-repair-1).
- `make signoff` at this commit stops at release 1.1's netlist patch: the netlist patches of releases 1.1 and 1.4
  and release 1.6's metal mapping are written in the names of netlists synthesized before the repair. Each
  release is rebuilt from its own commit, and CI no longer runs release 1.4's patch, tie pairs, floorplan check
  or the rehearsal.
- Static IR drop is signed off at one phase of the chip's bump grid, centred on the die. Over one repeat of the
  grid, release 1.0's layout estimates up to 3.42% on VDD and 3.51% on VSS at its worst phase, against 1.61 /
  1.54% centred and the specification's 2.4%, and release 1.7's up to 4.16 / 4.01% against 1.87 / 1.83% centred
  (run ir-phases-1). No part's grid answers the worst phase yet.
- Release 1.7's tree keeps release 1.3's settings and the DR-16 macro leaves but for two: leaf clusters of up to
  25 um and leaves from the SLVT BUFx2. With release 1.3's own settings its logic power read 18.358 mW at best,
  over the 18.10 mW goal (run area-1).
- Release 1.7's hot-spot means take 0.54 point off the drop but leave 5.6 ps less setup (+37.8 against +43.4 ps)
  and 1.0 ps less hold than the same layout without them, both above their bounds (run area-ir-1).
- Release 1.7's outline trial took 110.97 um because the IR estimate, scaled to a routed layout's power, put
  106.65 and 102.33 um over 2.4%; unscaled they kept under it by 0.1 point, and no lower height was tried with
  local straps at its gaps (run area-trial-1).
- Release 1.7's spare rule gives six clusters, five of them in the band, where release 1.6 has 13; the macro rows
  and the channels' middles have none within 40 um.
- One release 1.7 layout tried at egress density 0.45 without the south-mouth blockages stopped in release 1.3's
  tree step, whose chain check found a scan output fed through repair inverters from a flop other than its
  chain's last; the cause was not traced (run area-1).

- The four-macro derivative keeps release 1.4's function, and bringing release 1.6's change to it is a later job.
- Release 1.6's old mask clear now passes the new AO22 and keeps +102 to +122 ps of setup instead of release
  1.4's +217 ps, far above the block's worst path (run eco3-1).
- Release 1.6's mutant survivors 23, 26, 91 and 107 got no test, since the ports cannot show them; 91 is caught by
  `make eco3-status-copy` outside CI, and 26 is read as equivalent without a proof (run eco3-1). The bench finds
  the cycle at which a CLEAR_FLAGS in the clear after a stopped test starts to clear the mask only to within a
  window of 17 cycles.
- The grade's own equivalence proof runs with the ready register's copy folded back, because on the unfolded
  netlist it found no relation for the copy from power-up (run grade-1). Sign-off's `equiv` and `rtl` take the
  unfolded netlist.
- Surviving mutants: release 1.0's three (run mutants-1), and on the RTL with the early read the same 23 and 26
  with mutant 11, a bank request forced high through the early read's term, which changes power only (run
  mutants-3); release 1.1's mutant 90, caught by
  `make eco-status-copy` outside CI, and release 1.5's mutants 22 and 90, with mutant 25 in some draws.
- The benches of releases 1.4 and 1.5 do not check BIST_MASK's bit order, since BIST_INVERT fails every macro at
  once. Release 1.6's bench does, with the project's macro model failing one macro a run.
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

The release history gives each item in full. `signoff/pending` holds one row of the project's own, the IR drop at
the bump grid's worst phase; no limit was found to misstate the requirements.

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
| `area/` | Release 1.7: RTL and bench patches, the floorplan written from release 1.6, make rules of the layout, trial and checks |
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
