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

Detailed routing started at 18:23 on 14 threads.
