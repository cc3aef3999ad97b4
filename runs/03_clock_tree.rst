Clock tree and global route
===========================

R4 took R3 through timing-driven detailed placement, the clock tree and global routing, with eight
threads. The SRAM clock pins are taken off the clock net before the tree is built and each is joined to
the register tree by a buffer of its own (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).

From the flow's logs::

    [INFO CTS-0036]  inserted 29 delay buffers
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4196 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5641 hold buffers.
    ...
    Total          3642987        409027           11.23%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 93 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 97 hold buffers.

Global routing has no overflow, with 11% of the M2 to M7 resources in use, and setup is met at SS after
global routing. Most hold buffers sit on scan paths (the flow leaves scan enable free so that the shift
paths are repaired) and on the SRAM inputs, which need 50 ps of hold.

``scripts/check_timing_targets.py`` on the clock tree database (placement parasitics)::

    ss  skew_ps                          134.8
    ss  hold_buffer_area_pct             4.85185
    ss  slvt_pct                         13.9707
    ss  group_setup_slack_ps             103.5
    ss  group_hold_slack_ps              55.7
    ff  skew_ps                          96.4
    ff  group_hold_slack_ps              17.8
    note: ss earliest sink gen_lane[3].u_lane/sum_product_delay[0][121]$_DFF_P_/CLK at 346.1 ps, latest u_sp_lo_odd/u_ram/clk at 480.9 ps

Skew misses the 80 ps target. The bulk of the flip-flops are clocked between 220 and 250 ps at SS
(late arrival), while the ungated port registers and the SRAM clock buffers hang off a branch that the tree
builder padded with ten delay buffers to the latency of its deepest gated branch (the egress result gate,
whose clock gate is reached at 271 ps). The SRAM clock pins then arrive at 331 ps. The cause is the
spread of the clock gates' own insertion depth, from 81 ps for the lane gates to 271 ps for the egress
gate, which the tree builder balances coarsely. The fix is to place the small gates near the root of the
tree, or to tap the SRAM buffers and the port registers from a net of the bulk's latency. It is open.
