Third routing: without ABC's buffers, with a syndrome region
==============================================================

The second routing record left detailed routing at 678,036 violations,
509,247 of them shorts on met1 and met2, over a global routing that kept
back only 0.15 of met1 and 0.10 of met2. The detailed router needs much of
those two layers for pin access, so that global routing had planned wires
that could not be built. This run measures the block with realistic
adjustments first, finds where its wire comes from, and routes it again.
The RTL is the frozen one (a66cb28) and the synthesized netlist is the same
as in runs/rtl_freeze.rst.

The honest overflow
-------------------

Global routing alone on the second record's clock-tree database, with 0.45
kept back on met1 and 0.35 on met2, five extra iterations:

.. code-block:: text

   Total          3339684       2546670           76.25%            42 / 36 / 147036
   [INFO GRT-0018] Total wirelength: 22865088 um

So the block needed three quarters of the routing resource that the
detailed router can use, and overflowed by 147,036 tracks, ten times what
the earlier adjustments had shown.

Side runs
---------

Each side run placed the netlist from the floorplan's pin placement without
repair buffers, clock tree or scan chains (global placement at 0.33,
legalization, global routing with five extra iterations), about ten minutes
each. Adjustments are met1 / met2, with none above.

.. list-table::
   :header-rows: 1

   * - Side run
     - Netlist and placement
     - Adjustment
     - Wire (m)
     - Demand
     - Overflow
   * - x0
     - as synthesized
     - 0.15 / 0.10
     - 18.64
     - 53.8 %
     - 7,055
   * - x0b
     - as synthesized
     - 0.45 / 0.35
     - 19.66
     - 68.1 %
     - 62,580
   * - x1
     - solver, syndromes and aligner upsized 1.67 times during global placement
     - 0.15 / 0.10
     - 19.42
     - 56.5 %
     - 13,942
   * - x1b
     - the same
     - 0.45 / 0.35
     - 20.18
     - 70.4 %
     - 57,857
   * - x2
     - those units upsized 2.58 times
     - 0.15 / 0.10
     - 20.39
     - 59.5 %
     - 17,188
   * - x3
     - ABC's 33,208 buffers removed
     - 0.45 / 0.35
     - 13.41
     - 45.3 %
     - 16,222
   * - f2
     - ABC's buffers removed outside the solver, syndrome region
     - 0.45 / 0.35
     - 16.70
     - 57.8 %
     - 11,017
   * - f1
     - ABC's buffers removed, syndrome region
     - 0.45 / 0.35
     - 12.76
     - 42.9 %
     - 1,443

Spreading the wire-heavy units thinner (x1, x2: their cells swapped to
larger sizes of the same function for global placement only) only added
wire. The buffers that ABC inserts for fanout were the cause: 24,060
``buf_4`` and some 10,000 smaller buffers, a fifth of the cells, whose trees
follow the logic and not the placement. Without them the same placement
needs a third less wire. The solver's share of them alone added 3.9 m (f2
against f1).

Without those buffers most of the remaining overflow came from the
syndromes (10,090 of 16,222 tracks in x3, 25,347 of 35,301 once the repair
buffers were in). The placer had wrapped them round the upper row of
codeword buffers, so their nets crossed the macros, where met1 to met4 are
closed. Held in a band right above that row during global placement (f1),
they left 1,443 tracks, 1,266 of them the aligner's in the west strip.

What changed
------------

* ``REMOVE_ABC_BUFFERS = 1``: ABC's buffers come out at the floorplan, and
  the repair after global placement buffers the nets by location.
* flow/regions.tcl holds the syndrome cells in the band above the upper
  codeword buffers during global placement. The band is as wide as the row
  and as high as the cells need at the placer's density. flow/global_place.tcl
  takes the region off before any legalization, because the detailed
  placer crashed on it (signal 11 in ``PlacementDRC::checkPadding``).
* flow/pre_global_route.tcl keeps back 0.45 of met1 and 0.35 of met2.

Placement and clock tree
------------------------

