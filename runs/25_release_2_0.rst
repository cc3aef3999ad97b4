Release 2.0
===========

R25 is the release run of commit ``19cfe4a``. It ran in a fresh clone at the same level as the locked
limits, with ``build/`` a link to an empty folder, as one uninterrupted
``make signoff FLOW_THREADS=10 JOBS=10``, pinned to eleven cores (``taskset -c 0-10``) under
``/usr/bin/time -v``. The make rebuilt and signed off release 1.0, built and signed off the 1.1 ECO on its
database, judged the lock of ``mfc6`` from the clone's root (``make mfc6-lock``), and then built and signed
off ``mfc6`` from its sources, one build after another. Every own check ran after each sign-off run.
Then ``signoff run --release`` ran on all three configurations, ``make check-views`` on the 1.1 views and on
the ``mfc6`` views, and three further DRC draws on the GDS of ``mfc6``, each with its own ``--out``, on the
other four cores (``taskset -c 11-14``).

It is also the first build of the committed ``mfc6`` sources and settings, from synthesis to sign-off, in
one make with the two 1.x builds (R20 ran from a scratch copy, R23 built ``mfc6`` alone).

Result
------

::

    SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make mfc6-lock:  PASS  lock  2 of 2 items passed
    PASS  routing      5 of 5 items passed, 516 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mfc6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on every build: reset x-checks, scan shift, timing targets, placement check and
view check. The make exited with status 0.


Wall time, threads and memory
-----------------------------

=====================================================  ===============  =========================================
step (make signoff, ten threads)                       wall time        detailed route: time, peak memory
=====================================================  ===============  =========================================
release 1.0, RTL to GDS (16:49 to 18:04)               75 minutes       flow route 25.0 min, 21.5 GB; hold ECO
                                                                        route 23.0 min, 22.3 GB
release 1.1 ECO and the hand-off views (18:04 to 18:13) 9 minutes       ECO route 39 s, 6.1 GB
sign-off and own checks of release 1.0 (to 18:37)      24 minutes
sign-off and own checks of release 1.1 (to 18:56)      19 minutes
``make mfc6-lock``                                     1 s
``mfc6``, sources to the end of its own checks         128 minutes      flow route 38.0 min, 26.5 GB; hold ECO
                                                                        routes 6.8 min (22.1 GB), 6 s (4.3 GB),
                                                                        43 s (7.6 GB), 11 s (7.0 GB)
whole make, 16:49 to 21:03, exit status 0            254 minutes
=====================================================  ===============  =========================================

The 1.x step boundaries are read from the modification times of their results (``1_synth.v``,
``6_final.gds``, ``report.json``, the timing-target logs); the peak memory of each route from the router's
own ``peak`` line or the flow's log summary. The make's peak resident set was 39.0 GB, in the route checks of the
``mfc6`` hold ECO (as in R24). The detailed route of ``mfc6`` took 38.0 minutes against R23's 26.6 on the
same ten threads, with the two 1.x ``--release`` runs on the other four cores beside it.

Releases 1.0 and 1.1
--------------------

::

    SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_shift PASS build/orfs/results/asap7/mfc/base/6_final.odb: lengths [871, 871, 872, 871, 871, 872, 871, 872], 6971 of 6971 flip-flops
    check_timing_targets PASS build/orfs/results/asap7/mfc/base/6_final.odb: 0 misses
    check_views: PASS
    SIGNOFF PASS mfc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scan_shift PASS build/orfs/results/asap7/mfc/eco/6_final.odb: lengths [871, 871, 872, 871, 871, 872, 872, 872], 6972 of 6972 flip-flops
    check_timing_targets PASS build/orfs/results/asap7/mfc/eco/6_final.odb: 0 misses

