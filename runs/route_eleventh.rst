Eleventh routing: slew and capacitance repair after the last incremental routing
================================================================================

The tenth routing's global routing stage ended with 293 slew and
capacitance violators (runs/route_tenth.rst), because repair_design ran
before setup repair and the incremental routing after it. Among them was the
mux at the end of the read offset's buffer chain, at a 4 ns slew, which made
the stage's worst path. flow/post_global_route.tcl now runs repair_design
once more after setup repair's incremental routing, and routes its nets
again. Nothing else changed: the eleventh routing is ``make grt`` and then
``make finish`` from commit 72a88b8 in an empty build/flow at 14 threads.

Global routing
--------------

Synthesis gives the same netlist (1_synth.odb sha1 26c8ca7851a7) and the tree
stage the same figures as the tenth routing, -0.337 / -23.289 ns at ss and
+0.150 ns hold at ff. From the flow's log and report of the global routing
stage (5_1_grt.log, mpcp_5_1_global_route.rpt):

.. code-block:: text

   repair_design -verbose
   [INFO RSZ-0034] Found 68 slew violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0038] Inserted 29 buffers in 74 nets.
   Took 71 seconds: repair_design -verbose
   slow  setup WNS   -1.944 TNS  -1168.938  hold WNS    0.319 TNS      0.000
   fast  setup WNS    3.730 TNS      0.000  hold WNS    0.083 TNS      0.000

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - Tenth routing
     - Eleventh routing
   * - setup at ss, WNS / TNS (ns)
     - -3.406 / -1,183.268
     - -1.944 / -1,168.938
   * - hold at ff (ns)
     - +0.083
     - +0.083
   * - slew, capacitance and fanout violators at the stage's end
     - 293
     - 10 (slew only, worst 1.31 ns on ``scan_out[4]``)
   * - first-pass overflow (tracks)
     - 505
     - 505
   * - stage elapsed
     - 2,303 s
     - 3,057 s (repair_design's first round 1,704 s)

The second round costs 71 seconds. Setup repair at this stage reached
-1.502 ns on its own estimate within 1,121 moves, and the incremental routing
after it gives back 0.4 ns.

The worst path is still the read offset into the corrected blocks, now
-1.944 ns. The mux (``u_fec/_24361_``) drives its wire at 0.44 ns instead of
4 ns, but the path keeps the ten-buffer chain from ``read_offset[1]`` (5.2 to
10.3 ns, about 4.3 ns) and now has seven buffers after the mux. The register
copies of ``read_offset`` named in runs/route_tenth.rst would shorten both
chains. They are an RTL change after freeze and were not tried. The next
paths are the syndrome lanes into ``window_bits`` (-1.765 ns) and
``done_columns`` into the Chien search's root record (-1.540 ns).

By unit of the endpoint (scripts/slack_by_unit.tcl on 5_1_grt.odb with
global routing's parasitics, one thread), the misses are broad, not one
path's:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst (ns)
     - Failing endpoints
     - TNS (ns)
   * - ``u_fec`` (the FEC control, the read offset's paths)
     - -1.944
     - 479
     - -325.0
   * - ``u_fec/chien``
     - -1.540
     - 32
     - -30.9
   * - ``u_fec/solver``
     - -1.337
     - 803
     - -477.5
   * - ``u_fec/syndrome``
     - -1.311
     - 190
     - -112.0
   * - ``u_mpcp_receive``
     - -1.250
     - 55
     - -38.8
   * - ``u_fec/root_queue``
     - -1.213
     - 30
     - -19.2
   * - ``u_rx_decoder``
     - -1.195
     - 74
     - -21.1
   * - ``u_fec/g_slot[3]`` to ``[8]``
     - -0.725 to -0.964
     - 392
     - -114.4
   * - every other unit
     - -1.026 or better
     - 91
     - -30.0

MPCP receive's worst path, read in the same session, shows where a typical
1.1 ns goes: ``chunk_data[40]`` through 26 stages of logic and slew buffers
to ``report_queue[120]`` (11.7 ns of data path), with 0.4 ns of clock
uncertainty, 0.663 ns of setup on the enable flop (``sedfxbp_1``) at ss, and
the 5 % derates on about 5 ns of clock insertion, less 0.337 ns of
reconvergence credit. The register copies of ``read_offset`` would reach
only the first row of the table, so the repair on the routed database stays
the next step for the rest.

Detailed routing
----------------

Detailed routing started at 18:23 on 14 threads and ended with no violation
after iteration 27, in 2 h 13 min 33 s at 12.3 GB peak (5_2_route.log).
Violations by iteration, from the same log:

.. code-block:: text

   147484 74814 71552 22600 8390 4733 3196 2242 1675 1322 501 420 284 196
   185 167 144 144 68 36 25 16 16 16 12 12 12 0

   Total wire length = 10372336 um.
   Total number of vias = 1342265.

It is the first run whose detailed routing ends clean; the ninth routing
ended with 19 violations after 30 iterations (runs/route_ninth.rst).

Repair on the routed database
-----------------------------

The timing round of flow/route_repair.tcl (5_2_timing.log) read the routed
database with the flow's extraction:

.. code-block:: text

   before repair   setup WNS -2.025 TNS -1054.008 (ss)
                   hold  WNS -0.030 (ss)  -0.053 (ff, TNS -0.995)
   worst paths     solver start_delta cell0 -> cell25         -2.025
                   aligner word[3] -> event_burst              -1.970
                   read_offset[1] -> corrected_blocks[35]      -1.954
   antennas        2,195 found; diodes inserted 7,083 + 2,231 + 1,704
   repair_design   1,388 slew and 7 capacitance violations,
                   1,202 cells resized, 30 buffers inserted
   repair_timing   1,982 failing endpoints; at iteration 790 of 2,000
                   the estimate was -0.841 ns (TNS -404)

The run stopped there: its machine was replaced during the setup repair, and
the build folder went with it. Hold repair, the antenna round, fill and the
final database were not reached, and no layout picture of this routing was
kept.

The same commit is run again from an empty build folder, at the same thread
count, as the twelfth routing; its figures are compared with these where
both reached the same step.
