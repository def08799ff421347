Twelfth routing: the eleventh routing rebuilt on a new machine
==============================================================

The eleventh routing (runs/route_eleventh.rst) stopped in the repair round
on the routed database when its machine was replaced, and its build folder
was lost. The twelfth routing is ``make finish`` from an empty build folder
on the new machine, at 14 threads, on commit 6aca19a, whose flow files are
those of commit 72a88b8. It started at 21:16 and ran beside the trials of
runs/synth_delay_target.rst, which had their own build folders.

Every figure that both runs reached is the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Eleventh routing
     - Twelfth routing
   * - synthesis, 1_synth.odb sha1
     - 26c8ca7851a7
     - 26c8ca7851a7
   * - clock tree, setup at ss / hold at ff (ns)
     - -0.337 / +0.150
     - -0.337 / +0.150
   * - global routing, setup at ss, WNS / TNS (ns)
     - -1.944 / -1,168.938
     - -1.944 / -1,168.938
   * - detailed routing, violations by iteration
     - 147,484 ... 12, 0 after 27
     - the same list
   * - wire length (um) / vias
     - 10,372,336 / 1,342,265
     - 10,372,336 / 1,342,265
   * - detailed routing, elapsed
     - 2 h 13 min 33 s
     - 2 h 13 min 36 s

The stages took 4 min for synthesis, 4 min 28 s for global placement,
26 min 46 s for placement repair, 22 min 23 s for the clock tree, 48 min 53 s for
global routing and 2 h 13 min 36 s for detailed routing, which ended at
01:23.

.. image:: route_twelfth_layout.png
   :width: 600

The picture (scripts/layout_image.tcl on 5_2_detail.odb, before the repair
round) shows the five codeword buffers in two rows in the lower half, the
grant queues and round-trip table under the top band, and the keep-out at
the south-west corner with no routing below met5.

Repair on the routed database
-----------------------------

The timing round of flow/route_repair.tcl read the routed database with the
same figures as the eleventh routing (-2.025 / -1,054.008 ns at ss, hold
-0.053 ns at ff). Its first try, with three antenna iterations as in the
eleventh routing, reached -0.722 ns on setup repair's own estimate at
iteration 1,260 and then stopped at the round's detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2833.14, 1176.74) end=(2747.35, 1177.42), layer met3 on net mac_rx_valid
   Error: route_repair.tcl, 128 DRT-1010

GRT-0121 had warned that repair_antennas should make one iteration when
the wires come from detailed routing, so the round now makes one (commit
cefc3b5), and the round was run again from 5_2_detail.odb at 8 threads.
The second try (5_2_timing.log):

.. code-block:: text

   [INFO GRT-0012] Found 2195 antenna violations.
   [INFO GRT-0015] Inserted 7083 diodes.
   [INFO RSZ-0034] Found 1388 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 1202 instances.
   [INFO RSZ-0038] Inserted 28 buffers in 1305 nets.
       final | 0 | 1891 | 21 | 122 | 605 | +0.3% | -0.761 | -264.7 | -117.5 | 709 | u_fec/solver/g_cell\[29\].element.start_delta\[4\]$_DFF_P_/D
   [INFO RSZ-0046] Found 72 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 72 hold buffers.
   mpcp: 10560 nets to route again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 2068.9) end=(13.8, 2068.22), layer met3 on net denc_ctrl[6]

Setup repair ends at -0.761 ns on its own estimate (709 endpoints, from
-2.025 ns) and hold at +0.051 ns, but detailed routing stopped again, with
DRT-1010 on 123 nets after track assignment. Most of them are nets that the
round did not change, among them the port nets of ``denc_``,
``mac_rx_`` and ``dba_report_queue``, and each reported segment is off its
axis by one track (0.34, 0.46 or 0.68 um). The one antenna iteration did
not clear it, and no repaired database was written.

We looked for the cause in side sessions on a copy of 5_2_detail.odb, each
followed by a scan of every net's wire for two successive path points that
differ in both coordinates (a scratch script, not part of the flow):

.. list-table::
   :header-rows: 1

   * - Steps on the routed database
     - Nets with a diagonal segment
   * - none
     - 0
   * - incremental global routing started, repair_antennas with one iteration (7,083 diodes)
     - 0
   * - incremental global routing started, repair_design on the parasitics of the round's SPEF, read from file (1,202 cells resized)
     - 0

Neither step leaves a diagonal segment in the database. We then ran the
round once more in a copy of flow/route_repair.tcl that writes the database
just before its detailed routing and stops (build/scratch, 8 threads), and
read the wire of ``denc_ctrl[6]``, the first net of the second try's
messages, in that database and in 5_2_detail.odb:

