SRAM clock Vt ECO
=================

R8 is R6 with ``flow/eco_clock_vt.tcl`` applied to its final database. The script reads the final report's
extracted parasitics at SS, finds the SRAM clock buffers by query (the driver of each macro's clock pin), and
gives the buffer of an SRAM clocked before the earliest flip-flop the RVT cell of its size, and that of an
SRAM clocked after the latest flip-flop the SLVT cell. The three flavours of a cell share footprint and
pins, so no wire changes. The database, DEF and netlist are written again and the GDS is streamed again.
An in-session extraction is not used, since it would drop the router's patches from the database.

::

    [INFO FLW-0180] u_sp_hi_odd/u_ram clock at 365.8 ps, flip-flops 291.8 to 351.0 ps, buffer u_sp_hi_odd/u_ram_clock_buffer is BUFx12_ASAP7_75t_SL.
    [INFO FLW-0180] u_sp_lo_even/u_ram clock at 284.0 ps, flip-flops 291.8 to 351.0 ps, buffer u_sp_lo_even/u_ram_clock_buffer is BUFx12_ASAP7_75t_R.

``make own-checks`` on R8 passed every own check, with ``scripts/check_timing_targets.py`` giving::

    ss  skew_ps                          67.3
    ff  skew_ps                          44.1
    note: ss earliest sink gen_lane[3].u_lane/sum_cost_delay[6][4]$_DFF_P_/CLK at 291.8 ps, latest u_sp_hi_odd/u_ram/clk at 359.2 ps
    check_timing_targets PASS build/orfs/results/asap7/mfc/base/6_final.odb: 0 misses

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R8
   * - skew at SS, flip-flops and SRAM clock pins
     - 81.7 ps
     - 67.3 ps
   * - skew at FF
     - 46.6 ps
     - 44.1 ps
   * - stall and broadcast group hold at FF
     - +20.8 ps
     - +23.5 ps
   * - SLVT share
     - 18.60%
     - 18.61%

The stage runs in the ``final`` target after the flow's final report and before the GDS.

``signoff run signoff/mfc.toml -j 11 --record`` on R8::

    PASS  slack        36 of 36 items passed, 193 s
    PASS  gatesim      20 of 20 items passed, 559 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  rtl          7 of 7 items passed, 1058 s
    SIGNOFF PASS mfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +56.6 ps (func, SS), hold slack +5.2 ps (FF), clock skew by the command's own measure 59.3 ps,
IR drop 1.22%, and the figures are in ``runs/signoff.csv``.
