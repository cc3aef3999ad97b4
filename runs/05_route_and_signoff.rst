Detailed route and sign-off
===========================

R6 took R5 through detailed routing, fill, the final report and the GDS, on seven threads beside other
runs. The router converged in seven iterations and 61 minutes::

    [INFO DRT-0199]   Number of violations = 12654.
    [INFO DRT-0199]   Number of violations = 1059.
    [INFO DRT-0199]   Number of violations = 467.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/mfc.toml --record`` on R6 passed 27 checks and failed one::

    FAIL  rtl          4 of 6 items passed, 800 s
            fail registers: 406 of 6745 registers' next states differ from the RTL: gen_lane[0].u_lane.covariance_carry_s17[10], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
    PASS  ir           2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1131 s
    SIGNOFF FAIL mfc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check could not pair about 390 registers of the RTL with those of the netlist. Synthesis
renumbers the bits of the lanes' unpacked cost delay line (``sum_cost_delay [7:21]`` becomes indices from
0), renumbers the row counter and some control flags, takes the stage-1 column through the top's net name,
and drops register bits that are constant (bit 0 of the last column, the lowest quotient bits of the
carry-save stage in b). Every failing point comes through those registers. They are now listed under
``[[retimed]]`` in ``signoff/mfc.toml``, so that what they feed rests on the tool's random runs.

With that entry, a second full run on the same database (``signoff run signoff/mfc.toml -j 14 --record``)
passed every check::

    PASS  rtl          7 of 7 items passed, 1125 s
            note: not a full proof: 154 of 22633 compare points rest on 20000 random cycles (gen_lane[0].u_lane.b_s24[8], ...)
    PASS  gatesim      20 of 20 items passed, 332 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  ir           2 of 2 items passed, 813 s
    SIGNOFF PASS mfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 65 of the die's 324 windows, as the command draws them, and 30,846 markers of 19 rules
that stock blocks also break were not judged. The SRAM is a black box in DRC and LVS, and its timing and
power rest on a typical-only view. Its figures are in ``runs/signoff.csv``.

Figures of R6 from the run's report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes
     - +56.6 ps (func, SS), +349.4 ps (func, FF)
   * - hold slack, worst of both modes
     - +5.1 ps (FF), +29.2 ps (SS)
   * - clock skew (sign-off's figure), port skew
     - 59.2 ps, 39.9 ps
   * - clock slew at typical
     - 50.3 ps (limit 60)
   * - static IR drop
     - 1.22% (8.5 mV)
   * - power on the workload
     - 70.2 mW, of which 36.6 mW in the macros
   * - die, core
     - 179.28 x 177.12 um, 174.96 x 172.80 um
   * - cells placed, cell area, utilisation
     - 59,007, 8,125 um\ :sup:`2`, 58.1%
   * - wire length, vias
     - 241,553 um, 519,532
   * - DRC markers (stock rules aside), router violations
     - 0, 0

The project's own checks on R6 (``make own-checks``): the four-state reset check passed on the RTL, the
synthesised netlist and the final netlist, the scan shift passed through all eight chains (871 or 872
flip-flops each, all 6,971 flip-flops on a chain), and the timing-target script missed one target::

    ss  skew_ps                          81.7
    ss  hold_buffer_area_pct             4.57395
    ss  slvt_pct                         18.6046
    ss  group_setup_slack_ps             150.8
    ss  group_hold_slack_ps              74.3
    ff  skew_ps                          46.6
    ff  group_hold_slack_ps              20.8
    note: ss earliest sink u_sp_lo_even/u_ram/clk at 284.0 ps, latest u_sp_hi_odd/u_ram/clk at 365.7 ps
    miss: ss: skew 81.7 ps over 80 ps

Both ends of the spread are SRAM clock pins. The clock tree stage chose their taps from placement
parasitics, and the routed arrivals differ. The flip-flops alone span 292 to 351 ps (mean of early and late
arrival, extracted). The ECO stage ``flow/eco_sram_clock.tcl`` moves each SRAM clock buffer one stage up or
down its chain by the routed arrivals, and routes the changed clock nets again.

After this run the short-stripe case gained three pixel beats ahead of its first configuration beat, to test
the drop after the power-up reset. The bench, coverage and mutants were run again on the RTL with the new
vectors and passed (same three survivors), and so did gate simulation of the synthesised and final
netlists (``signoff run --only gatesim``, 20 of 20 items).
