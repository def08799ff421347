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

The clock tree, global routing with its repair, and detailed routing had not
been run when this record was written.
