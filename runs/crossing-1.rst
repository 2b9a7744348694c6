crossing-1: CLEAR_REFUSED through a core reset
==============================================

The Murphi model of the APB crossing, written against the RTL of commit 2839a4d, failed within 155,099 states
on the property that CLEAR_REFUSED keeps its value through a core reset. The specification says that a core
reset leaves the APB registers as they are, and that only ``presetn`` resets CLEAR_REFUSED.

Two traces:

- The core refuses a CLEAR_BANKS and toggles the acknowledge, which reaches the APB end's second synchronizer
  stage. ``rst_n`` falls eight ``clk`` edges into the next ``pclk`` period. The core reset clears the refusal,
  which is the acknowledge's held data, one ``clk`` edge before the APB end takes the acknowledge, so
  CLEAR_REFUSED reads 0 and COMMAND_BUSY falls as if the clear had been accepted.
- With no command in flight, after a refused CLEAR_BANKS that left both toggles at 1, a core reset clears the
  refusal and then forces the acknowledge to 0. Both changes reach the APB end's second stage in the same
  ``pclk`` edge, while its two-edge wait after the reset is still high, so the forced change is taken as an
  acknowledge of the old CLEAR_BANKS, and CLEAR_REFUSED is loaded with 0. This happens at most phases.

The second trace became a bench case in ``+test=core_reset``: with a pass open, CLEAR_BANKS is refused, at ten
combinations of ``pclk`` phase and toggle level, then the core is reset for 41 ns and STATUS is read. On the RTL
of 2839a4d it failed at the five trials that land on level 1::

    fail run/test=core_reset: BENCH FAIL: 5 errors in test=core_reset, first: CLEAR_REFUSED through a core
    reset, offset 1: STATUS 00000000, expected 00000004 under mask 00000004

Fix (commit cd90ca7): the refusal register in the core end has no reset, since it is held data, and the APB end
qualifies the end of a transfer with its own view of the core reset as well as its two-edge wait. The bench run
then passed and the model found no error in 19.6 million states. This is the only RTL change after the freeze
at 2839a4d, and it changes only the crossing.
