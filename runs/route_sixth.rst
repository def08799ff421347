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
