Clean rebuild and sign-off
==========================

R9 is one ``make signoff FLOW_THREADS=8 JOBS=8`` in a fresh clone of commit ``93d9e56``, with an empty
build folder. It ran synthesis, the floorplan, placement with the scan swap and stitch, the clock tree,
global and detailed routing, fill, the final report, the SRAM clock Vt stage and the GDS, then the whole
``signoff run signoff/mfc.toml`` and ``make own-checks``. The make exited with status 0 after 131 minutes.

=======================  ==========  ===========================================
stage                    minutes     note
=======================  ==========  ===========================================
synthesis                4
floorplan and placement  12          scan swap after the floorplan, stitch after global placement
clock tree               5
global route             9
detailed route           58          0 violations after the sixth pass
fill, report, Vt, GDS    8
``signoff run``          26          1,573 s for the longest check (``rtl``)
own checks               8
=======================  ==========  ===========================================

The rebuild repeats R8 exactly. The final netlist has the same checksum as R8's, the Vt stage made the
same six choices, the layout picture is the same file, and every figure of the run equals R8's (the
``record`` check passed all 17 items against ``runs/signoff.csv``). R6 routed with 7 threads and R9 with 8,
and the router gave the same violation counts in each pass.

::

    PASS  slack        36 of 36 items passed, 372 s
    PASS  drc          3 of 3 items passed, 1287 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1573 s
            note: not a full proof: 154 of 22633 compare points rest on 20000 random cycles
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone without the locked limits beside it. ``signoff run --only lock``
in the work tree at the same commit passed (2 of 2 items).

Own checks::

    reset_xcheck PASS rtl (beats 145 results 16 unknown scores 0 cycles 411)
    reset_xcheck PASS netlist (beats 145 results 16 unknown scores 16 cycles 411)
    scan_shift PASS build/orfs/results/asap7/mfc/base/6_final.odb: lengths [871, 871, 872, 871, 871, 872, 871, 872], 6971 of 6971 flip-flops
    check_timing_targets PASS build/orfs/results/asap7/mfc/base/6_final.odb: 0 misses

The scan bench of commit ``25ca1f7``, which adds the check on the timing of ``scan_en``, passed again on
R9's final database (``make scan-shift``). ``make views`` at that commit wrote the hand-off views from R9's
final database, one corner a session. Its FF view gives ``out_valid`` a clock-to-output delay of 268 ps
against 453 ps at SS, at the smallest load of the tables.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, functional mode
     - +56.6 ps
     - +349.4 ps
   * - hold slack, functional mode
     - +29.2 ps
     - +5.2 ps
   * - setup slack, shift mode
     - +5.67 ns
     - +5.82 ns
   * - hold slack, shift mode
     - +29.2 ps
     - +5.2 ps
   * - skew over flip-flops and SRAM clock pins (own check)
     - 67.3 ps
     - 44.1 ps
   * - mean clock arrival at the registers
     - 311.2 ps
     - 183.6 ps
   * - stall and broadcast group, setup and hold
     - +150.8 / +74.3 ps
     - +498.8 / +23.5 ps

Other figures of the run: clock skew by the command's measure 59.3 ps, port skew 39.9 ps, clock slew
50.3 ps, IR drop 1.22% (8.5 mV, with the M9 supply pins as ideal sources), power 70.2 mW, DRC 0
violations beyond the 30,846 markers of the 19 rules that stock blocks break, LVS pass, router violations
0, SLVT 18.6% of cells, hold buffers 4.6% of cell area.

The DRC deck runs on a fifth of the die's windows each time. Four further draws on R9's GDS,
``signoff run signoff/mfc.toml --only drc --seed N`` for N from 1 to 4, each on 65 of the 324 windows,
passed as well (``PASS  drc  3 of 3 items passed`` in each). How far their windows overlap was not
counted, so part of the die may still be unchecked. The SRAM timing, power and IR drop rest on
the macro's typical-only view, so those figures are estimates.
