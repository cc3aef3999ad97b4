Trial synthesis and the lane count
==================================

Run ``synth`` of the ORFS flow (``flow/config.mk``, Yosys 0.69, ASAP7 LVT/RVT/SLVT at SS) at ``LANES`` = 6,
on the RTL of commit ``4b2d763``. The lane count is set from this run, as the plan requires.

From ``reports/asap7/mfc/base/synth_stat.txt``::

    71204 1.86E+04 mfc
     5268  725.515   mfc_reciprocal$mfc.u_guide_stats.u_reciprocal
     9502 1.27E+03 mfc_lane$mfc.gen_lane[0].u_lane
     9492  1273.65 mfc_lane$mfc.gen_lane[1].u_lane

Counted from ``1_2_yosys.v``: 71,198 standard cells, of which 3,278 buffers and 9 ties, so 67,911 logic
cells, 9,422 flip-flops and 17 clock gates. A lane takes about 9,500 cells with its buffers (9,050 without),
against the estimate of 7,000. The reciprocal and guide statistics take about 9,500, against 5,500.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - logic cells
     - distance from 52,000
   * - 6
     - 67,911 (measured)
     - 15,900
   * - 5
     - about 58,900 (one lane less)
     - 6,900
   * - 4
     - 48,506 (measured, below)
     - 3,500

Four lanes come nearest the 52,000 estimate, so ``LANES`` is 4. The measured run at four lanes (commit
``4ca1713``) gives 50,789 standard cells, 2,276 buffers, 7 ties, 48,506 logic cells, 6,972 flip-flops and
15 clock gates, with 7,324 um\ :sup:`2` of cells after the scan swap. The six macros stay, and the two
upper second-pass macros hold lane 3 alone.
