Damselfish-EAG implementation plan
==================================

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile. It takes one feature row of
one edge per cycle, multiplies eight BF16 message components by their radial weights and adds the products
into FP32 accumulators held in four node banks of SRAM. At the end of a pass it streams all 256 nodes to the
node-update unit and clears them. The block is one flat level, ``eag``, in ASAP7 at 900 MHz. What is seen at
the ports and registers is specified in the interface document; this plan covers how the block is built.

Data flow
---------

A beat enters a two-entry input buffer at the west edge, is checked against the beats in flight by the issue
stage, and then goes two ways at once: its message and weight to the lanes, and a read of its (node, row) to
the bank that holds that row. The read data and the product meet in the lane, which adds them and writes the
sum back to the same bank seven cycles after the read.

Bank r holds row r of every node, at the address equal to the node number. A bank is two
``fakeram_256x128`` macros: the low macro holds channels 0 to 3 and the high macro channels 4 to 7, 32 bits
each. The eight macros hold exactly 256 nodes x 4 rows x 8 channels x 32 bits.

Pipeline
--------

Edges count from the edge that takes the beat at the port. Nothing after issue ever stalls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - capture
     - Port registers and the input buffer at the west edge
   * - 1
     - issue
     - Hazard compare, bank slot check and early read, stall decision, forward select
   * - 2
     - dispatch
     - Message and weight at the lane inputs; read address in the bank's port register
   * - 3
     - read, multiply 1
     - The macro samples the read; significand product
   * - 4
     - read data, multiply 2
     - Read register at the macro; product exponent and special cases
   * - 5
     - operand
     - Row select of the read data (read crossbar) into the lane
   * - 6
     - align
     - Forward select, exponent compare, swap, shift
   * - 7
     - add
     - Add or subtract, leading-zero count
   * - 8
     - normalize
     - Shift, round, flush and saturate into the sum register
   * - 9
     - write data
     - Sum broadcast to the four banks' write registers
   * - 10
     - write
     - The macro samples the write

A beat reaches its bank write ten cycles after it is taken, one inside the specification's eleven. Counted from
issue, a bank is read two edges later and written nine edges later.

Hazards and forwarding
----------------------

Let d be the number of issue cycles between a beat and the youngest older beat to the same node and row. The
older sum reaches the bank only at the older beat's issue plus 9, while the new beat reads at its own issue plus
2, so the bank copy is stale for d up to 7. The lane therefore takes the older sum straight from its sum
register for d = 3, and from a three-deep history of its own sums for d = 4, 5 and 6. The history shifts every
cycle and is never clock-gated, so an entry's age counts cycles and not beats (a bubble between two edges to
one node would otherwise shift the rows by one). For d = 7 the sum has just left the history, so the lane loads
the third entry into its operand register in place of the bank word, one cycle before the sum would be lost.
For d of 1 or 2 the older sum does not exist yet, and issue stalls.

Separately, a beat issued exactly seven cycles earlier to the same bank writes in the cycle the new beat would
read it. The new beat then reads one cycle early instead, straight from the head of the input buffer in its
own issue cycle. Its data reaches the macro's read register a cycle ahead and stays there until the lane takes
it. The register loads only in the cycle after a read, so the older beat's write in the next cycle leaves it
alone, and no other read of that macro may come between. The early read is refused, and issue stalls, while
the same macro is read by the beat issued one cycle earlier or written by the beat issued eight cycles
earlier. The second refusal also keeps a beat from reading early a word that a beat eight cycles ahead has not
yet written. An early read made for a beat that then stalls on a hazard is simply not used. Ordered traffic
never meets either refusal, since the beats to one bank are at least four cycles apart, so it issues in every
cycle in which a beat waits, whatever idle cycles came before. Stalling at the slot instead, and reading one
cycle later, would hold a source that had run at one beat in two to that rate: each one-cycle wait rebuilds
the eight-cycle spacing at the next bank.

Issue keeps an eight-entry history of (valid, node, row), compares the bank of the waiting beat with all eight
and its 10-bit key with the youngest seven in one cycle. The forward select (bank, sum register, history 1 to
3, history 3 into the operand register) travels down the pipeline in three bits. The lane's recurrence, from
the align multiplexer through add and normalize back to the sum register, is three stages, so the four-cycle
reuse that ordered traffic needs has one cycle to spare.

Issue is held, not only the ready output, while the clear, the drain or the memory test owns the banks. A beat
taken in the cycle an owner takes the banks waits in the input buffer.

Ordering model
--------------

We checked this ordering in a Murphi model before the hazard logic was written (``make model``), and again when
the early read at the bank slot replaced the slot stall. It holds the two-entry input buffer, the issue history,
the early read, the real read and write offsets of four single-port banks with each bank's read register and
its load rule, the sum register, the three history entries and the operand register's load at d = 7, the drain
with its egress buffer, the clear and an abstract memory test, for two nodes, any row order, repeats and idle
cycles, with a core reset possible in any cycle. Each bank word and each sum in flight carries how many updates
of its pass it lacks, so the model checks that every update is applied exactly once and in arrival order, that
no port sees two accesses in a cycle, that a beat's operand comes from its own read, that a clear or memory test
never overwrites undrained updates, and that a waiting beat issues within four cycles, or three when no owner
holds issue.

The model passes with 5.5 million states. To stay within five minutes it lets the source keep at most four
beats in the input buffer and the pipeline, so long bursts at one beat per cycle are not covered by it, and
with two nodes it sees at most two consecutive beats to one bank (eight consecutive beats to one bank can hold
a beat for seven cycles). A second run lets the source offer rows in order only, with eight beats in flight, and
checks that such a beat never waits at issue while no owner holds it (3.6 million states). The model covers one
lane and no arithmetic, and not ``LANES`` = 4.

Writing the model settled these points, which the RTL follows:

- The bank slot check is made in every cycle at issue, whatever caused a stall. An older beat to the same node
  and row at d = 7 is forwarded through the operand register.
- The early read is requested whenever the waiting beat meets the write, even if a hazard then stalls it.
- The hazard compare takes the youngest matching beat.
- A memory-test request drops ``ingress_ready`` only; issue goes on until the beats already taken have issued,
  since holding issue at the request deadlocks against the test's wait for an empty pipeline. Whether a pass is
  abandoned is decided when the test takes the banks, counting every beat taken until then.
- The drain starts only after the pass's last write, and the egress buffer sends while the drain still reads.
- The clear command is refused while a pass is open.

Each wrong variant that the model rejected (a history that shifts only on valid sums, a slot check made only in
the first stall cycle, no stall at distance 2, matching the oldest beat, issue not held during the clear) is a
case in the testbench's hazard and clear runs. The hazard run also fails on four wrong variants of the early
read: a read register that loads on every access, no refusal for the write eight cycles ahead, no forward at
d = 7, and a stall in place of the early read.

Drain, clear and memory test
----------------------------

The drain reads node 0 row 0, node 0 row 1 and so on, one row a cycle. Consecutive reads go to different
banks, and each row is written to +0 two cycles after its read, so a bank's reads and writes never meet. The
read data go to the egress buffer at the east edge, and the drain only issues a read when the buffer has room
for every read still in flight, which keeps egress backpressure from losing data.

The clear writes +0 into all eight macros at once, one address a cycle, in 256 cycles. It runs after every core
reset, after every memory test, and on an accepted CLEAR_BANKS command.

The memory test runs March C- on the eight macros in parallel at the core clock, through a multiplexer in each
macro's wrapper. It takes 10 accesses per word and background, 5,120 cycles for two backgrounds.

SRAM wrapper and clock gating
-----------------------------

