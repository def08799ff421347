First placement of the full RTL
===============================

This run took the RTL as integrated (230,036 cells after synthesis) through
floorplan, global placement, repair and detailed placement, with the project's
floorplan, macro, pin, grid and scan hooks. Every flow check passed, the early
sign-off run passed, and placement is legal. Timing is far from closed and
the block is 2.9 times the sign-off ceiling of 80,000 cells.

.. image:: place_first_cells.png
   :width: 600

Outline
-------

``scripts/outline.tcl`` sized the block from 1.302 mm2 of standard cells and
1.713 mm2 of SRAM at 46.00 % utilization. The die is 2840.04 x 2366.40 um and
the core 2819.80 x 2344.64 um, against the plan's 2560 x 2130 um core for
77,000 cells.

Scan enable and the placer
--------------------------

The floorplan hook replaces all 9,633 flip-flops by scan flip-flops. Its first
version tied every scan enable straight to ``scan_en``. Timing-driven global
placement then sat in its first repair pass for over 20 minutes without
finishing a tenth of the nets, inside OpenSTA's Elmore reduction of that
9,635-pin net:

::

   #1 sta::ReduceToPiElmore::reduceElmoreDfs(...)
   ...
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.

The hook now builds a two-level scan-enable tree (241 buffers of 40 enables,
16 trunk buffers of 16), and the largest signal net is now the solver's
579-load start strobe.

With the tree in place the timing-driven repair pass still ran at about five
minutes per tenth of the 226,487 nets, near an hour a pass and two passes per
placement. This run and CI therefore place with ``GPL_TIMING_DRIVEN=0`` on
the command line, while ``flow/config.mk`` keeps the timing-driven setting for
a netlist near the planned size. The ordinary repair step after global
placement took 6 minutes for all nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (min)
   * - Global placement
     - 293,221
     - -38.90
     - -232,652
     - +0.101
     - 9.5
   * - Repair and detailed placement
     - 301,298
     - -11.30
     - -14,476
     - +0.102
     - 19

Global placement slack is before any buffering: the reset and enable nets
still drive hundreds of pins each. Detailed placement reported no violation
(``FLW-0012 Placement violations .``), the keep-out holds no cell, and every
supply pin is on its net. Fast-corner setup slack is +2.86 ns.

Failing endpoints at the slow corner after detailed placement, by unit, from
a separate timing session on ``3_place.odb`` with the same corner RC (4,974
endpoints, TNS -14,488 ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ns)
     - TNS (ns)
   * - Evaluation units (``u_fec/g_unit``)
     - 91
     - -11.30
     - -484
   * - Root queue (``u_fec/root_queue``)
     - 866
     - -8.44
     - -5,717
   * - Syndrome queue (``u_fec/queue_syndromes``)
     - 512
     - -8.37
     - -3,222
   * - Syndromes (``u_fec/syndrome``)
     - 256
     - -7.07
     - -1,331
   * - Chien search (``u_fec/chien``)
     - 806
     - -6.50
     - -1,418
   * - Round-trip table access
     - 266
     - -3.40
     - -368
   * - Downstream encoder outputs (``u_tx_insert``)
     - 172
     - -3.35
     - -314
   * - Solver (``u_fec/solver``)
     - 784
     - -2.58
     - -770
   * - Register counters
     - 565
     - -2.05
     - -615
   * - All others
     - 656
     - -2.28
     - -248

The worst path runs from ``u_fec/chien/record_valid`` through about 40 gates
of the root queue's selection into an evaluation unit, 24 ns of logic in one
12.8 ns cycle:

::

   Startpoint: u_fec/chien/record_valid$_SDFF_PN0_
   ...
    14.588 ^ u_fec/g_unit[3].unit/_06944_/A (sky130_fd_sc_hd__buf_2)
   ...
   -11.297   slack (VIOLATED)

The plan's critical loop, the solver, is at -2.58 ns here. These are RTL
depths that placement cannot close; the aim of -0.64 ns at placement is
missed by 10.7 ns.

Congestion
----------

The RUDY estimate is saturated over the solver, which sits as one dense block
between the upper codeword buffers and the grant queues, over the read
channel, and over the Chien search and evaluation units east of the buffers.

.. image:: place_first_rudy.png
   :width: 600

A global route of ``3_place.odb`` in a side session (the platform's 0.2
adjustment on met1 to met5, five congestion iterations, clock nets routed as
signals since there is no tree yet) confirms it. It took 3 minutes and ended
congested:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1168196        784587           67.16%            17 /  2 / 108270
   met2           1017665        676913           66.52%             2 / 13 / 58625
   met3            764063        475522           62.24%             9 /  1 / 49338
   met4            475497        239603           50.39%             1 /  7 / 25191
   met5            105285         54096           51.38%             3 /  1 / 3612
   Total          3530706       2230721           63.18%            32 / 24 / 245036

With 245,036 overflowing edges this placement does not route. The two ways
open are a lower placement density where RUDY saturates, or a netlist near
the planned size; neither was tried in this run.

Not checked
-----------

- No clock tree, routing or extraction: slack uses placement parasitics with
  ideal clocks. The global route above was a side session with the platform's
  layer adjustments, not a flow stage.
- Timing-driven placement did not complete on this netlist, as described
  above.
- The SRAMs have a typical view only, so their paths are estimates.
