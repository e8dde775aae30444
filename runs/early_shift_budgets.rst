Early sign-off: shift-mode port budgets
=======================================

The first early sign-off run on the placed DEF failed the ``sdc`` check in
shift mode:

::

   FAIL  sdc          19 of 21 items passed
     fail input_delay/shift: m_clean_tready, s_prach_tdata[0], ... and 105 more:
          [0, 0.34] ns as written at SS (min at most 0, max at least 4)
     fail output_delay/shift: m_clean_tdata[0], ... and 49 more:
          [0, 0.305] ns as written at SS (min at most 0, max at least 4)

The stream ports have their own budgets in functional mode only, so in shift
mode the catch-all port entry of 4 ns binds them. ``constraints/shift.sdc``
had given them their functional budgets at the 10 ns tester clock. It now
gives every stream port the 4 ns tester budget, like the scan and APB ports.

The other early checks passed on that run (lock, placement taps, exceptions,
constrained). The early run is repeated on every placed DEF.
