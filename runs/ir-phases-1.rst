ir-phases-1: static IR drop over the phases of the bump grid, releases 1.0 and 1.7
===================================================================================

The sign-off configurations feed the grid from one bump grid, centred on the die. On the chip the grid falls
on each block at some phase, because the die is no multiple of the 50 um pitch. We ran ``make ir-estimate`` on
release 1.0's routed layout, as built by the clean rebuild of commit 6d8318f (the same outline as releases 1.1
to 1.6), with the power virus's activity from sign-off's power check of that layout and sign-off's macro
adjustment of 0.79 mW. The rails alternate along both axes, so the pattern repeats every 100 um in x and in y.
The run took 40,000 phases (0.1 um steps in x, 2.5 um in y), which share 960 distinct sets of feed points.

Every figure here is the router's static analysis, an estimate, and not sign-off's. At the signed-off phase it
read 1.61 / 1.54% against sign-off's 1.60 / 1.52% on the same layout.

Results
-------

From ``estimate.txt``::

    total power fed 36.10 mW
    40000 phases in 1800 rows, 960 runs; a phase is the bump grid's offset in um from the die's centre
    VDD: worst 3.42% at phase x 95.5 to 95.7, y 20, at 38.5 135.3 um (PHY_EDGE_ROW_496_2_Right_2194); best 1.46% at phase x 69.5 to 70.4, y 15; spread 1.96 points; 1.61% at phase (0, 0)
    VSS: worst 3.51% at phase x 40.5 to 44.4, y 20, at 38.4 136.1 um (_38641_); best 1.43% at phase x 24.5 to 25.4, y 15; spread 2.08 points; 1.54% at phase (0, 0)

Worst drop over x at each y, against the drop at x = 0 (y + 50 gives the same values with x shifted by 50):

.. list-table::
   :header-rows: 1

   * - y (um)
     - 0
     - 10
     - 17.5
     - 20
     - 25
     - 30
     - 40
     - 47.5
   * - VDD worst / at x = 0 (%)
     - 2.72 / 1.61
     - 2.74 / 1.61
     - 2.83 / 1.64
     - 3.42 / 2.00
     - 3.32 / 1.88
     - 3.16 / 1.84
     - 2.89 / 1.64
     - 2.76 / 1.60
   * - VSS worst / at x = 0 (%)
     - 2.73 / 1.54
     - 2.60 / 1.55
     - 2.77 / 1.60
     - 3.51 / 2.14
     - 3.33 / 1.95
     - 3.23 / 1.84
     - 2.93 / 1.58
     - 2.79 / 1.55

27.6% of the phases put at least one rail over 2.4%, and the median is 1.95% on each rail.

Diagnosis
---------

The centred grid is one of the best phases. The die is 8.575 um over four pitches wide and 39.05 um over two
pitches high, so five columns of bumps fit only within 4.29 um of the centred phase in x, and three rows within
19.5 um in y. At other phases a strip up to 50 um wide along one edge has no bump of one rail, and the drop rises
where a column or row of bumps sits just off the edge. In x the drop also depends on whether a pad covers one or
two M9 straps of its rail: at y = 0, VSS reads 1.54% at x = 0 and 1.71% at x = 2.5 um.

The bump script counts a bump only when its centre lies on the die. Counting the pads that still cover the die
by up to 8 um, in a scratch copy at 5 um steps in y, brought the worst to 2.92 / 3.19%, still over 2.4%.

Release 1.7
-----------

The same run on release 1.7's routed layout from the same rebuild (its final DEF is that of run area-1), with
the activity of that rebuild's own power check and the same macro adjustment, fed 34.60 mW::

    40000 phases in 1800 rows, 1008 runs; a phase is the bump grid's offset in um from the die's centre
    VDD: worst 4.16% at phase x 45.5 to 45.7, y 42.5, at 12.8 24.6 um (port_buffer3849); best 1.66% at phase x 69.5 to 70.4, y 5; spread 2.50 points; 1.87% at phase (0, 0)
    VSS: worst 4.01% at phase x 90.5 to 94.4, y 42.5, at 12.8 24.3 um (port_buffer3849); best 1.75% at phase x 24.5 to 25.4, y 5; spread 2.26 points; 1.83% at phase (0, 0)

At the signed-off phase it read 1.87 / 1.83% against sign-off's 1.84 / 1.76% (run area-1). 64% of the phases put
a rail over 2.4%, and the median VDD drop is 2.36%. The worst over x at each y, against x = 0, rises from 3.12 /
3.01% (1.87 / 1.83%) at y = 0 to 4.06 / 3.92% (2.59 / 2.44%) at y = 40, and repeats from y = 50. The die is
10.97 um over two pitches high, so only near the centred phase in y do three rows of bumps fall on it.

What follows
------------

At the worst phase the estimate exceeds the specification's 2.4% on both rails, for the old outline's grid and
for release 1.7's. The parts' grids, or the placement that the
integration notes require of the chip, have to answer the worst phase before sign-off at that phase.
