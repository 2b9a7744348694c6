place-2: placement after the port fixes
=======================================

Placement of RTL 2839a4d, which takes the test bypass off the port reset synchronizers and gives each port edge
its own. Everything else is as in place-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack at SS
     - +38.0 ps
     - +60.0 ps
   * - Worst hold at FF (before repair)
     - -7.2 ps
     - -8.9 ps
   * - ``ingress_ready`` path, ideal clock
     - 259.5 ps
     - 125.2 ps
   * - Global route overflow
     - 0
     - 2 tracks
   * - Cells
     - 28,656
     - 28,545

The ``ingress_ready`` path now starts at the ready register itself::

    u_ingress.ready_reg$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   61.3   61.3
    _27955_/Y (NOR2x1_ASAP7_75t_R)                           62.9  124.2
    ingress_ready (out)                                             125.2
    slack (MET)                                                      230.8

That leaves about 230 ps for the clock tree's insertion at the ready register, against a tree that the plan
expects near 200 ps. The weak NOR2x1 driving the port (109 ps slew) is the next thing to size after the tree.
The two overflowed tracks sit over the easternmost macro's top edge, where the M4 supply straps and the macro
pins meet, and are left to the detailed router.
