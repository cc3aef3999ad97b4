Trial placement and global route of mfc6
========================================

R17 took the netlist of R16 with the pair copies (``mfc6/rtl.patch`` of commit ``3818e43``) through the
flow's own floorplan, pins, grid, scan, placement, clock tree and global route hooks, unchanged from
release 1.0, on ten threads (``make mfc6-grt``). The outline was still derived by
``flow/floorplan_size.tcl``::

    [INFO FLW-0110] Cells 10195.2 um2, macros 9336.6 um2, core 187.920 x 185.760 um at 55.95% utilization.

Placement was read with the sign-off constraints by the placement check (``flow/place_check_sdc.tcl``,
``func`` and ``shift`` as sign-off reads them: scan flip-flops and clock gates in, 5% OCV, 30 ps setup
and 10 ps hold uncertainty, ideal clocks, placement parasitics), and the worst paths by
``flow/place_report.tcl``::

    func: worst setup slack 54.8 ps, worst hold slack -4.1 ps
    shift: worst setup slack 5715.7 ps, worst hold slack 14.7 ps

      slow: worst setup slack 54.8 ps, worst hold slack 8.0 ps
      fast: worst setup slack 396.1 ps, worst hold slack -4.1 ps
      setup TNS 0 ps

The worst path still starts at a bank select, now the high pair's own copy, and ends at a column sum of
lane 3::

     2    3.2   52.3   72.6   72.6 ^ u_control/pass2_bank_s24_pair[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    27   26.3   80.4   54.2  126.8 v u_control/_1684_/Y (INVx4_ASAP7_75t_R)
    12   23.6   54.0   67.1  193.9 v place2640/Y (BUFx5_ASAP7_75t_L)
    54   64.1  126.2   82.2  276.1 v place2639/Y (BUFx5_ASAP7_75t_L)
     1    0.6   29.4  201.3  477.4 v _2959_/Y (AND2x2_ASAP7_75t_SL)
     2   10.9   95.1   57.1  534.6 v _2960_/Y (AO21x1_ASAP7_75t_SL)
     2    7.8   56.5   97.8  632.4 v gen_lane[3].u_lane/_11619_/Y (MAJx2_ASAP7_75t_R)
    ...
                             875.9   data arrival time
                             930.7   data required time
                              54.8   slack (MET)

The copies sit where they should. The placer put the low pair's bank select at (104.1, 132.6) um, below
the north second-pass macros (lower edge 141.1 um) at the mouth of their channel, and the high pair's at
(109.8, 60.0) um, above the south pair (upper edge about 49 um). Each copy drives 240 multiplexer bits,
against 480 for the single register of R2.

Global route, with the flow's repair at both corners::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              699108        200599           28.69%             0 /  0 /  0
    M3              941625        245901           26.11%             0 /  0 /  0
    M4              720834         74967           10.40%             0 /  0 /  0
    Total          4423024        586053           13.25%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 219 hold buffers.
    [INFO FLW-0009] Clock clk slack 12.793

The first pass of the global router left overflow that its extra iterations removed in the first round,
so the congestion map is empty. The global-route slack is that of the flow's constraints, in which scan
enable is free and the shift paths are timed at 1 ns as well.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (six lanes, one bank select)
     - R10 (four lanes, release 1.0 sources)
     - R17 (six lanes, pair copies)
   * - setup at global placement, SS
     - +42.8 ps (flow report)
     - +34.4 ps (sign-off constraints)
     - +54.8 ps (sign-off constraints)
   * - setup at global route before the Vt repair, SS
     -
     - -14.6 ps (R4)
     - +12.8 ps (flow), +12.9 ps (sign-off constraints), no violation to repair
   * - overflow at global route
     -
     - 0
     - 0
   * - cells and area after global route
     -
     -
     - 79,138, 10,970 um\ :sup:`2`
   * - hold buffers at global route
     -
     -
     - 7,498, 4.98% of cell area

Placed timing is positive at both corners and global route has no overflow, so the run called for no cut
in the derivative's RTL. Its RTL was frozen on ``mfc6/rtl.patch`` of commit ``3818e43``, and the outline
above was written into ``mfc6/config.mk`` as a fixed core of 187.920 x 185.760 um and die of 192.240 x
190.080 um (36,540.98 um\ :sup:`2`).

The plan's estimate of about -34 ps placed and -80 ps at global route assumed no relief, and it came out
better than that because the bank select's fanout halved and because the timing-driven placement kept the
two copies beside their pairs.

``flow/stage_timing.tcl`` read the same databases with the sign-off constraints of ``func`` at both
corners (placement parasitics up to the clock tree, and a global route of its own for the globally routed
database). The first full pass R18 has the same floorplan and placement (identical databases, MD5
``70992b2f`` for the placed one), so these figures are its too::

    3_3_place_gp slow: worst setup slack 54.8 ps, worst hold slack 8.0 ps
    3_3_place_gp fast: worst setup slack 396.1 ps, worst hold slack -4.1 ps
    4_cts slow: worst setup slack 45.6 ps, worst hold slack 26.5 ps
    4_cts fast: worst setup slack 349.9 ps, worst hold slack 12.5 ps
    5_1_grt slow: worst setup slack 12.9 ps, worst hold slack 35.9 ps
    5_1_grt fast: worst setup slack 342.1 ps, worst hold slack 11.9 ps
