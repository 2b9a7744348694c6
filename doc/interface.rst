Damselfish-EAG interface
========================

Damselfish-EAG accumulates edge messages into per-node feature rows. Each beat on the ingress carries one
feature row of one edge, and each of the block's lanes multiplies one BF16 message component by its BF16
radial weight and adds the product into the FP32 accumulator of that node, row and channel. A beat with the
last flag ends the pass: the block then streams the 256 nodes out on the egress, four rows each, and clears
them. This document gives everything that is seen at the ports and registers, and is the reference for the
testbench and the reference model.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``ingress_valid``
     - in
     - 1
     - A beat is offered
   * - ``ingress_ready``
     - out
     - 1
     - The block takes the beat at this edge
   * - ``ingress_message``
     - in
     - 128
     - Eight BF16 message components, channel c at bits [16c+15:16c]
   * - ``ingress_weight``
     - in
     - 128
     - Eight BF16 radial weights, channel c at bits [16c+15:16c]
   * - ``ingress_node``
     - in
     - 8
     - Destination node
   * - ``ingress_row``
     - in
     - 2
     - Feature row (0 holds the l=0 scalars, 1 to 3 the l=1 components)
   * - ``ingress_last``
     - in
     - 1
     - This beat ends the pass
   * - ``egress_valid``
     - out
     - 1
     - An accumulated row is offered
   * - ``egress_ready``
     - in
     - 1
     - The node-update unit takes the row at this edge
   * - ``egress_data``
     - out
     - 256
     - Eight FP32 accumulators, channel c at bits [32c+31:32c]
   * - ``egress_node``
     - out
     - 8
     - Node of the row
   * - ``egress_row``
     - out
     - 2
     - Row number
   * - ``egress_last``
     - out
     - 1
     - Marks node 255 row 3, the pass's final beat
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB control (AMBA APB3)
   * - ``paddr``
     - in
     - 12
     - Byte address; bits [1:0] are ignored
   * - ``pwdata``
     - in
     - 32
     - Write data
   * - ``prdata``
     - out
     - 32
     - Read data, valid while ``pready`` is high in the access phase
   * - ``pready``
     - out
     - 1
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - Transfer error, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - Static test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, held low in the RTL until the chains are stitched
   * - ``bist_enable``
     - in
     - 1
     - Memory test request, a level, asynchronous to ``clk``
   * - ``bist_done``
     - out
     - 1
     - Memory test finished
   * - ``bist_fail``
     - out
     - 1
     - At least one macro failed, valid with ``bist_done``

``ingress_ready``, ``egress_valid`` and ``pready`` are forced low asynchronously while their domain's reset
is asserted, so that no transfer is taken or offered by logic in reset. The other outputs with a reset value
(``egress_last``, ``bist_done``, ``bist_fail`` and ``pslverr``) take it at the first edge of their clock in
reset, and are undefined from power-up until that edge. ``egress_data``, ``egress_node``, ``egress_row`` and
``prdata`` have no reset value.

Ingress
-------

A beat is taken at a rising edge of ``clk`` where ``ingress_valid`` and ``ingress_ready`` are both high. A
source may withdraw or change a beat that has not been taken. ``ingress_ready`` comes straight from a register
and never depends on ``ingress_valid`` in the same cycle.

``ingress_ready`` is low

- while the core is in reset, and for the 256-cycle clear that follows every core reset;
- from the edge that takes a beat with ``ingress_last`` set until the last egress beat of that pass is taken;
- while the APB clear runs;
- from two to four cycles after ``bist_enable`` rises until the clear that follows the memory test has ended;
- when the two-entry input buffer is full, which ordered traffic never causes at ``LANES`` = 8. At ``LANES`` = 4
  a beat occupies the lanes for two cycles, so a source that offers a beat in every cycle is refused in every
  other cycle once the first two beats have filled the input buffer.

Accumulation
------------

Every taken beat adds, for each channel c, the product of ``ingress_message`` and ``ingress_weight`` channel c
into the accumulator of (``ingress_node``, ``ingress_row``, c). Updates to one accumulator are applied in the
order in which their beats were taken. Rows of an edge may arrive in any order, and any (node, row) may repeat
at any distance, including in consecutive beats. Idle cycles may appear anywhere. The sums do not depend on the
timing of the traffic, only on its order.

