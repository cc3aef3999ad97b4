Reset ECO on the delivered builds
=================================

R35 rebuilt the base builds from a clone of commit ``3ad4a6f`` on an empty build folder (release 1.0 with
the 1.1 ECO, ``mfc6``, ``mfc6_1100``, each ``make`` at ten threads under the memory budget, 18:02 to
22:24; ``mfc`` ended at 20:13 and ``mfc6_1100`` at 21:05), then ran the reset ECO and the sign-off of each delivered build from the checkout at
commits ``3837058`` to ``7061aea``, as separate makes sharing the same budget folder. It is not one ``make
signoff``: that make, in its release 2.2 form, was not run end to end.

Bench
-----

* Release 1.1 sources with the patch's bench and the old RTL (``test=reset``, Icarus by hand, with a
  behavioural clock gate): ``rst_n`` low in cycle 3474 alone, then ``ERROR cycle 3475: out_data changed
  to 000319b5 with out_valid low, but the last result shown is 00021ceb`` and ``ERROR cycle 3476:
  out_data changed to 000313cc ...``, ``BENCH FAIL``. With the patch: ``BENCH PASS`` (4,884 cycles, 248
  results, six resets, the last two of one and two cycles starting as a result leaves).
* An earlier form of the run, as a thirteenth bench run, failed the same way under ``signoff run
  signoff/mfc_eco.toml --only bench`` (15 of 16 items). The sign-off command's design check then refused
  13 runs (``13 runs (at most 12)``), so the resets moved into ``test=reset``.
* Hand-made faults, ``test=reset``: the ``rst_n`` term left out of the gate's enable, ``out_data``
  changed in cycle 3475; the ``reset_active`` term left out, in cycle 3476.
* ``signoff run ... --only design,bench,mutants -j 4`` in the copies with the patch: design 14 of 14,
  bench 15 of 15, mutants 2 of 2 on all three configurations. Survivors: ``mfc-reset`` the carry-save bit
  of lane 2 (``rtl/mfc_lane.sv`` line 51), ``u_fp_even.read_data[57]`` at the SRAM's write data, and the
  reset value of ``pass2_access_s24``; ``mfc6-reset`` and ``mfc6_1100-reset`` the carry-save bit of lane 2
  and ``pass2_bank_s23_pair[1]`` inverted, as in release 2.0 (verification notes).

Trial on release 1.0's routed database
--------------------------------------

On ``5_2_route.odb`` of the release 1.0 build (before its hold ECO), extracted, the clock gate's enable
pin moved to the enable of ``out_valid`` (``_3170_``, AND3x1 by ``out_valid``): setup at the gate
-80.8 ps at SS. ``rst_n`` came through three hold buffers and the port buffer (998 ps), the AND3x1 drove
17.4 fF with 278 ps of slew to the gate (1,171 ps), and the gate's clock arrives at 218 ps against a mean
of 339 ps. A copy of the AND3 by the gate: -6.5 ps (the long wire then hung on the last hold buffer). The
copy with ``rst_n`` from a new BUFx4 on the output of the port's first cell: +133.2 ps at SS, hold +99.1
ps at FF. That is the ECO of ``flow/eco_reset.tcl``.

The first sign-off of ``mfc-reset`` (commit ``fe63142``) failed only ``electrical``: the copy's
``reset_active`` input hung on an INVx1 by ``out_valid``, whose wire to the clock gate gave 430 ps of
slew at SS against 320 (5 pins). The ECO now feeds each such input through a new BUFx4 by its driver
(commit ``2503f12``).

ECO
---

