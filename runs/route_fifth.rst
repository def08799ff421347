Fifth routing: both restructurings and repair after global routing
=====================================================================

The fourth routing's layout missed setup by 5.477 ns extracted, worst on
the aligner-to-syndrome lane path, and the repair after global routing held
at the GATE builder's start time (runs/route_fourth.rst). This run starts
from synthesis with the RTL that carries both restructurings since the
freeze (runs/gate_shift.rst, runs/syndrome_lanes.rst), the outline frozen in
flow/outline.mk, and repair_design with global routing's parasitics in the
global-route hook. Everything else is the fourth routing's flow.

``make place FLOW_DIR=build/flow9`` on 8 threads, from commit 346c359.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Cells by the flow's count by unit
     - Frozen RTL (runs/rtl_freeze.rst)
     - This run
   * - aligner, with its header select
     - 14,560
     - 16,077 (15,460 and 617)
   * - GATE builder
     - 2,182
     - 2,449
   * - block
     - 157,014 (1,288,387 um2)
     - 158,206 (1,293,320 um2)

The frozen outline holds the new netlist at 46.09 % starting utilization::

   outline: cells 1293320 um2, macros 1713352 um2
   outline: frozen core 2813.36 x 2339.20 um, utilization 46.09 %

The aligner grew by 1,517 cells (10 %) and the GATE builder by 267, while
the other units moved by a few hundred cells either way with ABC's mapping.

Placement
---------

Global placement, repair_design (37 minutes: 12,957 slew and 1,765
capacitance misses, 16,885 buffers inserted, 12,904 cells resized) and
detailed placement, with ideal clocks and placement parasitics, from the
stage report:

.. code-block:: text

   slow  setup WNS   -8.592 TNS  -4966.990  hold WNS    0.305 TNS      0.000
   fast  setup WNS    4.054 TNS      0.000  hold WNS    0.053 TNS      0.000

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Fourth routing
     - This run
   * - WNS / TNS at ss (ns)
     - -11.944 / -5,598
     - -8.592 / -4,967
   * - hold WNS at ff (ns)
     - +0.034
     - +0.053

Clock tree
----------

``make cts FLOW_DIR=build/flow9`` on 8 threads, 22 minutes. The tree, the
SRAM clock pins on the register tree and the balance at the axi_aclk root are
the fourth routing's. The stage report before and after repair_timing, with
placement parasitics and propagated clocks:

.. code-block:: text

   before  slow  setup WNS   -9.105 TNS  -5830.174  hold WNS   -0.460 TNS    -53.834
           fast  setup WNS    3.864 TNS      0.000  hold WNS   -0.233 TNS    -45.787
   after   slow  setup WNS   -1.949 TNS   -954.950  hold WNS    0.490 TNS      0.000
           fast  setup WNS    3.833 TNS      0.000  hold WNS    0.150 TNS      0.000

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - Fourth routing
     - This run
   * - WNS / TNS at ss (ns)
     - -2.077 / -1,193
     - -1.949 / -955
   * - hold WNS at ff (ns)
     - +0.150
     - +0.150

The balance at the axi_aclk root matched the means (clk crossing registers
5.019 ns, axi_aclk 4.952 ns at ss), but the clk crossing registers spread
over 4.606 to 5.267 ns, so the worst crossing pair stays over the
specification's 150 ps.

Global routing's extra iterations, measured
-------------------------------------------

The flow stops global routing after 10 of its extra iterations. A side run
on the fourth routing's tree database, with the flow's layer adjustments and
the clock nets' rule taken off, ran 36 of 60 before it was stopped. The
overflow that its congestion reports list:

.. list-table::
   :header-rows: 1

   * - After extra iteration
     - Overflow (tracks)
     - On edges without capacity
   * - 10
     - 1,924
     - 495
   * - 20
     - 1,549
     - 306
   * - 30
     - 1,747
     - 698

Iterations took 20 to 40 seconds each, and the overflow stopped falling, so
the flow keeps 10. Nearly all of it lies in the aligner's west strip and the
syndrome band above the channel between the upper codeword buffers.

Global routing
--------------

``make grt FLOW_DIR=build/flow9`` on 8 threads. Global routing ended with
five times the fourth routing's overflow, nearly all of it on the aligner's
nets:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            747674        430326           57.56%             3 /  1 / 781
   met2            811454        469075           57.81%             1 /  6 / 4745
   met3            969578        482998           49.82%             5 /  1 / 1137
   met4            654823        240503           36.73%             1 /  4 / 2407
   met5            158278         52574           33.22%             2 /  1 / 112
   Total          3341807       1675476           50.14%            12 / 13 / 9182

The congestion report puts 8,038 of its 9,085 tracks on the aligner's nets,
in the west strip between 100 and 500 um across and 500 to 900 um up,
against 757 of 1,752 in the fourth routing. We stopped the stage during its
repair_design, since detailed routing does not converge at that overflow
(runs/route_third.rst).

Cause
-----

Side runs legalized a global placement and routed it globally with the
flow's layer adjustments and 10 extra iterations, without the repair buffers
or the tree (scripts/side_route.tcl, 2 threads each), so that the two
RTL versions compare like for like:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Aligner spread
     - Overflow (tracks)
     - On the aligner's nets
   * - fourth routing, frozen RTL
     - 1.6
     - 478
     - 188
   * - this run
     - 1.6
     - 5,078
     - 4,886
   * - this run's netlist, placed again
     - 1.92
     - 3,697
     - 3,385
   * - this run's netlist, placed again
     - 2.36
     - 5,707
     - 5,563

The aligner's cells are spread as before, but the look-ahead's header select
(``aligner_header_select``, 282 cells after placement) sits in one spot at
306 to 433 um across and 639 to 760 um up, right in the overflow, and draws
the next word's window from the whole strip into it. Spreading the aligner
further only stretches those wires. The restructuring that moved the
parity-start decisions onto registers (runs/syndrome_lanes.rst) therefore
costs the block its routability.

The same side run on the RTL without the look-ahead, synthesized again with
the GATE builder's change, and on the look-ahead's RTL with its select not
kept apart in synthesis (3 threads each, the flow's spread of 1.6):

.. list-table::
   :header-rows: 1

   * - RTL
     - Aligner cells placed
     - Overflow (tracks)
     - On the aligner's nets
   * - without the look-ahead
     - 12,291
     - 160
     - 155
   * - look-ahead, select flattened
     - 12,007
     - 3,169
     - 2,912

So the look-ahead's logic itself, not its hierarchy, overflows the strip.
The look-ahead is withdrawn (runs/syndrome_lanes.rst), and the sixth routing
starts from the RTL without it.