The block is planned for rows in order 0 to 3 within each edge, destinations sorted within each batch of 64
edges. Such traffic is taken at one beat per cycle, whatever idle cycles come before or between its beats.
Other orders can stall the ingress for up to seven cycles at a time: a beat waits while its (node, row) was
issued in one of the two cycles before, and while its bank is written in the cycle it would read and is also in
use in the cycle before.

Arithmetic
----------

The arithmetic is bit exact, and the reference model implements it.

- A BF16 input with exponent field 0 is a zero of its sign (subnormal inputs are flushed). Exponent 255 with
  fraction 0 is an infinity, any other fraction a NaN.
- The product of a message and a weight is first formed as an FP32 value. The 8-bit by 8-bit significand
  product always fits in FP32's 24 bits, so an in-range product is exact. When the product's unbounded
  exponent is above 127 the product is an infinity of the product's sign and the overflow flag is set. When
  it is below -126 the product is a zero of the product's sign. Zero times a finite value is a signed zero,
  infinity times a finite non-zero value is an infinity with no overflow flag, infinity times zero is NaN, and
  any NaN input gives NaN.
- The product is then added to the accumulator. The exact sum is rounded to 24 significant bits, to nearest
  with ties to even, as if the exponent range were unbounded. A rounded result whose exponent is below -126 is
  then replaced by a zero of the exact sum's sign, and one above 127 by an infinity of its sign, which sets the
  overflow flag. An exact zero sum of operands of opposite sign is +0, and (-0) + (-0) is -0.
- Infinity plus an infinity of the other sign is NaN. Infinity plus a finite value is that infinity. A NaN
  operand gives NaN. Every NaN result is the canonical quiet NaN 0x7FC00000 and sets the invalid flag, also
  when a NaN only propagated from the accumulator.
- Accumulators start at +0 after every clear and drain.

Worked cases at the exponent limits:

.. list-table::
   :header-rows: 1

   * - Message
     - Weight
     - Accumulator
     - Result
     - Flags
   * - 0x7F00 (2^127)
     - 0x4000 (2.0)
     - 0x00000000
     - 0x7F800000 (+infinity)
     - overflow
   * - 0x2000 (2^-63)
     - 0x9F80 (-2^-64)
     - 0x00000000
     - 0x00000000 (+0, because +0 + -0 is +0)
     - none
   * - 0x2000 (2^-63)
     - 0x9F80 (-2^-64)
     - 0x3F800000 (1.0)
     - 0x3F800000 (1.0, the product is -0)
     - none
   * - 0x7F00 (2^127)
     - 0x3F80 (1.0)
     - 0x7F000000 (2^127)
     - 0x7F800000 (the sum 2^128 overflows)
     - overflow

The testbench reads further cases from the generated files under ``tests/cases``.

Flags
-----

The overflow and invalid flags are sticky. They are set by any lane in any beat and are read in the STATUS
register. A beat's flags are set in the core at most 20 ``clk`` cycles after the beat is taken, or after the end
of a clear that it waited for. They are cleared by a core reset and by the CLEAR_FLAGS command, which also
clears the ABANDONED flag of the memory test and, in release 1.1, STALL_CYCLES. In release 1.6 the same command
also clears BIST_MASK while the memory test controller is idle (see Memory test). A drain leaves them as they
are.

Drain
-----

The beat with ``ingress_last`` set ends the pass. Its own update is applied, like any other beat's. When every
update of the pass has been written, the block sends 1,024 egress beats in the order node 0 row 0, node 0 row
1, node 0 row 2, node 0 row 3, node 1 row 0 and so on to node 255 row 3. Beat k carries ``egress_node`` =
k / 4 and ``egress_row`` = k mod 4, and ``egress_last`` is high on beat 1,023 only, and low whenever ``egress_valid`` is low. Every accumulator is +0
after the drain, so the next pass starts from zero. With ``egress_ready`` held high, the drain sends one beat
per cycle. From the first egress beat to the last, ``egress_valid`` stays high unless the core is reset. The
first egress beat is offered at most 40 cycles after the last beat was taken, or after the end of a clear that
the beat waited for.

An egress beat is taken at a rising edge of ``clk`` where ``egress_valid`` and ``egress_ready`` are both high.
Once ``egress_valid`` is high it stays high, with the beat unchanged, until the beat is taken, unless the core
is reset. ``egress_ready`` may change in any cycle.