.. image:: route_third_units.png
   :width: 600

The clock-tree database with each unit in its own colour: the syndromes
(green) in their band above the upper codeword buffers, the solver (red)
round them, the aligner (cyan) in the west strip.

The ORFS steps from ``do-floorplan`` to ``do-cts`` with the flow of commit
ca8f9e6 (6 threads for placement, 8 for the tree). A first pass without the
syndrome region (same commit otherwise) is shown beside it. Slow corner
ss_100C_1v60 with placement parasitics, hold at ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Stage
     - Without region: WNS / TNS (ns)
     - With region: WNS / TNS (ns)
     - Hold WNS, with region (ns)
   * - placement, after repair
     - -17.109 / -12,660
     - -11.018 / -5,164
     - +0.053
   * - clock tree, after repair
     - -5.987 / -5,181
     - -2.444 / -889
     - +0.150
   * - the second record's flow, for comparison
     - -6.848 / -9,661 and -0.682 / -524
     -
     -

Removing ABC's buffers cost timing. Repair after placement inserted 16,845
buffers by location in place of the 33,208 removed, but it buffers a
net with hundreds of loads as a chain of ``load_slew`` buffers, and the
solver's discrepancy sum is a chain of XOR gates that now sits spread over
the solver's band, with four to ten wire buffers between neighbours:

.. code-block:: text

   0.784  7.640 v u_fec/solver/_34622_/Y (sky130_fd_sc_hd__nor4_4)
   0.512  8.152 v u_fec/solver/_34626_/X (sky130_fd_sc_hd__a21o_4)
   0.290  8.451 v u_fec/solver/load_slew9246/X (sky130_fd_sc_hd__buf_16)
   ...                                   (nine more buffers)
   0.245 12.818 v u_fec/solver/_38229_/Y (sky130_fd_sc_hd__xnor2_4)
   ...                                   (seven wire buffers)
   0.260 15.147 v u_fec/solver/_38230_/Y (sky130_fd_sc_hd__xnor2_4)

The repair after the tree stopped there (``RSZ-0062 Unable to repair all
setup violations``) after 22 minutes; the whole step took 27. The syndrome region shortened the
paths as well as the wires. The resizer's ``-buffer_gain`` option, which
builds fanout trees, is deprecated in this OpenROAD and failed with
EST-0104 in a side session, so it was not followed up.

Global routing
--------------

``do-5_1_grt`` with ten extra iterations, 12 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            746929        430212           57.60%             4 /  1 / 923
   met2            811454        462476           56.99%             1 /  6 / 1852
   met3            969578        482494           49.76%             4 /  1 / 1055
   met4            654823        225448           34.43%             1 /  6 / 1441
   met5            158278         50368           31.82%             2 /  0 / 89
   Total          3341062       1650998           49.42%            12 / 14 / 5360
   [INFO GRT-0018] Total wirelength: 14651218 um

Against the second record's database under the same adjustments (147,036
tracks, 22.9 m), the overflow fell by a factor of 27 and the wire by 36 %.
It is still not zero. Antenna repair was left out (2,373 nets break a rule
at this stage), as was the repair after global routing. With global
routing's parasitics the slow corner reads -4.504 ns (TNS -5,671 ns) and
the fast corner's hold -0.027 ns.

Detailed routing
----------------

Our rule is to start detailed routing only once global routing is
clean and timing nearly met. Neither holds yet, but the second record's
router never got below 677,000 violations, so we ran five iterations on
this global routing to see whether the router now converges:
``DETAILED_ROUTE_END_ITERATION=4 do-5_2_route`` on 12 threads, 87 minutes.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - met1 shorts
     - Minutes
   * - 0
     - 176,085
     - 55,331
     - 19
   * - 1
     - 98,433
     - 50,738
     - 16
   * - 2
     - 93,773
     - 48,537
     - 17
   * - 3
     - 46,327
     - 21,611
     - 18
   * - 4
     - 34,382
     - 15,609
     - 12

