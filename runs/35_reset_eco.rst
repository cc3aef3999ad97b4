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

@SIGNOFF@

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

@MEMORY@