Each macro sits behind a wrapper that holds the memory-test multiplexer, the port registers and a clock gate
enabled by the access. The macro's Liberty view charges 1.345 pJ on every clock edge whatever the access, so an
ungated macro would draw 2.55 mW idle. With the gate an idle macro gets no edge. The port registers that drive
``ce_in`` and ``we_in`` are never gated, so that they return to 0 after each access.

The kit's simulation model of the macro ORs every write into the old word and drives X on a read with
``ce_in`` low. Our own simulations use a corrected model under ``tb/models``.

Clock gates are instantiated only through one wrapper around an ASAP7 integrated clock gate (x2), whose test
enable is tied to ``scan_en``. We gate the lane pipeline stages, the drain and the memory-test controller on
their valid or enable. The input buffer's ready register, the port registers that drive ``ce_in`` and
``we_in``, and the lanes' sum history are never gated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Everything but the APB registers
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB registers and the APB end of the crossings

The two clocks are asynchronous. Controls cross into the core by a request and acknowledge handshake with the
data held, and status crosses back the same way. Single levels (``bist_enable``, each side's "in reset") pass
through two-flop synchronizers, instantiated through one wrapper.

Each reset enters through its own synchronizer (asynchronous assertion, synchronous release, both stages with
an asynchronous clear and outside the scan chains). The logic behind it uses a synchronous reset, because
ASAP7's scan flops have no asynchronous one. Since a synchronous reset acts only at the next edge,
``ingress_ready``, ``egress_valid`` and ``pready`` are ANDed with their domain's released reset and fall with
the reset at once. In test mode the synchronizers are bypassed.

The three modes are set by case analysis: func (``test_mode`` 0, ``scan_en`` 0, ``bist_enable`` 0), shift
(``test_mode`` 1, ``scan_en`` 1, both clocks at 10 ns) and bist (``bist_enable`` 1).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget outside
     - Window inside
     - Counted from
   * - Ingress inputs
     - 722 ps (65%)
     - 389 ps
     - Mean clock arrival at the registers
   * - ``ingress_ready``
     - 722 ps
     - 389 ps
     - The ``clk`` pin, so insertion counts
   * - Egress outputs, ``egress_ready``
     - 500 ps (45%)
     - 611 ps
     - Mean clock arrival
   * - APB
     - 4 ns of 10 ns
     - 6 ns
     - Mean ``pclk`` arrival

The ingress window is tight. After 33 ps of setup uncertainty the inside has 356 ps, so the 267 inputs are
captured by registers within a few microns of their pins and nothing else sits on that path. The
``ingress_ready`` path is harder, because it counts from the clock pin: with 5% late derate, insertion,
clock-to-output and the port buffer together may take 339 ps at the slow corner. An SLVT register and an SLVT
port buffer take about 80 ps, which leaves about 250 ps of insertion at the ready register. We therefore keep
that register ungated, near the west pins, and on an early branch of a low-insertion tree.

Floorplan
---------

The outline follows from the first synthesis at 54% starting utilization with a 3:2 aspect ratio, and is fixed
at RTL freeze. The synthesized cells take about 4,150 um2 and the macros 11,236 um2, so the core is 28,492 um2
at 54%. On the row and track grids that gives a core of 206.388 x 136.890 um inside a die of
208.575 x 139.050 um. The eight macros (16.72 x 84.0 um each, 11,236 um2 together) form one row along the north edge,
flush with it and upright (R0 or MY, because their pins are on M4 along one long edge). Each lane's 32-bit slice
lives in one macro of every bank, so the macros are grouped by slice rather than by bank: the four low macros
in a west group and the four high macros in an east group. Within a group two pairs face each other across a
15 um channel, wide enough for tapped rows, and pairs meet back to back.

The macros' lower edge is at y = 54.0 um, on the row grid, with their first pins on M4 tracks. From west to
east the low macros start at x = 7.344, 39.064, 55.784 and 87.504 um and the high macros at 104.224, 135.944,
152.664 and 184.384 um, oriented MY, R0, MY, R0 in each group, so every pair faces across a 15 um channel.

The south band carries the data flow from west to east: capture and issue at the west edge, lanes 0 to 3 under
the low group and lanes 4 to 7 under the high group, the drain and egress buffer at the east edge. APB, BIST
and test logic sit along the south edge in the middle. Ingress pins are on the west edge, egress on the east,
and APB, test, BIST, ``clk`` and ``rst_n`` on the south. Signals route on M1 to M7; M8 and M9 carry power only.

Clock tree
----------

The tree is built from the ``clk`` pin at the south edge with strong SLVT buffers and clock wires estimated on
M5, bounded to 40 ps of skew and 40 ps of slew. Before it is built, each clock gate is moved to the centre of the
registers it drives and takes the SLVT flavour of the same cell; left where placement put them, up to 100 um away,
the gates had pushed insertion to 270 ps. The built tree has about 205 ps of mean insertion at the slow corner,
which leaves the ``ingress_ready`` register 32 ps of slack in its window on an ordinary leaf.

Each macro's clock gate shares one leaf with the macro's port registers: the chip and write enable registers and
the gates of the address and data registers. A bank's two macros take the same request and address, so one cone
drives both macros' enable and address registers, and placement leaves those registers between the two macros,
up to 90 um from either. Before the tree is built they move into the channel beside their macro's control pins,
4 um from the pin column so that the pins keep their access. The leaf then takes its clock from the level above
the data gate's leaf.

Behind the leaf the macro clock passes its gate and a buffer. The macro needs 50 ps of hold at its inputs, so each
group of port registers launches no earlier than the macro clock: chains of small clock buffers add five stages
ahead of the enable registers, one ahead of the address gate and three behind it, and one ahead of the data gate.
Their clock-to-output then covers most of the hold.

Hold is repaired in two places. The tree stage repairs only ends that miss by more than 20 ps, because hold reads
worse on estimated wires than on extracted ones. The ECO repairs the rest on the router's extraction with a 13 ps
margin, which covers the difference to sign-off's extraction (3 to 5 ps less hold on the same layout), and repairs
setup there to a 40 ps margin. Neither repair pads ends that already meet its margin. Most of the remaining hold
buffers fall into two classes. The ingress inputs have a 0 ps minimum delay, and their capture registers sit behind
the slot gates, whose subtrees run the length of the west edge: at FF they are clocked about 35 ps after the tree's
mean, and each input bit takes one to three buffers. Scan paths between neighbouring registers on different leaves
take most of the rest, and some macro data inputs, which the clock chains leave 10 to 13 ps of hold, take one each.

Leaves that span over 20 um, as along the ingress column, take a BUFx16f in place of the tree builder's BUFx8,
which had left those registers with the worst clock slew. The tree's buffers and gates keep free sites beside them
when the cells are legalized after the tree, twelve on each side of the strongest buffers and three or four beside
gates and small buffers, and hold buffers keep one. This spreads the clock current over more rails and straps (see
the power grid below).

Power grid
----------

Cells take power on M1 and M2 rails. Straps run on M3 to M7 in alternate directions, and M8 and M9 carry power
only, M9 topmost. Bumps lie on a 50 um grid, VDD and VSS alternating in both directions, and each feeds its
rail's M9 straps under a 16 um pad. These are the only sources given to sign-off. Up to release 1.7 sign-off took
the grid centred on the die; from release 1.8 it takes each part's worst phase (see Release 1.8). The limit is 3%
static drop at 1.25 times the power-virus power; drop scales with current, so the limit at the workload's own
power is 2.4%.

For IR each SRAM draws 0.3 mW plus 3.7 mW times its accesses per cycle. In the power virus every beat reads and
writes its bank, so each macro is accessed in half the cycles and draws 2.15 mW. The macro Liberty with the
gated clock gives 1.36 mW in the power run, and the sign-off configuration adds the difference (0.79 mW) for each
macro. Figures that rest on this model, or on the typical-only SRAM timing view, are estimates.

The M5 to M7 straps are kept sparse, with the M5 and M7 pitches chosen so that each macro channel gets one pair
of each in its middle, because the row buses need those tracks. The M4 straps run between the macros' pin rows.
The first sign-off showed the hot spot not over the lanes, as expected, but at the north ends of the macro
channels, which lie beyond the last row of bumps and hold the issue and bank port registers with their clock
leaves. The grid therefore adds local M5 and M6 pairs with their vias over the top 36 um of each channel, where
the buses are few, and leaves M7 free. That took the worst drop from 2.15% to 1.65%.

Hot spots
~~~~~~~~~

The drop maps of the closed layout (run hotspot-1) showed a band about 20 um deep along the macros' south edge
over the western lanes, midway between two rows of bumps, where lanes 0 to 3, the issue registers
and the upper clock tree draw the most current. The worst cells there were upper tree buffers, gate roots and
their hold buffers, side by side in one row segment. Two steps clear it:

- The clock buffer spacing in the tree stage keeps the strong clock buffers, the gates and the hold buffers
  apart.
- The grid adds two M6 pairs between each two of the core's along that band, from the west edge to the middle of
  the die, with a via at every crossing of an M5 or M7 strap of the same net. The row buses leave the band
  northward on M5 and M7, so M6 is the layer that costs no bus tracks there.

M6 pairs along the whole length of each channel were tried as well and overflowed the global route at the
channel mouths, so they were not kept, and the channel spot is cleared by the spacing alone. The worst drop fell
from 1.66% to 1.60% on VDD and from 1.58% to 1.52% on VSS, and no timing figure got worse. The record gives the
maps, the ten worst instances of each rail before and after, and the timing on both layouts.

Size
----

The block was planned at about 48,000 cells and synthesizes to 26,254 with ``LANES`` = 8, the largest legal
value. The plan's size is the measured one, about 26,000 cells at synthesis. Each unit came out smaller than its
estimate, the lanes most of all: a lane takes about 1,960 cells where 3,000 were planned. The split below comes
from a synthesis that keeps every module's boundary (run units-1), which gives 29,512 cells in all. The flat build
shares logic across the boundaries and needs 11% fewer. Nothing was added to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate before synthesis
     - Measured, module boundaries kept
   * - Ingress capture and input buffer
     - 1,500
     - 831
   * - Issue, hazard and forward control
     - 1,500
     - 810
   * - Eight lanes
     - 24,000
     - 15,699
   * - Bank ports, read crossbar, write broadcast
     - 8,000
     - 6,539
   * - Drain, clear and egress buffer
     - 4,000
     - 2,878
   * - Memory test
     - 2,500
     - 1,539
   * - APB, synchronizers, resets, clock gates and top-level logic
     - 2,500
     - 1,216
   * - Hold buffers at the 1,104 macro inputs and on shift paths
     - up to 7,000
     - see the clock tree section

``LANES`` takes 4 or 8. At 4, each lane serves both halves of a row in two cycles, and throughput halves. A
row is two 128-bit words with no write mask, so 5 to 7 lanes would give the throughput of 4; those values stop
elaboration.

Verification
------------

- A Python reference model, bit exact and in arrival order, generates the arithmetic cases under
  ``tests/cases``.
- The self-checking testbench is written from the interface document. It checks every egress beat and APB read
  against its own model of the specification. ``+test=sustained`` measures the throughput, and ``+test=virus``
  gives the activity for power and IR.
- Murphi models of the ordering and of the crossing protocol run under ``make model``.

Crossing model
--------------

The second model follows the APB end and the core end of both crossings cycle by cycle: nine ``clk`` edges to a
``pclk`` period at 900 MHz and ten in the 1.0 GHz grade, two-flop synchronizers that pass a change after two or three edges of their clock, both reset
synchronizers, the two-edge wait of each end after its reset, the resend of the control word, COMMAND_BUSY,
CLEAR_REFUSED and CORE_RESET, with an APB master that writes CONTROL or COMMAND at any time and one further reset
of either side at any ``clk`` slot after power-up. The control unit is reduced to answering a command one cycle
later, with a free choice of refusal, and the status word to whether each copy is fresh. It checks that each
request is taken once and with the word that was sent, that a command runs at most once and exactly once when
acknowledged, that CLEAR_REFUSED changes only with a CLEAR_BANKS acknowledge or an APB reset, and that CONTROL,
status and COMMAND_BUSY each settle within 8 ``pclk`` cycles. It leaves out the status fields themselves, writes
with both command bits, ``pready`` and more than one reset after power-up (two resets take 122 million states).

The first run of the model on the RTL found two ways for a core reset to rewrite CLEAR_REFUSED: the reset cleared
the refusal while the APB end was still taking the acknowledge, and the acknowledge's own return to its reset
level was taken as an acknowledge. The refusal now has no reset, and the APB end stops taking acknowledges as
soon as it sees the core reset. The model then passes in 19.6 million states. It also shows that the 40 ns
minimum reset is close to the bound: 35 ``clk`` periods pass and 34 fail, because the core end would resume
before the APB end's reset has reached it. At ten edges a ``pclk`` period, 39 pass and 38 fail, so the 40 ns
reset keeps one period to spare at both clocks (run crossing-2).

Release 1.1 ECO
---------------

Release 1.1 adds STALL_CYCLES and REVISION to the signed-off layout of release 1.0 without a new layout. The
frozen RTL and bench stay as they are, and the change is a patch to a copy of each. The logic that the patch adds
is written once more against the release 1.0 netlist (``eco/patch_logic.v``): its inputs are register outputs,
port buffers and the core reset, never an internal net, so the patch depends only on names that the RTL fixes.
It comes to 73 registers and 251 gates, near the 200 cells estimated, because every register is a scan flop with
an inverted output and needs an inverter for each use of its value.

- **Read port.** In release 1.0 a read at 0x018 loads zero data and an error, so the new data is ORed into
  ``u_apb.read_reg[23:0]`` and the error is masked for that address. REVISION is bit 12 of the same OR at 0x000.
  No gate of release 1.0 is removed or changed.
- **Placement.** Each new cell goes to the mean of the start pins it connects to, and a register to that of its
  data input, so the stall sample lands beside the ingress pins. Every start cell is locked while the new cells
  are legalized into the free sites, which the fill covered and gives up.
- **Clock.** The tree keeps its cells and places. A new register hangs on the nearest leaf that drives register
  clocks alone, behind no clock gate, and not the ready register's leaf. In the first trial all 48 count and
  status registers went on one leaf of 25, whose delay rose by 13 ps, half in the buffer and half in the wire,
  and a hold path into it fell to +0.5 ps. A leaf therefore takes at most 30% more registers (at least three).
- **Scan.** Each group of new registers joins a chain of its clock after the nearest start flop whose output
  feeds the next scan input directly, so the chain stays local and every chain keeps its ports.
- **Repair.** Only new cells and nets may change: start cells and the nets between them are held, and the hold
  margin of release 1.0 (13 ps in the router's extraction) applies to the new paths.
- **Spares.** A cluster of ten cells (two scan flops, NAND2, NOR2, two inverters, AO22, two buffers and a tie
  cell) goes into each 40 um tile of the core with a quarter of its area outside the macros: 13 clusters in
  about 17,000 um2 of core outside the macros.

Release 1.2 speed grade
-----------------------

The 1.0 GHz grade lays release 1.1's sources out again for ``clk`` at 1.000 ns, in release 1.1's outline and with
its pins. It has a design description, constraints, floorplan, tree steps and sign-off configuration of its own
and runs the shared stages in its own build folder, so the 900 MHz databases rebuild as they were.

- **Floorplan.** Die, rows, tracks, macro row and every signal pin come from a cut of the release 1.1 final DEF,
  which is committed and checked against that DEF. The pins are locked and never placed. Soft blockages keep
  global placement out of the top 8 um of each channel, where logic reaches its neighbours only through the
  1 um strip above the macro row.
- **Synthesis.** The same script at the new period. A trial with the tree, before repair, counts the failing
  paths by class and gives each lane loop stage's slack; at 1.000 ns every stage keeps over 39 ps, so no skew
  is used (run grade-trial-1).
- **Ready path.** The stall sample reads a copy of the ready register, made in the floorplan. Before the tree,
  the ready register and the port-reset stage register move beside the gate that drives ``ingress_ready`` and
  take SLVT cells; after the first repair each takes a tap no further ahead of the mean arrival than 5% of the
  period less 5 ps.
- **Slot gates.** The buffers that feed the two slot gates and the buffers of their gated trees take the next
  stronger cell, so that the ingress capture registers are clocked earlier at FF and need fewer hold buffers.
- **Sign-off settings.** The modes, scan and BIST budgets and the SRAM power adjustment stand in each grade's
  file; the SRAM model at 1.0 GHz is 0.3 mW plus 4.11 mW an access a cycle.

Release 1.3 power recovery
--------------------------

Release 1.3 lays release 1.1's function out again at 900 MHz for lower power, to take release 1.1's place in the
tile slot: 32 blocks sit in the accelerator. The netlist is release 1.1's own synthesis (the reference of its
equivalence), and the RTL, bench, constraints, sign-off budgets and SRAM model are release 1.1's. It has a make
include (``lp/lp.mk``), tree and ECO steps (``flow/lp_cts.tcl``, ``flow/lp_eco.tcl``) and a sign-off
configuration (``signoff/eag-lp.toml``) of its own, and runs the shared stages in ``build/lp`` with its own
settings, which the shared scripts read with release 1.0's values as their defaults.

The baseline (run lp-baseline) measured release 1.1 on the power virus at TT: 19.47 mW of logic power, of which
the clock tree and gates draw 4.98 mW, the flops 8.42 mW, repair buffers 1.35 mW, hold buffers 0.69 mW, port
buffers 0.22 mW and the lane logic 2.97 mW; the cells leak 0.397 mW at SS, half of it in the SLVT tree. The
means and the saving that the baseline led us to expect of each:

- **Floorplan.** The grade's: die, rows, tracks, macro row and signal pins from the committed cut of the release
  1.1 final DEF, with the soft blockages at the channel mouths. No copy of the ready register is made.
- **Clock tree** (expected 0.5 to 0.8 mW at TT, 0.04 to 0.08 mW of leakage at SS). The leaves span at most 20 um
  and are driven by the smaller SLVT buffers from BUFx4f up, and the roots from BUFx12f up, each sized by the
  tree builder to its load within its 40 ps slew aim; the rest of the tree is built from release 1.1's cells,
  so that the trunk and the branches to the port registers keep their structure. No leaf is upsized for its
  length. The smaller leaves make the tree later, so at the end of the tree stage the buffers and clock gates
  that reach the most registers take the next larger cell until the mean arrival on estimated wires is no
  later than release 1.1's, on a calibration of that estimate against sign-off. The grade's steps stay: the
  ready and port-reset stage registers beside the port gate on SLVT cells, and the stronger slot gate leaves,
  whose smaller buffers first take BUFx8. The ready register takes a tap below 40 ps of estimated slack, and
  the clock buffer spacing of the hot-spot means stays.
- **Hold buffers** (expected 0.1 to 0.2 mW). The chains are stitched at placement as before. After the tree, its
  setup repair and the trim, each clock's flops are dealt to its chains again a leaf at a time (a leaf on both sides of
  a macro counts once a side), in strips by their mean x, and each chain runs north and back south through
  windows of four leaves, the later-clocked leaves first in each window. No lockup latch is used. The ECO
  keeps its missed-only repair and its 13 ps hold margin.
