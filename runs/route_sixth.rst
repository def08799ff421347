Sixth routing: the frozen aligner with the GATE builder's change
================================================================

The fifth routing's global routing overflowed by 9,182 tracks on the
aligner's nets around the look-ahead's header select, and the look-ahead was
withdrawn (runs/route_fifth.rst). This run starts from synthesis with the
frozen RTL and the GATE builder's shift lookahead (runs/gate_shift.rst), the
outline frozen in flow/outline.mk, repair_design with global routing's
parasitics in the global-route hook, and antenna repair after global routing
switched on again (``GRT_ANTENNA_REPAIR``).

``make place FLOW_DIR=build/flow10`` on 8 threads, from commit 5f80057.

Synthesis and placement
-----------------------

The netlist has 157,381 cells by the flow's count by unit (157,014 frozen,
the GATE builder's change adding the rest), 46.03 % in the frozen outline::

   outline: cells 1289712 um2, macros 1713352 um2
   outline: frozen core 2813.36 x 2339.20 um, utilization 46.03 %

repair_design took 37 minutes (12,497 slew and 1,799 capacitance misses,
17,069 buffers inserted, 12,449 cells resized). After detailed placement,
with ideal clocks and placement parasitics:

.. code-block:: text

   slow  setup WNS  -10.685 TNS  -6906.617  hold WNS    0.304 TNS      0.000
   fast  setup WNS    3.921 TNS      0.000  hold WNS    0.053 TNS      0.000

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Fourth routing
     - Fifth routing
     - This run
   * - WNS / TNS at ss (ns)
     - -11.944 / -5,598
     - -8.592 / -4,967
     - -10.685 / -6,907
   * - hold WNS at ff (ns)
     - +0.034
     - +0.053
     - +0.053

This placement was built again from a clean build folder, from synthesis,
and gave the same cell count (157,381), the same outline figures and the same
timing after detailed placement to the last digit.

Clock tree
----------

``make cts FLOW_DIR=build/flow10`` on 8 threads, 31 minutes. The tree, the
SRAM clock pins on the register tree, the moves of the two reset registers
(855 and 524 um) and the balance at the clock gates and the axi_aclk root are
those of the fourth and fifth routings. The stage report before and after
repair_timing, with placement parasitics and propagated clocks:

.. code-block:: text

   before  slow  setup WNS  -10.836 TNS  -8012.797  hold WNS   -0.424 TNS    -61.978
           fast  setup WNS    3.724 TNS      0.000  hold WNS   -0.222 TNS    -47.707
   after   slow  setup WNS   -2.484 TNS  -1332.643  hold WNS    0.481 TNS      0.000
           fast  setup WNS    3.724 TNS      0.000  hold WNS    0.150 TNS      0.000

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - Fourth routing
     - Fifth routing
     - This run
   * - WNS / TNS at ss (ns)
     - -2.077 / -1,193
     - -1.949 / -955
     - -2.484 / -1,333
   * - hold WNS at ff (ns)
     - +0.150
     - +0.150
     - +0.150

The tree's latency at ss runs from 4.546 to 5.296 ns over the clk registers,
with the crossing registers at 4.819 to 5.242 ns and the axi_aclk registers
at 4.967 to 5.036 ns (flow log, stage 4_1_cts).

