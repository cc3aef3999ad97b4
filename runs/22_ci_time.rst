CI time on four cores
=====================

R19 measured ``.ci/run`` at 1,363 s on four cores, 3 minutes over the aim of 20. We took the time of each
stage from the ORFS logs of that run and of two runs of the unchanged script at ``84a1c35``, changed the
placement check (``c7ff5f7``) and the CI script (``c34b25f``), and ran CI twice more. Every run was
``.ci/run`` in a fresh clone with its own empty build folder, under ``env -i`` with an empty ``HOME`` and
``taskset -c 11-14`` (``nproc`` gives 4). Other work ran on the rest of the machine, unpinned, so it could
also take time on cores 11 to 14.

Where the time goes
-------------------

The line of ``mfc6`` sets the time. Its steps are single-threaded tools in turn, apart from the placement
checks at the end.

.. list-table::
   :header-rows: 1

   * - ``mfc6`` stage, elapsed (processor) in s
     - R19, ``825e0ff``
     - B, ``84a1c35``
     - 3, ``c34b25f``
   * - Yosys (``1_2_yosys``)
     - 267 (222)
     - 171 (149)
     - 152 (151)
   * - scan swap and floorplan stages
     - 105 (94)
     - 67 (64)
     - 62 (62)
   * - global placement without pins, pin placement
     - 77 (87)
     - 47 (59)
     - 44 (44)
   * - global placement (``3_3_place_gp``)
     - 625 (794)
     - 316 (390)
     - 298 (292)
   * - ``mfc6-place-check``
     - 236
     - 141
     - 83 (140)
   * - ``mfc6-early``
     - 265
     - 153
     - 85 (152)

- Global placement is the longest stage. It ran on two threads, and the second one adds processor time
  but hardly any speed. On cores of its own, placement of ``mfc`` took 239 s and 239 s of processor time
  on one thread, and 228 to 232 s and 325 to 353 s on two (with ``OMP_WAIT_POLICY=PASSIVE``, 236 s and
  295 s). On four cores shared by three lines, that processor time is taken from the other lines. This
  also fits the second run of R19, where placement of ``mfc6`` on four threads took 1,196 s of processor
  time against 794 s on two, and ran slower.
- The grid commit ``b54eaad`` shortened the global placement of ``mfc6`` from 2,397 iterations to 1,797
  (1,473 of them routability iterations), which accounts for much of the drop from 625 s to 316 s. The
  rest of the difference between R19 and run B is load. R19 was measured while the other cores ran a flow,
  and the same stages of ``mfc``, whose placed database has not changed, took 418 s there and 264 s in B.
- Each placement check ran its sessions in turn on one core. ``place-check`` runs three constraint
  sessions, the session that checks a legalized copy and the grid, and the floorplan check. Four at once on
  four cores, a constraint session took about 30 s (13 s of it reading the libraries and the database) and
  the legalized copy and grid about 55 s. ``early`` with ``-j 1`` runs six timing sessions and two audits
  one after another. In R19 only two cores were in use from 1,031 s to the end at 1,363 s, and in run A
  from 724 s to 909 s.
- Until the source checks ended, 5 to 7 threads of the three lines shared the four cores, so Yosys of
  ``mfc6`` got 78 to 82% of a core (R19 and run A).
- Each of the eight ``mfc6`` steps made the patched copy again (4.4 s, mostly the six-lane vectors), and the
  two placement checks waited on each other's copy.

What changed
------------

- ``place-check`` runs its five sessions as targets of one make with ``--keep-going`` and ``JOBS`` at once,
  longest first. They only read the placed database, so they take the lock on the work folder shared,
  while stage recipes keep it exclusive. Every session still runs when another fails. With a mode that does
  not exist added, that session failed, the others passed and the target exited 2.
- Each flow step in CI runs on one thread.
- The line of ``mfc6`` keeps the normal priority, the ``mfc`` line runs at nice 5 and the source checks at
  nice 10, so that they take the cores that ``mfc6`` leaves.
