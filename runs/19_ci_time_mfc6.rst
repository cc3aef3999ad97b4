CI time with the derivative's steps
===================================

CI now holds three designs: release 1.0, the patched copy of release 1.1, and the derivative ``mfc6``, which
builds in its own copy. We ran ``.ci/run`` on fresh clones beside the project, with an empty ``HOME``, pinned
to four cores (``taskset -c 8-11``) while the other eight cores ran a flow of their own, which is about the
size of the CI machine.

The script runs three lines of work side by side, each starting its next step as soon as its last one
ends: the flow of ``mfc`` through global placement and its two placement checks, the same for ``mfc6``,
and the checks on the sources of all three (model tests, function with mutants, coverage, four-state
reset). The first layout, with a barrier after each stage, had taken 1,401 s beside a detailed route on
all cores; its times are not comparable.

First run, commit ``825e0ff``, each flow on two threads::

    --- mfc through its placement checks: 1031 s
    --- mfc6 through its placement checks: 1363 s
    --- sources: 736 s
    --- all: 1363 s
    18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``mfc6-floorplan`` (synthesis and floorplan)
     - 388
   * - ``mfc6-place``
     - 710
   * - ``mfc6-place-check``, ``mfc6-early``
     - 236, 265
   * - ``floorplan``, ``place`` of ``mfc``
     - 307, 488
   * - ``place-check``, ``early`` of ``mfc``
     - 210, 236
   * - ``function``, ``eco-function``, ``mfc6-function``
     - 158, 171, 250
   * - ``coverage``, ``mfc6-coverage``
     - 38, 48

The line of ``mfc6`` sets the time, and in it the placement: timing-driven global placement of 70,000
cells on two threads. From 1,100 s on, only its two placement checks run, on one core each.

A second run gave the placement of ``mfc6`` all four cores (``FLOW_THREADS=4``) instead of two. Beside the
other two lines it ran slower, not faster: 839 s against 710 s, and the placement of ``mfc`` beside it took
618 s against 488 s. It was stopped after ``mfc6-place``, since the total could only be longer, and the
script keeps two threads a flow.

The CI time of the derivative's steps is therefore 1,363 s on four cores, 23 minutes, 3 minutes over the
aim of 20. The sum of the step times weighted by their threads is about 5,500 core-seconds, so four cores
cannot finish in much under 23 minutes without dropping or shortening a check. None was dropped. What we
did not try: running the four sessions of each placement check side by side, which needs a change to
the flow's makefile, and a machine with more cores, on which the script uses up to eight.

After the grid of ``mfc6`` changed (commit ``b54eaad``), CI ran once more on a fresh clone with the eight
cores that the script takes at most, as a check of that commit: 18 passed, 0 failed, 981 s. The line of
``mfc6`` again set the time (synthesis and floorplan 355 s, placement 429 s on four threads).
