crossing-2: the crossing model at ten clk edges per pclk period
===============================================================

The crossing model ran nine ``clk`` edges to each ``pclk`` period, which is the 900 MHz grade. The 1.0 GHz grade
of release 1.2 gives ten. We ran the model again at ten, on the same RTL (the release 1.1 crossing is unchanged),
and checked the 40 ns minimum low time of both resets at that ratio.

Changes to the model and to make model
--------------------------------------

- The reset length is no longer a number of its own. It is four ``pclk`` periods counted in ``clk`` edges,
  ``4 * APB_PERIOD``, so it follows the ratio.
- The property that CORE_RESET is set within four ``pclk`` cycles of ``rst_n`` falling used the reset length as
  its deadline. It now has its own constant, so a shorter reset tests the crossing and not the deadline.
- ``make model`` writes a copy of the model for each ratio (``handshake-9`` and ``handshake-10``), runs the
  ordering model and both copies, prints a PASS or FAIL line for each, and fails if any of them fails or runs
  past five minutes.
- The verifiers are generated with unpacked states. At ten edges the same run took 188 s instead of 278 s on
  four threads, which leaves room under the five-minute limit.

Results
-------

Runs on four threads of a shared machine. The rows at the specification's length are from ``make model``, the
others from copies with the length changed. The lengths are the time ``rst_n`` and ``presetn`` are held low, in
``clk`` edges.

.. list-table::
   :header-rows: 1

   * - Edges per ``pclk``
     - Reset length
     - Result
     - States
     - Time
   * - 9
     - 36 (40.0 ns, the specification)
     - pass
     - 19,649,037
     - 155 s
   * - 9
     - 35 (38.9 ns)
     - pass
     - 19,644,651
     - 163 s
   * - 9
     - 34 (37.8 ns)
     - fail
     - 116,530
     - 1 s
   * - 10
     - 40 (40.0 ns, the specification)
     - pass
     - 22,596,665
     - 175 s
   * - 10
     - 39 (39.0 ns)
     - pass
     - 22,591,131
     - 194 s
   * - 10
     - 38 (38.0 ns)
     - fail
     - 318,187
     - 3 s

The ordering model passed in the same ``make model`` run (3,456,849 states, 73 s).

The shortest reset that passes is 39 ns at ten edges and 38.9 ns at nine. The bound is set mostly by ``pclk``
edges, so the 40 ns of the specification keeps one ``clk`` period to spare at both grades and needs no change.

Both failures at one edge too short end the same way::

    Assertion failed: ...:308.9-102: control request taken with a word other than the one sent

A CONTROL write is sent to the core in the ``pclk`` edge in which the APB end first sees the core reset. At its
next edge the APB end, now waiting for the core, withdraws the request and clears the word. With a 38 ns reset
that edge comes after ``rst_n`` has risen, and the core end leaves reset and ends its two-edge wait while the
withdrawal is still in its request synchronizer. It then takes the stale request with the cleared word.

Seen to fail
------------

To see that ``make model`` fails on one grade alone, the reset length was set back to 36 edges for one run,
the 900 MHz figure without the ratio. The nine-edge copy passed and the ten-edge copy failed (36 ns)::

    PASS ordering: 3456849 states, 11906607 rules fired in 77s.
    PASS handshake-9: 19649037 states, 27763873 rules fired in 159s.
            Assertion failed: .../handshake-10.m:307.9-78: control request taken twice or never sent
    FAIL handshake-10: exit 1 (124 is the five-minute limit), trace in .../handshake-10.log
    make: *** [Makefile:229: model] Error 1

The model was restored after that run.

Not covered
-----------

The model leaves out what the plan lists, as before. Each copy takes exactly nine or exactly ten ``clk`` edges
to a ``pclk`` period. The bench's reset runs were not run again at 1.0 GHz here.
