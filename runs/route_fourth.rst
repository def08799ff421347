Fourth routing: the aligner spread thinner
==========================================

The third routing record left 5,360 tracks of global overflow and 34,382
detailed-routing violations after five iterations, most of them on the
aligner's nets in the west strip. This run gives the aligner more room
during global placement, switches on antenna repair and the flow's repair
after global routing, and routes to the GDS. The RTL is the frozen one and
the synthesized netlist is the same as in runs/rtl_freeze.rst.

Side runs
---------

Each side run started from the third routing's pin placement (ABC's buffers
already removed), held the syndromes in their band, placed globally,
legalized and routed globally with 0.45 of met1 and 0.35 of met2 kept back
and five extra iterations, without repair buffers or clock tree, about five
minutes each on 4 threads.

.. list-table::
   :header-rows: 1

   * - Side run
     - Aligner cells during global placement
     - Density
     - Wire (m)
     - Overflow
     - Aligner's share
   * - sD
     - own size
     - 0.33
     - 13.61
     - 3,329
     - 2,791
   * - sA
     - 1.6 times their area (89,510 to 143,210 um2)
     - 0.344
     - 13.25
     - 272
     - 183
   * - sB
     - 1.76 times, the largest that the families give
     - 0.348
     - 13.40
     - 275
     - 202

The aligner's 13,854 cells take only 89,510 um2, but its delimiter compares
read a sliding window of 263 bits, each window bit feeding up to 66 of them,
so it needs more tracks per square micron than the rest of the block. Sized
up by 1.6 for global placement, it spread over a third more of the west
strip, and its overflow fell from 2,791 tracks to 183. Sizing it up further
gained nothing. The density is raised from 0.33 to 0.34 with it, so that the
other units keep their spread.

Fanout trees from the resizer's gain mode
-----------------------------------------

The third routing's worst paths after the tree ran through chains of
``load_slew`` buffers, which repair_design builds for a net with hundreds of
loads. Its gain mode (``repair_design -buffer_gain``, deprecated in this
OpenROAD, and stopping with EST-0104 once placement parasitics exist) builds
trees instead. Run ahead of the flow's own repair_design on a copy of the
third routing's global placement, it inserted 10,949 buffers in 14,660 nets
in 70 seconds, the whole repair took 8 minutes instead of 32, and the slack
after detailed placement was -5.984 ns instead of -11.018 ns. With the
aligner spread as well:

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - WNS / TNS at ss (ns)
     - Global routing, quick (m / overflow)
   * - repair_design alone (third routing)
     - -11.018 / -5,164
     - 13.98 / 6,380
   * - gain mode first, then repair_design (aligner spread)
     - -6.663 / -2,726
     - 19.29 / 99,861

The timing halved, but the trees follow the logic and not the placement, as
ABC's buffers did (runs/route_third.rst), and the wire grew by 38 %. The
overflow spread over the solver (10,806 tracks), the aligner (9,514) and the
syndromes (7,210). A gain of 12 in place of 4 inserted the same buffers
(10,946 in 14,661 nets). The gain mode was dropped, and the flow keeps
repair_design alone.

Placement and clock tree
------------------------

The ORFS steps from ``do-3_3_place_gp`` on the third routing's pin
placement to ``do-5_1_grt``, with the flow of commit 49b52b5 (8 threads).

.. image:: route_fourth_units.png
   :width: 600

The placed database with each unit in its own colour: the aligner (cyan)
now fills the west strip from the keep-out to the solver (red), the
syndromes (green) stay in their band above the upper codeword buffers.

Before the tree, a register more than 400 um from every other register on
its clock net is now moved next to the nearest one (flow/pre_cts.tcl). Here
that moved the AXI reset register by 1,432 um and the core reset register by
458 um. Slow corner ss_100C_1v60 with placement parasitics, hold at
ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third routing: WNS / TNS (ns)
     - This run: WNS / TNS (ns)
     - Hold WNS, this run (ns)
   * - placement, after repair
     - -11.018 / -5,164
     - -11.944 / -5,598
     - +0.034
   * - clock tree, after repair
     - -2.444 / -889
     - -2.077 / -1,193
     - +0.150

The repair after the tree took 25 minutes and ended with ``RSZ-0062 Unable
to repair all setup violations``. Its worst paths are the solver loop's, as
before.

