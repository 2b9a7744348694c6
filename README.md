# Damselfish-EAG

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile of a molecular-dynamics
accelerator. Each cycle it takes one feature row of one edge (eight BF16 message components and their radial
weights), multiplies them in eight lanes and adds the products into FP32 accumulators for 256 nodes x 4 rows,
held in four node banks of two 256x128 SRAMs each. At the end of a pass it streams every node to the
node-update unit and clears the banks. It is one flat block, `eag`, in ASAP7 at 900 MHz, with a 1.0 GHz grade
of the same function, footprint and pins, a power-recovered 900 MHz layout of that function (release 1.3), and
that layout with spare cells and a REVISION set in metal (release 1.4), which is now the 900 MHz part of record.
Release 1.5 is a derivative of release 1.4 for the next tile, with the same function, ports, pins and outline
built from four 256x256 SRAMs, one a bank, laid out anew; release 1.4 stays the eight-macro part of record.

![Final layout, cells only: the eight SRAMs along the north edge, lanes below them, ingress at the west edge, egress at the east](doc/layout.png)

The picture is the final layout of release 1.0 (run signoff-5), with wiring and fill hidden. The release 1.1
layout is the same with 467 cells added (`runs/eco1-1_layout.png`); the 1.0 GHz grade (`runs/grade-1_layout.png`)
and release 1.3 (`runs/lp-1_layout.png`) are laid out anew in the same outline, and release 1.4 is release 1.3
with 149 cells added (`runs/eco2-1_layout.png`). The four-macro derivative is `runs/w256-1_layout.png`.

**Status: six databases and a metal-only rehearsal, each with SIGNOFF PASS.** A clone carries no tags, so each release is built from its
commit (`git checkout COMMIT`, then `make signoff`); the tag stands beside it.

- **Release 1.0** (commit c0b31f2, tag `v1.0`) is the tape-out database at 900 MHz. `make signoff` on a clean
  clone of that commit, with an empty home folder, rebuilt the RTL (cd90ca7) to the GDS and gave SIGNOFF PASS
  (30 passed, 4 not applicable), with the project's own checks passing on the same layout (run signoff-5).
- **Release 1.1** (commit de1205f, tag `v1.1`) adds the STALL_CYCLES register and CONFIG REVISION = 1 as a
  functional ECO on the release 1.0 database: no start cell moved, removed or resized, and ports, pins and
  outline are unchanged. `signoff/eag-eco1.toml` holds the same limits, a `[frozen]` table against the release
  1.0 layout and the ECO's own goals. The clean rebuild of that commit gave SIGNOFF PASS for `eag` and
  `eag-eco1` (run release-1.1); the figures come from run eco1-1.
- **Release 1.2** (commit 8f4e789, tag `v1.2`) adds `eag-1g`, the 1.0 GHz grade of release 1.1: the same
  RTL and function laid out again for `clk` at 1.000 ns, with release 1.1's outline, pins and pin order
  (`frozen` passes against it). `signoff/eag-1g.toml` includes the locked 1.0 GHz limits. `make signoff` on a clean clone of that commit, with
  an empty home folder, gave SIGNOFF PASS for `eag` (30 passed), `eag-eco1` (31 passed) and `eag-1g` (31 passed,
  `frozen`, `record` and 8 of 8 goals among them), with the project's own checks passing on all three layouts and
  the three layouts byte for byte those of runs signoff-5, eco1-1 and grade-1 (run release-1.2). The grade's
  figures below come from run grade-1.