A pass is open from the first beat taken after a reset, a drain or a clear until its last beat is taken. A
pass with no beats is not possible: a beat with ``ingress_last`` always carries an update.

Memory test
-----------

``bist_enable`` is a level. It is synchronized into the core, which takes two to three ``clk`` cycles. Each
level must last at least two ``clk`` cycles. The core may or may not see a level that ends between one ``clk``
cycle before ``rst_n`` rises and two ``clk`` cycles after it. A request that is seen and then withdrawn ends in
a clear.

When it rises:

1. ``ingress_ready`` falls. Beats already taken are still applied.
2. If the last beat of the pass has been taken, the pass is complete and its drain runs to the end, including
   ``egress_last``, however long ``egress_ready`` stays low.
3. If a pass is open without its last beat, it is abandoned. The ABANDONED flag in STATUS is set, and its sums
   are never sent.
4. When the pipeline and the drain are empty, the controller runs March C- on all eight macros at once, first
   with a solid background and then with a checkerboard. The elements are: write 0 in any order; ascending
   read 0 then write 1; ascending read 1 then write 0; descending read 0 then write 1; descending read 1 then
   write 0; read 0 in any order. "0" is the background and "1" its complement.
5. ``bist_done`` then rises and stays high while ``bist_enable`` stays high. ``bist_fail`` is high with it when
   any macro failed. BIST_MASK gives one bit per macro.

When ``bist_enable`` falls, ``bist_done`` and ``bist_fail`` fall, and the block clears all accumulators (256
cycles) before ``ingress_ready`` rises again. After a finished test, ``ingress_ready`` rises 260 to 261 ``clk``
cycles after ``bist_enable`` falls. If ``bist_enable`` falls before the test has finished, the
controller stops at the end of the current March element, ``bist_done`` never rises, and the clear follows.
If it falls before the test has started, while the block still waits for the pipeline or a drain, the clear
follows all the same, and an open pass is abandoned as above.
BIST_MASK holds the failures found by the last test, and is zero after a core reset. While a test runs,
BIST_MASK gathers the failures as they are found. The test takes 5,120 macro accesses. At an idle block,
``bist_done`` rises 5,131 to 5,132 ``clk`` cycles after ``bist_enable`` rises.

When the BIST_INVERT control bit is set, the controller inverts bit 0 of the expected word of every read, so
that every macro fails and BIST_MASK reads 0xFF.

In releases 1.0 to 1.5 a CLEAR_FLAGS leaves BIST_MASK as it is, so the mask keeps a failed test's record until
the next core reset or the next test. Release 1.6 lets software clear it without either. At the ``clk`` edge at
which CLEAR_FLAGS clears the sticky flags, BIST_MASK is cleared too whenever the memory test controller is idle.
The controller is busy while a test runs, while it compares the reads still in flight after the last element
(flushing), while the test is done and while it is stopped, and idle at every other time:

.. list-table::
   :header-rows: 1

   * - Controller state
     - When
     - CLEAR_FLAGS in release 1.6
   * - Idle
     - From a core reset until a test starts, including the wait with ``bist_enable`` high for the pipeline, a
       drain or a clear, and again from the second cycle of the clear that follows a test
     - Clears BIST_MASK
   * - Running, flushing
     - From the first edge of the test to its last compare
     - Leaves BIST_MASK as it is
   * - Done
     - While ``bist_done`` is high
     - Leaves BIST_MASK as it is
   * - Stopped
     - After a test that ended early, or a done test whose ``bist_enable`` fell, to the first cycle of the clear
       that follows it
     - Leaves BIST_MASK as it is

The rule follows the controller's state and not the level of ``bist_enable``. After ``bist_enable`` rises the
controller stays idle until the block hands it the banks, and a CLEAR_FLAGS in that wait clears the mask. In that
window ``bist_fail`` is already low, and a test that follows clears the mask when it starts in any case. The
same holds in the clear after a stopped test when ``bist_enable`` has risen again.

While a test runs, and after it has finished or stopped with ``bist_enable`` still high, a CLEAR_FLAGS leaves
BIST_MASK as it is. ``bist_fail`` is formed from the mask when the test ends, so while ``bist_done`` is high
``bist_fail`` is high exactly when BIST_MASK is not zero, and a CLEAR_FLAGS never breaks that agreement. The
controller stays stopped for the first cycle of the clear that follows a test, so a CLEAR_FLAGS whose edge ends
that cycle also leaves the mask, and one at any later edge of the clear clears it. The other effects of
CLEAR_FLAGS do not depend on the controller's state.