======================================  ====================  ====================  ====================
figure                                  ``mfc``               ``mfc6``              ``mfc6_1100``
======================================  ====================  ====================  ====================
start database                          1.1 ECO, ``6_final``  ``6_final``           ``6_final``
enable of ``out_valid``                 ``_3170_`` AND3x1     ``_3608_`` AND3x1              ``_3608_`` AND3x1
port's first cell of ``rst_n``          ``hold3421`` BUFx2    ``hold4793`` BUFx2             ``hold5255`` BUFx2
copy by the clock gate at (um)          131.6, 84.8           129.5, 72.9              128.5, 72.1
cells added, removed, moved             3, 0, 0               3, 0, 0             3, 0, 0
nets routed again (wire check)          6 of 6, 0 others      6 of 6, 0 others              6 of 6, 0 others
gate enable setup at SS, before         +580.1 ps             +560.0 ps            +447.6 ps
gate enable setup at SS, after          +126.4 ps             +108.5 ps             +49.3 ps
gate enable hold at FF, after           +104.3 ps             +101.8 ps              +89.9 ps
slew on the new nets, worst at SS       140 ps                117 ps              104 ps
======================================  ====================  ====================  ====================

The gate's figures are from a session on the ECO's extraction with the functional constraints and
``scan_en`` free (``report_checks`` to ``u_egress.u_result_gate.u_icg/ENA``), the hold also from
``6_2_eco_hold.txt`` (target 15 ps). Block setup and hold in the ECO's own session are unchanged by it.

Sign-off
--------

Each build: ``make reset-signoff`` (``mfc6-reset-signoff``, ``mfc6_1100-reset-signoff``) with
``SIGNOFF_FLAGS=--record``: views, the sign-off run, the own checks and the view check in the copy, and
the placement check in the build's tree. ``signoff`` refuses ``--release`` with ``--record`` in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and
no ``--release`` run followed::

    SIGNOFF PASS mfc-reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfc6-reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mfc6_1100-reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(``mfc`` at ``-j 4`` from 21:40, ``mfc6`` at ``-j 10`` and ``mfc6_1100`` at ``-j 4`` side by side from
about 22:45.) Every own check passed on each: the three four-state reset checks, scan shift through every
chain, timing targets (0 misses), the view check (``check_views: PASS``) and the placement check. The
``lock`` item is not applicable in the copies; ``make reset-locks`` from the checkout passed it for
all three configurations (2 of 2 items each).

| sign-off (`signoff run --record`, run R35) | PASS, `mfc-reset` | PASS, `mfc6-reset` | PASS, `mfc6_1100-reset` |
| setup slack, func, at SS / TT / FF (ps) | +59.5 / +232.4 / +285.5 | +51.4 / +226.8 / +285.0 | +36.1 / +144.3 / +197.4 |
| setup slack, shift, at SS (ns) | +5.63 | +5.62 | +5.64 |
| hold slack at FF / TT / SS, every mode (ps) | +12.6 / +19.8 / +30.6 | +13.3 / +19.9 / +30.0 | +14.9 / +19.3 / +29.6 |
| scan_enable mode: worst setup at SS / hold at FF (ps) | +59.5 / +12.6 | +51.4 / +13.3 | +36.1 / +14.9 |
| paths from `scan_en`: endpoints, setup at SS, hold at FF (ps, own session) | 6,987, +8,503.5, +34.3 | 9,455, +8,417.7, +21.4 | 9,455, +7,350.3, +26.7 |
| clock gate's enable: setup at SS before, after; hold at FF after (ps) | +580.1, +126.4, +104.3 | +560.0, +108.5, +101.8 | +447.6, +49.3, +89.9 |
| ECO: cells added, removed, moved; nets routed again | 3, 0, 0; 6 | 3, 0, 0; 6 | 3, 0, 0; 6 |
| static IR drop (limit 1.22%) | 1.216% (8.51 mV) at 70.3 mW | 0.857% (6.00 mV) at 83.5 mW | 1.010% (7.07 mV) at 91.8 mW |
| `signoff`'s clock skew, port skew, clock slew (ps) | 59.2, 39.9, 51.6 | 64.2, 42.6, 52.7 | 60.0, 32.6, 55.4 |
| mean clock arrival at SS / FF (ps) | 310.8 / 183.5 | 320.0 / 189.3 | 327.7 / 193.3 |
| cells after synthesis, placed | 53,488, 59,243 | 70,903, 79,416 | 70,903, 79,717 |