- **Sizing and threshold** (expected 0.05 to 0.1 mW, 0.02 to 0.03 mW of leakage at SS). Inside the ECO, after its
  setup repair and before its hold repair, each cell that repair made larger or faster than synthesis made it,
  and each cell on SLVT or LVT, goes back down where the router's extracted setup slack through it stays at
  least 40 ps.
- **Port buffers** (expected about 0.02 mW and 0.03 mW of leakage at SS) take the RVT cell, ``ingress_ready``'s
  aside.
- **Routing.** Over the macros M6 is the one horizontal layer left open, and the egress read logic in the
  channel west of the north-east macro reaches the slot registers along the east edge across it; M6 and M7 hold
  back nothing for the detailed router in this layout, which must still end without a violation.

What each means gave is measured in run lp-steps-1: 1.18 mW for the tree with the slot leaves and port
buffers, 0.19 mW for the chains by leaf and 0.02 mW (0.025 mW of leakage at SS) for the recovery of size and
threshold, 18.08 mW of logic power in all (run lp-1).

Release 1.4 spare cells and revision in metal
---------------------------------------------

Release 1.4 is a functional ECO on the release 1.3 final database, made as release 1.1 was made on release 1.0.
It adds spare clusters by release 1.1's rule, so that the next fix can be metal-only, and sets REVISION to 2 in
a way that a metal change can alter. The RTL and bench are release 1.1's with a second patch whose REVISION
value make writes in (2 for the release, 3 for the rehearsal), and ``eco2/`` holds it with the patch logic, the
netlist patch and the make rules. The stages are in ``flow/eco2_patch.tcl`` and release 1.1's route, repair and
fill stages, whose fill prefix and report names are settings.

