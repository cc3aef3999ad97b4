Step peaks for the memory budget
================================

R32 measured the resident peak of each step of ``make signoff`` that no earlier run had measured, for the
table of ``scripts/flow_budget.py``. Each step ran alone in a memory cgroup of its own
(``scripts/memory_peak.py``, resident = ``total_rss + total_shmem``, sampled every 0.5 s) on the routed
build of the speed grade from R28 (commit ``f668ac9``, ``build/mfc6_1100/work``), at the thread and job
counts of the release, pinned to cores 0 to 9 (the sign-off run at four jobs to cores 10 to 13, the DRC
draw to core 14). The back-end sessions that write results ran on a copy of R28's results folder. Logs in
``build/measure/NAME.mem`` of the machine that ran them; not committed.

::

    route_check           exit 0   170 s  peak resident 37.26 GiB   route check of hold pass 1
    signoff_release       exit 0   999 s  peak resident 21.34 GiB   signoff run --release -j 10
    signoff_release_j4    exit 0  2026 s  peak resident 15.26 GiB   signoff run --release -j 4
    hold_eco              exit 0   680 s  peak resident 21.41 GiB   hold ECO pass 1 (334 buffers, as R28)
    check_views           exit 0   222 s  peak resident  4.47 GiB
    route_repair          exit 0    60 s  peak resident  4.12 GiB
    place_check           exit 0    65 s  peak resident  3.91 GiB   five sessions at once
    timing_targets        exit 0    62 s  peak resident  3.03 GiB
    function              exit 0   127 s  peak resident  2.39 GiB   --only lock,design,bench,mutants -j 7
    drc_draw              exit 0  3036 s  peak resident  2.33 GiB   --only drc --seed 1 -j 1
    view_sdc_func         exit 0    73 s  peak resident  2.04 GiB
    eco_hold_check        exit 0    71 s  peak resident  2.04 GiB   on mfc6_1100's final database
    setup_vt              exit 0    79 s  peak resident  2.03 GiB
    wire_diff             exit 0    21 s  peak resident  1.71 GiB
    views_ss / views_ff   exit 0    66 s  peak resident  1.54 / 1.36 GiB
    scan_shift            exit 0   231 s  peak resident  1.41 GiB
    coverage              exit 0    41 s  peak resident  1.28 GiB   -j 7
    clock_vt              exit 0    43 s  peak resident  1.25 GiB
    reset_xcheck_final    exit 0    35 s  peak resident  1.21 GiB
    early                 exit 0   196 s  peak resident  0.97 GiB   --early -j 1
    reset_xcheck_netlist  exit 0    17 s  peak resident  0.82 GiB
    extract               exit 0    26 s  peak resident  0.37 GiB
    reset_xcheck          exit 0     3 s  peak resident  0.01 GiB   RTL simulation already built

Both sign-off runs passed (``SIGNOFF PASS mfc6_1100: 29 passed``, record 17 of 17), and the DRC draw passed
its three items, so the table's sign-off and draw figures are those of passing runs. The hold ECO pass
reproduced R28's first pass (330 endpoints under 15.0 ps, 334 buffers). The router's own last peak line in
that pass read 21,988.7 MB against 21.41 GiB over the process tree, the same within 0.3%; so for the two
routing sessions that R32 could not run (release 1.0's hold ECO, which routes every wire again, and the 1.1
ECO), the table takes the router's peak line of their earlier runs (R25: 22.3 GB; R15: 6,284 MB), and for
the later hold ECO passes that of R28's pass 2 (8,349 MB).

Where a figure is not a measurement of the step itself, the table says so: the RTL reset check's figure
(0.01 GiB, with its simulation already built) is replaced by that of the netlist check, which builds its
simulation; the 1.1 ECO's hold check ran on the speed grade's larger database as a stand-in, with one
endpoint. The 1.1 ECO's cone script runs 0.22 s, too short for the cgroup's samples, so ``/usr/bin/time -v`` measured
it on the 1.1 synthesis netlist (26,700 KB maximum resident set, one process).

Two findings set the schedule (doc/plan.rst, Release): at ten jobs a sign-off run takes 22.66 GiB of budget
and cannot run beside a detailed route (27.28 GiB), at four jobs it takes 16.27 GiB and can, for about twice
the time; and a route check takes the whole budget, so any sign-off run or DRC draw that holds a share
delays it.
