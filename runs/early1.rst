Early sign-off: early1
======================

The early run reads the placed DEF and judges the constraints in both modes
at every corner with ideal clocks. The first try failed the sdc group: the
locked limits give no driver for the clock and reset pins in func, and no
budget for the channelizer and result ports in shift::

    driver/func  clk_core, clk_pkt, rst_core_n and 1 more: driven by
                 sg13g2_buf_2, and no [[timing.port]] gives its driver

The project's configuration now states sg13g2_buf_2 and 20 fF for the clock
and reset pins, and the functional budgets (2.7 ns and 9 ns) for those ports
in shift. With that, lock, sdc (23 items), constrained (19) and exceptions
(3) pass, in 102 s. The reset ports are timed by set_max_delay alone.