``make clock-balance FLOW_DIR=build/flow6`` on the clock-tree database:

.. code-block:: text

   clock_balance: clk       crossing         882    4741.8    5102.9    5229.7
   clock_balance: axi_aclk  crossing         169    5188.5    5206.1    5226.6
   clock_balance: clk       port             843    4636.7    5036.6    5300.6 spread 663.9 ps
   clock_balance: worst crossing pair 484.8 ps against 150 ps at ss_100C_1v60
   clock_balance: worst crossing pair 133.3 ps against 150 ps at ff_n40C_1v95

The check passes at the fast corner and fails at the slow one, where the clk
tree spreads 488 ps over its crossing registers (382 ps on the third
routing's tree).

A side run with the syndromes spread as well (1.6 times their area, their
band made 1.6 times taller, density 0.36), through placement repair and a
quick global routing with three extra iterations, overflowed by 19,801
tracks against 4,663 for this run's placement under the same quick routing.
The taller band pushed the solver up against the grant queues, and the top
band's units (the insertion mux alone 5,134 tracks) had no room left, so the
syndromes keep their own size.

Global routing
--------------

``do-5_1_grt`` with ten extra iterations, 19 minutes with pin access:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            746787        423145           56.66%             5 /  1 / 422
   met2            811454        458840           56.55%             1 /  5 / 444
   met3            969578        473818           48.87%             3 /  1 / 667
   met4            654823        226931           34.66%             1 /  3 / 257
   met5            158278         49511           31.28%             2 /  1 / 68
   Total          3340920       1632245           48.86%            12 / 11 / 1858
   [INFO GRT-0018] Total wirelength: 14494968 um

Against the third routing's 5,360 tracks the overflow fell by a factor of
2.9, for 0.16 m less wire. By unit, 757 tracks are the aligner's, still in
the west strip between 500 and 800 um from the south edge, and 627 the
syndromes', at the band's west end above the channel between the two upper
codeword buffers. With global routing's parasitics and no repair, the slow
corner reads -4.853 ns (TNS -6,062 ns) and the fast corner's hold +0.062 ns.

The first attempt ran the flow's repair after global routing and antenna
repair, as commit ced4978 had set. Its repair_design took 35 minutes (3,647
slew and 83 capacitance misses, 844 buffers), and its repair_timing, on the
worst fifth of 3,454 failing endpoints, took the worst slack from -4.656 ns
to -2.655 ns in its first 1,000 moves and then held it there:

.. code-block:: text

       0* | ... |   -4.656 |    -1461.4 |    -4952.0 |   3454 | u_fec/syndrome/lanes\[111\]$_DFF_P_/D
     960* | ... |   -2.655 |    -1156.6 |    -3640.4 |   3454 | u_gate_builder/gate_second_start\[30\]$_DFFE_PP_/D
    3120* | ... |   -2.655 |    -1111.2 |    -2461.3 |   3454 | u_gate_builder/gate_second_start\[30\]$_DFFE_PP_/D

A second copy ran global routing without the repair, and antenna repair
inserted 6,179 diodes there. The incremental routing of their nets had not
ended 25 minutes later. Both copies were stopped so that detailed routing
could start within the session, and a third copy, with neither repair,
went on to detailed routing. The flow as committed (d07c576) is that third
copy: the repair after global routing is off, and antenna repair waits until
global routing ends without overflow.

Where the slack is missed at global routing, by unit, with global routing's
parasitics at ss_100C_1v60 and no repair after global routing (a side
session on the global-routing database, ``find_timing_paths`` with one path
an endpoint):

.. list-table::
   :header-rows: 1

   * - Unit (endpoint registers)
     - Failing endpoints
     - Worst slack (ns)
   * - syndromes
     - 298
     - -4.853
   * - solver
     - 1,240
     - -4.123
   * - Chien search
     - 71
     - -4.070
   * - FEC window registers (``u_fec/window_bits``)
     - 408
     - -3.777
   * - round-trip table
     - 256
     - -3.438
   * - FEC evaluation slots (``u_fec/g_slot``)
     - 812
     - -2.974
   * - all others
     - 730
     - -3.392 (GATE builder)

Of 3,815 failing endpoints, the solver's are a third. The others are spread
over most units, which is what the missing slew and capacitance repair after
global routing leaves, so the repair has to come back once it can finish in
reasonable time.

Detailed routing
----------------

``do-5_2_route`` on 14 threads, with at most 30 iterations, on the global
routing above. Violations after each iteration, against the third
routing's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Third routing
     - This run
     - Minutes, this run
   * - 0
     - 176,085
     - 158,489
     - 15
   * - 1
     - 98,433
     - 78,536
     - 13
   * - 2
     - 93,773
     - 73,190
     - 14
   * - 3
     - 46,327
     - 21,989
     - 13
   * - 4
     - 34,382 (stopped)
     - 9,960
     - 7
   * - 5
     -
     - 6,232
     - 4
   * - 6
     -
     - 4,540
     - 3
   * - 7
     -
     - 3,621
     - 5
   * - 8
     -
     - 3,059
     - 5
   * - 9
     -
     - 2,406
     - 6
   * - 10
     -
     - 1,017
     - 9
   * - 11
     -
     - 751
     - 10
   * - 12
     -
     - 576
     - 7
   * - 13
     -
     - 430
     - 9
   * - 14
     -
     - 334
     - 14
   * - 15
     -
     - 316
     - 18
   * - 16
     -
     - 265
     - 12
   * - 17
     -
     - 293
     - 3
   * - 18
     -
     - 164
     - 13
   * - 19
     -
     - 118
     - 7
   * - 20
     -
     - 111
     - 5

The first iterations' shorts on met1 and met3 are cleared far faster than
on the third routing. After iteration 5 the router's report, summed over
100 um tiles as in the third record, puts 2,649 of its 6,232 markers on the
aligner's nets and 1,547 on the syndromes', at the same two places where
global routing overflowed (the west strip between 400 and 900 um from the
south edge, and the syndrome band's west end):

.. code-block:: text

           .ooo.
          .oOOO..
          .o ..           .o
    oo.            o.     oo
   ooo..o         .Oo    o..
   ooOooo            o
    oOOo                oo

After iteration 10 the report still puts 312 of its 1,017 markers on the
aligner's nets and 292 on the syndromes'. After iteration 11, 252 of the 751
violations were met1 shorts and 138 met3 shorts.

The first run was stopped by the end of its session after iteration 14. The
run was made again from the same global routing, with the router bounded at
20 iterations (``DETAILED_ROUTE_END_ITERATION=20``) on 13 threads, and gave
the same counts iteration for iteration. It ended after iteration 20 with
111 violations, 3 hours 37 minutes after its start:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 111.
   Viol/Layer        met1   met2   met3   met4   met5
   Metal Spacing        0      2      0      3      0
   Short                8     20     50     22      6
   [INFO ANT-0002] Found 1909 net violations.
   [INFO ANT-0001] Found 2650 pin violations.

The 111 markers sit on a few nets next to the upper codeword buffers. 81 of
them are shorts against the buffers' own metal and 15 against the supply
nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Markers
     - Where
   * - ``ahead_phase[3]``
     - 65
     - a vertical run over codeword buffer 3 at x = 770 um, from 88 um below its top edge to the edge
   * - ``u_aligner/net7625``
     - 18
     - at codeword buffer 3's bottom edge, x = 612 um
   * - ``u_fec/net10692``
     - 13
     - just below codeword buffer 4's top edge, x = 1,258 um
   * - 13 nets of the syndrome band
     - 14
     - at the mouth of the channel between the two upper buffers, x = 931 to 941 um
   * - ``u_aligner/_01512_``
     - 1
     - met1 against VDD at x = 282 um

The router crossed the buffers through the macros' obstructions. An
earlier version of this record put that down to a missing placement halo,
which was wrong: the tap cell step cuts the rows 10 um around each macro, so
the nearest cells stand 10.34 um above the upper buffers (measured on the
sixth routing's clock-tree database). Global routing, which may end with
overflow, had already sent these nets over the macros' blocked tracks
(runs/route_sixth.rst). The fill, the final report and the GDS followed
without error (``6_final.gds``).

.. image:: route_fourth_layout.png
   :width: 600

Sign-off on the layout
----------------------

Sign-off's layout checks, which read the layout, its netlist and the
constraints but not the RTL, ran on the finished layout in two runs of their
own, ``--only slack,clocks,electrical,antenna,routing`` (4 cores) and
``--only drc,lvs`` (2 cores), started at the same time:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 421 s
           fail nets: 1909 nets break an antenna rule: _0181_ on met3 at u_report_fifo.dba_report_bitmap[2]$_DFFE_PP_/D (ratio 3522.42, at most 3193.60), ...
   OPEN  electrical   7 of 19 items passed, 2021 s
           fail slew/func/ss_100C_1v60: 22741 pins over; worst denc_data[89] 4.598 ns (at most 1), denc_data[83] 4.277 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 576 pins over; worst u_fec/_25849_/X 533.7 fF (at most 194.1), u_fec/last_word[3]$_DFFE_PP_/Q 512.1 fF (at most 194.1)
   OPEN  slack        35 of 36 items passed, 2021 s
           fail setup/func/ss_100C_1v60: -5.4774 ns (at least 0), u_aligner/previous_word[96]$_DFF_P_/Q to u_fec/syndrome/lanes[138]$_DFF_P_/D; 4156 of 27101 endpoints miss, by 7313 ns in all
   FAIL  clocks       16 of 17 items passed, 3126 s
           fail pending/*: nothing fails under the pending row mpcp:clocks: remove the row

The deck run:

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 3760 s
           fail rule/m2.2: 8 of 'm2.2 : min. m2 spacing : 0.14um' at (940.44, 1015.50) in mpcp, (771.55, 930.32) in mpcp, ...
           fail rule/m3.2: 12 of 'm3.2 : min. m3 spacing : 0.3um' at (771.83, 994.68) in mpcp, ...
           fail rule/m4.2: 7 of 'm4.2 : min. m4 spacing : 0.3um' at (769.80, 1013.54) in mpcp, ...
   OPEN  lvs          9 of 11 items passed, 5090 s
           fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 18 faults at the macro's edge: a wire touches its inner met2 at (771.67, 951.60), ...
           fail shorts: 3 shorts: VDD [_3655_/VPB (1596.89, 2337.84)] with VSS [...] with ahead_phase[3] [...], net17577 [...] with ahead_blocks[79] [...] with scan_enable_group_6 [...], ahead_blocks[86] [...] with u_fec/net8840 [...]

Every DRC marker but one lies on ``ahead_phase[3]``'s run over codeword
buffer 3 at x = 770 um, and the last at the mouth of the channel between the
upper buffers. LVS fails on the same nets: the run over the buffer touches
its inner metal and both supplies, so it joins VDD to VSS, and two more
merged nets sit at the channel's mouth. With those few nets routed
elsewhere, the layout would pass both decks.

Hold passes at every corner in both modes, and so does setup in scan shift.
The clock checks pass: the port register skew and the clock slew that the
third routing's layout missed at the reset registers are met now that those
registers are moved next to their clock's other registers before the tree,
so the row mpcp:clocks is taken off the pending list. Slew and capacitance
miss as expected without the repair after global routing. Failing setup
endpoints by unit, with the extracted parasitics at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ns)
   * - syndromes
     - 351
     - -5.477
   * - Chien search
     - 157
     - -5.417
   * - solver
     - 1,290
     - -4.486
   * - round-trip table
     - 257
     - -4.125
   * - aligner
     - 52
     - -3.889
   * - FEC window registers
     - 408
     - -3.868
   * - root queue
     - 113
     - -3.712
   * - GATE builder
     - 19
     - -3.416
   * - FEC evaluation slots
     - 800
     - -3.099
   * - all others
     - 709
     - -2.813

Extracted, the slack is 0.6 ns worse than global routing's estimate, not
better. The four worst paths run from ``u_aligner/previous_word[96]`` into
the syndrome lanes, the path that runs/syndrome_lanes.rst shortens, and the
Chien search's root count follows at -5.417 ns.

``make scan-shift`` on the final netlist passes on all eight chains::

   scan_shift: 3169 shift clocks of 40 ns simulated in 6 s
   scan_shift:     0 clk          1575  pass, pattern of 1591 bits out after 1575 clocks
   scan_shift:     7 axi_aclk      201  pass, pattern of 217 bits out after 201 clocks
   scan_shift: passed

``make clock-balance`` on the final database, with the flow's extracted
parasitics (``6_final.spef``, written with the kit's maximum rules at both
corners), fails at both corners. The axi_aclk tree comes out 330 ps later
than after the tree, while clk's crossing registers keep their spread:

.. code-block:: text

   clock_balance: clk       crossing         882    4685.2    5052.6    5330.0
   clock_balance: axi_aclk  crossing         169    5504.7    5535.5    5573.0
   clock_balance: worst crossing pair 887.8 ps against 150 ps at ss_100C_1v60
   clock_balance: worst crossing pair 270.3 ps against 150 ps at ff_n40C_1v95

Routing ECO, tried
------------------

A side script took up the wires of the 17 nets named in the router's last
report and ran the router again on them for ten iterations, with every
other net kept, on 4 threads. It ended at 220 violations instead of 111
(88 of them on the aligner's nets), so the leftover shorts are not a matter
of routing order. They come from cells and routes pressed against the
upper codeword buffers, and need room at the macros' edges.

Repair after global routing, measured
-------------------------------------

A copy of the clock-tree database ran the flow's global routing stage with
its repair switched on (``SKIP_INCREMENTAL_REPAIR=0``), timing repair bounded
to the worst 5 % of endpoints (``TNS_END_PERCENT=5``, no last gasp), on two
threads beside detailed routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - global routing with pin access
     - 30
     - 1,858 tracks of overflow, WNS -4.853 ns
   * - repair_design
     - 42
     - 3,647 slew and 83 capacitance misses, 844 buffers inserted, 3,411 cells resized
   * - detailed placement and incremental global routing
     - 2
     - largest move 28.6 um, WNS -4.656 ns
   * - repair_timing, 1,420 moves
     - 35
     - -2.655 ns from move 960 on, at ``u_gate_builder/gate_second_start[30]``; stopped

So repair_design and the incremental routing after it fit in 45 minutes, and
can come back. Timing repair cannot close what is left at this stage.

Paths at global routing
-----------------------

The two endpoints that held the repair were timed on the global-routing
database without repair, once with global routing's parasitics and once with
placement parasitics (``estimate_parasitics``, ss_100C_1v60, same netlist):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement parasitics (ns)
     - Global routing (ns)
   * - ``u_gate_builder/gate_second_start[30]``
     - -1.533
     - -3.392
   * - ``u_fec/syndrome/lanes[111]``
     - -1.499
     - -4.641
   * - whole block (WNS)
     - -2.08
     - -4.85

Net by net, global routing gives the short nets on the GATE builder path
6 to 50 % more capacitance than placement does (a third on most), and the
path is a long chain of single-strength cells, so each stage loses 40 to
230 ps. The GATE builder
path is 17 levels of such cells between two enable scan flops
(``sedfxbp``, 1.56 ns from clock to output and 0.98 ns of setup at ss):

.. code-block:: text

     2    0.087    0.515    1.561    6.616 v u_gate_builder/fetch_count[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
     2    0.012    0.964    1.008    8.486 ^ u_gate_builder/_1855_/Y (sky130_fd_sc_hd__nor4bb_1)
     ...
     1    0.015    0.268    0.377   19.675 v u_gate_builder/_1904_/Y (sky130_fd_sc_hd__nand2b_1)
                                    -3.392   slack (VIOLATED)

It is the start time's subtraction with the shift select in front of it, in
the clock that offers the GATE. The syndrome lane path starts in the
aligner's delimiter search and runs through the position decode into the
lane register's shift select, because the lanes are registered a clock
ahead of the blocks. Both are structural. Repair can size them only a little,
so they have to be shortened in the RTL, cycle for cycle.

What follows
------------

* Let the router finish, then read the fill, final report, GDS and
  sign-off's checks on the layout, and run DRC and LVS on it.
* The remaining overflow and violations sit in the aligner's strip and at
  the syndrome band's west end, where the aligned words enter it. Both need
  tracks there rather than a thinner spread: a wider west strip, or the
  band moved east of the channel between the upper codeword buffers.
* The repair after global routing has to come back for slew, capacitance
  and the units other than the solver, once it finishes in reasonable time,
  and antenna repair with it once global routing ends without overflow.
* The solver loop stays the worst path after the tree, where it is
  structural.
