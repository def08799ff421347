Second placement: the project's synthesis script and the FEC timing changes
===========================================================================

This run took commit 033e49e (the FEC datapath restructuring and the
project's own synthesis script) through synthesis, floorplan, global
placement, repair and detailed placement, with ``make place NUM_CORES=8
GPL_TIMING_DRIVEN=0`` in a clean checkout. The solver restructuring step 2
landed after this run and is not in it. Placement is legal, and the run
passed every flow check. Timing is still far from closed.

.. image:: place_second_rudy.png
   :width: 600

The picture is the placer's RUDY congestion estimate after detailed
placement. The solver is the saturated block above the upper codeword
buffers, the Chien search and evaluation units are the clusters east of it,
the aligner sits in the west strip, and the band across the read channel is
the FEC control logic and corrector.

Size and outline
----------------

``flow/synth.tcl`` mapped the RTL to 143,116 cells and 1.164 mm2 of standard
cells, against 230,036 cells and 1.302 mm2 in the first placement (the
platform's area script had rebuilt every XOR tree from NAND gates). The
outline script set the die to 2775.18 x 2312.00 um and the core to 2754.94 x
2290.24 um at 46.01 % utilization by the specification's definition.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - solver (``u_fec/solver``)
     - 46,409
     - 31,000
   * - syndromes (``u_fec/syndrome``)
     - 15,226
     - 9,000
   * - FEC control, corrector, syndrome queue (``u_fec``)
     - 16,221
     - 4,000
   * - aligner (``u_aligner``)
     - 13,238
     - 6,000
   * - Chien search (``u_fec/chien``)
     - 12,763
     - 6,000
   * - root queue (``u_fec/root_queue``)
     - 8,256
     - in the evaluation units' 10,000
   * - evaluation units, 4
     - 2,577
     - 10,000
   * - all other units
     - 28,426
     - 11,000
   * - total
     - 143,116
     - 77,000

Timing
------

Slow corner (ss_100C_1v60) with the SDC's 0.4 ns uncertainty and 5 %
derates, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
     - Time (min)
   * - global placement, before repair
     - -28.64
     - -190,590
     - +0.101
     - 2.6
   * - repair and detailed placement
     - -10.62
     - -14,873
     - +0.102
     - 6.7
   * - side session: ``repair_timing -repair_tns 0`` on the placed database
     - -8.46
     - -12,852
     - not run
     - 3
   * - side session: ``repair_timing -repair_tns 100`` on the placed database
     - -7.35
     - -12,899
     - not run
     - 17

The flow repairs setup timing only after the clock tree, so the placed
figures are after buffering and sizing but before timing repair. The first
side session repaired only the worst endpoint's paths; the second took all
7,855 failing endpoints (336 buffers inserted, 1,821 cells upsized) and still
ended with ``RSZ-0062 Unable to repair all setup violations``.

Worst setup slack by unit after the first side repair, with the platform's
layer RC:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - Failing endpoints
   * - FEC control (``u_fec``)
     - -8.46
     - 1,796
   * - solver
     - -6.66
     - 1,163
   * - syndromes
     - -6.54
     - 439
   * - round-trip table
     - -6.45
     - 305
   * - evaluation units
     - -6.18
     - 154
   * - insertion mux (``u_tx_insert``)
     - -5.84
     - 213
   * - Chien search
     - -4.30
     - 142
   * - counters, grant queue, aligner, registers
     - -2.5 to -1.8
     - 1,915
   * - others
     - -1.3 to -0.03
     - 1,599

The worst path starts at the aligner's output registers and runs through the
FEC's codeword parser and the syndrome unit's step selects into the syndrome
queue (``u_aligner/aligned_blocks[1]`` to ``u_fec/queue_syndromes``, -8.46
ns). In the AXI domain the worst paths start at ``rst_n``: its 6.4 ns input
budget leaves half a ``clk`` period for a buffer tree of 12 stages and the
read logic of ``u_registers`` (-1.81 ns). The round-trip table and the
insertion mux fail on the same reset fan-out in the ``clk`` domain.

After the full side repair, with every path from ``rst_n`` set aside in a
scratch session to separate the two causes, the FEC units stay where they
were (FEC control -7.35 ns, evaluation units -6.18, solver -6.17, syndromes
-5.43, Chien search -4.30), and every other unit comes within -2.0 ns
(aligner -1.99, insertion mux -1.32, block decoder -1.28, the rest above
-0.9). The round-trip table's and most of the counters' misses are the reset
alone. The solver, which closed at +0.004 ns placed alone
(runs/solver_loop.rst), loses about 6 ns in the block, where its cells are
spread under congestion.

What blocks closure, and what comes next
----------------------------------------

* The FEC parser, syndrome steps and syndrome queue need a pipeline stage or
  a restructuring that keeps the latency of 27 clocks; a fifth evaluation
  unit does not free a clock in this implementation (specification,
  Latency).
* The reset reaches several thousand registers through one buffer tree
  within half a clock. A registered reset at the block's edge, with the
  specification's reset timing changed by one clock, would take it off every
  path.
* Congestion: RUDY saturates over the solver and the Chien and evaluation
  cluster while the east half of the core is nearly empty; the solver needs
  a placement region shaped for its broadcast (plan: cell 0 at the centre).
* Timing-driven global placement was off, as in CI, because its repair passes
  take about an hour on this netlist.

Not checked: clock tree, routing, extraction, hold repair; the SRAMs have a
typical view only, so paths through them are estimates.