Failing setup endpoints by the unit that holds them, timed again on a copy of
the database with the platform's wire RC at met2 and the slow Liberty alone
(so the figures are a little worse than the stage report's):

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - TNS (ns)
     - Worst slack (ns)
     - Worst path
   * - solver
     - 987
     - -1,361
     - -3.175
     - the solver loop, ``start_delta`` to ``delta``
   * - Chien search
     - 115
     - -80
     - -2.617
     - the solver's ``done`` into ``record_roots``
   * - round-trip table
     - 197
     - -132
     - -2.530
     - the core reset register into ``access_valid``
   * - FEC decoder (other)
     - 1,021
     - -763
     - -2.449
     - ``counted`` into ``corrected_block_error``
   * - syndromes
     - 158
     - -176
     - -2.327
     - ``u_aligner/previous_word`` into the lanes
   * - aligner
     - 45
     - -36
     - -1.886
     - ``previous_word`` into ``event_burst``
   * - all others
     - 208
     - -107
     - -1.276
     -

The solver keeps two thirds of the missing slack. At detailed placement,
before the tree's repair, its loop paths were 57 cells deep with 22.8 ns of
cell delay and spanned 1,361 um of the band that it fills across the core.

``make clock-balance`` on a copy of the clock-tree database, with placement
parasitics, still fails at both corners, by less than on the fourth routing
(484.8 and 133.3 ps there):

.. code-block:: text

   clock_balance: clk       crossing         882    4819.4    5068.6    5241.7
   clock_balance: axi_aclk  crossing         169    4967.4    4988.4    5035.6
   clock_balance: worst crossing pair 274.4 ps against 150 ps at ss_100C_1v60
   clock_balance: clk       crossing         882    1828.9    1923.3    1986.5
   clock_balance: axi_aclk  crossing         169    1831.9    1840.7    1861.3
   clock_balance: worst crossing pair 154.6 ps against 150 ps at ff_n40C_1v95

Global routing
--------------

``make grt FLOW_DIR=build/flow10`` on 8 threads, with the flow of commit
3efb0db: global routing with 10 extra iterations, repair_design on global
routing's parasitics, timing repair bounded at 1,000 moves on the worst 5 %
of endpoints (``GRT_REPAIR_TIMING_ITERATIONS``), each followed by detailed
placement and incremental routing, then antenna repair.

Global routing ended with 1,117 tracks of overflow (fourth routing 1,858):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            746831        420707           56.33%             2 /  1 / 156
   met2            811454        452421           55.75%             1 /  5 / 346
   met3            969578        464387           47.90%             3 /  1 / 299
   met4            654823        221930           33.89%             1 /  4 / 279
   met5            158278         50755           32.07%             1 /  1 / 37
   Total          3340964       1610200           48.20%             8 / 12 / 1117

Read by the units of the nets in each congested gcell
(scripts/overflow_units.py), 929 of the 1,071 tracks in the congestion
report are the aligner's. 278 lie in gcells of no
capacity, on 32 nets, nearly all of them the aligner's: they run 0 to 110 um
inside the west edges of codeword buffers 0 and 3, where met1 to met4 are
blocked. These are the same kind of routes that left the fourth routing's
shorts over codeword buffer 3. After the repair steps' incremental routing
the report holds 1,140 tracks, 1,009 of them the aligner's and 328 in gcells
of no capacity on 36 nets.

The repair steps, from the stage log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 3,594 slew and 89 capacitance misses, 807 buffers inserted, 3,349 cells resized
   * - timing repair, 1,000 moves
     - worst slack -4.288 to -2.434 ns (best -2.393 ns after 910 moves), TNS of the repaired 5 % -1,365 to -1,020 ns, all endpoints -4,799 to -3,441 ns, 3,540 to 3,200 failing endpoints
   * - antenna repair
     - 3,751 violations; 2,866 jumpers on 2,295 nets, then 5,727 diodes for the 2,008 left

The incremental routing of the diodes' nets ran on one thread for
42 minutes without a line of output, like the fourth routing's (stopped
after 25 minutes at 1,858 tracks), and the stage was stopped. Antenna repair
after global routing is off again by default (``GRT_ANTENNA_REPAIR=0``,
commit 4a17643), and the stage was run again without it,
``make grt FLOW_DIR=build/flow10`` on 8 threads, 65 minutes. Its repair
steps repeated the first run's figures exactly, and it ended with
2,194 nets over an antenna rule (3,013 pins). The stage report, with global
routing's parasitics:

.. code-block:: text

   slow  setup WNS   -2.483 TNS  -3456.262  hold WNS    0.303 TNS      0.000
   fast  setup WNS    3.522 TNS      0.000  hold WNS    0.058 TNS      0.000

.. list-table::
   :header-rows: 1

   * - At global routing, slow corner
     - Fourth routing
     - This run
   * - repair after global routing
     - none
     - repair_design, 1,000 timing repair moves
   * - WNS / TNS (ns)
     - -4.853 / -6,062
     - -2.483 / -3,456
   * - hold WNS at ff (ns)
     - +0.062
     - +0.058