- The placement checks of ``mfc6`` get ``JOBS`` equal to the cores, those of ``mfc`` half each.
  ``make mfc6-early`` alone took 158 s with one job, 123 s with two and 70 s with four.
- ``mfc6-source`` is a step of its own, run once, and every ``mfc6`` step passes ``-o mfc6-source``. CI now
  reports 19 steps instead of 18.
- Each step reports its processor time, and the run its total.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - steps passed
     - processor time
     - load on cores 0 to 10
     - peak resident memory
   * - R19
     - ``825e0ff``
     - 1,363 s
     - 18 of 18
     - not recorded
     - a flow
     - not recorded
   * - A
     - ``84a1c35``
     - 909 s
     - 18 of 18
     - 3,038 s
     - 9.0 cores
     - not recorded
   * - B
     - ``84a1c35``
     - 771 s
     - 18 of 18
     - not recorded
     - 1.0 cores
     - 4.8 GB
   * - 1
     - ``c34b25f``
     - 666 s
     - 19 of 19
     - 2,498 s
     - 2.3 cores
     - 6.5 GB
   * - 3
     - ``c34b25f``
     - 652 s
     - 19 of 19
     - 2,436 s
     - 1.1 cores
     - 6.6 GB

The load column is the mean number of busy cores among cores 0 to 10, sampled every 5 s. Run 3 against
run B, which ran under about the same load::

    --- mfc through its placement checks: 558 s       (B: 629 s)
    --- mfc6 through its placement checks: 652 s      (B: 771 s)
    --- sources: 610 s                                (B: 484 s)
    --- all: 652 s, processor 2436 s
    19 passed, 0 failed

The source checks now end later, since they run lowest, but still before the placement checks of ``mfc6``.
Runs 1 and 3 wrote the same databases as runs A and B, and every check printed the same items, slacks and
figures as in run A
(for example ``func: worst setup slack 63.3 ps, worst hold slack -3.4 ps`` for ``mfc6`` and
``timed_endpoints=40360 exceptions=2``):

.. list-table::
   :header-rows: 1

   * - MD5
     - ``mfc``
     - ``mfc6``
   * - ``1_synth.v``
     - ``7d44b292afb5f7e874caed1d04615e05``
     - ``76fd8a585c93ee29d71ec2d25f41b0a0``
   * - ``2_floorplan.odb``
     - ``0ed0030be72f2456df1ba9a133262b90``
     - ``bb353ff077f88161825560e58b9c0a2f``
   * - ``3_3_place_gp.odb``
     - ``414593ddb9badb168956fd967f1896c9``
     - ``9498a9ca34ee1fb720ada48da909daae``

The placed database of ``mfc`` is the same at one thread (runs 1 and 3, and alone), two (A, B) and four
threads (the eight-core run of R19), and that of ``mfc6`` at one, two and four.

What is left
------------

On four cores the run is now bound by the tools. The 2,436 s of processor time need at least 609 s. The
``mfc6`` line needs about 560 s of single-threaded work before its placement checks (the copy, synthesis,
floorplan and placement), and its two checks need 292 s of processor time, at least 73 s on four cores.
The measured 652 s is within about 20 s of that. A shorter run needs a shorter synthesis or global
placement of ``mfc6``, and both are flow settings that the release shares.

Not measured or not checked:

- The new script under load like that of R19 or run A. Yosys and global placement took 10 to 30% more
  processor time for the same work when the other cores were busy.
- The new script on a machine with more than four cores.
- The ``lock`` check, which has nothing to compare in a clone.
- The failure path of the new script on the real tools. It was run with a ``make`` stand-in whose
  ``mfc6-floorplan`` fails: ``mfc6-floorplan``, ``mfc6-place``, ``mfc6-place-check`` and ``mfc6-early`` were
  reported as failed, 15 passed, 4 failed, exit status 1.
