grade-trial-1: the 1.0 GHz trial
================================

Before any layout work on the 1.0 GHz grade we timed the placed netlist with its clock tree at SS, with no
repair, to see which classes of path the implementation has to close. ``make grade-trial`` places the grade,
builds the tree as the flow does and writes ``trial_classes.rpt``: the endpoints that miss, by class, and the
worst slack of each stage of the lane loop (forward and align, add, normalize) in each lane. Endpoints are
counted within 150 ps of failing. The flow's own constraints leave ``scan_en`` free, so its paths into the scan
enables are listed apart; sign-off holds it by case analysis in ``func`` and ``bist``.

Three trials
------------

The first trial read the 900 MHz synthesis by mistake. The outer make exports the netlist of release 1.0, and
the grade's inner make took it instead of its own, which ``SYNTH_NETLIST_FILES`` now names. That netlist was
synthesized for 1.111 ns and lacks only the stall count of release 1.1, so the trial shows what the old
structures give at the new period. The second trial read the grade's own synthesis at 1.000 ns, and the third
the same netlist with the channel mouths kept free (run grade-1).

.. list-table:: Endpoints that miss, and the worst slack of each class (ps)
   :header-rows: 1

   * - Class
     - 900 MHz synthesis
     - 1.0 GHz synthesis
     - 1.0 GHz, channel mouths free
   * - ``ingress_ready``
     - 2, -103.7
     - 1, -106.2
     - 1, -144.0
   * - Lane loop, forward and align
     - 4, -22.0
     - 0, +39.8
     - 0, +53.6
   * - Lane loop, add
     - 36, -39.4
     - 0, +83.8
     - 0, +52.5
   * - Lane loop, normalize
     - 0, +29.9
     - 0, +69.0
     - 0, +63.1
   * - Egress
     - 0, +27.3
     - 0, +27.6
     - 0, +69.2
   * - Macro
     - 0, +107.5
     - 0, +140.3
     - 0, +150 or more
   * - APB crossing
     - 0, +141.9
     - 0, +79.6
     - 0, +106.8
   * - ``scan_en`` (flow only)
     - 0
     - 12, -29.3
     - 17, -28.7

Worst slack of each lane loop stage in the third trial (ps)::

    stage                            0       1       2       3       4       5       6       7
    lane loop: forward and align     76.0   112.4   145.4   106.6   116.4   102.4   126.7    53.6
    lane loop: add                   93.5    68.7    52.5    >150   124.1    71.8   137.4    78.6
    lane loop: normalize             >150    63.1    >150    >150    >150    >150   148.0   117.4

and in the first, on the 900 MHz synthesis::

    lane loop: forward and align     -4.0    11.9   -22.0     4.2    -2.4     3.7    -6.2    18.7
    lane loop: add                  -10.3     2.1    -3.5   -39.4   -39.2   -33.2   -33.9   -27.9
    lane loop: normalize            106.4    75.9    29.9    49.2    68.1    86.2    >150   129.7

What it decided
---------------

- The lane loop closes by synthesis alone. Synthesized for 1.000 ns, with the same script, the sum and the
  normalize shift come out fast enough that every loop stage keeps over 39 ps before any repair. The 1.0 GHz
  synthesis has 27,302 cells against 26,889 for release 1.1 (1.5% more), and 2.58% of them are SLVT against
  2.42%. Skew was not needed: on the 900 MHz synthesis the add stage of lanes 3 to 7 missed by 28 to 39 ps
  while their normalize stage kept 49 to 150 ps, so a later add capture could have paid for it, but with the
  1.0 GHz synthesis no stage misses.
- ``ingress_ready`` is the one functional path that misses, by over 100 ps before the ready taps and the port
  buffer. Run grade-1 closes it with the register copy, the move of its two launch registers beside the port
  gate, SLVT on both, and taps inside the port-register window.
- The ``scan_en`` paths belong to the flow's constraints only and are closed by the flow's repair.