The worst paths in the report are the solver loop's (-2.483 ns, from
``start_gamma`` and ``start_delta`` into ``delta``), the solver's ``done``
into the Chien search's ``record_roots`` (-2.434 ns) and the core reset
register into the round-trip table (-2.404 ns).

.. image:: route_sixth_rudy.png
   :width: 600

Global routing's estimated congestion on the stage's database
(scripts/layout_image.tcl, its RUDY picture): the
aligner's strip west of the codeword buffers is the hottest area, with the
syndromes' two blocks above the upper buffers and the solver's band.

.. image:: route_sixth_units.png
   :width: 600

The clock-tree database with each unit in its own colour (scripts/unit_map.py):
aligner cyan, syndromes green, solver red, Chien search blue.

Detailed routing was not started. Global routing still overflows, with the
aligner's nets over the codeword buffers' blocked tracks that left the
fourth routing's shorts, and setup misses by 2.5 ns before extraction,
which on the fourth routing cost another 0.6 ns.

What failed or went unchecked
-----------------------------

* Antenna repair after global routing did not finish (above).
* No detailed routing, GDS or sign-off run on this layout, so its slew,
  DRC, LVS and extracted figures are unknown.
* The figures by unit and the placement-to-global-routing comparison come
  from side sessions with the platform's wire RC and the slow Liberty alone,
  so they rank the paths but differ from the stage reports by up to 0.7 ns.
* The side runs legalize and route without the clock tree; the aligner's
  share of the overflow in the stage itself is read from the congestion
  report, not from a separate run.

What follows
------------

* The aligner's strip: its overflow comes with the repair buffers, and
  neither a wider strip nor a thicker spread helped. Its fanout trees and
  the window's selects need a structure that uses fewer tracks there, or a
  placement that keeps its repair buffers out of the strip.
* Timing: the solver loop, the Chien search's root decision and the core
  reset register's fanout remain at -2.4 to -2.5 ns after repair. The
  solver needs its loop shortened in the RTL.
* The crossing balance stage (runs/crossing_balance.rst) goes into the next
  tree, with its figures read again after global routing.

Where the overflow comes from
-----------------------------

Side runs on copies, each legalized and globally routed with the flow's
routing settings (scripts/side_route.tcl, 4 threads), count the overflow at
each stage of this run and for two changes. The totals are global routing's
own, and the aligner's share and the gcells of no capacity come from its
congestion report (scripts/overflow_units.py):

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow (tracks)
     - Aligner's
     - In gcells of no capacity
   * - global placement (aligner spread 1.6)
     - 160
     - 159
     - 48 on 12 nets
   * - placement with repair_design (17,069 buffers)
     - 872
     - 780
     - 232 on 28 nets
   * - the clock tree (the stage itself)
     - 1,117
     - 929
     - 278 on 32 nets
   * - global placement, west strip 20 % of the core width (16 %)
     - 917
     - 311
     - 425 on 73 nets
   * - placement with repair_design, aligner spread 1.9 (1.7 in area)
     - 1,060
     - 694
     - 271 on 33 nets

Most of the overflow arrives with repair_design's buffers in the aligner's
strip (1,829 buffers, 29,580 um2 there). A wider west strip moved the
macros east and squeezed the Chien search and the syndromes instead (215
and 110 tracks), with 4 % more wire. A thicker aligner spread lowered the
aligner's own overflow but raised the syndromes' (221 against 62). Neither
change goes into the flow.

The same copy of the clock-tree database, timed with placement parasitics
and then with global routing's (platform wire RC, slow Liberty alone, no
repair in between), shows what the routing costs the two worst paths:

.. code-block:: text

   placement       syndrome lane (u_fec/syndrome/lanes[123])   -2.192 ns
                   solver loop (g_cell[6].element.delta[2])     -3.130 ns
   global routing  syndrome lane                                -3.491 ns
                   solver loop                                  -3.985 ns

On the lane path, nets inside the aligner's strip that placement estimates
at a few femtofarads come out of global routing at 0.06 to 0.07 pF, which
are detours around the congested gcells. So the aligner's congestion also
costs timing on the paths that leave it.