Synthesis folded REVISION out of release 1.3's netlist, so the patch cannot OR new terms into the read logic.
It decodes a CONFIG read from the APB ports and the ready register, and before bits 15:12 of the read register
an AO32 takes the tie net on a CONFIG read and the old data otherwise. That is 11 gates. Each tie net has one
load, and its pair is placed by hand beside the gate in the free sites nearest the gate's target, the used cell
outermost, so the router's M2 from the used output crosses the unused one. Both cells are then held through the
legalization of the other new cells. The spare clusters take the free point nearest each 40 um square's centre,
and the stage stops if a cluster ends more than 10 um outside its square.

The new paths are in the ``pclk`` domain and start at the APB ports, which have 4 ns of budget in a 10 ns
period, so the repair stage has nothing to do and the ``clk`` figures should not move. Release 1.1's 355 cells
drew 0.001 mW and leaked 0.4 uW at SS, and this ECO adds 149 cells with tied inputs or APB-rate activity, so the
power windows are 0.02 mW of logic power and 2 uW of leakage at SS.

The rehearsal moves bit 0 to its TIEHI on the release 1.4 final database and routes that one net again. A flip
routed with the detailed router limited to M2 stops in pin access (the macro and port pins lie on M4 and
above), so the net is routed with the layers unchanged and sign-off's ``frozen`` with ``layers`` shows what
changed.

Release 1.5 four-macro derivative
---------------------------------

Release 1.5 builds release 1.4's function from the kit's wider memory, ``fakeram7_256x256``, one macro a bank,
and lays it out anew at 900 MHz in release 1.4's outline, ports, pins and pin order, so that it drops into the
same tile slot. Release 1.4 stays the eight-macro part of record. The RTL and bench are release 1.4's with
patches of their own (``w256/``), which make applies to a copy in ``build/w256/src``, and the layout runs the
shared stages in ``build/w256`` with settings and steps of its own (``w256/w256.mk``, ``flow/w256_*.tcl``).

