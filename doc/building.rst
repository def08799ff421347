Building and checking
=====================

The Makefile builds each stage of the flow into build/flow from the committed files, and each stage starts from the database that the one before it saved.
The project needs the ``signoff`` command installed on the machine, which is its sign-off tool, together with OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog and the sky130A PDK.

Flow targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make synth``, ``make floorplan``, ``make place``
     - synthesis with the cell count by unit, the outline from the utilization definition, floorplan, power grid, placement with scan chains
   * - ``make cts``
     - clock tree with the SRAM clocks on the register tree, pin buffers, branch balance and timing repair
   * - ``make grt``
     - global routing with its repair; while global routing overflows it ends with congestion (``GRT_ALLOW_CONGESTION``) and its own antenna repair is left out. Then the macro crossing stage (flow/macro_crossing.tcl, ``make grt-crossing``), which routes the block again with met2 kept back by 0.25 in place of 0.35, moves the cells of every net with a guide inside a macro past the macro's end or corner, repairs slew, capacitance and setup timing in 300 moves, and lists the nets that still cross in macro_crossing.rpt. Global routing's own database is kept as 5_1_grt_flow.odb
   * - ``make route``
     - detailed routing by the flow's step up to iteration ``ROUTE_FIRST_ITERATIONS``, counted from 0, by default the end iteration (30), as the fifteenth routing's final layout was routed; with a smaller value, such as 3, flow/route_resume.tcl routes on from the first part's database (``make route-resume``), so that a routing longer than a working session can go on from a saved database; then fill. ``make route-eco`` runs flow/route_eco.tcl on the routed database, a clock repeater and the moving of cells at the router's markers, which is on trial and not part of the flow (runs/route_eco_trial.rst). ``ROUTE_REPAIR=1`` adds a round of antenna, slew, capacitance, setup and hold repair on the routed database with extracted parasitics (flow/route_repair.tcl, ``make route-repair``), from the SPEF of an extraction in a session of its own (flow/route_extract.tcl), which leaves the routed wires as detailed routing wrote them, and ``ROUTE_ANTENNA_ROUND=1`` a second round for the antennas that the first one leaves. The round is off because its detailed routing had not ended after 91 minutes (runs/route_twelfth.rst)
   * - ``make`` (``make finish``)
     - every stage to the final database, netlist and GDS
   * - ``make signoff``
     - every stage, then the whole ``signoff run signoff/mpcp.toml --record``, the own checks below on the same build, revision B's ECO with its target check, scan shift check and ``signoff run signoff/mpcp_revb.toml --record``; both runs add their figures to runs/signoff.csv
   * - ``make handoff``, ``make handoff REVISION=b``
     - the views for chip integration in build/handoff/a or build/handoff/b from the revision's final database: database, GDS and chain order, abstract LEF, netlists, SPEF at ss_100C_1v60 and ff_n40C_1v95, the SDC of each mode standing alone, and Liberty for each corner, written in an OpenROAD session of its own (integration notes, Views)
   * - ``make pin-order``
     - the pin table of the integration notes (doc/pin_order.rst) from a database, by default the final one
   * - ``make ci-flow``
     - the CI flow steps; the floorplan check judges a legalized copy of the global placement, because the placer leaves a few cells inside the keep-out before legalization (up to 110 um at density 0.33), and ``make check-floorplan`` waives its utilization test, whose miss it still prints (47.51 % against 46 % since the decoder's late-read mend, signoff/pending)

``FLOW_DIR=build/NAME`` puts a run in a folder of its own (``make signoff`` and ``make early`` pass it on to sign-off as ``-D flow=build/NAME``), and ``python3 tests/cases/generate.py`` writes the testbench's case files again from the model.
After a new checkout onto a build folder that an earlier checkout made, ``make mtimes`` gives every committed file the time of the last commit that changed it, so that make rebuilds only the stages whose inputs changed in content.
``make power-sources`` writes the supply feed points of signoff/mpcp.toml from the floorplan, and must be run again when the outline changes.

Revision B
----------

Revision B is an ECO on revision A's final database. Its RTL and testbench changes are patches in eco/.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make eco-rtl``
     - revision B's RTL and testbench in build/eco/rtl and build/eco/tb, from copies of rtl/ and tb/ with the patches; eco/design.json names them, and ``python3 scripts/design_files.py eco/design.json`` prints the RTL file list
   * - ``make eco-bench``
     - revision B's testbench under Verilator on its RTL, every run of eco/design.json (``ECO_RTL=rtl`` takes revision A's RTL instead, on which the ``limit`` run fails)
   * - ``make eco-synth``
     - revision B's netlist in build/eco/flow: the modules that the patch changes are synthesized by the flow's own script, the others keep revision A's netlist, and numbered registers take revision A's names (eco/frozen_netlist.py)
   * - ``make eco``
     - the netlist, then eco/revb.tcl on revision A's final database (the changed logic copied next to the logic it joins, the new registers on existing ``axi_aclk`` leaves and in scan chain 7, incremental global and detailed routing, antenna diodes, fill), then the flow's report and GDS steps as the flow variant ``revb``
   * - ``make eco-targets``
     - the ECO's own targets on the two databases: cells added, cells moved, the clock tree unchanged, the new registers

Own checks
----------

Four scripts check what sign-off does not: the four-state reset run (``make reset-xcheck``), the syndrome start proof (``make syndrome-start-proof``), the scan shift through every chain (``make scan-shift``) and the clock balance at the crossing registers (``make clock-balance``).
``make test-scripts`` shows each of them failing on a bad input, and ``make test-eco-targets`` does the same for the ECO's target check.
The Own checks document (doc/checks.rst) describes them and lists their results.
