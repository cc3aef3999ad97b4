Clock balance of the SRAMs and the ungated branch
=================================================

R4 (``runs/03_clock_tree.rst``) left the SRAM clock pins 65 to 139 ps after the flip-flops. The tree builder
pads the branch of the ungated port registers with ten delay buffers to the latency of its deepest gated
branch, and the SRAM clock buffers hang on that branch, 20 to 150 um from their parent buffer, driving a
25 fF pin. ``flow/cts_balance.tcl`` now runs after the SRAM buffers are placed. From one timing snapshot it
removes delay buffers from the start of the padding chain until the port registers arrive with the median
flip-flop, and moves each SRAM clock buffer to the net up its tree that brings the SRAM nearest that median.

Tried on the R4 tree in a scratch session (SS, placement parasitics, mean of early and late arrival)::

    [INFO FLW-0160] Ungated branch: 9 registers at 405.3 ps against a median of 371.0 ps, 1 of 10 delay buffers of 25.5 ps to remove.
    [INFO FLW-0161] u_sp_lo_odd/u_ram clock buffer taps delaynet_27_clk, about 372.5 ps against a median of 371.0 ps.

.. list-table::
   :header-rows: 1

   * - sinks
     - before
     - after
   * - flip-flops, first to last
     - 345.6 to 393.9 ps
     - 345.6 to 393.9 ps
   * - SRAM clock pins
     - 343 to 481 ps
     - 363 to 403 ps
   * - spread over both
     - 115 ps
     - 57 ps

R5 built the tree of the frozen RTL with this step in the flow::

    [INFO FLW-0160] Ungated branch: 9 registers at 321.6 ps against a median of 292.1 ps, 1 of 10 delay buffers of 20.4 ps to remove.
    [INFO FLW-0161] u_sp_hi_odd/u_ram clock buffer taps clknet_0_clk_regs, about 305.6 ps against a median of 292.1 ps.
    [INFO RSZ-0032] Inserted 5223 hold buffers.

After global routing and repair, setup slack at SS is +3.9 ps on estimated parasitics (three endpoints at
-14.6 ps were repaired by Vt swaps), with no overflow::

    Total          3720538        419727           11.28%             0 /  0 /  0
    final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    3.932 | ...
    [INFO RSZ-0032] Inserted 117 hold buffers.

The worst setup paths run from the second-pass bank select ``u_control/pass2_bank_s24`` through its buffer
tree into the column sums of lane 3.