Bank r holds row r of every node, all eight channels in one 256-bit word, so each beat still reads and writes
exactly one macro in the same slots and the hazard, forwarding and latency rules do not change. The memory test
runs on the four macros at once in the same number of cycles, with a four-bit fail mask. The derivative builds
at eight lanes only, because the macro has no write mask (see the specification's section "Four-macro
derivative"). REVISION reads 8 from four tie pairs in the RTL, which synthesis keeps by ``set_dont_touch`` on
the cells and their bit nets. At placement each bit net gets a buffer whose input pin lies at the cell's edge,
and the pair abuts that buffer with the used cell outermost, by release 1.4's rule. The synthesized read gate
took some bits in the middle of the cell, where the router reached the pin over M3. The bit nets are routed
first.

The floorplan takes only the die, the tracks and the signal pins from the release 1.4 final DEF, through a
committed cut of it. It makes rows anew over the core (x 1.08 to 207.468 um, y 1.08 to 137.97 um), places the
four macros along the north edge with their lower edge at 54.0 um, bank 0 mirrored at x = 7.344 um and bank 1
upright across a channel, banks 2 and 3 likewise, and cuts the rows around them with release 1.1's halo
(0.5 um by 1.08 um) before the taps go in. Macros and channels take 133.0 + 2W um from x = 7.344 um, so the
east zone is 67.1 - 2W um wide. The channel width W is 30 um (run w256-channel-1): the trial at 24, 27, 30 and
32 um routed globally without overflow at every width, and 30 um kept its slack and left the east zone
7.1 um for the egress buffer and a spare cluster.

The grid keeps release 1.3's bumps and its M1 to M3 and M6 to M9 straps. The 256x256's pins stand 0.144 um
apart on M4, so release 1.3's M4 pairs, one pin pitch apart between pin rows, would touch them. The
derivative's M4 pairs keep release 1.3's 5.184 um pitch and 0.168 um spacing and stay out of a 4 um pin-access
strip beside each pin edge, held by M4 obstructions while the grid is made. The channels stand 96.5 um apart
instead of 48.4, so the M5 and M7 pitches take twice as many straps a period and keep release 1.3's 12.1 and
24.1 um, with a pair in the middle of each channel. The lane band's M6 pairs leave out a via where a pair ends
part way across a strap, whose landing would stand out of it. The empty grid with the macros, taps and pins is
checked for pin access and DRC before placement (``make w256-grid-check``).

The macro's Liberty has the 256x128's timing and clock energy, so for IR we take twice the 256x128's figures:
0.6 mW idle and 8 mW accessed every cycle, 4.3 mW on the power virus, where each macro is accessed in half the
cycles. Sign-off's view gives 1.415 mW a macro on the virus, so ``macro_mw`` is 4.3 - 1.415 = 2.89 mW. The
write broadcast spans about 97 um where it spanned 48, and with the read buses we allowed up to 1 mW of logic
power above release 1.4's 18.08 mW, within release 1.1's 19.47 mW. The tree, scan order and ECO steps are
release 1.3's. The spare clusters follow release 1.1's rule at placement, outside the macros and the
pin-access strips, fixed in place and, but for their flops, kept from repair.

Release 1.6 metal-only change of function
-----------------------------------------

Software uses CLEAR_FLAGS to reset the block's error records, the sticky flags and, from release 1.1,
STALL_CYCLES. Up to release 1.5 the command leaves BIST_MASK alone, so a failed test's mask stays until a core
reset, which also wipes the accumulators, or until another memory test, which takes 5,131 to 5,132 cycles and
abandons any open pass. In release 1.6 a CLEAR_FLAGS also clears BIST_MASK whenever the memory test controller is
idle, and REVISION reads 4. The specification gives the rule in Commands and in Memory test.

Release 1.4 was laid out with spare clusters and a REVISION held in tie pairs for exactly this kind of fix.
Release 1.6 is made on its final database with the base layers frozen. No cell is placed, moved, removed, resized
or swapped in threshold. Spare cells are wired in, and REVISION bits 1 and 2 move to their other tie cells (bit 1
to its TIELO, bit 2 to its TIEHI). The RTL and bench are release 1.4's patched sources with a third patch of each,
which make applies to a copy in ``build/eco3/src``. ``eco3/`` holds the patches, the logic mapping and the make
rules, the stages are ``flow/eco3_*.tcl``, the build runs in ``build/eco3`` and the views go to
``build/handoff-eco3``. The sign-off configuration ``signoff/eag-eco3.toml`` includes release 1.3's locked limits,
as release 1.4's does. Ports, clocks, resets, modes and port budgets are release 1.4's. Releases 1.0 to 1.5 and
the rehearsal are not touched and rebuild byte for byte. The four-macro derivative keeps release 1.4's function,
and bringing the change to it is left for later.

Logic change
~~~~~~~~~~~~

In release 1.4's RTL the mask is cleared only when the controller leaves IDLE for RUN. The mask registers, with
the controller's state and sequencer, are clocked through the memory test's own clock gate, whose enable is low in
IDLE. A clear term on the mask alone would therefore never see a clock edge, and the change needs two terms. The
mask's clear gains ``command_valid & command_clear_flags & (state == IDLE)``, and the gate's enable gains the same
term, so that the mask registers are clocked in the cycle of the command.

With the gate open in IDLE, the controller's state, sequencer, done and fail registers take a clock edge as well.
In IDLE each of them loads the value it holds or zero, and the mismatch flags load the live compare, which nothing
reads while ``compare_valid`` is low. Nothing at the ports changes, but the RTL patch (``eco3/rtl.patch``) writes
the enable term out in full, so that the RTL says exactly what the gates do and the equivalence checks compare
like with like. The patch is written to the release 1.4 final netlist.

The mask's clear in the RTL is the same decision that moves the controller to RUN and sets its mode register. A
new term on a net that also fed the state or mode registers would let a CLEAR_FLAGS start a memory test, which
writes zeros into every macro and loses an open pass's sums. A term therefore goes only onto a net whose every
load is a mask register's clear or the gate's enable. The release 1.4 netlist holds both as single nets of that
kind, so the new term is built once and ORed into each of the two, and no gate per mask bit is needed.

Logic mapping
~~~~~~~~~~~~~

The mapping (``eco3/mapping.json``) was written from the release 1.4 final netlist, in its names, before any metal
was drawn. The metal stage, its check and the mapping record read it. Six terms are built from spares of clusters
6 and 8:

.. list-table::
   :header-rows: 1

   * - New net
     - Function
     - Spare cell
     - Inputs
   * - ``eco3_clear_flags``
     - ``command_valid & command_clear_flags``
     - ``spare_6_nor`` (NOR2, cluster 6)
     - ``_07759_`` and ``_07694_``, the QN outputs of ``u_link.valid_reg`` and ``u_link.command_reg[1]``
   * - ``eco3_state_low``
     - ``state[1]`` and ``state[2]`` both low
     - ``spare_8_nor`` (NOR2, cluster 8)
     - ``_10321_`` and ``_10323_``, state bits 1 and 2 of ``u_mbist`` from the inverters ``_29669_`` and
       ``_29671_``
   * - ``eco3_busy``
     - ``state != IDLE``
     - ``spare_8_nand`` (NAND2, cluster 8)
     - ``eco3_state_low`` and ``_07710_``, the QN output of ``u_mbist.state[0]``
   * - ``eco3_idle``
     - ``state == IDLE``
     - ``spare_8_inv_0`` (INV, cluster 8)
     - ``eco3_busy``
   * - ``eco3_mask_clear``
     - the old clear, or the new term
     - ``spare_6_ao22`` (AO22, cluster 6)
     - A1 and A2 on ``_26534_``, B1 on ``eco3_clear_flags``, B2 on ``eco3_idle``
   * - ``eco3_gate_enable``
     - the old enable, or the new term
     - ``spare_8_ao22`` (AO22, cluster 8)
     - A1 and A2 on ``_10441_``, B1 on ``eco3_clear_flags``, B2 on ``eco3_idle``

Both A inputs of each AO22 sit on the old net, so the first product is that net and no tied-high input is needed.
Two nets are cut, and every load of each moves to the new driver:

- ``_26534_``, driven by the AO21 ``_45250_`` (idle, ``start`` and not ``stop_request``, or the reset), has
  eight loads, the C pins of the AO221 cells ``_45251_``, ``_45253_`` and so on to ``_45265_``. Each of them
  forms the next state of one mask bit, ``mask[0]`` to ``mask[7]`` in that order, through one more gate to its
  D pin. Nothing else reads the net. Its loads move to ``eco3_mask_clear``.
- ``_10441_``, driven by the OR5 ``_29785_`` (the reset, ``start`` and the state bits), has one load, the ENA
  pin of ``u_mbist.u_gate.u_icg``, the memory test's clock gate (ICGx2). That load moves to
  ``eco3_gate_enable``.

Five nets gain a spare input (``_07759_``, ``_07694_``, ``_10321_``, ``_10323_`` and ``_07710_``), and the cluster
tie nets ``spare_6_low`` and ``spare_8_low`` lose the used cells' inputs. With the two REVISION bit nets that
comes to 17 nets routed again: six new, five joined, two cut, two tie nets and the two bits. Cluster 6 keeps its
two flops, NAND2, both inverters and both buffers for a later fix, and cluster 8 its two flops, one inverter and
both buffers. The other eleven clusters are untouched. The mapping record of run eco3-1 gives the wire length of
each net.

Metal stage
~~~~~~~~~~~

The stage works on the release 1.4 final database. It frees the chosen spares' inputs from their cluster's tie
net, wires their inputs and outputs as the mapping says, moves each load's pin to its new driver, and flips
REVISION bits 1 and 2 as the rehearsal flipped bit 0. Fill and decap cells, the clock tree and the grid are left
alone.

The rehearsal routed one 0.16 um move with an incremental global route and the detailed router at release 1.4's
layers. Tens of um of new wire through the south band could climb to M6 or M7 that way, and repair could move
neighbouring nets and clock trunks, each of which ``frozen`` counts and any of which can shift insertion or skew
by more than the 1 ps allowed. The mapped nets are therefore routed on their own. A scratch database is read from
release 1.4's DEF with every other net turned into special wiring, so the router cannot touch it, and the mapped
nets are routed there with M5 as their top layer. Their wiring is then spliced into the patched database. The
stage's own check (``make eco3-check-metal``) fails when any net outside the mapping has changed or any shape on
V5 or above differs, and a planted fault shows it failing once. The stage is rehearsed on one spare connection
before release 1.6's metal is drawn (run eco3-rehearsal-1).

Timing and power
~~~~~~~~~~~~~~~~

The new paths run from the register behind ``command_valid`` to the eight mask registers and to the enable pin of
the memory test's clock gate. They are timed at 900 MHz through RVT x1 spares on tens of um of wire, with no
exception. We expect at least +100 ps of setup at SS and +10 ps of hold at FF on them, and a project check holds
those bounds. Hold cannot be repaired with new buffers, so a miss would have to be fixed with a spare buffer or by
routing alone. We expect none, because the spares add gate delay to every path they join. The enable is timed
against the gate's clock pin, which sees the clock earlier than the registers behind the gate.

No clock pin moves, so the tree figures should stay within 1 ps and every existing path class within 2 ps of
release 1.4's. The new cells switch only with a command or a change of the controller's state, so logic power and
leakage should stay within release 1.4's windows.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run eco2-1)
     - Release 1.6
   * - Cells placed, moved, removed, resized or swapped in threshold
     -
     - 0, with the flipped bits' tie cells allowed by name; the spares wired in, each listed
   * - Nets rerouted; changed masks
     -
     - the mapping's nets alone, each listed; none above M5
   * - Setup at SS, ``func`` and ``bist``; hold at FF, every mode
     - +44.0; +11.5 ps
     - at least +30; at least +7 ps (locked); each existing class within 2 ps of release 1.4's
   * - New paths
     -
     - setup at least +100 ps at SS; hold at least +10 ps at FF
   * - ``ingress_ready``; mean ``clk`` insertion; port-register skew; clock slew
     - +56.4; 195.9; 45.1; 33.1 ps
     - each within 1 ps of release 1.4's
   * - Logic power, power virus at TT; cells' leakage at SS
     - 18.08; 0.2876 mW
     - at most 18.10; at most 0.289 mW
   * - Hold buffers; static IR; stall share; SLVT
     - 1,176; 1.54 / 1.41%; 3.07%; 5.67%
     - unchanged; within the limits
   * - DRC, LVS; ``equiv``, ``rtl``
     - clean
     - clean; against release 1.6's RTL

Sign-off
~~~~~~~~

``eag-eco3`` must pass every check that release 1.4 passes. Its ``frozen`` table keeps ``base_layers``,
``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against the release 1.4 final
layout, and ``layers`` keeps V5 to V9 and M6 to M9. The written netlist drops a tie cell whose output is open, so
each flipped bit shows one cell added and one removed. The configuration names those four tie cells, and the goals
allow two cells added and two removed and none resized or moved. The nets rerouted are held to the mapping's 17,
and logic power to 18.10 mW.

The patched netlist is proved equivalent to release 1.6's RTL before routing (``make eco3-equivalence-patched``),
so that a wrong cut is found before metal is drawn. On the final netlist we run the scan shift through every
chain, the four-state reset run and BIST, the tie check at REVISION 4 with both directions of the flip (``make
eco3-check-ties``), the SLVT, skew, slew, hold-buffer, port-slack and leakage checks, and the check of the new
paths. Release 1.6's bench (``eco3/bench.patch``, ``make eco3-bench``) checks REVISION 4 and the cases of the
rule, and checks BIST_MASK's bit order with the project's own macro model, which the configuration names and which
can fail one macro's reads, chosen at run time and off by default. ``make signoff`` builds and signs off all seven
databases and the rehearsal, and release 1.6 then becomes the 900 MHz eight-macro part of record.

Release 1.7 area recovery in a smaller outline
----------------------------------------------

The accelerator carries 32 of these blocks, so every square micron of one counts 32 times in the tile array.
Release 1.6 still has the outline that the first synthesis gave at 54% starting utilization, 208.575 x 139.050 um
(29,002 um2). Its 5,167 um2 of placed cells (run eco3-1) fill 30% of the core outside the macros, and the southern
half of the south band is nearly empty. Release 1.7 lays release 1.6's function out anew at 900 MHz in a die of at
most 23,200 um2, 80% of release 1.6's, which saves about 5,800 um2 a block and 0.19 mm2 over the array. Release
1.6 stays the part for tile slots of the old outline.

The requirements ask for a 3:2 outline at 54% starting utilization. Release 1.7 departs from that rule for this
part alone, because a smaller outline is its purpose. Releases 1.0 to 1.6 are still bound by the rule and keep
their outline, and the README and release 1.7's sign-off configuration list the departure.

The RTL and bench are release 1.6's patched sources with one more patch of each, which make applies to a copy in
``build/area/src``. The RTL patch sets REVISION 5 from four tie pairs at the top level, and the bench patch
changes the expected REVISION alone. ``area/`` holds the patches and the make rules, the stages are
``flow/area_*.tcl``, the build runs in ``build/area`` and the views go to ``build/handoff-area``. The sign-off
configuration ``signoff/eag-area.toml`` includes locked limits of its own. Ports, clocks, resets, modes, port
budgets and uncertainties are release 1.6's, and releases 1.0 to 1.6 and the rehearsal rebuild byte for byte. The
chains are stitched anew in this layout, so its scan patterns differ from release 1.6's.

Outline
~~~~~~~

The width stays 208.575 um. The eight macros (16.72 x 84.0 um) keep release 1.4's x positions, orientations and
15 um channels, so the channels, the pin-access strips and the M4, M5 and M7 strap rules carry over unchanged.
They stay flush with the north edge, and the height comes off the south band below them, which shrinks from
about 53 um to about 25 um. The arrangement in the band is release 1.4's, and the rows, taps and halos are made
anew over the new core.

A flush macro must start on a row (0.27 um) with its pins on M4 tracks (0.048 um). The two grids meet every
2.16 um, so the legal die heights are 139.05 - 2.16k um: 113.13, 110.97, 108.81, 106.65, 104.49, 102.33 um and so
on. With the core margin of 1.08 um and release 1.6's 5,167 um2 of placed cells, the heights that matter give:

.. list-table::
   :header-rows: 1

   * - Die height
     - Die area
     - Core
     - South band
     - Utilization with the macros
     - Cells' share of the core outside the macros
   * - 139.05 um (release 1.6)
     - 29,002 um2
     - 206.388 x 136.89 um
     - 52.92 um
     - 58.1%
     - 30.4%
   * - 113.13 um
     - 23,596 um2
     - 206.388 x 110.97 um
     - 27.00 um
     - 71.6%
     - 44.3%
   * - 110.97 um
     - 23,146 um2
     - 206.388 x 108.81 um
     - 24.84 um
     - 73.0%
     - 46.0%
   * - 106.65 um
     - 22,245 um2
     - 206.388 x 104.49 um
     - 20.52 um
     - 76.1%
     - 50.0%
   * - 102.33 um
     - 21,343 um2
     - 206.388 x 100.17 um
     - 16.20 um
     - 79.3%
     - 54.7%

110.97 um is the largest height within 23,200 um2, so it is the candidate that the others are measured against.

Outline trial
~~~~~~~~~~~~~

The trial places the layout at 110.97, 106.65 and 102.33 um, each height in a build folder of its own (``make
area-trial``). At each height it reads the global route's congestion at the channel mouths and along the band,
the placement density and each lane's bounding box. It times the worst lane and ingress paths at SS with scan
flops, clock gates, OCV and uncertainty in, and estimates the static IR drop (see Power grid and bumps below).
Each lane's recurrence loop must stay inside that lane's region under its group and the channel mouths.

A die smaller than 110.97 um is taken only if all of these hold:

- The global route has no overflow.
- The placed setup WNS is positive and within about 10 ps of the 110.97 um candidate's.
- The IR estimate is within 2.4% on each rail.

The clock tree and hold repair then run on the chosen height and on the next larger one, and the hold buffers are
counted there before the outline is fixed, because the denser band narrows the room that repair and hold buffers
take. If 110.97 um itself fails the rule, the die is 113.13 um (23,596 um2), and the trial's record says why. A
narrower die, with the east zone or the channels cut, is tried only if the trial's maps show room for it.

The trial (run area-trial-1) took 110.97 um. All four heights it placed (113.13 um as well) routed globally
without overflow and placed with positive slack, with no trend in the height. At 106.65 and 102.33 um the IR
estimate kept under 2.4% at the best offset by about 0.1 point, but scaled to the power of a routed layout, with
its clock tree, it exceeded 2.4% on one rail (2.51% and 2.49%), while 110.97 um came to 1.69%. After the tree and
hold repair 110.97 um did better than 113.13 um on setup, hold buffers and insertion. The die is 208.575 x
110.97 um (23,146 um2), with the bump grid centred on it.

Pins
~~~~

Pins keep release 1.6's edges and order along each edge. Release 1.0's floorplan gave each west and east pin the
slot nearest its register in that day's placement, so a new placement would reorder them, and the pin placer is
never called for this part. A script (``scripts/area_floorplan.py``) reads every signal pin from release 1.6's
final DEF instead. South pins keep their shapes and x positions, since the width is unchanged. Each west and east
pin takes its y scaled by the new core height over the old, about the core's south edge, and snapped to its
layer's tracks (0.048 um on M4, 0.064 um on M6). The pins of an edge are taken in release 1.6's order, and each
goes to the nearest free track above the previous pin, so no two pins swap. The ingress capture registers are then
placed within a few microns of their pins.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The bumps keep their 50 um pitch and the alternation of VDD and VSS. Centred on a 110.97 um die, their rows would
fall at y 5.49, 55.49 and 105.49 um. The gaps of each rail in the south row (VDD at x 104.3 um, under lanes 3 and 4
and the APB logic, and VSS at 54.3 and 154.3 um) would then lie inside the lane band, 50 um from the nearest bump
of their rail, where release 1.6 had them in the empty south half of its band. At 102.33 um the south row's pads
would be half off the die.

The grid's offset in y from the die's centre is therefore chosen with the trial's IR estimate at each height.
The M8 straps stand 10 um apart, so an offset in multiples of 10 um leaves the grid as it is and moves only the
feed points. The integration notes state the offset, because the chip must place the block on its bump grid. At
110.97 um the centred grid gave the lowest estimate of the five offsets, so the grid keeps release 1.6's rules
and pitches unchanged. Release 1.0's hot-spot means stay in: the local M5 and M6 straps at the north ends of the
channels, the M6 pairs in the band under the western macros, which in the lower band reach its whole depth, and
the free sites beside the clock and hold cells.

The estimate (``make area-ir-estimate``) is the router's static analysis with sign-off's feed points, the
activity that sign-off's power check writes for the placed netlist, and sign-off's adjustment for each macro,
for offsets of -20 to +20 um. It has no tree, repair or routed wires, so it stays an estimate until sign-off's run
on the routed layout. On release 1.6's routed layout the same analysis read within about 0.1 point of sign-off.
The same power now flows in 80% of the area, so the worst drop will rise from release 1.6's 1.54% on VDD and
1.41% on VSS (run eco3-1). The ten worst IR instances of each rail with and without the hot-spot means are in
run area-ir-1.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The tree, hold repair and sizing recovery are release 1.3's, and each macro's clock gate keeps its leaf with the
macro's port registers. The tree spans a shorter die, so the mean insertion at SS should fall below release 1.6's
196.3 ps, and it must stay no later than 197.4 ps because ``ingress_ready`` is timed against the pin. Two tree
settings differ from release 1.3's (run area-1). The leaf clusters span up to 25 um, the flow's own bound, where
release 1.3 drew them at 20 um, and the leaves may take the SLVT BUFx2 and BUFx3 as well as BUFx4f and up. The
shorter band packs its registers closer, so smaller leaf buffers meet the tree's 40 ps slew aim, and the two
changes took 0.43 mW off the logic power on the power virus, which release 1.7's wires had raised above its
target.

The thin band also changes two floorplan settings (run area-1). Every wire that leaves a channel reaches the
band through the channel's south mouth, and with cells placed up to the macros' lower edge the global route after
the tree left an M2 edge over capacity at the east channel's mouth. Global placement therefore keeps out of each
south mouth, from 2 um below the macros to 8 um up the channel, as release 1.0 keeps out of the north ones. The
east zone is 28 um shorter than release 1.6's, and at release 1.6's density of 0.35 the egress buffer's region ran
34 um into the band under banks 2 and 3. It is held at 0.45, which keeps the egress and port-buffer wires
shorter.

Spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters follow release 1.1's rule, one cluster of release 1.4's cells in each 40 um square of the core
with a quarter of its area clear. Release 1.5's placement step puts them in before routing, outside the macros,
their halos and a 4 um pin-access strip beside each macro's pin edge, and fixes them. REVISION 5 comes from four
tie pairs by release 1.4's rule, each pair abutting the buffer that takes its bit into the read logic with the used
cell outermost. Bits 0 and 2 are on their TIEHI and bits 1 and 3 on their TIELO. The bit nets are routed first, so
that each stays on M1 and M2 over its pair. The integration notes give each cluster's contents and each pair's
place.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run eco3-1)
     - Release 1.7
   * - Die area
     - 29,002 um2 (208.575 x 139.050 um)
     - at most 23,200 um2, the smallest legal height that the trial's rule takes; at most 23,600 um2 (locked),
       the fallback height
   * - Ports; pin edges and order
     -
     - release 1.6's (``frozen``)
   * - Setup at SS, ``func`` and ``bist``; hold at FF, every mode
     - +44.0; +11.5 ps
     - at least +30; at least +7 ps (locked)
   * - ``ingress_ready``; mean ``clk`` insertion; port-register skew; clock slew
     - +56.0; 196.3; 45.1; 33.1 ps
     - at least +30; at most 197.4; at most 55.6; at most 60 ps
   * - Logic power, power virus at TT; cells' leakage at SS
     - 18.08; 0.2876 mW
     - at most 18.10 (18.5 locked); at most 0.30 mW
   * - Hold buffers
     - 1,176
     - at most 1,900, the scan class at most 593
   * - Static IR, power virus; stall share; SLVT
     - 1.54 / 1.41%; 3.07%; 5.67%
     - within 2.4% a rail; within 10%; within 35%
   * - Cells at synthesis
     - 27,486
     - at most 54,972 (locked)
   * - Chains; spares; REVISION
     - 16; 13 clusters; 4
     - 16, none longer than 574 flops; by release 1.1's rule; 5
   * - DRC, LVS; ``equiv``, ``rtl``
     - clean
     - clean; against release 1.7's RTL