.. code-block:: text

   5_2_detail.odb (as detailed routing wrote it), 115 decoder steps
     PATH met2  POINT [293710, 2066690]  POINT [293710, 2067540]
     PATH met2  POINT [293710, 2066690]  POINT [296470, 2066690]
     ...
   before the round's detailed routing, 43 decoder steps
     PATH li1  POINT [1176910, 2068730]  ITERM X  TECH_VIA L1M1_PR_MR ...
     ...  POINT [58420, 2068220]  POINT [13800, 2068220]
     POINT [13800, 2068900]  POINT_EXT [460, 2068900]  BTERM

The net's wire was rewritten from detailed routing's separate segments into
one ordered path, with no change of shape: every step is on an axis. The
router's message joins the last three points, (0.46, 2068.9) to (13.8,
2068.22), and skips the 0.68 um jog at x 13.8 between them. A session that
only reads 5_2_detail.odb, runs ``extract_parasitics`` and writes the
database gives the same 43 steps for this net, so the rewriting is the
extraction's ordering of the wires, which the round runs before its repair
and again after its detailed routing. Revision B's ECO, which extracts
nothing before its detailed routing, read the same routed wires without the
message. The scan above found no diagonal because the ordered paths have
none.

A last side session ran incremental global routing and detailed routing,
with no repair at all, on the database that had only been extracted, and
stopped with DRT-1010 on 75 nets (``denc_ctrl[0]`` first), which settles
it.

The round now extracts in a session that does not write the database
(flow/route_extract.tcl), and repairs from the SPEF that it leaves: one
step extracts and reports, the next reads the database and the SPEF,
repairs, routes and writes, for the timing round and the antenna round
alike. Its first run (``make route-repair``, 10 threads) gave the same
figures before repair (-2.025 / -1,054.008 ns) and after setup and hold
repair (-0.761 and +0.051 ns), and its detailed routing passed track
assignment and started routing with no DRT-1010 at 03:12
(``[INFO DRT-0194] Start detail routing.``). That run stopped with its
session, so its routing, the antenna round and the final database are not
reached. The final database would otherwise carry
ordered wires into revision B's ECO too. The flow's own final report step
extracts as well, so whether 6_final.odb keeps detailed routing's wires is
still to be read before the ECO starts from it.

Every extraction of the rounds, before and after this change, reads the
platform's pattern rules (``RCX-0435 Reading extraction model file
.../platforms/sky130hd/rcx_patterns.rules``), not the kit's max rules that
flow/config.mk names in ``RCX_RULES``, so the flow's extracted figures in
these records rest on those rules. Sign-off extracts with its own deck.

So the twelfth routing has no final database: no fill, GDS or sign-off run,
and the figures after repair above are setup repair's estimates with
extracted parasitics on the unrouted changes.

The round with its own extraction session
-----------------------------------------

The next run of ``make finish`` (14 threads) restarted the round from the
saved routed database with the committed fix. Extraction, repair and their
figures repeated the earlier tries exactly (-2.025 / -1,054.008 ns before,
1,202 cells resized, 28 buffers, 72 hold buffers, 10,560 nets to route
again), and detailed routing ran with no DRT-1010:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 123,065
     - 37,637
     - 32,550
     - 14,782
     - 8,086
     - 5,544
     - 4,046
     - 3,006
     - 2,429
     - 1,854
     - 932
     - 598
   * - Minutes
     - 12.0
     - 6.5
     - 5.2
     - 9.4
     - 5.9
     - 4.6
     - 3.6
     - 3.1
     - 5.9
     - 8.7
     - 8.8
     - 14.5

The router reroutes the whole block, not only the changed nets: its first
iteration found about as many violations as the first detailed routing
(147,484). From the ninth iteration on it ran on one to three cores (19.6
CPU minutes in the eleventh iteration's 14.5), with its violations gathered
in few tiles, and it had not ended after 91 minutes. The session could not
hold the rest of the round, an antenna round, sign-off of both revisions and
the hand-off, so the round was stopped and the layout finished from
detailed routing's own database: the round is now off unless
``ROUTE_REPAIR=1``, and the antenna round unless ``ROUTE_ANTENNA_ROUND=1``.
The finished twelfth routing therefore carries detailed routing's figures
before repair: -2.025 ns setup and -0.053 ns hold at ff with the flow's
extraction, and the antenna and slew misses that the round would have
repaired.

The final report step writes 6_final.odb before it extracts (ORFS
final_report.tcl), so the final database keeps detailed routing's wires,
and revision B's ECO starts from them.
