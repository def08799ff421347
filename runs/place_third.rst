Third placement: registered resets, second-review changes and FEC restructuring
===============================================================================

This run placed the RTL of commit a66cb28 (registered resets, the parity
start from three sync headers with six evaluation units, writable
round-trip table entries, GATE trains, and the FEC restructurings of
runs/fec_timing.rst) with the flow of commit 439f3aa: scan chains in band
order, ``buf_4`` port buffers, and ``scan_en`` without a functional-mode
budget. ``make place FLOW_DIR=build/flow3 NUM_CORES=8
GPL_TIMING_DRIVEN=0``; synthesis and floorplan ran with 4 threads.

.. image:: place_third_units.png
   :width: 600

The picture is drawn by ``scripts/unit_map.py`` from this run's clock tree
database: each 4 um pixel takes the colour of the unit with most cells in
it. Solver red,
syndromes green, aligner cyan, Chien search blue, root queue orange,
evaluation units yellow, FEC control purple, MPCP receive pink, block
decoder olive, macros grey.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 157,014 (11,229 flip-flops)
   * - standard-cell area, synthesized
     - 1,288,387 um2
   * - macro area
     - 1,713,352 um2
   * - die
     - 2833.60 x 2360.96 um (6,690,016 um2), 1.2002 wide to high
   * - core
     - 2813.36 x 2339.20 um
   * - starting utilization by the specification's definition
     - 46.01 %

The largest units are the solver (48,384 cells), the syndromes (17,148),
the FEC control (18,441), the aligner (14,560), the Chien search (13,761)
and the root queue (9,529). The six evaluation units take 818 cells each.

Timing
------

Slow corner (ss_100C_1v60), placement parasitics, ideal clocks, after the
electrical repair (10,871 buffers, 15,558 cells resized, 8 minutes, against
40 minutes with the chains in the wrong order):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
   * - global placement
     - -20.938
     - -54,351
     - +0.013
   * - repair and detailed placement
     - -5.488
     - -6,872
     - +0.053

Worst slack by unit after detailed placement (side session, ``func`` mode):

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ns)
     - Worst path
   * - solver
     - -5.49
     - FEC control register into the solver's start state (``start_delta``)
   * - syndromes
     - -4.04
     - aligner's held word into the syndrome lanes
   * - Chien search
     - -2.45
     - solver ``done`` into the Chien search's window select
   * - aligner
     - -1.54
     - aligner word into its shift select
   * - GATE builder
     - -1.62
     - fetched grant into the shifted start time
   * - block decoder
     - -1.11
     - FEC corrected-block valid into the decoder
   * - insertion mux
     - -0.96
     - ``mac_tx_ctrl`` port into ``mac_tx_ready``
   * - evaluation units, root queue
     - -0.64, -0.16
     -
   * - round-trip table
     - -0.47
     - the core reset register into the table's access valid

Against the second placement (runs/place_second.rst, -10.62 ns), the
registered reset has taken the reset fan-out off every path, and the FEC
units that were restructured alone have come within 1 ns except where the
block's floorplan stretches their inputs: the syndromes sit west and
south-west of the lower buffers while the aligner's registers sit in the
west strip, and the solver's start state is loaded from the FEC control
east of the buffers. These are placement distances that the unit
measurements did not have.

Not checked here: the clock tree (next run), routing, and the SRAMs beyond
their typical view.

Clock tree
----------

``make cts FLOW_DIR=build/flow3 NUM_CORES=8`` then built the tree with the
pin buffers and the branch balance of commit 5ae9ca4 and repaired timing
(20 minutes in all):

.. code-block:: text

   mpcp: clock balance round 0: clk 4.816 ns, clk at crossings 4.990, u_fec/chien_gate.latch_gate 4.881, u_fec/solver_gate.latch_gate 4.925, axi_aclk 4.283
   mpcp: clock balance round 3: clk 4.816 ns, clk at crossings 4.990, u_fec/chien_gate.latch_gate 4.881, u_fec/solver_gate.latch_gate 4.925, axi_aclk 4.896
   mpcp: clock latency at slow by branch: clk 4.222..5.185 ns (mean 4.816) u_fec/chien_gate.latch_gate 4.697..4.992 ns (mean 4.881) clk_crossing 4.610..5.169 ns (mean 4.990) u_fec/solver_gate.latch_gate 4.760..5.025 ns (mean 4.925) axi_aclk 4.819..5.309 ns (mean 4.896)
   mpcp: clock latency at fast by branch: clk 1.626..1.960 ns (mean 1.828) u_fec/chien_gate.latch_gate 1.764..1.878 ns (mean 1.837) clk_crossing 1.755..1.952 ns (mean 1.893) u_fec/solver_gate.latch_gate 1.791..1.893 ns (mean 1.856) axi_aclk 1.778..1.997 ns (mean 1.810)
   [INFO RSZ-0094] Found 4325 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 184 buffers.
   [INFO RSZ-0051] Resized 2263 instances: 2259 up, 4 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 937 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
   * - tree built, before repair
     - -6.272
     - -8,429
     - -0.247
   * - after ``repair_timing`` (962 s)
     - -0.925
     - -436
     - +0.150

Worst slack by unit after the repair (side session, ``func`` mode, clocks
propagated, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ns)
   * - FEC control
     - -0.92 (syndrome lanes into the syndrome queue)
   * - syndromes
     - -0.86
   * - GATE builder
     - -0.74
   * - solver
     - -0.73 (``start_gamma`` into a cell's start state)
   * - block decoder, aligner, Chien search
     - -0.72, -0.72, -0.70
   * - insertion mux
     - -0.67 (``mac_tx_ctrl`` into ``mac_tx_ready``)
   * - evaluation units, round-trip table, root queue
     - -0.66, -0.59, -0.53
   * - MPCP receive, grant queue
     - +0.55, +1.42

The worst path of the block starts at the core reset register at the south
pins and ends at the AXI read registers in the north-east, half an
``axi_aclk`` period later and across the die (-0.925 ns). A copy of the
reset register for the AXI side, placed with the AXI block, would take it
off. Every unit is now within 0.93 ns (7 % of the period) at placement, with
the requirements' 0.4 ns uncertainty and 5 % derates, against the trial
netlist's aim of 0.64 ns. Routing will move these figures, and the block
does not route yet (runs/route_first.rst).