The APB copy of BIST_MASK shows the cleared mask within 8 ``pclk`` cycles of the edge, as for every status copy.

Clear
-----

Every core reset is followed by a clear, which writes +0 into all accumulators in 256 cycles. ``ingress_ready``
rises only after it.

The CLEAR_BANKS command asks for the same clear over APB. The core accepts it only when the block is idle:
no pass is open, and no clear, drain or memory test is running or waiting. Otherwise the command is refused,
and STATUS reports CLEAR_REFUSED. An idle block's accumulators are already zero, so the command is there to
recover after a fault. A beat taken in the same cycle as the clear starts waits in the input buffer and is
applied after the clear, as the first beat of a new pass.

Registers
---------

The registers are in the ``pclk`` domain and are the only architectural copy of every control. Addresses are
byte addresses. An access completes with no wait states except after an APB reset (see Resets). An access to an
address not in the table completes with ``pslverr`` high, reads 0 and writes nothing. A write to a read-only
register completes with ``pslverr`` high and changes nothing.

Release 1.1 adds the STALL_CYCLES register and the REVISION field of CONFIG. Release 1.0 reads REVISION as 0 and
has no register at 0x018, so an access there completes with ``pslverr`` high. Releases 1.1 to 1.3 read REVISION
as 1, and release 1.4 reads it as 2. Release 1.6 reads REVISION as 4, and its CLEAR_FLAGS also clears BIST_MASK
while the memory test controller is idle (see Memory test). Release 1.7 has release 1.6's function in a smaller
outline and reads REVISION as 5, and what this document says of release 1.6 holds for it as well. Release 1.8
lays the parts out anew with the early read at the bank slot (see Accumulation): its eight-macro part in release
1.6's outline reads REVISION as 6, the one in release 1.7's outline as 7, its four-macro derivative as 9 and its
1.0 GHz grade as 1. Nothing else in the register map or at the ports differs between the releases. The four-macro
derivative (releases 1.5 and 1.8) reads REVISION as 8 in release 1.5 and has a BIST_MASK of four bits (see
Four-macro derivative).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONFIG
     - RO
     - see contents
     - [7:0] LANES (8 or 4), [11:8] banks (4), [15:12] REVISION (0 in release 1.0, 1 in releases 1.1 to
       1.3 and the grades, 2 in release 1.4, 8 in release 1.5, 4 in release 1.6, 5 in release 1.7, 6, 7 and 9 in
       release 1.8's eight-macro parts of the old and small outline and its derivative), [31:16] nodes (256)
   * - 0x004
     - CONTROL
     - RW
     - 0x0
     - [0] BIST_INVERT; other bits read 0 and ignore writes
   * - 0x008
     - COMMAND
     - WO
     - 0x0
     - [0] CLEAR_BANKS, [1] CLEAR_FLAGS; a write of 1 starts the command; reads 0
   * - 0x00C
     - STATUS
     - RO
     - see contents
     - see the table below
   * - 0x010
     - BIST_MASK
     - RO
     - 0x0
     - [7:0] per macro, bit 2r for bank r's low macro (channels 0 to 3), bit 2r+1 for its high macro. In
       release 1.6 CLEAR_FLAGS clears it while the memory test controller is idle (see Memory test)
   * - 0x014
     - PASS_COUNT
     - RO
     - 0x0
     - [15:0] passes drained since the last core reset, wrapping
   * - 0x018
     - STALL_CYCLES
     - RO
     - 0x0
     - From release 1.1. [23:0] ``clk`` cycles in which a beat was offered and refused, since the last core
       reset or CLEAR_FLAGS, holding at 0xFFFFFF (see Stall count). Other bits read 0

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_RESET
     - The core is in reset or has not yet answered since it left reset
   * - 1
     - COMMAND_BUSY
     - A COMMAND write has not yet been acknowledged by the core
   * - 2
     - CLEAR_REFUSED
     - The last CLEAR_BANKS command was refused. It keeps the previous outcome while COMMAND_BUSY is set
   * - 3
     - PASS_OPEN
     - A pass is open
   * - 4
     - DRAINING
     - A drain is running, until its last egress beat is taken
   * - 5
     - CLEARING
     - A clear is running
   * - 6
     - BIST_ACTIVE
     - Set from when the memory test takes the banks until the clear that follows it starts, also while
       ``bist_done`` is high. It reads 0 while the request waits for the pipeline, a drain or a clear
   * - 7
     - BIST_DONE
     - As the ``bist_done`` port
   * - 8
     - BIST_FAIL
     - As the ``bist_fail`` port
   * - 16
     - OVERFLOW
     - Sticky overflow flag
   * - 17
     - INVALID
     - Sticky NaN flag
   * - 18
     - ABANDONED
     - Sticky: a pass was abandoned for the memory test

Bits 3 to 18, BIST_MASK, PASS_COUNT and STALL_CYCLES are a copy of the core's state, refreshed continuously. A
change in the core appears there within 8 ``pclk`` cycles. Each read shows the core's state at one cycle,
never older than an earlier read shows. While CORE_RESET is set they read 0.

Commands
~~~~~~~~

A write to COMMAND with bit 0 or 1 set sends that command to the core and sets COMMAND_BUSY. The core carries it
out, or refuses CLEAR_BANKS, and acknowledges. COMMAND_BUSY then falls, at most 6 ``pclk`` cycles after the
end of the COMMAND write, and CLEAR_REFUSED gives the outcome (for a CLEAR_BANKS that was accepted, the clear
has started when COMMAND_BUSY falls). A write to COMMAND while COMMAND_BUSY is set completes with ``pslverr``
high and is ignored. Both bits may be set in one write. A write to COMMAND while CORE_RESET is set completes
without error and is dropped, because the core reset already clears the accumulators, the flags and
STALL_CYCLES. A core reset ends a command in flight. COMMAND_BUSY reads 0 while CORE_RESET is set, the command
may or may not have been carried out, and CLEAR_REFUSED keeps its value.

CLEAR_FLAGS clears OVERFLOW, INVALID and ABANDONED at one ``clk`` edge, which comes after the end of the COMMAND
write and before COMMAND_BUSY falls. From release 1.1 it clears STALL_CYCLES at the same edge (see Stall count).
In release 1.6 it also clears BIST_MASK at that edge whenever the memory test controller is idle, and leaves it
as it is while a test runs, flushes, is done or is stopped (see Memory test). Releases 1.0 to 1.5, the
four-macro derivative among them, never clear BIST_MASK by command.

A write to CONTROL takes effect in the APB register at once and reaches the core within 8 ``pclk`` cycles.
Writes that follow each other faster reach the core in order, and the core ends with the last value.

Stall count
~~~~~~~~~~~

From release 1.1, STALL_CYCLES counts the rising edges of ``clk`` at which ``ingress_valid`` is high and
``ingress_ready`` is low, whatever holds ``ingress_ready`` low: the clear, a drain, the memory test, a full
input buffer or, at ``LANES`` = 4, the lanes themselves. An edge at which ``ingress_valid`` is low never counts,
so a clear, a drain or a memory test with no beat offered leaves the count as it is. A source that withdraws a
refused beat is counted only for the edges at which it offered it.

- A refusal is added to the count at the next edge of ``clk``, one cycle late. The register shows the new
  count within 8 ``pclk`` cycles of that edge.
- A core reset sets the count to 0. Refusals count again from the third edge of ``clk`` after ``rst_n`` rises,
  because the core is still in reset at the first two.
- CLEAR_FLAGS sets the count to 0 at the edge at which it clears the sticky flags. That edge comes after the
  end of the COMMAND write and before COMMAND_BUSY falls. A refusal at that edge is counted in the new count,
  and the refusals before it are cleared.
- The count stops at 0xFFFFFF and holds there until a core reset or CLEAR_FLAGS. That takes 16,777,215 refused
  cycles, about 18.6 ms at 900 MHz.
- An APB reset leaves the count alone, and refusals during it are counted.

Revision in metal
~~~~~~~~~~~~~~~~~

From release 1.4, the value of REVISION is set in the layout and not by logic. Each of its four bits is a net
driven by one of two tie cells of the RVT library, a TIEHI (``TIEHIx1_ASAP7_75t_R``) and a TIELO
(``TIELOx1_ASAP7_75t_R``), placed side by side next to the APB read register. The net's one load is the gate that
passes the bit into the read register on a CONFIG read, and the pair sits in the same row as that gate. The
output of the unused cell is left open, and an M2 access over it is kept free of other nets.

A bit is changed by moving its net from one tie cell to the other. The change touches V1 and M2 only. No cell
is placed, moved or removed, and V2 and every layer above it stay as they are, so a new revision needs new V1
and M2 masks alone.

.. list-table::
   :header-rows: 1

   * - REVISION bit
     - CONFIG bit
     - TIEHI cell
     - TIELO cell
     - Net
     - Value in release 1.4
     - Value in release 1.6
   * - 0
     - 12
     - ``eco2_revision_0_high``
     - ``eco2_revision_0_low``
     - ``eco2_revision_0``
     - 0 (TIELO)
     - 0 (TIELO)
   * - 1
     - 13
     - ``eco2_revision_1_high``
     - ``eco2_revision_1_low``
     - ``eco2_revision_1``
     - 1 (TIEHI)
     - 0 (TIELO)
   * - 2
     - 14
     - ``eco2_revision_2_high``
     - ``eco2_revision_2_low``
     - ``eco2_revision_2``
     - 0 (TIELO)
     - 1 (TIEHI)
   * - 3
     - 15
     - ``eco2_revision_3_high``
     - ``eco2_revision_3_low``
     - ``eco2_revision_3``
     - 0 (TIELO)
     - 0 (TIELO)

The integration notes give the place of each cell. The metal-only rehearsal on the release 1.4 database moves
bit 0 to its TIEHI, so that REVISION reads 3. That database tests the metal path and is not a release, so 3 is
never a release's value of REVISION.

Release 1.6 is made in metal on the release 1.4 database. It moves bit 1 to its TIELO and bit 2 to its TIEHI,
so that REVISION reads 4, and wires in spare cells for its change of function on M5 and below. No cell is
placed, moved or removed.

Release 1.7 is laid out anew and reads REVISION 5. Its four tie pairs are placed by the same rule, each beside the
buffer that takes its bit into the read logic, with bits 0 and 2 on their TIEHI.

.. list-table::
   :header-rows: 1

   * - REVISION bit
     - CONFIG bit
     - TIEHI cell
     - TIELO cell
     - Net
     - Value in release 1.7
   * - 0
     - 12
     - ``area_revision_0_high``
     - ``area_revision_0_low``
     - ``area_revision_0``
     - 1 (TIEHI)
   * - 1
     - 13
     - ``area_revision_1_high``
     - ``area_revision_1_low``
     - ``area_revision_1``
     - 0 (TIELO)
   * - 2
     - 14
     - ``area_revision_2_high``
     - ``area_revision_2_low``
     - ``area_revision_2``
     - 1 (TIEHI)
   * - 3
     - 15
     - ``area_revision_3_high``
     - ``area_revision_3_low``
     - ``area_revision_3``
     - 0 (TIELO)

The eight-macro parts have the values 0 to 7, and with release 1.7 only 6 and 7 are left. Since a fix needed in
both parts would take both at once, they are assigned now:

.. list-table::
   :header-rows: 1

   * - REVISION
     - Part
     - Change in metal
   * - 6
     - Release 1.6's next metal fix
     - Bit 1 of release 1.6 moves from its TIELO to its TIEHI
   * - 7
     - Release 1.7's next metal fix
     - Bit 1 of release 1.7 moves from its TIELO to its TIEHI

Each part then has one metal revision left. A later fix to either needs a wider code space, which only a release
with new base layers can add.

Resets
------

Each reset is asynchronous in assertion and synchronous in release, through its own synchronizer. While
``test_mode`` is high the synchronizers are bypassed and the reset ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``rst_n``
     - 40 ns (four ``pclk`` periods)
     - The whole core: input buffer, pipeline, drain, memory test and its mask, flags, PASS_COUNT,
       STALL_CYCLES (from release 1.1), the core side of both crossings. Then the clear runs. The APB registers
       keep their values.
   * - ``presetn``
     - 40 ns (four ``pclk`` periods)
     - The APB registers (to their reset values), COMMAND_BUSY, CLEAR_REFUSED, the APB side of both
       crossings. The core keeps running: an open pass, a drain or a memory test continue.

The minimum low time covers the synchronizer of the reset's own domain and the two-stage synchronizer through
which the other domain learns of it, so that both ends of each crossing restart together.

Core reset alone:

- ``ingress_ready`` and ``egress_valid`` fall at once, with no clock. A beat offered in the cycle ``rst_n``
  falls is not taken. A drain in progress stops without ``egress_last``, and its pass is lost.
- Within four ``pclk`` cycles STATUS reads CORE_RESET = 1 and the core fields read 0. APB accesses go on. A
  write to CONTROL while the core is in reset updates the register. A COMMAND write is dropped (see Commands).
- After ``rst_n`` rises, the core takes two ``clk`` cycles to leave reset, then the APB side sends the whole
  CONTROL register to the core once, and the core sends its status once. CORE_RESET falls when that status
  arrives, at most 7 ``pclk`` cycles after ``rst_n`` rises. The clear then ends and ``ingress_ready`` rises 259
  to 260 ``clk`` cycles after ``rst_n`` rises.

APB reset alone:

- ``pready`` falls at once, with no clock. An access in progress when ``presetn`` falls is abandoned.
- CONTROL returns to 0, and the core receives that value after the reset ends. A command that was in flight may
  or may not be carried out by the core, and its outcome is not reported.
- After ``presetn`` rises, ``pready`` stays low for up to three ``pclk`` cycles while the synchronizer releases.
  An access started in the first cycle after ``presetn`` rises waits with ``pready`` low and then completes
  normally.
- Traffic on the ingress and egress is not affected.
- STATUS reads CORE_RESET = 1 from the reset until the core's first status after it arrives, and until then the
  copies of core state read 0.

Both resets together act as each alone. An APB read in the first cycle after both have ended waits as above
and then returns CORE_RESET = 1 until the core's first status arrives.

Throughput
----------

On the sustained workload (sorted destinations, rows 0 to 3 in order, a beat offered every cycle,
``egress_ready`` high) the block takes one beat per cycle at ``LANES`` = 8. The only stall cycles are the drain
of each pass (1,024 cycles), the pipeline fill before it, and the clear after a reset. Over one pass of 8,192
edges (32,768 beats) the stall share is about 3%, within the specification's 10%.

In release 1.1 the stall share of real traffic can be read from STALL_CYCLES. For a source that offers a beat in
every cycle, each cycle either takes a beat or is counted, so over an interval that starts at a core reset or
CLEAR_FLAGS the stall share is::

    STALL_CYCLES / (STALL_CYCLES + beats sent)

At ``LANES`` = 4 the count is in raw cycles and includes the refusals that the lanes make by design, so this
share reads 50% or more. The throughput figure counts one beat in two cycles as full throughput at four lanes,
and on its scale the share is::

    1 - (8 / LANES) x beats sent / (STALL_CYCLES + beats sent)

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_enable``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - don't care
     - ``clk`` and ``pclk`` 10 ns
   * - bist
     - 0
     - 0
     - 1
     - ``clk`` 1.111 ns, ``pclk`` 10 ns

``scan_out`` is defined only in shift mode; in the other modes it carries the state of the chains' last
cells. There are 16 scan chains, 15 on ``clk`` and one on ``pclk``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The reset synchronizers' stages are not in any chain. Scan cells hold their complement on
their output, so a chain may invert; the chain table in the integration notes gives each chain's length and
polarity.

Four-macro derivative
---------------------

Release 1.5 is a derivative of release 1.4 built from the PDK's wider SRAM, ``fakeram7_256x256`` (256 words of
256 bits, single port, no write mask). Its ports, port timing, register map and arithmetic are release 1.4's,
and so are the sums it sends. This section gives what differs. The other sections hold for the derivative
wherever this one is silent.

