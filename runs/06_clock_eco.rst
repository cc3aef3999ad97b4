SRAM clock ECO, stopped
=======================

R7 ran ``flow/eco_sram_clock.tcl`` on the routed database of R6 to bring the SRAM clock pins inside the
80 ps skew target. With SS alone loaded and the routing extracted, it chose one stage of change for five
of the six SRAM clock buffers::

    [INFO FLW-0170] u_fp_odd/u_ram clock at 265.2 ps against a median of 211.9 ps, tap clk_regs moves to delaynet_23_clk (-22.6 ps).
    [INFO FLW-0170] u_sp_hi_even/u_ram clock at 290.0 ps against a median of 211.9 ps, tap clknet_0_clk_regs moves to clk_regs (-24.1 ps).
    [INFO FLW-0170] u_sp_lo_even/u_ram clock at 197.5 ps against a median of 211.9 ps, tap delaynet_21_clk moves to delaynet_22_clk (+23.2 ps).

The incremental global route of the four changed clock nets went through, but the detailed router then
worked through the whole block from its 479,560 guides instead of the changed nets alone::

    [INFO DRT-0157] Number of guides:     479560
        Completing 20% with 0 violations.
        Completing 30% with 493077 violations.

The run was stopped there, 23 minutes in, since it would not end in the time left for sign-off. The
absolute arrivals of this session lie about 100 ps below those of the timing-target script, although the
differences between sinks agree in sign, so the two sessions' settings (layer resistance of the clock
wires, derates) should be made equal before the next try. The next try should also hold every other net's
wiring fixed, as the routed block's own incremental flow does, or reroute the changed nets alone.

The ``eco`` target writes ``5_4_eco.odb`` beside the routed database and is not part of the path to the
GDS. The skew was closed instead by the Vt swap of ``runs/07_clock_vt_eco.rst``.
