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

Status
------

Placement was running when this record was written. The clock tree, global
routing with its repair, and detailed routing follow.