- **Release 1.3** (commit d18fab5, tag `v1.3`) adds `eag-lp`, release 1.1's function laid out again at
  900 MHz for lower power, with release 1.1's RTL, bench, constraints, outline, pins and pin order (`frozen`
  passes against it), so that it takes release 1.1's place in the tile slot: **it is now the 900 MHz part of
  record**. Its logic power on the power virus is 18.08 mW against release 1.1's 19.47 mW (-7.1%), and its
  cells leak 0.287 mW at SS against 0.397 mW. `signoff/eag-lp.toml` includes the locked limits of release 1.3.
  `make signoff` on a clean clone of that commit, with an empty home folder, gave SIGNOFF PASS for `eag` (30
  passed), `eag-eco1` (31), `eag-1g` (31) and `eag-lp` (31, `frozen`, `record` and 9 of 9 goals among them),
  with the project's own checks passing and the hand-off views written for all four layouts. The layouts of
  releases 1.0 to 1.2 came out byte for byte those of runs signoff-5, eco1-1 and grade-1, and release 1.3's
  that of run lp-1. The disk filled during the grade's planted faults, so after space was freed `make
  signoff-1g` continued the same build from there (run release-1.3). The figures below come from run lp-1.
- **Release 1.4** (commit 21eb9d9, tag `v1.4`) adds `eag-eco2`: 13 spare clusters and a REVISION of 2 set by
  four tie pairs, as a functional ECO on the release 1.3 database, with placement, clock tree, ports, pins and
  outline kept (`frozen` passes against release 1.3). Its metal-only rehearsal `eag-metal` moves REVISION bit 0
  from its TIELO to its TIEHI on V1 and M2 alone and passes with V2 to V9 and M3 to M9 frozen, so **release 1.4
  is now the 900 MHz part of record**. Every timing, clock and power figure is release 1.3's within 0.2 ps and
  0.001 mW. `signoff/eag-eco2.toml` and `signoff/eag-metal.toml` include release 1.3's locked limits. The
  figures below come from runs eco2-1 and metal-1, on the layout of commit 1aa3d2d. One uninterrupted `make
  signoff` on a clean clone of the release commit, with an empty home folder, gave SIGNOFF PASS for `eag` (30
  passed), `eag-eco1`, `eag-1g`, `eag-lp`, `eag-eco2` and `eag-metal` (31 each), with the project's own checks
  passing, the hand-off views of the five databases written, and all six layouts byte for byte those of their
  runs (run release-1.4, which also explains why the disk filled in run release-1.3).
- **Release 1.5** (commit a097abf, tag `v1.5`) adds `eag-w256`, a derivative of release 1.4 for the next tile: the same
  function, ports, pins, pin order and outline (`frozen` passes against release 1.4), with each node bank one
  `fakeram7_256x256` macro, REVISION 8 from four tie pairs designed into the RTL, eight lanes only, and a layout
  of its own at 900 MHz. `signoff/eag-w256.toml` includes the locked limits of the derivative. Its figures come
  from run w256-1 on the layout of commit e4cb69d (RTL patch of commit a9c4647), which gave SIGNOFF PASS with the
  project's own checks passing. Release 1.4 stays the eight-macro part of record. One uninterrupted `make
  signoff` on a clean clone of the release commit, with an empty home folder and ten sign-off cores, gave SIGNOFF
  PASS for `eag` (30 passed), `eag-eco1`, `eag-1g`, `eag-lp`, `eag-eco2`, `eag-metal` and `eag-w256` (31 each),
  with the project's own checks passing, the hand-off views of the six databases written, and all seven layouts
  byte for byte those of their runs (run release-1.5).

The frozen RTL and bench stay as they were, so `make` still rebuilds release 1.0 byte for byte. Release 1.1 is
built on top of it: `eco/` holds the RTL and bench patches, which make applies to a copy in `build/eco1/src`,
and the netlist patch, which the ECO stages (`flow/eco1_*.tcl`) apply to the release 1.0 final database. The
grade (`grade/`, `constraints/grade/`, `flow/grade_*.tcl`) synthesizes those patched sources at 1.000 ns and
runs the shared layout stages in `build/grade`, from a committed cut of the release 1.1 final DEF
(`grade/floorplan.def`). Release 1.3 (`lp/`, `flow/lp_*.tcl`) runs the same shared stages in `build/lp` from
release 1.1's own synthesis and the same floorplan cut, with tree, scan-order and ECO steps and settings of its
own that the shared stages read with release 1.0's values as their defaults. Release 1.4 (`eco2/`,
`flow/eco2_patch.tcl`, `flow/metal_flip.tcl`) patches a second copy of release 1.1's sources with REVISION as a
value of the patch, and runs its patch stage and release 1.1's route, repair and fill stages on the release 1.3
final database in `build/eco2`; the rehearsal flips one net of that result in `build/metal`. Release 1.5
(`w256/`, `flow/w256_*.tcl`) patches a copy of release 1.4's sources, synthesizes it with the 256x256 macro and
runs the shared stages in `build/w256` from a committed cut of the release 1.4 final DEF (`w256/floorplan.def`:
die, tracks and pins), with its own rows, macro row, grid rule, tie pairs and spare clusters. `make signoff`
builds and signs off all six databases and the rehearsal.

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

Figures that rest on the SRAM power model or on its typical-only timing view are estimates. The shift-mode
figures of releases 1.0 and 1.1 are those of runs signoff-5 and eco1-1; since the resets and `bist_enable` take an
input delay in shift mode, sign-off reads +5212.3 and +5037.5 ps (run release-1.2), all else unchanged.

### The 1.0 GHz grade (run grade-1)

| Target | Specification or goal | Release 1.1 (run eco1-1) | Grade (run grade-1) |
| --- | --- | --- | --- |
| Setup at SS, func and bist | WNS at least 0 at 1.000 ns, TNS 0 | +38.4 ps at 1.111 ns | +36.9 ps (ingress inputs); TNS 0 |
| Setup at SS, shift | met at 10 ns | +5312.1 ps | +5091.3 ps |
| Hold at FF, every mode | WNS at least 0, TNS 0 | +8.8 ps | +11.0 ps; TNS 0 |
| `ingress_ready` | 650 ps outside, insertion counted; at least +20 ps | +38.4 ps (722 ps) | +40.1 ps |
| Ingress inputs, setup / hold | 650 ps outside | +75.0 / +13.4 ps (722 ps) | +36.9 / +13.6 ps |
| Egress outputs, `egress_ready` | 450 ps outside | met (500 ps) | met (sign-off `slack`) |
| SLVT share | at most 35% of cells | 7.02% | 6.55% of 33,110 |
| Hold buffers | at most 2,823, by class | 2,823 (macro 418, scan 1,186, port 1,211, register 8) | 2,334 (436, 1,005, 879, 14) |
| Port-register skew; clock slew | at most 50 ps; at most 60 ps | 29.1 ps; 41.8 ps | 26.0 ps; 34.7 ps |
| Static IR, power virus at its own power | at most 2.4% a rail; SRAMs at 0.3 mW + 4.11 mW an access a cycle | 1.60% / 1.52% | 1.79% / 1.70%; 2.00% / 1.98% without the hot-spot means (run grade-ir-1) |
| Power at TT, power virus | (no limit) | 36.7 mW, leakage 1.09 mW (1.43 mW at SS) | 40.6 mW, leakage 1.09 mW (1.44 mW at SS) |
| Sustained stall share | at most 10% | 3.07% | 3.07% |
| Outline, pins | equal to release 1.1 | | `frozen` passes (ports, pins, pin order, outline) |
| DRC, LVS, antenna | as release 1.0 | 0 violations; LVS clean | 0 violations; LVS clean; the kit has no antenna rules |
| Cells | at most 53,778 at synthesis | 26,889 | 27,294 at synthesis, 33,110 placed |

### Release 1.3, the power-recovered layout (run lp-1)

| Target | Specification or goal | Release 1.1 (runs eco1-1, lp-baseline) | Release 1.3 (run lp-1) |
| --- | --- | --- | --- |
| Logic power, power virus at TT (`power_mw - macro_power_mw`) | at most 18.5 mW (locked goal) | 19.47 mW | 18.08 mW |
| Cells' leakage at SS | at most 0.30 mW (project's measurement) | 0.397 mW | 0.287 mW |
| Hold buffers | at most 1,900; the scan class at most 593 | 2,823 (macro 418, scan 1,186, port 1,211, register 8) | 1,176 (macro 160, scan 75, port 921, register 20) |
| Setup at SS, func and bist | at least +30 ps (locked goals) | +38.4 ps | +44.0 ps (lane 5, dispatch to multiply); TNS 0 |
| Setup at SS, shift | met at 10 ns | +5,037.5 ps | +4,959.2 ps |
| `ingress_ready` | at least +30 ps (`scripts/port_slack.py`) | +38.4 ps | +56.4 ps |
| Hold at FF, every mode | at least +7 ps (locked goal) | +8.8 ps | +11.5 ps; TNS 0 |
| Port-register skew; clock slew | at most 55.6 ps; at most 60 ps | 29.1 ps; 41.8 ps | 45.1 ps; 33.1 ps |
| Mean `clk` insertion at SS | no later than 197.4 ps | 197.4 ps | 195.9 ps |
| SLVT share | at most 35% | 7.02% | 5.70% of 31,457 |
| Static IR, power virus | at most 2.4% a rail | 1.60% / 1.52% | 1.54% / 1.41% (run lp-ir-1 for the hot spots) |
| Sustained stall share | at most 10% | 3.07% | 3.07% |
| Outline, pins | equal to release 1.1 | | `frozen` passes (ports, pins, pin order, outline) |
| DRC, LVS | clean | 0 violations; LVS clean | 0 violations; LVS clean |
| Scan | 16 chains with their ports, none over 574 flops | longest 574 | 516 to 537 flops on `clk`, 112 on `pclk` |
| Cells | at most 53,778 at synthesis | 26,889 | 26,889 (release 1.1's synthesis), 31,457 placed |

### Release 1.4, spare cells and the revision in metal (runs eco2-1, metal-1)

| Target | Goal | Release 1.3 (run lp-1) | Release 1.4 (run eco2-1) |
| --- | --- | --- | --- |
| Cells moved, removed; resized; added | 0, 0; at most 10; at most 250 | | 0, 0; 0; 145 (149 placed, the 4 open tie cells not in the netlist view) |
| Nets rerouted | at most 500 | | 55 (28 new, 18 touched, 9 neighbours) |
| Setup at SS, func and bist | within 2 ps | +44.0 ps | +44.0 ps; TNS 0 |
| `ingress_ready`; ingress inputs setup / hold | within 2 ps | +56.4; +46.3 / +13.1 ps | +56.4; +46.3 / +13.1 ps |
| Hold at FF, every mode | at least +10 ps | +11.5 ps | +11.5 ps; TNS 0 |
| Mean `clk` insertion at SS; port-register skew; clock slew | within 1 ps | 195.9; 45.1; 33.1 ps | 195.9; 45.1; 33.1 ps |
| Logic power, power virus at TT; cells' leakage at SS | at most 18.10 mW; at most 0.289 mW | 18.08 mW; 0.287 mW | 18.08 mW; 0.288 mW (0.2876) |
| Hold buffers | at most 1,200 | 1,176 | 1,176 |
| IR; stall share; SLVT; DRC, LVS | within the limits; clean | 1.54 / 1.41%; 3.07%; 5.70%; clean | 1.54 / 1.41%; 3.07%; 5.67% of 31,606; clean |
| REVISION | 2, each bit set in metal | 1 (folded by synthesis) | 2; `equiv`, `rtl` and the bench at 2 |

| Rehearsal (run metal-1) | Goal | Result |
| --- | --- | --- |
| `frozen` against release 1.4 | `base_layers`, ports, pins, pin order, outline, clock tree; V2 to V9 and M3 to M9 unchanged | 21 of 21 items, 0 changes each |
| Cells added, removed; resized, moved | at most the two tie cells of bit 0; 0, 0 | 1 (`eco2_revision_0_high`), 1 (`eco2_revision_0_low`); 0, 0 |
| Nets rerouted | at most 10 | 1 (`eco2_revision_0`), its V1 and M2 stub |
| Function | `equiv` and `rtl` at REVISION 3 | pass; the bench at 3 passes |
| Timing, DRC, LVS | pass | pass, with release 1.4's figures |

### Release 1.5, the four-macro derivative (run w256-1)

| Target | Goal | Release 1.4 (run eco2-1) | Release 1.5 (run w256-1) |
| --- | --- | --- | --- |
| Setup at SS, func and bist | at least +30 ps (locked) | +44.0 ps | +42.6 ps (`ingress_ready`); TNS 0 |
| Hold at FF, every mode | at least +7 ps (locked) | +11.5 ps | +11.7 ps; TNS 0 |
| `ingress_ready`; port-register skew; clock slew | at least +30 ps; within 55.6 ps; within 60 ps | +56.4; 45.1; 33.1 ps | +42.6; 21.6; 41.6 ps |
| Logic power, power virus at TT; cells' leakage at SS | at most 19.47 mW; at most 0.30 mW | 18.08 mW; 0.288 mW | 18.34 mW; 0.232 mW |
| Hold buffers | at most 1,900, scan class at most 593 | 1,176 | 877 (scan 62) |
| Static IR, power virus; stall share; SLVT | within 2.4%; within 10%; within 35% | 1.54 / 1.41%; 3.07%; 5.67% | 1.86 / 1.82%; 3.07%; 3.86% of 31,280 |
| Outline, pins, pin order; cells at synthesis | release 1.4's (`frozen`); at most 53,778 | | `frozen` passes (ports, pins, pin order, outline); 26,613 |
| DRC, LVS; bank write latency; forwarding | clean; within 11; usable at 4 | clean; 10 cycles; from 3 | clean; 10 cycles; from 3 |
| Chains | 16, none longer than 574 flops | 16 | 16, 112 to 539 flops, 24 tied spare flops on none |
| Channel width | set by a placement trial | | 30 um (run w256-channel-1) |

The macro power rests on the plan's model of the 256x256 macro (8 mW accessed every cycle, 0.6 mW idle), an
estimate, and so do the IR figures. The hot-spot means of release 1.3 cut the static drop from 2.13 / 2.00% to
1.86 / 1.82% without a setup or hold regression (run w256-ir-1).

## What release 1.4 added

- **Revision:** synthesis had folded REVISION out of release 1.3's read logic, so 11 patch gates decode a CONFIG
  read and pass each tie net through an AO32 into its bit of the APB read register, masking the old term on all
  four bits. Each pair abuts its AO32 in one row, the used cell outermost, so the bit net's M2 runs over the
  open output of the other cell and a flip touches V1 and M2 alone (`make eco2-check-ties` checks it).
- **Spares:** 13 clusters of two scan flops, NAND2, NOR2, two inverters, AO22, two buffers and a TIELO, one in
  each 40 um square with a quarter of its area outside the macros, every input tied, on no chain.
- **Cost:** 0.2 uW of leakage at SS from the new cells (0.18 uW in the spares) and nothing measurable at TT.
  The new read paths keep +5,342.1 ps of setup and +34.7 ps of hold; nothing else moved by more than 0.2 ps.

## What release 1.5 added

- **Memory:** each bank is one `fakeram7_256x256`, bank r holding row r of every node with all eight channels
  in one word, so every beat reads and writes one macro in the same slots as before. The memory test runs on
  the four macros at once in the same 5,120 accesses, and BIST_MASK has a bit a macro (7:4 read 0).
- **Revision and lanes:** REVISION reads 8 from four tie pairs in the RTL; bit 3 marks the four-macro part.
  `LANES` is 8 only, since the macro has no write mask, and `make w256-lanes-check` holds it.
- **Floorplan and grid:** rows made anew and cut around a north macro row with two 30 um channels (run
  w256-channel-1); M4 straps kept out of a 4 um pin-access strip beside each pin edge and M5 and M7 at release
  1.3's densities, checked on the empty grid for pin access and DRC before placement (`make w256-grid-check`).
- **Tie pairs and spares:** each bit net enters the read logic through a BUFx2 that its pair abuts, the used
  cell outermost (`make w256-check-ties`); 12 spare clusters by release 1.1's rule, outside the macros and the
  pin-access strips.
- **Cost:** 18.34 mW of logic power on the power virus against release 1.4's 18.08 mW, within release 1.1's
  19.47 mW; the read and write buses drew 0.139 and 0.082 mW of switching power
  against release 1.4's 0.138 and 0.050 mW (run w256-1).

## What release 1.3 changed and saved against release 1.1

By group on the power virus at TT (run lp-1 against run lp-baseline): clock 4.98 to 4.02 mW, sequential 8.43 to
8.45 mW, combinational 6.06 to 5.61 mW, logic power 19.47 to 18.08 mW; on the sustained workload 19.02 to
17.67 mW. By class:

- **Clock tree and gates, -0.96 mW.** Leaves of at most 20 um on cells from BUFx4f up and gated roots sized to
  their load: one BUFx24 and six BUFx16f are left of release 1.1's 57 and 130, and 573 buffers are BUFx4f or
  BUFx6f. The cells' internal power fell from 2.83 to 1.86 mW; their switching stayed at 2.1 mW. At the end of
  the tree stage the buffers and gates that reach the most registers take the next larger cell until the mean
  insertion is back to release 1.1's (seven cells). Leakage at SS 197 to 144 uW.
- **Hold buffers, -0.34 mW.** 2,823 to 1,176. The scan class fell from 1,186 to 75: after the tree the chains
  are dealt again a whole clock leaf at a time, later-clocked leaves first within windows of four, and the
  hops to a later-clocked leaf fell from 2,383 to 123. The port class fell from 1,211 to 921 with the grade's
  slot gate leaves, the macro class from 418 to 160. The ECO keeps its missed-only repair and 13 ps margin.
- **Sizing and threshold, -0.02 mW at TT and -0.025 mW of leakage at SS** (run lp-steps-1). In the ECO, between
  its setup and hold repairs, 4,812 cells went back to their synthesized size or a higher threshold where 40 ps
  of the router's setup slack stayed. Repair buffers leak 58 to 34 uW at SS against release 1.1; SLVT is 5.70%
  of the cells.
- **Port buffers, -0.03 mW** and 36 to 1 uW of leakage at SS, on the RVT cell (`ingress_ready` keeps SLVT).
- The flops (8.45 mW) and the lanes' logic (2.98 mW) stay, as the baseline foresaw.

Each step's share is measured in run lp-steps-1.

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

## What the 1.0 GHz grade changed and cost

- **Lane loop:** synthesis at 1.000 ns closes it. A trial placement with the tree, before repair, left every
  stage of the loop over 39 ps, where the 900 MHz synthesis had missed the add stage by up to 39.4 ps, so no
  skew is used (run grade-trial-1). The synthesis has 1.5% more cells than release 1.1's.
- **`ingress_ready`:** the stall sample reads a copy of the ready register, so the register drives the port gate
  alone; the ready and port-reset stage registers sit beside that gate on SLVT cells and take taps that stay
  inside the port-register window. +40.1 ps against +38.4 ps at 900 MHz.
- **Ingress capture:** the slot gate trees take stronger buffers, and the ingress hold buffers fell from 1,211
  to 879. The ingress inputs, at +36.9 ps, are now the worst path.
- **Routing:** soft blockages keep the top 8 um of each channel free of logic, where the egress read logic
  had overflowed the strip above the macro row.
- **Cost:** 33,110 placed cells (+335), SLVT 6.55% (7.02%), 2,334 hold buffers (2,823), 40.6 mW at TT on the
  power virus (+10.5%, the SRAM model's share with the clock), the same leakage, and VDD 1.79% / VSS 1.70% of
  static drop (1.60% / 1.52%). Releases 1.0 and 1.1 rebuild byte for byte from the shared scripts (run
  release-1.2).

## What is closed and open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration notes and review table, with the
  release 1.1 register, the ECO review (CR-1 to CR-12) and the speed grade review (SR-1 to SR-4, SM-1 to SM-5).
- Bit-exact reference model and its generated cases; Murphi models of the ordering and of the APB crossing, the
  latter at nine and ten `clk` edges per `pclk` period (`make model`, run crossing-2).
- RTL of every unit at full size, eight lanes (four also builds), frozen (cd90ca7); release 1.1 as a patch.
- Self-checking testbench, locked; eleven runs in release 1.0 and twelve in release 1.1 and the grade, whose
  bench runs at 1.000 ns; coverage and mutants meet their bars. The count's saturation at eight lanes and the
  status copy's crossing are checked outside sign-off's bench (run mutants-2).
- Constraints by mode for both periods, synthesis, equivalence, floorplan, grid, scan, placement, clock tree,
  routing, ECO and GDS.
- Release 1.1 as a scripted ECO on the release 1.0 database, and the grade as a layout of its own in release
  1.1's outline and pins, each with `frozen`, its goals, `equiv` and `rtl`, and the project's own equivalence
  proof.
- IR hot spots cleared by clock buffer spacing and local straps at both periods (runs hotspot-1, grade-ir-1).
- A planted fault for each of the project's own checks and for the bench, in every configuration; sign-off's
  `faults` passes (10 in release 1.0, 14 in release 1.1, 12 in the grade, 14 in release 1.3, 15 in release
  1.4, 3 in the rehearsal and 28 in release 1.5).
- Release 1.3 (`eag-lp`): every target of its plan is met on release 1.1's function, outline and pins, with
  `frozen`, `equiv` and `rtl` against release 1.1, the project's checks with its own bounds (`ingress_ready` at
  least +30 ps, hold buffers at most 1,900 with the scan class at most 593), its baseline, steps, trials and hot
  spots recorded (runs lp-baseline, lp-steps-1, lp-1, lp-ir-1), and review rows LR-1 to LR-5 and LM-1 to LM-5.
- Release 1.4 (`eag-eco2`): every target of its plan is met on release 1.3's layout, with `frozen` (placement
  and clock tree kept), `equiv` and `rtl` at REVISION 2, the project's checks with its own bounds (hold buffers
  at most 1,200, the ingress window within 2 ps of release 1.3's, the cells' leakage at SS at most 0.289 mW),
  the tie-pair check, and review rows MR-1 to MR-5 (runs eco2-1, eco2-frozen-1). Its rehearsal `eag-metal`
  passes with `base_layers` and V2 to V9 and M3 to M9 frozen, at REVISION 3 (run metal-1).
- Release 1.5 (`eag-w256`): every target of its plan is met on release 1.4's function, outline and pins, with
  `frozen` against release 1.4, `equiv` and `rtl` at REVISION 8, the lanes check of its own, the empty-grid
  check, the project's checks taught the derivative with their planted faults, the channel trial, the hot
  spots before and after, and review rows WR-1 to WR-4 and WM-1 (runs w256-channel-1, w256-1, w256-ir-1).
- Hand-off views of all six databases with their manifests (`doc/integration.rst`). Each hand-off SDC is read
  alone in the static timer at SS and FF, and every endpoint is timed in every mode, the reset and BIST ports in
  shift mode included (run handoff-sdc-1).

Open:

- The project's equivalence proof of the grade runs on the final netlist with the ready register's copy folded
  back, after a check that the copy takes the register's cell, next state, scan enable and clock. On the
  unfolded netlist the proof found no relation for the copy from power-up (run grade-1). Sign-off's `equiv` and
  `rtl` take the unfolded netlist.
- Mutant 90 of release 1.1 (the APB status copy loading in every cycle but the toggle's) still survives sign-off's
  mutant draw: the check that catches it reaches inside the design, which sign-off's bench refuses, so it runs
  in `make eco-status-copy`, outside CI. The three mutants of release 1.0 also survive (`runs/mutants-1.rst`).
- In releases 1.0 and 1.1 the ingress inputs keep 1,211 hold buffers and the IR spots of run hotspot-1; the
  grade has 879 and release 1.3 921, each with its own spots.
- Release 1.3's trim of the mean insertion acts on the tree stage's estimate, calibrated against sign-off on
  release 1.1's tree and one trial of this one (25.3 ps apart in both); its margin at sign-off is 1.5 ps. Its
  port-register skew rose from 29.1 to 45.1 ps, within the 55.6 ps limit.
- Release 1.3's tree steps keep two settings that only trials used (leaves sized to a slew aim, early leaves
  on LVT; run lp-1, trials), and its slot gate step repeats the grade's walk of the slot gate trees, which
  `duplicates` shows.
- The shift budget that sign-off's configuration gives the reset and BIST ports did not bind in a trial with a
  larger value; the SDC's input delays are checked by the hand-off SDC check.
- The ECO stages and the grade's floorplan repeat some lines of the frozen scripts, which `duplicates` shows;
  they stay copies so that the frozen scripts keep their release 1.0 content. The saturation bench repeats the
  locked bench's port list.

- Release 1.4's tie-pair check meets on release 1.4 only the plain case of its access rule: the bit net's own
  M2 runs over each open output, so the free span is empty. A span of some length (0.139 um) is judged only on
  the rehearsal's bit 0. The check reads M2 alone at the access point; V1 spacing and M1 enclosure there are
  left to the rehearsal's DRC.
- Early in a clean `make signoff` the planted faults of release 1.1 and the grade work in whole copies of the
  project, 1.8 to 2.9 GB each, until it passes sign-off's 3 GB bound (run release-1.4). That explanation rests
  on the measured sizes, not on sign-off's own count. The release run keeps within the disk by the disk check,
  eight sign-off cores and a disk cleared of trial folders.
- Release 1.5 is built at eight lanes only, which departs from the requirements' range of 4 to 8 for this part
  alone: the 256x256 macro has no write mask, so four lanes would write a bank's word at edge 11, where the next
  beat to that bank reads it (specification, "Four-macro derivative"). The four-lane build stays with the
  eight-macro parts.
- In release 1.5, mutant 22 (the clear's address order, which the specification leaves open, so no port shows
  it) and mutant 90 (the status copy, caught by `make w256-status-copy`, outside CI, and its planted fault) survive
  sign-off's draw within the bars; in some draws mutant 25 (lane 0's adder zero search on sum bits 1:0, which we
  read as unreachable, unproved) survives too. BIST_MASK's bit order is not checked by the bench, since
  BIST_INVERT fails all four macros at once (0x0F), as it fails all eight (0xFF) in release 1.4.
- Release 1.5's IR, macro power and logic power rest on the plan's model of the 256x256 macro (8 mW accessed
  every cycle, 0.6 mW idle), an estimate. Its worst IR spots lie in the middles of the channels, beside bank
  1's pin edge, which the pin-access strips leave fed from the channel's centre (run w256-ir-1).
- Release 1.5's project checks repeat parts of release 1.4's spare step (`flow/w256_spares.tcl` against
  `flow/eco2_patch.tcl`), and its faults that read sign-off samples use release 1.1's and 1.3's cuts.
- Release 1.4's patch stage repeats the helper procedures and the spare-cluster step of release 1.1's, which
  `duplicates` shows; release 1.1's script stays as it is so that release 1.1 is not rebuilt.

No limit was found that misstates the requirements, and `signoff/pending` is empty. `make signoff-lp` and
`make signoff-1g` now write the scan netlist as release 1.4's targets do, without `-o`.

## Using it

The test command, which CI runs:

    make ci

It runs the model checks, the lane-count check, the testbench of all five configurations (release 1.1 and the
grade on the patched copy, releases 1.4 and 1.5 on their own), the count's saturation at eight lanes, the coverage and
mutants of release 1.0 under the sign-off command, the flow through placement with its gates, the floorplan
check, the equivalence proof of the placed netlist and the early sign-off run, the grade's placement with its
early sign-off run, release 1.3's placement with its chain check and early sign-off run, and then release 1.3's
layout to its end with release 1.4's ECO and the rehearsal on it: the netlist patch against its sources, the
tie pairs of both and release 1.4's floorplan check. Last come release 1.5's lanes check and bench, and its
placement with the floorplan, chain and tie-pair checks and the early sign-off run. A clean clone's `make ci`
took 18 minutes on 7 cores beside another run.

`make signoff` builds everything from a clean checkout to the GDS, runs the whole sign-off with its planted
faults and the project's own checks, and writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF
per corner, SDC per mode, IR reports and the hot-spot record, with a manifest) into `build/handoff`. It then
runs the release 1.1 ECO on that database and signs it off with `signoff/eag-eco1.toml` (views in
`build/handoff-eco1`), lays out and signs off the grade with `signoff/eag-1g.toml` (views in
`build/handoff-1g`), release 1.3 with `signoff/eag-lp.toml` (views in `build/handoff-lp`, and its power by
class in `build/signoff/power-lp`) and release 1.4 with `signoff/eag-eco2.toml` (views in `build/handoff-eco2`,
power by class in `build/signoff/power-eco2`), each with the same checks, its equivalence proof and the bench
checks outside sign-off, the rehearsal with `signoff/eag-metal.toml`, and last release 1.5 with
`signoff/eag-w256.toml` (views in `build/handoff-w256`, power by class in `build/signoff/power-w256`). It first checks that 60 GB are
free for the build folders and the planted faults' copies (`make disk-check`).
Release 1.0 alone is `make handoff`; release 1.1 alone from a built release 1.0 is `make signoff-eco1`, and the
grade from a built release 1.1 `make signoff-1g`, release 1.3 `make signoff-lp`, release 1.4 from a built
release 1.3 `make signoff-eco2` (which ends with the rehearsal, `make signoff-metal`), and its project checks
alone `make eco2-checks` and `make metal-checks`; release 1.5 from a built release 1.4 `make signoff-w256`,
its checks alone `make w256-checks`, its channel trial `make w256-trial W256_CHANNEL=W
W256_DIR=build/w256-channel-W`, its empty-grid check `make w256-grid-check` and its status-copy run `make
w256-status-copy`. To build an older release, check out its commit (above) and run
`make signoff`. `make model` runs the Murphi models outside CI.

Needed on the machine: the sign-off command `signoff` (the project's sign-off), the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL of release 1.0, one module per file |
| `eco/` | Release 1.1: RTL and bench patches, patch logic, netlist patch and the ECO's make rules |
| `grade/` | Release 1.2: the 1.0 GHz grade's design description, make rules and floorplan cut |
| `lp/` | Release 1.3: the power-recovered layout's make rules and settings |
| `eco2/` | Release 1.4: RTL and bench patches, patch logic, netlist patch, make rules of the ECO, rehearsal and checks |
| `w256/` | Release 1.5: RTL and bench patches, the 256x256 model, floorplan cut, make rules of the layout and checks |
| `tb/` | Testbench and simulation models |
| `model/` | Reference model, case generator, Murphi models |
| `tests/` | Generated cases, scan shift and reset benches, bench checks outside sign-off, planted faults |
| `constraints/` | SDC by mode; the grade's in `constraints/grade` |
| `flow/` | Layout scripts by stage |
| `signoff/` | Sign-off configurations of the six databases and the rehearsal, and the limits |
| `scripts/` | Checks and helpers of the flow |
| `tools/` | Everything that names the tools |
| `doc/` | Specification, plan, integration notes, review |
| `runs/` | Run table (`runs.csv`), records and the sign-off figures |
