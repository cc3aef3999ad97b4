First full pass of mfc6
=======================

R18 is the first run of the derivative from its frozen RTL to GDS and sign-off: ``make mfc6-final
FLOW_THREADS=10`` and then ``make mfc6-design-signoff SIGNOFF_FLAGS=--record JOBS=10`` at commit
``f31f6b4``, whose flow inputs are those of ``3818e43`` (``mfc6/rtl.patch``, ``mfc6/config.mk`` with the
fixed outline, and the release 1.0 scripts). No stage was changed or restarted. The flow took 100 minutes
from synthesis to GDS on ten threads: detailed route 35.6 minutes with a peak of 27.6 GB, and the hold
ECO's route 29.9 minutes. The floorplan and placed databases are those of R17 bit for bit.

The command's verdict::

    SIGNOFF PASS mfc6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the copy, which has no locked folder beside it, and ``make mfc6-lock`` passes
it from the project's root (2 of 2 items). ``record`` wrote the 15 figures of ``mfc6`` into
``runs/signoff.csv``. The own checks: four-state reset on the RTL, the synthesized and the final netlist
pass, the scan shift passes through all eight chains, the timing targets pass with 0 misses, and the
placement check is clean, with the utilization at 55.99% on the fixed outline.

The view check failed on its first run, in three items, since ``scripts/check_views.py`` held the
abstract to the outline of ``mfc``::

    FAIL  abstract: class BLOCK, size 192.24 x 190.08 um (outline 179.28 x 177.12 um)
    FAIL  R0: placed at (100.0, 100.0), 192.24 x 190.08 um
    FAIL  MX: placed at (100.0, 100.0), 192.24 x 190.08 um

It now takes the outline as an argument, which ``make mfc6-check-views`` sets to the die of
``mfc6/config.mk``. Its second run on the same views passed, with 201 items and none failed, so every own
check of ``mfc6`` passes on this pass. The first run is the check seen to fail on a wrong outline.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mfc`` release 1.1 (R15)
     - ``mfc6`` (R18)
   * - cells after synthesis, global placement, routing
     - 53,516, not recorded, 59,240
     - 70,924, 69,649, 79,518
   * - cell area after routing
     - 8,143 um\ :sup:`2`
     - 10,997.6 um\ :sup:`2`
   * - setup at SS / TT / FF (func)
     - +59.5 / +302.5 / +349.7 ps
     - +61.9 / +294.6 / +345.6 ps
   * - hold at FF / TT / SS
     - +12.6 / +19.8 / +30.6 ps
     - +6.5 / +22.8 / +33.7 ps
   * - skew at SS / FF (own), ``signoff``'s clock skew
     - 67.3 / 44.2 ps, 59.2 ps
     - 70.5 / 49.0 ps, 70.5 ps
   * - clock slew, port skew
     - 51.6 ps, 39.9 ps
     - 49.6 ps, 37.5 ps
   * - hold buffers
     - 5,321, 4.8% of cell area
     - 7,878, 5.22% (574.3 um\ :sup:`2`)
   * - SLVT share
     - 18.5%
     - 17.1%
   * - stall and broadcast group, setup SS / FF
     - +152.6 / +502.4 ps
     - +95.9 / +471.4 ps (1,240 endpoints)
   * - stall and broadcast group, hold SS / FF
     - +74.1 / +23.3 ps
     - +68.5 / +20.6 ps
   * - power on the workload, static IR drop
     - 70.3 mW, 1.22%
     - 83.5 mW, 1.23% (8.61 mV)
   * - scan chains
     - 871 or 872
     - 1,179 or 1,180
   * - DRC, LVS
     - clean
     - clean (80 of 400 windows drawn)

Slack by stage with the sign-off constraints of ``func`` (``flow/stage_timing.tcl`` up to global route,
``signoff`` after routing)::

    3_3_place_gp slow: worst setup slack 54.8 ps, worst hold slack 8.0 ps
    3_3_place_gp fast: worst setup slack 396.1 ps, worst hold slack -4.1 ps
    5_1_grt slow: worst setup slack 12.9 ps, worst hold slack 35.9 ps
    5_1_grt fast: worst setup slack 342.1 ps, worst hold slack 11.9 ps
    routed: setup +61.9 ps at SS, +345.6 ps at FF; hold +33.7 ps at SS, +6.5 ps at FF

The hold ECO on the routed block found 372 endpoints under the 15 ps target at FF (worst -0.1 ps), and
inserted 380 buffers. Routing every wire again then left +6.5 ps at FF, where ``mfc`` kept +12.6 ps, and
the setup recovery swapped one cell to bring SS from +46.3 to +61.9 ps::

    [INFO FLW-0190] Before the ECO: setup 46.8 ps at SS, hold -0.1 ps at FF, 372 endpoints under 15.0 ps.
    [INFO FLW-0191] 380 buffers inserted at 372 endpoints, 0 endpoints left as they are.
    [INFO FLW-0203] After the swaps: setup 61.9 ps at SS, hold 6.5 ps at FF, 1 cells swapped.

Against the plan, setup came out positive at every stage without a cut, and the SLVT share fell. The stall
and broadcast group lost 57 ps of setup at SS against four lanes, and the worst endpoint is a scaled sum
of lane 3, in the south half. The static drop is 1.23%, 0.01 points over the 1.22% that the derivative's
grid was meant to keep (finding D3), on the unchanged grid of release 1.0. Hold at FF inside the block is
half that of ``mfc``.

Not run in this pass: ``signoff run --release``, other DRC draws, and CI with the derivative's steps on a
quiet machine.