Memory
~~~~~~

Each node bank is one 256x256 macro, ``g_bank[r].u_bank.u_macro``. Bank r holds row r of every node at the
node's address. A word holds all eight channels of that row, channel c at bits [32c+31:32c], so bits 127:0 hold
what an eight-macro part keeps in the bank's low macro and bits 255:128 what it keeps in the high macro. Every
beat reads and writes exactly one macro, in the same cycles as on the eight-macro parts. The hazard and
forwarding rules and the latencies do not change. A beat reaches its bank write 10 cycles after it is taken,
and a sum is forwarded to a later beat of the same node and row from a distance of 3 cycles on. The drain and
the clear write +0 as before.

The bank wrapper keeps the eight-macro parts' port structure around its one macro: the BIST multiplexer, the
enable registers on the free-running clock, the address and data registers behind their access clock gates,
the macro's clock gate, enabled by the access, and the gated read register.

Memory test
~~~~~~~~~~~

The controller runs the same March C- elements, with the solid and then the checkerboard background, on the
four macros at once. The test takes the same 5,120 macro accesses. The checkerboard alternates along the
256-bit word and between adjacent addresses, as it does on each 128-bit macro of the other parts.

BIST_MASK has one bit per macro:

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
   * - 0
     - Bank 0 (row 0)
   * - 1
     - Bank 1 (row 1)
   * - 2
     - Bank 2 (row 2)
   * - 3
     - Bank 3 (row 3)
   * - 7:4
     - None, read 0

