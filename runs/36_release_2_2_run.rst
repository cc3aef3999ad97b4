Release 2.2: make signoff from a fresh clone
============================================

R36 ran ``make signoff`` of commit ``2d6a8f2`` in a fresh clone beside the locked folder, with ``build/``
a link to an empty folder, on all fifteen cores, under ``/usr/bin/time -v``: builds at ten threads each,
sign-off runs at four jobs, DRC draws at one thread. The clone was not touched while the make ran. CI ran
beside it twice on cores 11 to 14 (below).

The comparison step
-------------------

Before this commit, ``compare`` checked the views of the base builds (``views/`` of ``mfc``, ``mfc6`` and
``mfc6_1100``), which no step of the make writes since the reset ECO became the delivered build. On R35's
tree (``make compare-builds`` at ``aee298a``)::

    check FAIL runs/hashes_mfc.md5: 7 files the same, 5 different, missing or unread
    check FAIL runs/hashes_mfc6.md5: 13 files the same, 11 different, missing or unread
    check FAIL runs/hashes_mfc6_1100.md5: 13 files the same, 11 different, missing or unread
    (every problem a MISSING views/... line; make exit 2)

``2d6a8f2`` gives ``build_hashes.py --check`` the option ``--skip PREFIX`` and ``compare-builds`` skips
``views/``. On the same tree::

    check PASS runs/hashes_mfc.md5: 7 files the same, 0 different, missing or unread, 5 skipped
    check PASS runs/hashes_mfc6.md5: 13 files the same, 0 different, missing or unread, 11 skipped
    check PASS runs/hashes_mfc6_1100.md5: 13 files the same, 0 different, missing or unread, 11 skipped

With one digest of ``runs/hashes_mfc6.md5`` altered (``6_final.odb``), the check with ``--skip views/``
still fails: ``check FAIL ...: 12 files the same, 1 different, missing or unread, 11 skipped``.

Verdicts
--------

::

    mfc6-lock        PASS 1 s            mfc6_1100-lock   PASS 1 s         reset-locks  PASS 2 s
    mfc-final        PASS 6618 s         (1.0 to GDS, its hold ECO, the 1.1 ECO)
    mfc-reset        PASS 5084 s         SIGNOFF PASS mfc-reset: 29 passed (--release, record 18 of 18)
    mfc6-final       PASS 13005 s
    mfc6-reset       PASS 5502 s         SIGNOFF PASS mfc6-reset: 29 passed (--release, record 18 of 18)
    mfc6_1100-final  PASS 9848 s
    mfc6_1100-reset  PASS 3102 s         SIGNOFF PASS mfc6_1100-reset: 29 passed (--release, record 18 of 18)
    mfc6_1100-drc1   PASS 3049 s         drc 3 of 3 items  (--seed 1, one thread, on the reset ECO's GDS)
    mfc6_1100-drc2   PASS 2911 s         drc 3 of 3 items  (--seed 2)
    mfc6_1100-drc3   PASS 3005 s         drc 3 of 3 items  (--seed 3)
    compare          PASS 45 s           7, 13 and 13 files the same; 5, 11 and 11 views skipped
    make: 00:15:21 to 05:34:37, 319 minutes, exit status 0
    memory_peak: PASS, peak resident 37.43 GiB at 2:35:20, ceiling 44 GiB

Each ``signoff run --release`` gave 29 passed; not applicable: lock (run by ``reset-locks``, 3 of 3),
antenna, rebuilt, levels, faults. Own checks of each reset step, all PASS: the four-state reset check on
the RTL, the synthesised netlist and the final netlist; scan shift (``mfc`` 6,972 of 6,972 flip-flops in
chains of 871 and 872; ``mfc6`` and ``mfc6_1100`` 9,438 of 9,438 in chains of 1,179 and 1,180); timing
targets (0 misses); view check (``check_views: PASS``); placement check (clean); wire check of each ECO
(6 changed nets, 0 other nets with another wire).

What the recipe ran that R35 ran otherwise
------------------------------------------

* ``mfc``: the route check after the ECO route, added after R35 had run this ECO, found 0 markers between
  a changed net and another net (``FLW-0250``; 576 markers over the die, none on a changed net), so no
  repair ran.
* ``mfc6_1100``: the route check found 1 marker between a changed net and another net, one route repair
  removed it, the second check found 0; then the hold check and GDS. R35 ran these by hand with the
  same commands.
* ``mfc6``: the route check found 0 markers between a changed net and another net.

Delivered builds against R35
----------------------------

``runs/hashes_reset_mfc.md5``, ``runs/hashes_reset_mfc6.md5`` and ``runs/hashes_reset_mfc6_1100.md5``
hold the MD5 of R35's reset ECO files (start, ECO and final databases, final netlist, GDS, every view;
GDS also with date records blanked and SPEF without the date line), written by ``build_hashes.py`` from
R35's folders before this run ended. ``build_hashes.py --check`` of each against this run's copy::

    check PASS runs/hashes_reset_mfc.md5: 19 files the same, 0 different, missing or unread, 0 skipped
    check PASS runs/hashes_reset_mfc6.md5: 19 files the same, 0 different, missing or unread, 0 skipped
    check PASS runs/hashes_reset_mfc6_1100.md5: 19 files the same, 0 different, missing or unread, 0 skipped

So every delivered database, netlist, GDS and view equals R35's, and R35's figures (README, Release 2.2)
are those of this run; the ``record`` item of each sign-off compared them with ``runs/signoff.csv`` and
passed. With one digest altered (``6_final.odb`` of ``mfc``) the check failed (1 different).

Budget
------

142 budgeted steps, none with a non-zero exit. Three went over their share, none over the ceiling::

    mfc6_1100        route-repair   share  4.58 GiB  peak  5.87 GiB
    mfc6_1100-reset  signoff-j4     share 16.27 GiB  peak 16.46 GiB
    mfc6-reset       signoff-j4     share 16.27 GiB  peak 16.72 GiB

The table of ``scripts/flow_budget.py`` was not changed. Longest waits: ``mfc6``'s detailed route 87
minutes, the route checks of the reset ECO of ``mfc`` (45) and ``mfc6`` (43), the speed grade's second
route check (29).

CI
--

Fresh clones, empty ``HOME``, cores 11 to 14, beside the make: ``27 passed, 0 failed`` at ``2d6a8f2``
(1,832 s, while the builds' light stages ran) and at ``9e6cd98`` (1,325 s, beside the sign-off of
``mfc6-reset`` and the DRC draws).

Not done
--------

* The three budget entries above stay below their peaks.
* The schedule estimate (``scripts/release_schedule.py``) was not redone for the release 2.2 form.
