Global placement
================

R2 placed the six-lane netlist of R1 and R3 the four-lane netlist, both through the flow's own floorplan,
pin, power-grid and scan hooks, with eight threads. Slack comes from ``flow/place_report.tcl``, with ideal
clocks and placement parasitics, at SS and FF with 5% derates and the SDC's uncertainty.

R2, six lanes::

    [INFO FLW-0110] Cells 10288.4 um2, macros 9336.6 um2, core 186.624 x 187.920 um at 55.96% utilization.
      slow: worst setup slack 42.8 ps, worst hold slack 6.9 ps
      fast: worst setup slack 401.4 ps, worst hold slack -10.5 ps

R3, four lanes::

    [INFO FLW-0110] Cells 7324.3 um2, macros 9336.6 um2, core 172.368 x 172.800 um at 55.94% utilization.
      slow: worst setup slack 111.2 ps, worst hold slack 7.1 ps
      fast: worst setup slack 395.9 ps, worst hold slack -7.1 ps
      setup TNS 0 ps

The worst setup path in both runs starts at the second-pass bank select ``u_control/pass2_bank_s24``,
which drives about 480 multiplexer bits across the lanes through a buffer tree (about 280 ps), and ends at
a lane's second-pass column sum. It met timing in both runs, so the RTL was left as it is.

The hold misses at FF are short scan and port paths before any hold repair, which the clock tree stage
repairs.

``make place-check`` on R3 was clean: constraints in the ``func``, flow and ``shift`` modes, legal
placement, both supplies connected (``PSM-0040``), and ``scripts/check_floorplan.py`` (utilization,
aspect, macro edges and orientation, keep-outs, pin sides, routing layers, and eight chains of 871 or 872
flip-flops). ``scripts/scan_shift.py`` on R3 shifted a pattern through all eight chains, with all 6,971
flip-flops on a chain.
