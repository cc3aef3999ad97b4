Trial synthesis of mfc6
=======================

We synthesized the six-lane derivative twice with the flow's settings (``make mfc6-synth``, Yosys of the
ORFS installation, ASAP7 LVT/RVT/SLVT at SS): first release 1.1's sources with only ``LANES`` = 6 and the
top renamed, to repeat the count of R1 on the current RTL, and then with the second-pass control copies
of ``mfc6/rtl.patch`` in, which is the netlist that the trial placement R17 used. Counts are from
``reports/asap7/mfc6/base/synth_stat.txt`` (design hierarchy, six macros included in the cell count), and
the cell area after the scan swap from the floorplan's ``FLW-0110`` line.

.. list-table::
   :header-rows: 1

   * - figure
     - R1, older RTL, ``LANES`` = 6
     - release 1.1 at ``LANES`` = 6
     - with the pair copies
   * - cells (with 6 macros)
     - 71,204
     - 70,726
     - 70,930
   * - flip-flops
     - 9,422
     - 9,423
     - 9,439
   * - clock gates
     - 17
     - 17
     - 17
   * - buffers, ties
     - 3,278, 9
     - 3,154, 9
     - 3,172, 9
   * - cell area before the scan swap (um\ :sup:`2`)
     - 9,600
     - 9,486
     - 9,507
   * - cell area after the scan swap (um\ :sup:`2`)
     - 10,288 (R2)
     -
     - 10,195.2

By unit, with the pair copies::

    70930 1.86E+04 mfc6
      668   78.411 mfc_argmin$mfc6.u_argmin
     1351  210.433 mfc_control$mfc6.u_control
     4370  599.807 mfc_guide_stats$mfc6.u_guide_stats
     4928  690.742   mfc_reciprocal$mfc6.u_guide_stats.u_reciprocal
     9415 1.26E+03 mfc_lane$mfc6.gen_lane[0].u_lane
     9541 1.27E+03 mfc_lane$mfc6.gen_lane[1].u_lane
     9524 1.28E+03 mfc_lane$mfc6.gen_lane[2].u_lane
     9499 1.27E+03 mfc_lane$mfc6.gen_lane[3].u_lane
     9499 1.27E+03 mfc_lane$mfc6.gen_lane[4].u_lane
     9635 1.29E+03 mfc_lane$mfc6.gen_lane[5].u_lane

The current sources repeat R1 within 0.7%: a lane takes 9,400 to 9,640 cells with its buffers, against
the 7,000 of the requirements' estimate, and the guide statistics with the reciprocal 9,300 against 5,500.
The copies of the second-pass bank select, access and address at stages 23 and 24, one set for each
macro pair, add 16 flip-flops and 204 cells, all in ``u_control`` and in the buffering of its outputs.
The cell count stays under the locked limit of 104,000 and its size ratio.

Both runs took about 2 minutes 50 seconds in Yosys.