The same first iteration had left 677,138 on the second record's database,
and the wire fell from 17.1 m to 11.7 m. The router converges now, but 34,382
violations were left when it stopped. Its report, summed over 100 um tiles
(``.`` under 20 markers, ``o`` under 200, ``O`` under 1,000, ``#`` more),
puts 14,236 of its 16,437 markers on the aligner's nets, in the west strip
between 400 and 900 um from the south edge:

.. code-block:: text

   .oo..                 ..o
   oOOo.          .o     .o.
   oO#o...      ..oo.. .      .
   oO###o       ....    o.
    o###o               .. .  o
    ..o                     .

So the aligner is now what the west strip cannot hold: 13,854 cells whose
132-bit shift network needs more tracks than a strip 450 um wide gives.
The fill, final report and GDS steps then ran on this database
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``).

.. image:: route_third_layout.png
   :width: 600

Sign-off checks on this layout
------------------------------

``signoff run signoff/mpcp.toml -D flow=build/flow4 --only
slack,clocks,electrical,antenna,routing -j 6`` on the final database, with
the command's own extraction, against the whole run on the second routing's
layout (runs/signoff_first.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routing's layout
     - This layout
   * - setup WNS at ss (func)
     - -10.041 ns, 7,117 endpoints
     - -6.047 ns, 4,632 endpoints, TNS -6,311 ns
   * - hold WNS (func)
     - -0.244 ns at ss, -0.106 ns at ff
     - -0.022 ns at ss, -0.067 ns at ff, 2 endpoints
   * - slew and capacitance misses at ss
     - 44,027 and 1,267
     - 21,561 and 570
   * - antenna
     - 3,619 nets
     - 1,844 nets

.. code-block:: text

   fail setup/func/ss_100C_1v60: -6.0474 ns (at least 0), u_fec/solver/done$_SDFF_PN0_/Q
        to u_fec/chien/counted[2]$_SDFF_PN0_/D; 4632 of 27101 endpoints miss, by 6311 ns in all
   fail hold/func/ff_n40C_1v95: -0.066604 ns (at least 0), u_fec/g_unit[5].unit/held_odd[1]$_DFFE_PP_/Q
        to u_fec/corrected_blocks[37]$_DFF_P_/SCD; 2 of 27101 endpoints miss

The clocks check ended with 13 of 16 items passed: port register skew
0.800 ns at ss against 0.5 ns, but on 2 of 850 port registers only (the
core reset register at 6.518 ns against a mean of 5.718 ns), where the
second layout had 1.084 ns, and clock slew 325 ps at typical on 13 pins
(the AXI reset register's clock pin worst) against 439 ps on 31. The routing
check had not ended after 50 minutes and was stopped, so that the record
could land. DRC, LVS and the other checks were not run on this layout.
What follows
------------

* Give the aligner room: a wider west strip, which in the second record's
  side run moved most of the aligner's overflow away, now that the
  syndromes no longer share that strip; or a band of its own, as for the
  syndromes. Judge it by global routing with the present adjustments and by
  the first detailed-routing iteration.
* Antenna repair at global routing once the overflow is gone, and the
  repair after global routing.
* The solver's timing without ABC's buffers: the discrepancy chain crosses
  the solver's band, so the solver needs a more compact area or the
  repair a better buffering of its high-fanout nets.
* The clk tree's spread at the crossing and port registers.

Own checks on this tree
-----------------------

``make clock-balance FLOW_DIR=build/flow4`` on the clock-tree database:

.. code-block:: text

   clock_balance: clk       crossing         882    4867.6    5022.7    5249.3
   clock_balance: axi_aclk  crossing         169    4938.0    4976.9    5092.5
   clock_balance: mean insertion delay axi_aclk - clk at the crossing registers -45.8 ps
   clock_balance: worst crossing pair 311.3 ps against 150 ps at ss_100C_1v60
   clock_balance: worst crossing pair 167.3 ps against 150 ps at ff_n40C_1v95

The means are close, but the clk tree spreads 382 ps over its crossing
registers at ss, as in the second record, so the check still fails at both
corners.
