Ninth routing: detailed routing of the current RTL and repair on the routed database
===================================================================================

The ninth routing takes build/flow9, the global routing database of the
eighth routing's last run (RTL with the Chien root check, top band 13 %,
commit 5057186, runs/route_eighth.rst), through detailed routing and then
through the new repair stage on the routed database (flow/route_repair.tcl,
``make route-repair``). The flow's antenna round after detailed routing
stays off, so the routed database is saved before any repair.

Detailed routing
----------------

Detailed routing ran as the flow's own step on 11 threads
(``do-5_2_route``, 30 iterations at most), 2 h 36 min from 05:19:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 148990.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 21686.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 488.        (iteration 10)
   [INFO DRT-0199]   Number of violations = 95.         (iteration 20)
   [INFO DRT-0199]   Number of violations = 19.         (iteration 29)
   Total wire length = 10370132 um.
   Total number of vias = 1342036.

The 19 left (13 shorts and 6 spacing markers) are all on met1 and met2 in
one patch of the FEC decoder's flat logic at x 1800 to 1860 um, y 850 to
950 um, where the cell utilization is 0.40, so they are not a density
hot spot. From iteration 14 on, each iteration took 4 to 11 minutes with
the CPU time equal to the elapsed time, a single worker on that patch.
build/fp6 (runs/route_eighth.rst) had reached 0 after 29 iterations, and the
two runs differ in the RTL's Chien change and the top band.

Repair on the routed database
-----------------------------

The repair stage reads the routed database, extracts parasitics with the
flow's rules, repairs antennas on the routed wires, then slew and
capacitance, setup with a 0.1 ns margin and hold with 0.05 ns, legalizes only
the new and resized cells, takes up the wires of every net whose pins were
added, removed or moved, and routes those nets again.

Extracted, before the repair:

.. code-block:: text

   slow  setup WNS   -3.058 TNS  -1070.041  hold WNS   -0.008 TNS     -0.008
   fast  setup WNS    3.813 TNS      0.000  hold WNS   -0.043 TNS     -0.896

The worst path is the one that global routing had shown, the FEC control's
``read_offset[1]`` into ``corrected_blocks``, whose mux drives 0.354 pF with
a 4 ns slew (a slew miss that the global routing stage's repair left after
its last incremental routing).

The first timing round:

.. code-block:: text

   [INFO GRT-0012] Found 2201 antenna violations.
   [INFO GRT-0015] Inserted 7030 diodes.
   [INFO GRT-0015] Inserted 1221 diodes.
   [INFO GRT-0015] Inserted 557 diodes.
   [INFO RSZ-0034] Found 1398 slew violations.
   [INFO RSZ-0039] Resized 1194 instances.
       final |  0 | 1841 | 17 | 114 | 549 | +0.3% | -1.033 | -350.8 | -143.5 | 669 | u_fec/corrected_blocks\[35\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 62 hold buffers.
   mpcp: 11074 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

Setup repair on extracted parasitics stopped at -1.033 ns (669 endpoints),
from -3.074 ns. The round then stopped in the incremental global routing,
which, unlike the flow's own global routing, had not been allowed to end
with overflow, and nothing was saved. The script now passes
``-allow_congestion`` there, since the block's own global routing ends with
overflow that detailed routing resolves, and the round was started again.

The second try of the round reached detailed routing, which stopped at once
with DRT-1010 (non-orthogonal wire segments) on nets that the round had not
touched, the port nets of ``mac_rx_data`` among them. The antenna repair had
inserted 248 jumpers, and a jumper edits a routed wire in place; the wires
that it leaves are not all on the routing grid's axes. Both rounds now
repair antennas with diodes only (``-diode_only``).

The third try was stopped, with every other run on the machine, when the
machine was replaced, and build/flow9 did not survive. The routed
database is being built again from the committed files in build/flow (the
tenth routing).
