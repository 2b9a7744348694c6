route-1: first clock tree, route and GDS
========================================

The clock tree, routing, ECO and finish stages on place-2 (RTL 2839a4d), followed by a sign-off run of the
layout, timing and deck checks on the result. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Other figures
   * - Clock tree
     - +19.8 / 0 ps
     - +4.9 ps
     - 2,546 hold buffers, 344 port buffers
   * - Global route
     - +7.1 ps
     - +0.8 ps
     - no overflow
   * - Detailed route, extracted
     - +21.7 / 0 ps
     - -3.1 ps
     - 0 violations, 309,434 um of wire
   * - ECO, extracted
     - +21.7 / 0 ps
     - +8.9 ps
     - 1,043 hold buffers more, 0 violations
   * - Sign-off timing
     - +25.4 ps (func and bist)
     - +8.6 ps
     - every mode and corner met

Sign-off passed placement, macros, grid, routing, electrical, slack, clocks, DRC (0 violations in the judged
rules) and LVS on this layout. A second run with the bump sources gave a static drop of 1.95% on VDD and 2.04%
on VSS against the 2.4% limit, without the SRAM power adjustment, so those two figures are estimates.

Clock tree
----------

The first tree reached about 270 ps of insertion and 97 ps of clock slew, because placement had left the clock
gates up to 100 um from the registers they drive. The tree stage now moves each gate to the centre of its
registers before the tree is built, and takes the SLVT flavour of the same gate, which took about 20 ps off the
insertion. The tree then reported 200.6 to 236.0 ps of insertion at SS with 35.3 ps of skew.

``ingress_ready`` met its window with the ready register on an ordinary leaf::

    clock insertion at the ready register     213.5
    data arrival at ingress_ready             324.3
    data required                             356.0
    slack                                     +31.7

so no early tap and no offset entry were needed.

Macro clocks and hold
---------------------

Each macro's clock gate was meant to share a leaf with its port registers (DR-16). The tree builder rebuilds
everything under a buffer, so those leaves are built after the tree. Only 2 of the 8 macros had all five of their
clock inputs close enough to share a leaf; in the others, nine registers or gates sat 42 to 93 um from the macro
pins and were left on the tree's own leaves rather than break the 60 ps slew limit. The final layout holds 3,619
hold buffers, 2,546 from repair after the tree and 1,043 from the ECO. Of the 2,546, 68 drive macro inputs and
185 feed the macros' data registers (counted in run dr16-1). Placing each macro's port registers at its pins is
still open.

Hold was first repaired on global-route estimates, which read 5 to 10 ps worse than extraction, added 1,200 to
1,400 buffers and overflowed the global route. Hold is now repaired once, in the ECO stage, on extracted
parasitics.

Ports
-----

Repair rebuilt some of the placement's port buffers and sign-off failed 26 ports for want of a buffer. The tree
stage now puts a protected SLVT buffer on every port that meets logic.
