Sign-off of the twelfth routing's final layout
==============================================

The twelfth routing (runs/route_twelfth.rst) was finished from detailed
routing's own database, without the repair round, on the committed files
of commit d2e83bb (``make finish``, 14 threads; 6_final.gds sha1 begins
d02270d7e88a126d, flow total 14,898 s). It is the first layout of the
current RTL to reach the GDS, and the layout that revision A hands over.

The whole run
-------------

.. code-block:: text

   signoff run signoff/mpcp.toml -D flow=build/flow --record --out build/signoff/mpcp -j 6

The machine was replaced before the run ended, and its folder was lost with
the build folder. The figures below are those that the run had printed by
then, read from its console while it ran; report.json, the logs and the
figures of runs/signoff.csv were not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, size, structure, design, equiv, bench, coverage, placement, gatesim, mutants, crossings, grid, rtl, power, parasitics, corners, ir, macros
     - PASS (18 checks)
     - size now passes on the final layout; equivalence of the final netlist with the RTL
   * - lvs
     - FAIL only on its pending row ``mpcp:lvs``: every item passed
     - the layout matches its netlist, so the row goes
   * - slack
     - OPEN, 29 of 36 items
     - setup, functional mode at ss: -2.583 ns, 2,406 of 27,095 endpoints, TNS -1,735 ns, worst ``u_fec/read_offset[1]`` to ``u_fec/corrected_blocks[35]``; hold -0.0149 ns at ss, -0.0286 ns at tt (3 endpoints) and -0.0039 ns at ff, worst ``u_aligner/aligned_stamp[0]`` to ``u_fec/buffer.codeword_buffer_4/macro/din0[4]``, the same in shift mode
   * - electrical
     - OPEN, 9 of 19 items
     - slew at ss on 7,240 pins, worst 2.042 ns at ``u_fec/solver/_61906_/Y``; capacitance at ss on 16 pins, worst 57.77 fF; at tt 14 slew and 5 capacitance misses; in shift mode at ff one capacitance miss
   * - antenna
     - OPEN
     - 1,899 nets, for example ``_0244_`` with a met3 ratio of 990.74 against 400
   * - routing, drc, clocks, exceptions, sdc, constrained, goals, faults, levels, record
     - not reported when the run was lost
     - unknown on this layout

The setup miss is where the routed records put it before repair: the FEC
control's read offset into the corrected blocks (-2.025 ns with the flow's
extraction, runs/route_twelfth.rst), now with sign-off's extraction and 5%
OCV. Hold misses by under 0.03 ns on a few SRAM data inputs, and the slew,
capacitance and antenna misses are those that the repair round on the
routed database, now off, was to repair.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` on 6_final.v
     - PASS: all 8 chains, 7 of 1,580 flip-flops on ``clk`` and one of 201 on ``axi_aclk``, 11,261 flip-flops, each in exactly one chain
   * - ``make clock-balance`` on 6_final.odb with the flow's 6_final.spef
     - FAIL: worst crossing pair 388.2 ps at ss_100C_1v60 and 237.5 ps at ff_n40C_1v95 against 150 ps; ``axi_aclk`` 107.8 ps earlier than ``clk`` on average at the crossing registers; the ``clk`` port registers spread over 739.2 ps
   * - ``make reset-xcheck NETLIST=.../6_final.v``
     - FAIL in all three scenarios, only on ``scan_out[0,1,2,5,6,7]``: every functional output is known; each of those chains ends at a data flip-flop without a reset, whose value is unknown until shifted
   * - ``make syndrome-start-proof``, ``make reset-xcheck`` on the RTL, ``make test-scripts``
     - PASS on the rebuild below (commit 5e0f7a4)

Rebuild on a new machine
------------------------

The machine was replaced once more, and ``make finish FLOW_DIR=build/flow
NUM_CORES=14`` started again from an empty build folder on commit 5e0f7a4,
whose flow files are those of d2e83bb. Every stage that it reached repeated
the twelfth routing's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Twelfth routing
     - Rebuild
   * - synthesis, 1_synth.odb sha1
     - 26c8ca7851a7
     - 26c8ca7851a7
   * - clock tree, setup at ss / hold at ff (ns)
     - -0.337 / +0.150
     - -0.337 / +0.150
   * - global routing, setup at ss, WNS / TNS (ns)
     - -1.944 / -1,168.938
     - -1.944 / -1,168.938
   * - global routing, first-pass overflow (tracks)
     - 505
     - 505
   * - global routing, elapsed
     - 48 min 53 s
     - 1 h 22 min 53 s

This machine runs the single-threaded stages about 1.7 times slower:
placement repair took 48 min 58 s (beside a CI rehearsal), the clock tree
37 min 59 s alone (22 min 23 s before) and global routing 1 h 22 min 53 s.
Detailed routing's pin access took 4 min 16 s on 14 threads.
Detailed routing of the rebuild started at 09:34 on 14 threads and was
stopped after 15 iterations (3 h 15 min), so that the session could land
its work. Violations and elapsed minutes by iteration (from the 0th):

.. code-block:: text

   violations  147484 74814 71552 22600 8390 4733 3196 2242 1675 1322 501 420 284 196 185
   minutes       20.1  17.7  15.2  17.2  8.5  6.4  4.4  3.5  7.6 10.8 10.3 9.8 10.9 17.3 25.7

The 0th iteration's count is the twelfth routing's (147,484). From the
tenth iteration on the router ran on one or two cores (the 14th iteration:
28 CPU minutes in 25.7), as in the repair round of runs/route_twelfth.rst,
and the whole routing would not have ended inside the session, which had
lost the first 3 h 18 min of its time to the stages before it. No final
database exists on this machine.
