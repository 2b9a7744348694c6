place-1: first placement
========================

The first placement of the full design (RTL e6e4114) on the planned floorplan, with scan flops swapped after the
floorplan and 16 chains stitched after the first global placement. Clocks are ideal; the timing includes 5% OCV
and the 33 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack at SS
     - +38.0 ps (lane add stage)
   * - Total negative slack
     - 0
   * - Worst hold at FF
     - -7.2 ps (SRAM address input, before repair)
   * - Global route overflow
     - 0; the tightest gcell reaches 119% over the easternmost macro
   * - Cells
     - 28,656, of which 7,974 scan flops
   * - SLVT share
     - 5.5%

``ingress_ready``
-----------------

The ready register's own path took 89 ps. The worst path to the port, however, started at the core's port reset
synchronizer::

    u_core_port_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   61.2   61.2
    _27643_/Y (OA222x2_ASAP7_75t_L)                                  54.2  115.4
    rebuffer3032/Y (BUFx5_ASAP7_75t_SL)                              44.5  159.9
    _27644_/Y (NOR2x1_ASAP7_75t_SL)                                  98.5  258.4
    ingress_ready (out)                                                     259.5
    slack (MET)                                                              96.5

One synchronizer served both the ingress and the egress gate, so its net crossed the die (38.7 fF). With the
tree's insertion still to come, about 200 ps, the path would fail. The synchronizer was split into one per port
edge (commit 122e54b).