With BIST_INVERT set every macro fails and BIST_MASK reads 0x0F. Note that BIST_MASK cannot tell the parts
apart, because it reads 0 on every part after a core reset and after a test that passes.

The derivative keeps release 1.4's function, so CLEAR_FLAGS leaves its BIST_MASK as it is. Release 1.6's clear of
the mask by command is not in this part.

Revision
~~~~~~~~

CONFIG[15:12] REVISION reads 8 in release 1.5 and 9 in release 1.8, whose bit 0 is on its TIEHI. Bit 3 marks the
four-macro part, and its later revisions count up from 8.
The eight-macro parts keep the values 0 to 7. Software tells the parts apart by this field alone.

The value comes from four tie pairs at the top level, by the rule of release 1.4 (see Revision in metal). The
pairs are part of the RTL and are kept by synthesis and layout.

.. list-table::
   :header-rows: 1

   * - REVISION bit
     - CONFIG bit
     - TIEHI cell
     - TIELO cell
     - Net
     - Value in release 1.5
   * - 0
     - 12
     - ``w256_revision_0_high``
     - ``w256_revision_0_low``
     - ``w256_revision_0``
     - 0 (TIELO)
   * - 1
     - 13
     - ``w256_revision_1_high``
     - ``w256_revision_1_low``
     - ``w256_revision_1``
     - 0 (TIELO)
   * - 2
     - 14
     - ``w256_revision_2_high``
     - ``w256_revision_2_low``
     - ``w256_revision_2``
     - 0 (TIELO)
   * - 3
     - 15
     - ``w256_revision_3_high``
     - ``w256_revision_3_low``
     - ``w256_revision_3``
     - 1 (TIEHI)

