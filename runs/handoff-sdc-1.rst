handoff-sdc-1: shift-mode input delays on the reset and BIST ports
==================================================================

In shift mode every pin is a tester pin, with 40% of the 10 ns shift period as its input delay. The resets and
``bist_enable`` had none. The crossing constraints bound them only by ``set_max_delay``, in every mode. Three
synchronizer first stages are reached in shift mode from these ports alone: through the test-mode reset bypass
from ``rst_n`` and ``presetn``, and directly from ``bist_enable``. OpenSTA's ``check_setup`` lists them as
unconstrained. The hand-off SDC check counted them as timed, because their worst path ends on the
``set_max_delay`` bound at a clocked register, and passed with the remark "3 bounded by set_max_delay only":

- ``u_apb.u_sync.stage1[2]`` (the core reset level, from ``rst_n``)
- ``u_link.u_sync.stage1[2]`` (the APB reset level, from ``presetn``)
- ``u_bist_sync.stage1`` (from ``bist_enable``)

Fix
---

- The shift constraints give ``rst_n`` and ``bist_enable`` the tester budget of ``clk`` (4 ns) and ``presetn``
  that of ``pclk`` (4 ns), with a minimum of 0, as the other tester pins. The ``set_max_delay`` and the hold cut
  of the crossing constraints still apply, so the bound now counts from the end of the input delay. The
  functional and BIST constraints, and the layout flow, which does not read the shift constraints, are unchanged.
- The hand-off SDC check now fails on an endpoint that is bounded by ``set_max_delay`` only, as it does on an
  unconstrained one.
- The sign-off configuration's shift port list should name ``rst_n``, ``presetn`` and ``bist_enable`` beside the
  other tester pins. Sign-off's timing checks passed on the release 1.1 layout both with and without them.

Results
-------

Shift mode, both 900 MHz layouts, with the SDC written by the router from each final database and read alone
with the hand-off netlist and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - SDC
     - Hand-off SDC check
     - Setup at SS
     - Setup at FF
   * - Release 1.0
     - before
     - FAIL, 3 bounded by ``set_max_delay`` only
     - +5396.8 ps
     - +5691.9 ps
   * - Release 1.0
     - after
     - PASS, 0 and 0
     - +5212.7 ps
     - +5574.5 ps
   * - Release 1.1
     - before
     - FAIL, 3 bounded by ``set_max_delay`` only
     - +5312.1 ps
     - +5649.5 ps
   * - Release 1.1
     - after
     - PASS, 0 and 0
     - +5037.4 ps
     - +5507.5 ps

The check on the earlier SDC fails at each corner with::

    FAIL shift SS 3 endpoints bounded by set_max_delay only, first u_apb.u_sync.stage1[2]$_DFF_P_/D,
    u_link.u_sync.stage1[2]$_DFF_P_/D, u_bist_sync.stage1$_DFF_P_/D

The worst shift path is now the core reset through the bypass into the stall counter of release 1.1, on the
``set_max_delay`` bound of 10 ns::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_link.stall_count[2]$_SDFFE_PP0P_
                         4000.0 4213.3 ^ input external delay
                                4928.8   data arrival time
                          10000.0 10000.0   max_delay
                                5037.4   slack (MET)

Sign-off's timing checks (``--only timing``) on the release 1.1 layout, with a copy of its configuration that
adds the three ports to the shift port list, passed all eight checks. Shift mode moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, shift, SS
     - 5.312 ns (``paddr[11]`` to ``u_apb.read_reg[2]``)
     - 5.038 ns (``rst_n`` to ``u_link.stall_count[2]``)
   * - Recovery, shift, SS
     - 9.889 ns
     - 5.676 ns
   * - Excepted endpoints
     - 872
     - 876

Not run
-------

Sign-off was not run on the release 1.0 layout, only the hand-off SDC check above. The 1.0 GHz grade shares the
shift constraints but had no final layout to check here. The functional and BIST hand-off SDCs were not
written again, because their constraints did not change.
