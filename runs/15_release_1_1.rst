Release 1.1
===========

R15 is the release run of commit ``10b2b71``. It ran in a clean clone beside the locked limits, with
``build/`` a link to an empty folder, as one uninterrupted ``make signoff FLOW_THREADS=11 JOBS=11``,
followed by ``signoff run --release`` on both configurations and ``make check-views``. Nothing was
restarted. CI of the same commit ran beside the first half of the run, on four pinned cores.

The make rebuilt release 1.0 from RTL to GDS, built the ECO on its final database, wrote the views from the
ECO's database, and then ran both sign-off configurations and both sets of own checks. It exited with
status 0 after 5,859 s (98 minutes).

=============================  ==========  ==========================================================
stage                          minutes     note
=============================  ==========  ==========================================================
synthesis and floorplan        3
placement                      5           scan swap after the floorplan, stitch after global placement
clock tree                     2
global route                   3.5
detailed route                 19.5        0 violations
fill, report, clock Vt ECO     3
hold ECO (release 1.0)         20          221 buffers at 220 endpoints, every signal wire routed again
setup swaps, GDS               1.5
synthesis of the patched copy  2
saturation ECO                 4           extraction, edit, route of 35 nets, wire check, hold check, GDS
views                          3
``signoff run``, release 1.0   11          own checks 4 minutes after it
``signoff run``, release 1.1   11.5        own checks 5 minutes after it
=============================  ==========  ==========================================================

The 1.0 stages gave the figures of R12::

    [INFO FLW-0190] Before the ECO: setup 56.6 ps at SS, hold 5.2 ps at FF, 220 endpoints under 15.0 ps.
    [INFO FLW-0191] 221 buffers inserted at 220 endpoints, 0 endpoints left as they are.
    [INFO FLW-0203] After the swaps: setup 59.5 ps at SS, hold 12.6 ps at FF, 1 cells swapped.

The ECO stage, as in R14::

    [INFO FLW-0210] Before the ECO: setup 59.5 ps at SS, hold 12.6 ps at FF.
    [INFO FLW-0229] u_egress.result_saturated$_DFF_P_ placed at (169.128, 105.570) um MX, 0.6 um from its target, clear of 8716 M2 wires.
    [INFO FLW-0215] 13 cells added, 1 removed, 35 nets changed.
    [INFO FLW-0240] 35 changed nets to route, 59909 nets held.
    [INFO DRT-0267] cpu time = 00:02:51, elapsed time = 00:00:28, memory = 4813.27 (MB), peak = 6284.23 (MB)
    [INFO FLW-0241] Detailed route of the changed nets: 0 violations, 0 nets without wires.
    eco_wire_diff PASS: 35 changed nets, 0 of them without a wire; 60463 other nets, 0 with another wire, 0 missing
    u_egress.result_saturated$_DFF_P_/D hold at FF 23.9 ps pass
    u_egress.result_saturated$_DFF_P_/SI hold at FF 42.2 ps pass
    u_argmin.score_s30\[13\]$_SDFF_PN1_/SI hold at FF 25.7 ps pass

The detailed route of the changed nets took 28 s on 11 threads, and the ECO's edit, placement, global
route, detailed route and fill together 2.5 minutes.

Sign-off
--------

::

    SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_shift PASS build/orfs/results/asap7/mfc/base/6_final.odb: lengths [871, 871, 872, 871, 871, 872, 871, 872], 6971 of 6971 flip-flops
    check_timing_targets PASS build/orfs/results/asap7/mfc/base/6_final.odb: 0 misses

    PASS  frozen       6 of 6 items passed, 184 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    SIGNOFF PASS mfc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    reset_xcheck PASS netlist (beats 145 results 16 unknown scores 16 cycles 411), log build/checks/reset_xcheck_final/netlist/run.log
    scan_shift PASS build/orfs/results/asap7/mfc/eco/6_final.odb: lengths [871, 871, 872, 871, 871, 872, 872, 872], 6972 of 6972 flip-flops
    check_timing_targets PASS build/orfs/results/asap7/mfc/eco/6_final.odb: 0 misses

The release 1.1 configuration runs in the patched copy, which has no locked folder beside it, so its
``lock`` is not applicable. The copy holds the same locked files, since the patch touches none of them, and
release 1.0's run judged ``lock`` (2 of 2) on the clone. ``record`` compared release 1.1 with the figures
that R14 recorded for ``mfc-eco``.

``signoff run signoff/mfc.toml --release`` in the clone and ``signoff run signoff/mfc_eco.toml --release``
in its patched copy ran side by side on the same build, with ``-j 6`` each, beside ``make check-views``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (1,144 s)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mfc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults      (1,091 s)

``make check-views VIEW_CHECK_JOBS=3`` on the release 1.1 views gave ``check_views: PASS`` with 201 items in
256 s. The view SDC of each mode names one reference pin (``gen_lane[2].u_lane/a_s24[0]$_DFF_P_/CLK`` in
func, ``u_ingress.beat_valid_s1$_SDFFE_PP0N_/CLK`` in shift), whose arrival lies within 0.14 ps of the mean
arrival at each corner.

Before and after
----------------

==========================================  =====================  =====================
figure                                      release 1.0            release 1.1
==========================================  =====================  =====================
setup at SS / TT / FF, func (ps)            +59.5 / +302.2 / +350.1  +59.5 / +302.5 / +349.7
hold at SS / TT / FF, both modes (ps)       +30.6 / +19.8 / +12.6  +30.6 / +19.8 / +12.6
setup at SS, shift (ns)                     +5.672                 +5.672
skew at SS / FF, own check (ps)             67.3 / 44.2            67.3 / 44.2
clock skew / port skew, ``signoff`` (ps)    59.2 / 39.9            59.2 / 39.9
clock slew at TT (ps)                       51.4                   51.6
cells after routing, SLVT share             59,228, 18.5%          59,240, 18.5%
hold buffers, share of cell area            5,319, 4.8%            5,321, 4.8%
stall and broadcast group setup SS / FF     +152.7 / +502.4 ps     +152.6 / +502.4 ps
stall and broadcast group hold SS / FF      +74.1 / +23.3 ps       +74.1 / +23.3 ps
cell area (um2)                             8,141.3                8,142.6
synthesised cells                           53,405                 53,516
power, IR drop                              70.3 mW, 1.22%         70.3 mW, 1.22%
scan chain lengths                          871 871 872 871 871 872 871 872  871 871 872 871 871 872 872 872
==========================================  =====================  =====================

Of the 35 nets that the ECO lists, ``signoff`` counts 34 as rerouted (``nets_rerouted``, goal 35); the
``cells_added`` goal of 13, ``cells_removed`` of 1 and ``cells_moved`` of 0 are met exactly. The FF setup
slack moved by 0.3 ps, and its path was not read.

Not run or not judged: ``lock`` in the copy (above), the DRC deck outside its sampled 65 of 324 windows,
and the shift-mode timing of gated registers in the own scripts, which ``signoff`` times.