Sign-off
~~~~~~~~

``eag-area`` must pass every check that release 1.3 passes. Its ``frozen`` table keeps ``ports`` and
``pin_order`` against the release 1.6 final layout, and ``equiv`` and ``rtl`` judge release 1.7's RTL. On the
final netlist we run the scan shift through every chain and BIST, and the floorplan, scan, tie (at REVISION 5),
SLVT, skew, slew, hold-buffer and port-slack checks, each taught the new outline and seen to fail once on a bad
input. The floorplan check reports the core utilization and the cells' share of the core outside the macros.
``make signoff`` builds and signs off all eight databases and the rehearsal, and release 1.7 then becomes the
900 MHz eight-macro part of record for tile slots of its outline.

Release 1.8 rate repair in every part
-------------------------------------

Every part up to release 1.7 stalls at the bank slot when the beat issued seven cycles earlier writes the bank
that the waiting beat would read, and a source that has run at one beat in two then stays at that rate (see
Hazards and forwarding for the early read that replaces the stall). The change is in the RTL that every part
shares, so each part offered for use is laid out anew with it. The same layouts answer the chip's bump grid at
any phase (see Power grid and bumps below). Release 1.8 is that set of layouts:

.. list-table::
   :header-rows: 1

   * - Part
     - Configuration
     - Function and outline
     - REVISION
   * - 900 MHz eight-macro part, tile slots of the old outline
     - ``eag-full``
     - release 1.6's function, outline, ports and pin order (208.575 x 139.050 um)
     - 6
   * - 900 MHz eight-macro part, tile slots of the small outline
     - ``eag-area``
     - release 1.7's function, outline, ports and pin order (208.575 x 110.970 um)
     - 7
   * - Four-macro derivative
     - ``eag-w256``
     - release 1.5's function, outline and pins
     - 9
   * - 1.0 GHz grade
     - ``eag-1g``
     - release 1.2's function, outline and pins
     - 1

