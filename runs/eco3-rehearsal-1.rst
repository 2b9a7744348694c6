eco3-rehearsal-1: the metal stage of release 1.6 on one spare connection
========================================================================

``make eco3-rehearsal`` ran the metal stage of release 1.6 (``flow/eco3_patch.tcl``, ``flow/eco3_route.tcl``,
``flow/eco3_splice.tcl`` and ``scripts/check_metal_change.py``, made by ``eco3/eco3.mk``) on the release 1.4
final database of run eco2-1, with ``eco3/rehearsal.json`` in place of the mapping. The work tree was commit
203e3ad with the stage's files added and not yet committed. The result sits in ``build/eco3-rehearsal`` and is
a test of the method, not a release: it was not signed off.

The connection
--------------

The rehearsal joins one net to one spare input, the longest join of the release 1.6 mapping: ``_07759_``, the
QN of ``u_link.valid_reg``, to input A of ``spare_6_nor``, about 20 um north of the register. The NOR's other
input stays on the cluster's tie net and its output stays open, so the function is release 1.4's and no bit is
flipped. The netlist differs from release 1.4's in one line::

    <  NOR2x1_ASAP7_75t_R spare_6_nor (.A(spare_6_low),
    >  NOR2x1_ASAP7_75t_R spare_6_nor (.A(_07759_),

The method
----------

The patch stage moves the pin, keeps the joined net's wires and takes the tie net's wires off, since they reach
a pin that is no longer its own. The route stage reads the patched DEF into a scratch database and makes every
other net special, with its wires copied shape by shape into special wires, so that the router can neither move
nor reroute them. It then routes the two nets with M5 as the top layer (global route, then detailed route) and
writes their wires out step by step. The splice stage encodes those wires into the patched database, checks the
whole layout for violations, opens and antennas, and the metal check compares the final DEF with release 1.4's.

Result
------

The route stage held 33,480 nets with 647,536 shapes and routed 2. The detailed router reported no violation in
any iteration and took 2.3 s. In the spliced layout the router's check found 0 violations, ``check_wiring`` 0
faults and ``check_antennas`` 0 violations. The metal check passed::

    check_metal_change: 2 nets changed their wiring, on M1 V1 M2 V2 M3 V3 M4 V4 M5; 2 nets in the mapping;
      frozen: V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
    check_metal_change: PASS only the mapping's nets changed, below the frozen layers, and no cell or port

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.4
     - Rehearsal
     - Shapes removed, added, kept
     - Layers after
   * - ``_07759_``
     - 9.23 um
     - 31.90 um (M2 0.95, M3 2.72, M4 8.69, M5 19.54)
     - 0, 9, 22
     - M1 to M5
   * - ``spare_6_low``
     - 4.69 um
     - 4.45 um (M2 2.43, M3 0.72, M4 1.30)
     - 26, 32, 17
     - M1 to M4

The joined net kept all of its old wire. Its new branch leaves the old M4 wire beside the register, runs 19.5 um
north on M5 and 3.1 um west on M4, and drops to the NOR's pin through M3 and M2. The tie net was routed afresh
within its cluster.
No net outside the two, no cell, no port and no shape on V5 or above changed.
``runs/eco3-rehearsal-1_layout.png`` shows the change: the wires of the two nets as the scratch route left them,
with the spare in one colour and the register in another.

The whole chain, with the GDS and the picture, took 66 s, of which the route stage took 4 s.

What was not checked
--------------------

No sign-off run was made on the rehearsal's layout, so its timing, DRC and LVS are unchecked. The metal check
was seen to fail on planted faults on release 1.6's layout, not on this one.
