CI with the memory budget
=========================

R34 ran ``.ci/run`` of commit ``80474dd`` in a fresh clone with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT`` and ``PDK`` in the environment, pinned to cores 11 to 14
(``taskset``), while the release run R33 ran its first 31 minutes on all fifteen cores beside it (three
syntheses, placements and global routes at ten threads each and release 1.0's detailed route).

::

    === budget: make budget-test
    --- budget passed (22 s, processor 2 s)
    --- all: 1850 s, processor 4984 s
    27 passed, 0 failed

All 27 steps passed in 1,852 s, against 1,088 s and 1,123 s for 26 steps with the machine to itself in R29;
the cause of the difference was not separated from the load of R33 beside it. The new step,
``make budget-test``, took 22 s: the route check waited 4 s behind the detailed route and the global route
6 s, synthesis none; with a budget of 100 GiB the test's own check failed as it should; ``make signoff``
of the probe step failed at a ceiling of 0.2 GiB (peak 0.41 GiB) and passed at 4 GiB.

The flow and source steps of CI now run through ``scripts/flow_budget.py`` with the clone's own
``build/locks``; its step log shows 37 steps and no wait longer than 0 s.

The lock item: ``make function`` ran ``signoff run signoff/mfc.toml --only lock,design,bench,mutants``
from the clone's root, which had the locked folder beside it, and printed ``PASS lock 3 of 3 items
passed``. In a clone without a locked folder beside it, the same run with ``--only lock,design`` printed
the lock item as not applicable, with nothing compared.