Release 1.6 was made by three ECOs, whose netlist patches and metal mapping name cells of netlists synthesized
before the repair, so the old outline takes a full layout like release 1.7's: release 1.6's sources with four
REVISION tie pairs and spare clusters placed by release 1.4's and release 1.1's rules, in release 1.6's outline,
macro places and pins. Its flow is release 1.7's make rules run with the old outline's floorplan in
``build/full``. The derivative and the grade rerun their own flows. Each part keeps its earlier targets, and the
stall share must stay within 10% on the sustained workload and on the half-rate start of the bench's
``ordered_rate`` run.

The new layouts place and stitch the chains anew, so the tester must tell their dies from the earlier ones.
REVISION 6 and 7 were kept for the next fix of releases 1.6 and 1.7, and the repair is that fix, made in the base
layers. The eight-macro code space 0 to 7 is then used up, and the next fix to either eight-macro part needs a
wider code space, which only a base-layer release can add. The derivative counts up from 8. The grade keeps
release 1.1's REVISION 1, as it has no tie pairs, so its two layouts are told apart by the chip's netlist alone.

The ECO stages of releases 1.1, 1.4 and 1.6 and the rehearsal stay in the tree, outside the build and CI, and run
at release 1.7's commit. So do the checks that compared committed floorplan cuts with those releases' layouts.
The ``frozen`` tables of the new layouts take the committed floorplan of each outline as their reference, which
holds the ports and pins that those checks proved equal to the earlier release's.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The die is no multiple of the bump pitch, so blocks side by side see the chip's bump grid at different phases,
and the rails alternate, so the pattern repeats every 100 um in x and in y. At most phases a strip up to 50 um
wide along one edge has no bump of one rail, and its current travels along M8 and M9 from the next bumps (run
ir-phases-1). M8 and M9 therefore carry ten pairs of 1.5 um straps a bump pitch, in place of five pairs of 1.6 um,
near the densest alternating pattern that the deck's wide-metal spacing allows. On release 1.7's routed layout
that took the estimate at the worst phase from 4.16 / 4.01% to 2.54 / 2.52%, and on release 1.0's from 3.42 /
3.51% to 2.12 / 2.06% (run ir-grid-1).

