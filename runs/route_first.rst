First global routing
====================

This run took the clock tree database of runs/clock_tree_first.rst (RTL of
commit a2a0147) into global routing with the flow of commit a03c732. It did
not get further: the block does not route at the placer's density, so
detailed routing, the GDS and the whole sign-off run were not started.

.. image:: route_first_rudy.png
   :width: 600

The picture is the placer's RUDY estimate on the clock tree database. Every
area that holds logic is above 100 %, from the aligner in the west strip
over the solver and the Chien and evaluation cluster to the FEC control
east of the buffers, while the margins of the core are nearly empty.

What the router said
--------------------

With the layer adjustments at 0.45, 0.35 and 0.15, the router was still
removing overflow after five of its 30 extra iterations, with 20,000 gcells
over capacity (93,724 tracks in all), most of them over the solver. Its
loop also gave up the clock tree's double-spacing rule one net at a time,
with three more iterations for each of the 20 nets that carried it. The run
was stopped. With the adjustments at 0.3, 0.25 and 0.05, the rule taken off
the clock nets and three extra iterations allowed to end with congestion:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            927443        692461           74.66%            18 /  3 / 135743
   met2            920537        930151          101.04%             2 / 19 / 261388
   met3            831505        570986           68.67%            16 /  2 / 74312
   met4            529739        503078           94.97%             2 / 12 / 136555
   met5             99808         56549           56.66%             4 /  1 / 4871
   Total          3309032       2753225           83.20%            42 / 37 / 612869
   [INFO GRT-0018] Total wirelength: 23029184 um
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's own step then stopped at its incremental routing, which has no
way to accept congestion. No ``5_1_grt.odb`` was written.

Placement density
-----------------

The standard cells take about 1.3 mm2 of the 4.6 mm2 of core that the
macros and the keep-out leave, so at the placer's target density of 0.60
they fill about half of the core and leave the rest nearly empty. Two side
sessions placed the netlist of commit 2df47e1 (registered resets, parity
start from three headers) from its pin placement at two densities,
legalized it and routed it globally with the same settings, without repair
buffers, clock tree or scan chains:

.. list-table::
   :header-rows: 1

   * - Target density
     - Wire length (m)
     - Demand over resource
     - Total overflow
     - met1 / met2 overflow
   * - 0.60
     - 14.9
     - 49.8 %
     - 148,898
     - 45,453 / 45,170
   * - 0.35
     - 18.3
     - 62.9 %
     - 88,834
     - 32,654 / 17,684

Spreading the cells over the whole core takes 40 % off the overflow for 23 %
more wire, which is far from enough. The repair buffers, the clock tree and
the scan chains of the real flow raised the wire length at 0.60 from
14.9 m to 23.0 m and the overflow from 148,898 to 612,869.

Two other tries were judged at global placement. A placement region for the
solver was ignored by the placer without a group, and with a group it
needed 126 % of a region of 780 x 715 um, because the solver already sits
in about 880 x 580 um (5 % to 95 % of its cells). The placer's routability
mode inflated the cells by 144 % and spread the solver over 2,000 um, with
its loop at -66 ns before repair.

Scan chain order
----------------

A later look at the wire showed a fault of the flow's own. The scan chains
were meant to follow horizontal bands 40 um high, but ``flow/scan_chains.tcl``
sorted the flops by their place along the band first and by band second, so
each chain went up and down the die at almost every flop: 6.2 m of chain
wire on the placed block of commit a66cb28, against 0.26 m once the keys
were the right way round (commit 439f3aa). The chains had been stitched
after global placement, so the placer never saw them, but the repair step
buffered every one of those nets, which is most of its 17,000 buffers and
its 40 minutes. The same global routing on that placement, without repair:

.. list-table::
   :header-rows: 1

   * - Placement of commit a66cb28, density 0.60
     - Wire length (m)
     - Total overflow
   * - chains in the wrong order
     - 24.7
     - 637,874
   * - chains by band
     - 16.3
     - 189,405

The first routing run above therefore carried the fault too. Without it the
overflow is about three times smaller, and still far from routable.

The third placement's clock tree database (runs/place_third.rst: RTL of
commit a66cb28, chains in band order, flow of commit 5ae9ca4) went through
the same global routing step, ``make grt FLOW_DIR=build/flow3
SKIP_INCREMENTAL_REPAIR=1`` with three extra iterations allowed to end with
congestion, and stopped at the same incremental routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            966737        564672           58.41%            16 /  3 / 81893
   met2            959097        560409           58.43%             2 / 22 / 61522
   met3            867217        470607           54.27%            10 /  1 / 44770
   met4            552835        243960           44.13%             1 / 10 / 23311
   met5            104280         46242           44.34%             3 /  1 / 4010
   Total          3450166       1885890           54.66%            32 / 37 / 215506

So the whole flow without the chain fault overflows by 215,506 tracks (16.6 m of wire), a
third of the first run, with the demand at 55 % of the resource. A side run
of the same netlist at a placement density of 0.35, chains included and
without repair, gave 74,001 (19.0 m of wire) against 189,405 at 0.60.

Cause and what follows
----------------------

The block's wiring demand is set by its size and kind of logic. At 148,000
cells, almost four times the requirements' estimate of 40,000, the GF(2^8)
arithmetic of the solver, the syndromes, the Chien search and the
evaluation units makes dense XOR trees, and the outline's 46 % starting
utilization gives them no more routing per cell than any other logic. The
requirement fixes that utilization, so the outline can not grow.

What has to change is the wiring itself, and it needs RTL changes, so RTL
freeze is not declared yet:

* fewer and larger cells in the GF arithmetic (a mapping for area, XOR3 and
  XNOR3 cells), measured by global routing overflow at the present outline
* the solver's share (48,000 cells) and its broadcast, which is the densest
  region
* placement at a density that spreads the logic over the whole core, once
  the overflow is within reach

Not run: detailed routing, antenna repair after routing, fill, GDS, and the
whole sign-off run in both modes; the layout, timing and deck checks of
sign-off have therefore no verdict on this block yet.