(Markdown rows as in the README; the ``scan_en`` figures and the gate's figures come from the own sessions
above, the rest from each run's ``report.json``.)

The earlier sign-offs of this run: ``mfc-reset`` at ``fe63142`` failed ``electrical`` (above);
``mfc6_1100-reset`` at ``2503f12`` failed ``routing``, one ``Corner_Spacing`` marker on M4 between
``eco_reset_in_B_net`` and ``net2001`` at (74.749, 62.196) um. The router's checker found the same marker
(``FLW-0251``), one route repair with a keep-out removed it, and the wire check then passed (6 changed
nets, 0 other nets with another wire); the ECO's hold check (+89.9 ps) and GDS were run again, by hand, with
the commands of ``flow/reset_eco.mk`` at ``7061aea``. The first sign-off of ``mfc6_1100-reset`` after that
was stopped after five minutes so that the route check of ``mfc6``, which runs alone, could go first.

Paths from ``scan_en`` (own session on each ECO's extraction, functional constraints with scan enable
free, ``find_timing_paths -from scan_en``): ``mfc`` 6,987 endpoints, setup +8,503.5 ps at SS, hold +34.3 ps
at FF; ``mfc6`` 9,455, +8,417.7 and +21.4 ps; ``mfc6_1100`` 9,455, +7,350.3 and +26.7 ps.

Base builds against their references (``make compare-builds``): every database, netlist and GDS listed
the same (7 of ``runs/hashes_mfc.md5``, 13 of each 2.x file); the view entries are missing, since the
base builds' views were not written in R35 (the delivered views are those of the reset ECO).

CI at ``2503f12`` (fresh clone, empty ``HOME``, cores 11 to 14, beside the builds): ``27 passed, 0
failed`` in 1,440 s. At ``86041df`` it had failed the three early sign-off steps (``sdc``: no
``[[timing.clock]]`` or ``[[timing.port]]`` entry for the mode ``scan_enable``).

View check
----------

First run on the ``mfc`` views (Liberty copies not written, since the script ran the copy tool with
``openroad -python``'s own interpreter; fixed in ``fe63142``), so the kit's Liberty of the clock gates was
read::

    FAIL  shift ss view SDC: 6963 of 6978 registers without a rising clock edge
    FAIL  shift ss constraints: 6963 of 6978 registers without a rising clock edge
    FAIL  shift ss: reference pin midway between early and late arrival at nan ps, mean arrival ...

With the copies (``check_views: PASS``, 253 items)::

    mode   corner    mean     pin  setup WNS  hold WNS  setup   hold   late  early
    func   ss       310.8   310.9       59.5      30.6  +0.14  +0.26  -0.14  +0.26
    func   ff       183.5   183.4      285.4      12.6  -0.15  +0.28  +0.15  -0.28
    shift  ss       310.8   310.9     5630.8      30.6  +0.14  +0.26  -0.14  +0.26
    shift  ff       183.5   183.4     5785.4      12.6  +0.15  +0.28  +0.15  -0.28
    scan_enable ss  310.8   310.9       59.5      30.6  +0.14  +0.26  -0.14  +0.26
    scan_enable ff  183.5   183.4      285.4      12.6  -0.15  +0.28  +0.15  -0.28
    ok    shift ss view SDC: 0 of 6978 registers without a rising clock edge
    ok    shift ss constraints: 0 of 6978 registers without a rising clock edge

(``mfc``, the run beside its sign-off; ps. With the repaired Liberty the shift mode's mean arrival is
that of every register, 310.8 ps at SS, where it was 349.2 ps over the nine ungated flip-flops and the
SRAMs.) The view checks of ``mfc6`` and ``mfc6_1100`` are under Sign-off.

Memory and time
---------------

Budget folder shared by every make of the run (``build/locks``). Steps over their share
(``steps.log``): ``eco-reset`` 6.93, 8.00 and 8.25 GiB against 6.26 (the table's entry was a trial's
router line; it now holds 8.25), the ``mfc6_1100`` sign-off at ``-j 4`` 17.64 GiB against 16.27, a route
repair 5.76 against 4.58. No memory ceiling was applied to these makes. Icarus runs by hand, of up to
8.5 GB for one run that was stopped, ran outside the budget.
