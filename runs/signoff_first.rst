First whole sign-off run, on the second routing's layout
=========================================================

We took the second routing's database (runs/route_second.rst, flow of
commit 37ddcff) through one iteration of detailed routing, fill cells,
density fill, the final report and the GDS, and ran the whole sign-off
command on it in both modes at every corner:

.. code-block:: text

   DETAILED_ROUTE_END_ITERATION=0 do-5_2_route           (6 threads, 80 minutes)
   do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
   signoff run signoff/mpcp.toml --out build/signoff/mpcp -j 4   (79 minutes)

The layout is unfinished: global routing had overflowed by 14,190
tracks and the router stopped after its first iteration with 677,138
violations. The point was to see each check's verdict on the real design.

.. image:: signoff_first_layout.png
   :width: 600

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL mpcp (not signed off): 19 passed; failed: rtl, structure, drc,
   lvs, clocks, electrical, record; open: size, routing, antenna, slack;
   not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, equiv, bench, coverage, gatesim (24 runs on the final
netlist), mutants, placement, crossings, grid, parasitics, corners, power,
ir, exceptions, constrained, sdc, macros and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause and what follows
   * - size (open)
     - 122,945 cells without buffers and ties, against 120,000
     - ABC's buffers are not counted; the frozen netlist stays
   * - structure
     - constant ``axi_bresp[0]``, ``axi_rresp[0]``; ten unread inputs
       (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``dba_grant_flags[7:2]``)
     - all as the interface specification states; now listed under
       ``[[allow]]`` with reasons
   * - rtl
     - 4 of 12,174 registers' next states differ (``axi_arready``,
       ``axi_awready``, ``axi_wready``, ``table_request``); two registers
       without a partner
     - Yosys recoded the AXI access state machine and two of its
       flip-flops lost their names; now listed under ``[[retimed]]``
   * - antenna (open)
     - 3,619 nets
     - antenna repair was left out while global routing overflowed
   * - slack (open)
     - setup -10.041 ns at ss (7,117 of 27,101 endpoints, TNS -15,730 ns);
       hold -0.244 ns at ss and -0.106 ns at ff on a few ``dba_grant_*``
       inputs
     - no repair after global routing, and wires through congestion
   * - clocks
     - port register skew 1.084 ns at ss (limit 0.5 ns), clock slew
       439 ps at typical on 31 pins (limit 150 ps)
     - clock nets routed through the congestion
   * - electrical
     - 44,027 slew and 1,267 capacitance misses at ss
     - no repair after global routing
   * - drc
     - 28 of 31 rules fail, 82,259 markers (27,445 ``m1.2``, 23,272
       ``m2.2``, 18,305 ``m3.2``)
     - the router's unfinished work
   * - lvs
     - 2,590 shorts, one of them between VDD and VSS; 2,143 wires touch the
       SRAMs' inner met1
     - the same; global routing had put wires over the macros
   * - routing (open)
     - 24 of 28 rules fail in the router's own check
     - the same
   * - record
     - runs/signoff.csv has no row
     - written by a whole run with ``--record`` once a layout is worth
       recording

Figures from this run: die 6,690,016 um2, cell area 1,753,524 um2, 177,273
placed cells, wire 17.1 m, power 278.9 mW at the workload's activity,
setup slack -10.041 ns, hold slack -0.244 ns.

What it tells us
----------------

Everything that does not depend on the wiring passed: function on RTL and
final netlist, equivalence, crossings, constraints and exceptions, the
power grid and its static drop. The failures all come from the routing,
apart from the two configuration gaps (structure, rtl) and the size. The
next layout has to route before its timing, slew, skew and antenna figures
mean anything, which is what runs/route_third.rst is about.

The ``[[retimed]]`` and ``[[allow]]`` entries were added after this run.
A run of rtl and structure alone with them (``--only rtl,structure``)
passed both. Two of its notes stay as weaknesses: 1,433 of 36,962 compare
points rest on 20,000 random cycles rather than a proof (1,296 undecided
registers, most of them in the FEC decoder, and 137 unmatched points in the AXI register
block), and ``irq_status`` bits 0, 1, 2 and 4, which depend on
the recoded state machine, never changed in those cycles.