Each part's routed layout is estimated over one repeat of the bump grid (``make ir-estimate``, 0.1 um steps in x
and 2.5 um in y). Its hot spots at the worst phase are cleared as in release 1.0, and sign-off feeds the grid
from the bumps at that phase, in a bump file of the part's own. The integration notes then need no rule on where
the chip places the block on its bumps.

Layouts
~~~~~~~

Each part reruns its flow on the new RTL and grid from a clean folder at eight threads. What each needed beyond
its earlier flow:

- ``eag-full`` takes release 1.3's settings where release 1.7's were made for the lower die, and release 1.7's
  small SLVT leaf buffers, which brought the logic power from 18.306 to 17.824 mW. Release 1.7's 25 um leaf
  clusters would put the mean insertion past release 1.6's bound (run full-repair-1).
- ``eag-area`` gets local M5 pairs under the western macros and three M7 pairs under the westmost one, at the
  start of the tree step so that the placement stays as it was: at the worst phase the west end of its band lies
  about 80 um from any bump, and the estimate there fell from 2.62 / 2.61% to 2.26 / 2.31%. The tree's inner
  levels may also take the SLVT BUFx6f, which kept the logic power under 18.10 mW (run area-repair-2).
- ``eag-w256`` gives hold repair a 40 ps setup margin, since a hold buffer on ``ingress_valid`` had taken the
  path into the pass register to +15.3 ps (run w256-repair-1).
- ``eag-1g`` puts every cell that drives or reads an egress register's data in the east region, because the
  head multiplexers had gone west of the east macro and their wires overflowed its pin face, and follows its tree
  steps with release 1.3's, which deal the chains a clock leaf at a time and took the hold buffers from 2,880 to
  1,680 (run grade-repair-1).

The tree step's chain check now follows the kit's clock and hold buffers and inverters too. Setup repair had
sized an inverter on a chain into a CKINV cell, which the check did not take for an inverter, so it stopped the
first layout of the small outline with the repair (runs area-repair-1 and area-repair-2).
