ir-grid-1: top straps for the bump grid's worst phase
=====================================================

Run ir-phases-1 showed that the chip's bump grid can fall on the block at phases where a strip up to 50 um wide
along one edge has no bump of one rail, and that the grid of every part then drops more than 2.4%. The current
for that strip must travel along M8 and M9 from the nearest bumps, and each rail had one 1.6 um strap every
10 um on each of those layers (16% of the layer). We tried wider and denser top straps on the routed layouts
of releases 1.7 and 1.0 from the clean rebuild of commit 6d8318f.

Method
------

A scratch copy of ``flow/pdn.tcl``, outside the project, took the M8 and M9 width and the number of pairs a
bump pitch from the environment. It read each routed database, removed the supply wiring and pins of VDD and
VSS, and built the grid again with the rest of the script unchanged. With five pairs of 1.6 um it gave back
release 1.7's final DEF byte for byte (sha256 9abfe8fb...). We then ran ``make ir-estimate`` on each variant
with the power virus's activity of run ir-phases-1 and sign-off's macro adjustment of 0.79 mW, over one repeat
of the grid at 0.5 um steps in x and 5 um in y (4,000 phases). That is coarser than ir-phases-1's 0.1 by
2.5 um, so a narrow peak between steps may be missed. Every figure is the router's estimate, not sign-off's.

The deck allows at most 2.0 um on M8, and wires of 1.0 um or more need 1.0 um of spacing, where narrower ones
need 0.5 um. So at most about two thirds of either layer can carry supply in alternating straps.

Results
-------

.. list-table:: Release 1.7's layout (208.575 x 110.970 um), VDD / VSS
   :header-rows: 1

   * - M8 and M9 straps
     - Worst phase
     - Centred phase
     - Phases over 2.4%
   * - 5 pairs a pitch, 1.6 um (as built)
     - 4.16 / 4.01% (run ir-phases-1)
     - 1.87 / 1.83%
     - 64%
   * - 5 pairs, 2.0 um
     - 3.49 / 3.36%
     - 1.74 / 1.69%
     - 36.6%
   * - 10 pairs, 1.5 um
     - 2.54 / 2.52%
     - 1.58 / 1.50%
     - 2.0%
   * - 20 pairs, 0.75 um
     - 2.63 / 2.55%
     - 1.58 / 1.50%
     - 3.1%

On release 1.0's layout (208.575 x 139.050 um), ten pairs of 1.5 um read 2.12 / 2.06% at the worst phase and
1.31 / 1.31% centred, against 3.42 / 3.51% and 1.61 / 1.54% as built, with no phase over 2.4%.

From the estimate of the 10-pair variant on release 1.7's layout::

    VDD: worst 2.54% at phase x 42 to 43, y 40, at 12.8 24.6 um (hold7029); best 1.36% at phase x 71 to 71.5, y 5; spread 1.17 points; 1.58% at phase (0, 0)
    VSS: worst 2.52% at phase x 94.5 to 95.5, y 40, at 12.8 24.3 um (port_buffer3849); best 1.39% at phase x 33.5 to 34, y 5; spread 1.13 points; 1.50% at phase (0, 0)

Ten pairs of 1.5 um took the most off the worst phase. Twice the copper at the old pitch (2.0 um) did far less,
because the drop at the bad phases also comes from how few straps of a rail lie under each pad: at 5 um a 16 um
pad covers at least three of its rail. The shared grid script now builds ten pairs of 1.5 um.

What was not done
-----------------

The variants kept the placement, routing and lower grid of the old layouts, so they show the grid alone. In the
lower outline the worst spot, at the ingress port buffers by the west edge, stays 0.14 point over 2.4%, which
the part's own hot-spot work must clear. No variant was routed or run through sign-off's DRC here.