Lane count
~~~~~~~~~~

The derivative is built at ``LANES`` = 8 only, and CONFIG[7:0] always reads 8. This departs, for this part
alone, from the range of 4 to 8 that the requirements accept. Counting edges from the one that takes a beat,
four lanes pass a beat in two halves and a bank takes a beat every 8 cycles. The macro has no write mask, so
the whole word could only be written at edge 11, after the sum of the high half, which is the edge at which the
next beat to that bank reads it (3 + 8). A write at edge 12 would break the 11-cycle limit on the bank write,
and a later read would change the forwarding distances. Every other value of ``LANES`` therefore stops
elaboration, and the four-lane build stays with the eight-macro parts.

SRAM power for IR
~~~~~~~~~~~~~~~~~

The requirements give the SRAM power for the 256x128 macro. A 256x256 macro has twice the bit columns and
twice the cells, so for IR analysis we take twice each figure:

- 0.6 mW when idle and 8 mW when accessed in every cycle, that is 0.6 mW plus 7.4 mW times the accesses per
  cycle;
- 4.3 mW in the power virus, which accesses each macro in half the cycles.

The four macros then draw what the eight macros of the other parts drew. Every figure that rests on this model
is an estimate.

Testbench changes
~~~~~~~~~~~~~~~~~

The derivative's testbench is release 1.4's with a patch that touches only what the memory changes:

- The expected REVISION is 8 (9 in release 1.8), checked at every CONFIG read.
- The expected BIST_MASK is four bits wide, bank r's macro at bit r, and bits 7:4 are checked to read 0 in
  every check of the registers.
- After the memory test with BIST_INVERT, BIST_MASK must read 0x0F, so that the inverted compare is seen to
  reach each of the four macros.
- Simulation takes the project's model of the 256x256 macro, in which a write replaces the word and an idle
  cycle holds the output. The PDK's model ORs a write into the old word and reads X in an idle cycle. The
  testbench itself names no macro model.
- The testbench reaches no instance inside the design, so no instance path changes.

Every other run and check is unchanged.
