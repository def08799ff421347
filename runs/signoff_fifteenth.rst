Sign-off of the fifteenth routing's final layout
================================================

The fifteenth routing (runs/route_fifteenth.rst, build/flow15, flow files
of commit 41a7394, one detailed routing of iterations 0 to 30 at 14
threads, 16 violations after it) was finished from detailed routing's own
database with the flow's fill, report and GDS steps (ORFS ``do-5_3_fillcell
do-5_route do-5_route.sdc do-finish do-gds``, 20:29 to 20:36, 6_final.gds
sha1 begins 1e0714f6ec60c816). It is the first final layout of the mended
RTL.

.. image:: route_fifteenth_final_layout.png
   :width: 400

The whole run
-------------

.. code-block:: text

   signoff run signoff/mpcp.toml -D flow=build/flow15 --record --out build/signoff/mpcp -j 8

Started at 21:05 on commit b5fc7d4, ended at 22:09 after 3,876 s.
Verdict: ``SIGNOFF FAIL mpcp (not signed off): 22 passed; failed: lvs,
clocks; open: routing, antenna, drc, slack, electrical``. Its figures are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, size, structure, design, bench, equiv, coverage, crossings, placement, gatesim, mutants, grid, rtl, parasitics, corners, power, macros, ir, exceptions, constrained, sdc, goals
     - PASS (22 checks)
     - static drop 0.484% (8.72 mV); power 255.6 mW; lines 98.98%, branches 99.07%; mutants 90.0%, control mutants 100%
   * - slack
     - OPEN, 35 of 36 items
     - setup, functional mode at ss: -2.790 ns, 2,161 of 30,910 endpoints, TNS -1,738 ns, worst ``u_aligner/word[28]`` to ``u_fec/syndrome/lanes[96]``; every hold item met, worst +0.00066 ns at ff; shift mode setup +10.738 ns at ss
   * - electrical
     - OPEN, 13 of 19 items
     - slew at ss on 5,982 pins, worst 1.602 ns at ``u_fec/syndrome/_26170_/Y``; capacitance at ss on 10 pins, worst 81.72 fF at ``u_fec/root_queue/_15076_/Y`` against 76 fF; at tt 3 capacitance misses on SRAM ``dout1`` pins, worst 30.81 fF against 27.56 fF; the same in shift mode
   * - antenna
     - OPEN
     - 1,805 nets, for example ``_0336_`` on met3 (ratio 3,452.58 against 3,193.60)
   * - clocks
     - FAIL, 14 of 16 items
     - clock slew at tt 267.36 ps against 150 ps on 9 of 13,167 clock pins, worst ``u_round_trip.round_trip_read_time[15]``; the same in shift mode
   * - routing
     - OPEN, 4 of 7 items
     - the router's 13 markers left, all on met1: 10 shorts, one of them ``u_fec/_10681_`` with ``VSS``, and 3 spacing; the check's own short search finds 8 shorts between signal nets, the five that it names all in ``u_fec``
   * - lvs
     - FAIL, 10 of 11 items
     - 7 shorts, the router's: VSS with ``u_fec/_10681_`` and six pairs of ``u_fec`` nets near (1,060 to 1,220, 1,519 to 1,601) um
   * - drc
     - OPEN, 3 of 4 items
     - 4 markers of m1.2 (met1 spacing 0.14 um) at the router's spacing violations; density not checked by the run

The setup miss has moved from the FEC control's read offset (twelfth
routing) to the aligner's word into the syndrome lanes, a path that crosses
the block from the aligner to the decoder; the repair after the macro
crossing stage had it at -1.587 ns with global routing's parasitics
(runs/route_fifteenth.rst). Hold is met at every corner in both modes, by
under 1 ps at ff. Slew, capacitance and antennas are what the repair round
on the routed database, off in the flow, was to repair. The shorts, the
spacing markers and the LVS shorts are the router's 16 violations.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift FLOW_DIR=build/flow15`` on 6_final.v
     - PASS: 8 chains, 7 of 1,852 or 1,853 flip-flops on ``clk`` and one of 201 on ``axi_aclk``; 2,939 ``clk`` flip-flops behind clock gates held open by ``scan_en``
   * - ``make clock-balance`` on 6_final.odb with the flow's 6_final.spef
     - FAIL: worst crossing pair 539.2 ps at ss_100C_1v60 and 265.6 ps at ff_n40C_1v95 against 150 ps; ``axi_aclk`` 232.2 ps earlier than ``clk`` on average at the crossing registers at ss; the ``clk`` port registers spread over 714.3 ps
   * - ``make scan-en-settle`` on 6_final.odb with 6_final.spef
     - 13,169 enable pins, the last reached after 7.120 ns at ss (``u_fec/restarted``), setup slack 11.504 ns against the 20 ns budget, hold slack 0.638 ns
   * - ``make syndrome-start-proof FLOW_DIR=build/flow15`` on 1_2_yosys.v
     - PASS: ``syndrome_start_proof: 4 passed, 0 failed``
   * - ``make reset-xcheck NETLIST=.../6_final.v``
     - FAIL in all three scenarios, only on ``scan_out[0,1,2,3,4,6]``: every functional output is known, and each of those chains ends at a data flip-flop without a reset, whose value is unknown until shifted

Runs lost to the machine's memory
---------------------------------

Two runs beside the sign-off run were killed by the kernel when memory ran
out (47 GiB, no swap): revision B's ECO on this layout (``make eco-layout``,
6 threads, killed at 21:32 in its detailed routing's fifth iteration at
752 violations) and the repair round on the routed database (``make
route-repair`` on a copy of this layout's routed database, build/flow17, 8
threads, killed at 22:03). The sign-off run's layout checks take about
19 GiB and each detailed routing of this block 10 to 16 GiB, so no more than
one routing now runs beside a sign-off run.

The repair round had reached its detailed routing when it was killed:

.. code-block:: text

   flow extraction, before repair:    setup -2.040 ns, TNS -1,143.8 ns (slow); hold -0.046 ns (fast)
   antenna diodes:                    2,141 violations found, 6,991 diodes inserted
   repair_design:                     1,146 nets, 35 buffers
   repair_timing -setup (0.1 ns margin): worst -1.288 ns on repair's own estimate
   repair_timing -hold:               35 hold buffers, +0.052 ns
   nets routed again:                 10,140
   detailed routing iteration 0:      87,918 violations at 90% after 19 min

So the round would lower the setup miss by about 0.75 ns, not close it, and
its detailed routing starts from about half the violations of a whole
routing's first iteration; at the whole routing's pace it would take
several hours. It was not started again in this session.
