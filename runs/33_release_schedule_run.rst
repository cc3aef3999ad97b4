First make signoff under the memory budget
==========================================

R33 ran ``make signoff`` of commit ``80474dd`` in a fresh clone beside the locked folder, with ``build/``
a link to an empty folder, on all fifteen cores, under ``/usr/bin/time -v``. Builds at ten threads each,
sign-off runs at four jobs, DRC draws at one. CI (R34) ran beside it on cores 11 to 14 for its first 31
minutes. It is not the release run: it failed at release 1.x's views, was fixed during the run, and the
1.x steps were run again by hand.

What happened
-------------

* 06:53, release 1.0's ``views``: the two mode sessions (``view_sdc.tcl``) read ``build/views/mfc_ss.spef``,
  which the corner session writes, and the commit had started all four sessions at once. Both failed
  (``cannot read file build/views/mfc_ss.spef``), so ``mfc-final`` failed after 6,839 s and the 1.0 and 1.1
  sign-off steps did not run. Their first logs are kept as ``*.first.log``.
* The fix (commit ``1ebe241``): the two corner sessions run side by side, then the two mode sessions. The
  same ``flow/backend.mk`` was copied into the running clone at 06:57, before either 2.x build had reached
  its views (the copies take it when their sign-off step makes them again). So the 2.x views and sign-offs
  ran with the fix, from a clone that no longer equals ``80474dd``.
* 06:58, ``make release-mfc-final release-mfc release-eco`` in the same clone, with the same budget
  folder, in a memory cgroup of its own (``build/release/memory_1x.log``, peak 16.09 GiB). Its peak and the
  main cgroup's were not summed.
* The comparison step failed on the SPEF views of both 2.x builds. They differ from R27's and R28's only in
  the ``*DATE`` line of their header; without it they are the same (below). ``scripts/build_hashes.py`` now
  compares a SPEF without that line, and the two hash files carry those digests.

Verdicts
--------

::

    mfc6-lock        PASS 1 s            mfc6_1100-lock   PASS 1 s
    mfc-final.first  FAIL 6839 s         (views, above)
    mfc-final        PASS 116 s          (views again, by hand)
    mfc              PASS 1676 s         SIGNOFF PASS mfc: 29 passed (--release, record 17 of 17)
    eco              PASS 3273 s         SIGNOFF PASS mfc-eco: 29 passed (--release)
    mfc6-final       PASS 11705 s
    mfc6             PASS 1937 s         SIGNOFF PASS mfc6: 28 passed (--release, record 17 of 17)
    mfc6_1100-final  PASS 10692 s
    mfc6_1100        PASS 1933 s         SIGNOFF PASS mfc6_1100: 29 passed (--release, record 17 of 17)
    mfc6_1100-drc1   PASS 2574 s         drc 3 of 3 items        (--seed 1, one thread)
    mfc6_1100-drc2   PASS 2471 s         drc 3 of 3 items        (--seed 2)
    mfc6_1100-drc3   PASS 2550 s         drc 3 of 3 items        (--seed 3)
    compare          FAIL 54 s           SPEF date lines, above
    make: 05:00:21 to 08:58:20, 238 minutes, exit status 2
    memory_peak: PASS, peak resident 37.29 GiB at 2:56:25, ceiling 44 GiB (a route check of mfc6)

Every own check passed on every build: the three four-state reset checks, scan shift (871/872 and
1,179/1,180 flip-flops, every chain), timing targets (0 misses), placement check and view check
(``check_views: PASS`` on the 1.1, ``mfc6`` and ``mfc6_1100`` views).

Comparison with the references
------------------------------

``make compare-builds`` in the clone, then ``build_hashes.py --check`` with the SPEF digests added::

    check PASS runs/hashes_mfc.md5: 12 files the same            (1.0 and 1.1 against R15 and R25)
    check PASS runs/hashes_mfc6.md5: 24 files the same           (against R27)
    check PASS runs/hashes_mfc6_1100.md5: 24 files the same      (against R28)

Every database from synthesis to ``6_final.odb``, both netlists, LEF and both Liberty views of each 2.x
build are MD5-identical to their reference; each GDS equals it with the date records blanked, each SPEF
without its ``*DATE`` line. The 1.x GDS and SPEF files have no reference (R25 did not hash them). The
hold ECOs repeated their references' passes (speed grade 334, 8 and 1 buffers; ``mfc6`` 339, 8 and 1).

Budget
------

No step went over its share (``scripts/release_summary.py``). Heavy steps, wait and time held::

    mfc        detailed-route   wait 0:00:00  held 0:29:06  peak 20.21 GiB  share 27.28 GiB
    mfc6_1100  detailed-route   wait 0:19:05  held 0:31:17  peak 25.87 GiB
    mfc        hold-eco-route   wait 0:27:23  held 0:24:43  peak 21.73 GiB  share 23.12 GiB
    mfc6_1100  hold-eco         wait 0:20:05  held 0:09:48  peak 21.65 GiB  share 22.73 GiB
    mfc6       detailed-route   wait 1:28:15  held 0:28:35  peak 25.96 GiB
    mfc6_1100  route-check      wait 0:28:58  held 0:02:24  peak 37.26 GiB  (behind mfc6's route and a sign-off)
    eco        signoff-j4       wait 0:30:22  held 0:19:00  peak 16.08 GiB  share 16.27 GiB
    mfc6       route-check      wait 0:14:45  held 0:02:11  peak 37.15 GiB
    nine route checks of 2:09 to 2:58 each, alone; sign-off runs at four jobs 13.1 to 16.1 GiB

The light steps of the three builds ran side by side with no wait (synthesis to global route). The
waits are those of the chain of steps that cannot pair: ``mfc6``'s detailed route waited 88 minutes,
behind release 1.0's route, the speed grade's route, 1.0's hold ECO and the speed grade's first hold pass,
as its priority puts it. Two waits were not in the estimate: between two sessions of a hold stage nothing
waits, so a detailed route or a sign-off run of another build started there, and the next route check then
waited for it (29 and 15 minutes for the speed grade's). The estimate gave 262 minutes; the make took 238,
with the 1.x sign-offs later and off the chain.

Figures of the four sign-off runs are those of R25 (1.x), R27 (``mfc6``) and R28 (``mfc6_1100``): their
``record`` items compare them with ``runs/signoff.csv`` and passed.
