dr16-2: macro leaves and the cause of the hold buffers
=====================================================

The signed-off layout of run signoff-4 held 3,819 hold buffers, 11.5% of its placed cells, and only 2 of its 8
macros shared a clock leaf with their port registers. This run found where the buffers went and removed the
causes, on the same RTL (cd90ca7) and, up to the last row of the table, on the same placement.

Cause
-----

``scripts/hold_classes.py`` follows each hold buffer to the ends that it delays. In signoff-4 the buffers split
into three nearly equal classes, and none came from the crossings:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Final layout
   * - Macro inputs
     - 971
     - 1,212
   * - Scan inputs
     - 623
     - 1,281
   * - Ports (the ingress inputs)
     - 1,106
     - 1,266
   * - Other registers
     - 47
     - 60
   * - Total
     - 2,747
     - 3,819

Three things caused them:

- The ECO found three ends that missed hold on the extracted wires and inserted 1,020 buffers. The router's
  hold repair by default also pads ends that meet the margin narrowly (``RSZ-0046 Found 3 endpoints with hold
  violations``, ``RSZ-0032 Inserted 1020 hold buffers``).
- The macro leaf took its clock two levels above the data gate, so the chip and write enable registers launched
  50 to 75 ps before the macro clock and the address registers 15 to 25 ps before it, against 50 ps of macro hold.
  Only the data registers, a tree level behind their gate, launched after it.
- The tree stage repaired hold with a 10 ps margin on estimated wires, which read hold worse than the extraction
  does.

The macro port registers of six macros were placed up to 56 um from their macro's clock gate, as run dr16-1
found, because one cone drives both macros of a bank.

Fix
---

- Hold repair takes the router's missed-only option in the tree stage and in the ECO.
- Before the tree, each macro's enable and address registers move beside its control pins, 4 um into the
  channel. All eight macros then share one leaf with their port registers.
- The leaf takes its clock from the level above the data gate's leaf, and chains of small clock buffers delay
  each group of port registers until it launches with the macro clock: five stages for the enables, one ahead
  of the address gate and three behind it, one ahead of the data gate.
- The tree stage repairs only misses beyond 20 ps. The ECO repairs the rest on extracted wires to a 10 ps margin,
  because sign-off's extraction read about 5 ps less hold than the router's on the same layout.

Attempts
--------

Each was judged at the tree and at the global route, and routed only without overflow. Figures from the router
are on its own estimates; the sign-off figures are at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Macros on their leaf
     - Hold buffers, tree / final
     - Setup / hold at the global route (ps)
     - Result
   * - signoff-4
     - 2 of 8
     - 2,747 / 3,819
     - +14.7 / -14.4
     - Sign-off +36.5 / +7.6 ps
   * - Macro leaves and delay chains
     - 8 of 8
     - 1,946 / 2,966
     - +14.2 / -13.5
     - Macro class 482; ECO padding still 1,020 buffers
   * - Missed-only repair
     - 8 of 8
     - 1,714 / 1,855
     - +14.0 / -2.6
     - Macro class 46
   * - Tree repair beyond 20 ps, ECO margin 5 ps
     - 8 of 8
     - 478 / 1,102
     - +15.1 / -40.6
     - Sign-off hold +1.1 ps, too thin
   * - ECO margin 10 ps
     - 8 of 8
     - 478 / 1,541
     - +24.1 / -28.1
     - Sign-off +36.9 / +4.7 ps; one overflowing edge at a macro pin column once the placement changed, so the
       registers moved 4 um off the pins
   * - Closed layout: registers 4 um off the pins
     - 8 of 8
     - 513 / 1,606
     - +6.5 / -28.7
     - Sign-off +34.4 / +7.1 ps

Three more ideas were tried and dropped. A 40 um limit between tree cells added 250 scan hold buffers and left
``ingress_ready`` 86 ps short after the tree. A tree without BUFx8 leaves overflowed one gcell edge. Letting the
tree builder copy clock gates changed nothing.

Closed layout
-------------

The last row is the layout that the closure leaves, and the hot-spot work (run hotspot-1) starts from it. Its
sign-off timing, clocks, power and IR passed (the other checks were not run on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - Closed layout
   * - Setup WNS at SS, func / shift / bist (TNS 0 in each)
     - +36.5 / +5377.8 / +36.5 ps
     - +34.4 / +5383.8 / +34.4 ps
   * - Hold WNS at FF, every mode
     - +7.6 ps
     - +7.1 ps
   * - Clock skew, insertion (SS)
     - 106.4, 196.7 ps
     - 98.8, 207.3 ps
   * - Port register skew (limit 55.6 ps)
     - 22.7 ps
     - 53.8 ps
   * - Hold buffers: macro, scan, ports, other
     - 1,212, 1,281, 1,266, 60
     - 33, 561, 1,011, 1
   * - Static drop, VDD / VSS
     - 1.86% / 1.77%
     - 1.66% / 1.58%

The remaining hold buffers are justified by two classes of path:

- The ingress inputs have a 0 ps minimum input delay. Their capture registers sit behind the two slot gates,
  whose leaves drive long, lightly buffered wires, so at FF they are clocked about 35 ps after the tree's mean
  (158 ps against 120 ps on one path) while at SS they are near it. Each input bit needs one or two buffers. The
  next step would be stronger leaves or an earlier tap for the slot gates.
- Scan paths between neighbouring registers on different leaves.

The closed layout's port register skew, 53.8 ps, is close to its limit: the ``ingress_ready`` tap took a leaf
59.5 ps ahead of the mean for the reset stage register (``runs ahead of the mean, outside the port-register
window`` in the tree log). On the final layout that register stays on its leaf and the skew is 20.0 ps.
