mfc6 from a clean clone: candidate build
========================================

R23 is the first build of the committed sources and settings of ``mfc6`` end to end: a clean clone of
commit ``296281f`` beside the locked limits, with ``build/`` a link to an empty folder, and
``make mfc6-design-signoff FLOW_THREADS=10 JOBS=10`` pinned to eleven cores. It ran from 11:33 to 13:10,
97 minutes from synthesis to the end of the own checks. It was not the release run: the make of all three
builds was not run, and releases 1.0 and 1.1 were not rebuilt in this clone.

Comparison with R20
-------------------

Every database up to the detailed route is byte-identical to R20's, although R20 ran on eight threads
and R23 on ten (MD5 prefixes)::

    1_synth.v 76fd8a58   2_4_floorplan_pdn.odb bb353ff0   3_3_place_gp.odb 9498a9ca
    3_place.odb 7624339e 4_cts.odb 5f9d84a4   5_1_grt.odb 3f5681d5   5_route.odb 113b16d0

The detailed route took 26.6 minutes on ten threads with a peak of 26.2 GB (R20: 51.8 minutes on eight,
beside other work), with 15,957 violations after its first pass as in R20. From the hold ECO on, the
figures differ only through the new ECO of R21, which ran three passes here::

    [INFO FLW-0190] Before the ECO: setup 50.3 ps at SS, hold 7.5 ps at FF, 339 endpoints under 15.0 ps.
    [INFO FLW-0190] Before the ECO: setup 49.0 ps at SS, hold 12.4 ps at FF, 8 endpoints under 15.0 ps.
    [INFO FLW-0190] Before the ECO: setup 49.0 ps at SS, hold 13.7 ps at FF, 1 endpoints under 15.0 ps.
    eco_wire_diff PASS: 674 changed nets, 0 of them without a wire; 79800 other nets, 0 with another wire, 0 missing
    eco_wire_diff PASS: 16 changed nets, 0 of them without a wire; 80466 other nets, 0 with another wire, 0 missing
    eco_wire_diff PASS: 2 changed nets, 0 of them without a wire; 80481 other nets, 0 with another wire, 0 missing
    [INFO FLW-0203] After the swaps: setup 51.4 ps at SS, hold 15.0 ps at FF, 1 cells swapped.

Sign-off
--------

::

    figures: ... synth_cells=70924 die_area_um2=36541 cell_area_um2=10988 power_mw=83.525
             setup_slack_ns=0.05144 hold_slack_ns=0.014728 ...
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  routing      4 of 6 items passed, 726 s
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: hold_eco_net_12 and net5218 at 113.449 170.688 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: hold_eco_net_12 and net5218 at 113.449 170.700 um
    SIGNOFF FAIL mfc6 (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Hold at FF is +14.7 ps in sign-off (R20: +8.9) and setup at SS +51.4 ps (R20: +50.3), and the die-area
goal passed. Reset x-check on RTL, synthesis and final netlist, scan shift (chains of 1,179 and 1,180),
timing targets (0 misses), placement check and view check all passed.

The routing check failed on one pair: ``hold_eco_net_12``, routed by the first ECO pass, ends on M4
within the end-of-line rules of ``net5218``, a held net. The router reads held nets as special wiring and
does not apply those rules to their ends, so it reported 0 violations. The router's own checker
(``drt::check_drc`` over the die) finds the same pair, and one corner-spacing pair on M2 between
``hold_eco_net_45`` and ``gen_lane[2].u_lane/_00614_`` that sign-off does not report.

A first repair was tried on R23's database after the three passes. After the route it ran the router's
checker, routed every changed net of such a pair again with the marker's area blocked on its layer, and
checked again. It found the pairs above, but the route of the three nets stalled at 168 violations, and
the trial was stopped. The blockage overlaps the held net's own wire, which the router then reads as a
short that it cannot remove. The step was taken out of the flow again, so the committed flow repeats
R23. The repair of such pairs is open.

Release 1.0 is unchanged
------------------------

The hold and setup stages of release 1.0 were run again with the committed scripts on R15's database
before the hold ECO, on four threads. The results are byte-identical to R15's::

    6_2_hold.odb d379e4e7   6_3_setup.odb 1168ac3d   6_final.odb 1168ac3d   6_final.v 05c42b29   6_final.def 6e8c86cc

The SPEF files differ from R15's in their checksums. Their content was not compared.