The reset x-checks on RTL, synthesis and final netlist passed for both, as did the placement checks.
Both builds are byte-identical to R15's in these files (MD5 prefixes, the same in R15; the SPEF files were
not compared)::

    1.0  1_synth.v 7d44b292  5_route.odb c10a3d6e  6_2_hold.odb d379e4e7  6_final.odb 1168ac3d  6_final.v 05c42b29
    1.1  6_final.odb b7d9efc8  6_final.v bc34465b
    views  mfc.lef 324079bc  mfc_ss.lib ee3581ad  mfc_ff.lib e462133a  mfc.v bc34465b  mfc_func.sdc 3d04a8ce

The GDS files (``6_final.gds`` of both, ``mfc.gds``) have the same size as R15's and differ only in the
date fields of their library and structure records: a record-by-record comparison found 205 records that
differ, each a ``BGNLIB`` or ``BGNSTR`` record, and no other record. Their sign-off figures are R15's:
setup +59.5 ps at SS, hold +12.6 ps at FF and +30.6 ps at SS, clock skew 59.2 ps, port skew 39.9 ps, IR
drop 1.22% (8.51 mV) at 70.3 mW, in both. The mutant draw of sign-off scored 93.3% (28 of 30) and 95% (19
of 20) on both, as in R15.

``signoff run --release``, each with ``-j 4`` on cores 11 to 14, beside the ``mfc6`` build and each other::

    signoff/mfc.toml (clone)          PASS  record  17 of 17 items passed
                                      SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      2,099 s
    signoff/mfc_eco.toml (its copy)   SIGNOFF PASS mfc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults    1,974 s

``make check-views VIEW_CHECK_JOBS=4`` on the 1.1 views: ``check_views: PASS``, 201 items, 207 s.

mfc6
----

Every database up to the clock-flavour stage is byte-identical to R23's (and, to the detailed route, to
R20's)::

    1_synth.v 76fd8a58  2_4_floorplan_pdn.odb bb353ff0  3_place.odb 7624339e  4_cts.odb 5f9d84a4
    5_1_grt.odb 3f5681d5  5_route.odb 113b16d0  6_1_clock_vt.odb 2840a10e

The hold ECO ran three passes, as in R23, now with the route check after each::

    [INFO FLW-0190] Before the ECO: setup 50.3 ps at SS, hold 7.5 ps at FF, 339 endpoints under 15.0 ps.
    [INFO FLW-0194] 298 of 339 hold buffers moved clear of held M2 wires, by 5.94 um at most.
    [INFO FLW-0250] Route check of 6_2_hold_pass1: 5 markers between a changed net and another net, 3 changed nets to route again.
    [INFO FLW-0241] Detailed route of the changed nets: 0 violations, 0 nets without wires.
    [INFO FLW-0250] Route check of 6_2_hold_pass1: 0 markers between a changed net and another net, 0 changed nets to route again.
    eco_wire_diff PASS: 674 changed nets, 0 of them without a wire; 79800 other nets, 0 with another wire, 0 missing
    [INFO FLW-0190] Before the ECO: setup 49.0 ps at SS, hold 12.4 ps at FF, 8 endpoints under 15.0 ps.
    [INFO FLW-0250] Route check of 6_2_hold_pass2: 0 markers between a changed net and another net, 0 changed nets to route again.
    [INFO FLW-0190] Before the ECO: setup 49.0 ps at SS, hold 13.7 ps at FF, 1 endpoints under 15.0 ps.
    [INFO FLW-0250] Route check of 6_2_hold_pass3: 0 markers between a changed net and another net, 0 changed nets to route again.
    [INFO FLW-0203] After the swaps: setup 51.4 ps at SS, hold 15.0 ps at FF, 1 cells swapped.

The first pass found the same five markers as R24 on the same database and routed the same three nets
again. The hold stage took 26.5 minutes (20:04 to 20:30) with its five checks.

Figures of sign-off and the own checks:

=====================================================  =====================  =====================
figure                                                 R20 (scratch copy)     R25 (release)
=====================================================  =====================  =====================
setup at SS / TT / FF, func (ps)                       +50.3 / +294.5 / +351.8  +51.4 / +295.8 / +351.6
setup at SS, shift (ns)                                                       +5.65
hold at FF / TT / SS (ps)                              +8.9 / +20.6 / +31.4   +14.7 / +21.1 / +31.8
skew at SS / FF, own check (ps)                        64.3 / 48.5            64.2 / 48.5
``signoff``'s clock skew, port skew, clock slew (ps)   64.3, 33.4, 51.4       64.2, 33.5, 52.7
mean clock arrival at SS / FF (ps)                     319.2 / 188.8          319.7 / 189.1
cells after synthesis / after routing                  70,924 / 79,401        70,924 / 79,413
cell area (um\ :sup:`2`)                               10,986.9               10,987.8
hold buffers, share of cell area                       7,754, 5.14%           7,766, 5.15%
SLVT share of cells                                    17.2%                  17.2% (13,659)
static IR drop, power                                  0.86% (6.00 mV), 83.5 mW  0.86% (6.00 mV), 83.5 mW
group of 1,240 endpoints: setup SS / FF, hold SS / FF  +122.3 / +478.9, +64.7 / +23.2  +120.6 / +480.7, +64.9 / +23.3
die area (um\ :sup:`2`)                                36,541                 36,541 (goal 36,536 to 36,546)
wire length, vias                                      336,782 um, 691,072    337,346 um, 691,463
mutants, default draw                                  29 of 30, 19 of 20     29 of 30, 19 of 20
=====================================================  =====================  =====================

Differences from R20. Up to the detailed route the databases are R20's, so every difference comes from
the hold ECO onwards. R20's ECO routed every signal wire again from the guides and chose its port-budget
reference on unloaded wires; R25's routes only the 674 + 16 + 2 nets that its three passes changed,
reads the parasitics first, and adds 12 more hold buffers (339 + 8 + 1 against R20's 336 endpoints).
Hold at FF gains 5.8 ps; setup at SS gains 1.1 ps (1 cell swapped to SLVT after the ECO, 3 in R20);
the group's and the clock figures move by at most 1.8 ps. The mean arrivals and port skew differ by
0.5 ps or less, since the clock nets are held wiring in R25 and were routed again in R20. Against R23 the
sign-off figures are the same; the wire length (+0.2 um) and vias (+3) differ by the route repair of the
three nets.

The survivors of the default mutant draw are those of R23: bit 3 of ``first_row & third_row`` in a
carry-save term of lane 2 (``rtl/mfc_lane.sv`` line 51) and ``u_control.pass2_bank_s23_pair[1]``
inverted, both described in the verification notes.

After the make
--------------

``signoff run signoff/mfc6.toml --release -j 6`` in the derivative's copy, on cores 0 to 10 beside the
DRC draws::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfc6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults     (1,411 s)

``record`` compared the run with the figures of ``runs/signoff.csv``, which are still R20's for ``mfc6``;
the file was not rewritten from this run.

``make -o mfc6-source mfc6-check-views VIEW_CHECK_JOBS=4`` on the views in ``build/mfc6/work/views``:
``check_views: PASS`` in 259 s. ``make check-views`` had passed on them inside the make as well.

Three further DRC draws on the release GDS of ``mfc6``, ``signoff run signoff/mfc6.toml --only drc --seed N
-j 1 --out build/signoff-drc-seedN`` in the copy, side by side on cores 11 to 14::

    --seed 1   PASS  drc  3 of 3 items passed, 3,161 s   80 of 400 windows; 46,875 markers in the 19 rules that stock blocks break too
    --seed 2   PASS  drc  3 of 3 items passed, 3,047 s   80 of 400 windows; 45,479 such markers
    --seed 3   PASS  drc  3 of 3 items passed, 3,135 s   80 of 400 windows; 45,068 such markers

Each draw took its 80 windows by its seed; their overlap with each other and with the release run's draw
was not counted.

The layout picture ``layout_mfc6.png`` was drawn from the release database by ``scripts/layout_picture.py``.
