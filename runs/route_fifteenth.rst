Fifteenth routing: the macro crossing stage
===========================================

The fourteenth routing (runs/route_fourteenth.rst, build/flow14, commit
bbac3c5) stopped in detailed routing: global routing had planned a few nets
straight through codeword buffers 3 and 4, and the detailed router could
not take them round the macros. The fifteenth routing (build/flow15) is the
fourteenth routing's databases up to global routing, copied with their
times, and a new stage after global routing, ``make grt-crossing``
(flow/macro_crossing.tcl, commit 41a7394), then detailed routing and the
flow's fill, report and GDS steps. The RTL, the constraints and every
earlier stage are those of the fourteenth routing.

Cause, read from the congestion report
--------------------------------------

The first trial of the stage (below) routed the fourteenth routing's
5_1_grt.odb afresh with the flow's settings and summed the overflow of its
congestion report (``congestion_crossing_0.rpt``) by 100 um bins. Outside
the macros the worst bins are vertical edges in the 100 um gap between
codeword buffers 3 and 4 (940 to 1,040 um east, 617.6 to 1,015.1 um north):

.. code-block:: text

   (x, y, direction)   overflow
   (900, 1000, V)      67
   (1000, 1000, V)     58
   (900, 900, V)       47
   (1000, 900, V)      42
   zero-capacity edges inside the macros: 543, most of them vertical, over buffers 3 and 4

The gap is the only way between the channel under the upper row and the
syndromes above it short of the row's ends. When it is full, global routing
plans the rest through the macros, at edges of zero capacity. Moving the
channel-side cells of the crossing nets to the macro's end (the stage's
first form) does not help on its own: the moved nets then need the full gap
too.

Trials of the stage
-------------------

Each row is one run of the stage on a copy of the fourteenth routing's
5_1_grt.odb (build/flow15, build/flow15a to build/flow15c), with 3 to 8
threads. The counts are of nets with a guide inside a macro, one gcell in
from its edges, after the first routing and after the stage's last round.

.. list-table::
   :header-rows: 1

   * - Stage form
     - First routing, overflow (tracks)
     - Nets inside a macro, first / last
     - Setup WNS at ss, end of stage (ns)
   * - cell moves only, met2 kept back by 0.35 as in the flow
     - 1,209
     - 16 / 15 (16, 13, 11, 15 over three rounds)
     - not kept
   * - met2 kept back by 0.10 in the five gaps between macros and by 0.35 elsewhere, as region adjustments
     - stopped: GRT-0114 underflows, met2 reported at 130,629,287 tracks against 1,317,472
     - 
     - 
   * - met2 kept back by 0.30 over the block, cell moves
     - 735
     - 12 / 10 after two rounds (log not kept)
     - not kept
   * - met2 kept back by 0.25 over the block, cell moves
     - 431
     - 8 / 5
     - -3.636
   * - the same, then slew, capacitance and setup repair (300 moves)
     - 431
     - 8 / 5
     - -4.128 (the repair's own estimate -1.513)
   * - the same, with moves past a macro's corner too (the committed stage)
     - 431
     - 8 / 3
     - -1.587, TNS -1,144.0; hold +0.090 at ff

* Region adjustments can only lower a gcell edge's capacity, and at a
  region's border the tool lowers the edges by far more than the figure
  given (the border tiles lose the region's tracks scaled by one less the
  figure), so they cannot raise met2 in the gaps alone.
* With met2 kept back by 0.25 in place of 0.35 the first routing's overflow
  falls from 1,209 to 431 tracks (met2 93). The flow keeps 0.35 at global
  routing because the detailed router needs met1 and met2 for pin access
  (flow/pre_global_route.tcl); only this stage uses 0.25, and the detailed
  routing below is its test.
* The worst path of the moves-only form runs through a syndrome ``nand2b_1``
  that a move left driving 0.104 pF at a 1.6 ns slew. With the repair but
  without the moves past a corner, the worst path is the aligner's logic
  into the syndromes (``word[79]`` into ``lanes[96]``, an ``and2_2`` at a
  1.55 ns slew). We did not trace why the committed form does not have it.
* In the stage that the flow keeps, the repair fixed 234 slew and 9
  capacitance violations (192 cells resized, 85 buffers), and setup repair
  added 106 buffers and swapped pins on 126 cells. The database that the
  stage wrote holds one net with a guide inside a macro,
  ``net16414``, 1.1 gcells into codeword buffer 1 (a scratch count on
  5_1_grt.odb with the stage's rule; the stage's own report, made before
  the database was written, names three).

.. image:: route_fifteenth_grt.png
   :width: 600

The picture (scripts/layout_image.tcl on the stage's 5_1_grt.odb, its RUDY
view) shows the estimated congestion: densest over the solver and
syndromes above the upper codeword row and east of it, where detailed
routing's violations sit, then the channel between the two codeword rows
and the aligner's strip at the west edge.

Detailed routing
----------------

A first detailed routing, of the moves-only form, was started at 8 threads
and stopped in its first iteration after 28 minutes, when the committed
form had given better timing and fewer crossing nets. The fifteenth
routing's detailed routing is ORFS's ``do-5_2_route`` at 14 threads on the
committed stage's database, started at 15:46. Violations by iteration
(``5_2_route.log``), against the fourteenth routing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Fourteenth routing
     - Fifteenth routing
   * - 0
     - 176,103
     - 176,328
   * - 5
     - 10,450
     - 11,970
   * - 10
     - 1,951
     - 1,881
   * - 12
     - 1,236
     - 703
   * - 15
     - 947
     - 345
   * - 20
     - 673
     - 160
   * - 25
     - stopped
     - 64
   * - 30
     - stopped
     - 16

The router's report after the fifth iteration names 15 violations at a
macro, against 968 on the fourteenth routing, and the report after the
tenth none (826 on the fourteenth), so the nets through the macros are
gone. What is left is spread over the FEC decoder, most of it met1 shorts
and spacing at pin access (1,616 of 1,881 on met1, 896 of 1,951 on the
fourteenth routing), densest at 1,200 to 1,400 um east and 1,400 to
1,600 um north, over the solver and syndromes. Keeping back less of met2 at
global routing probably moved work to met1 in the detailed router, a cause that we have not checked.

After the fifteenth iteration (``5_route_drc.rpt-15.rpt``) 345 are left,
307 of them on met1, and 169 sit in one place, 1,100 to 1,300 um east and
1,500 to 1,600 um north, just under grant queue 1 at the top of the
solver's compact region (placed at density 0.65, runs/solver_loop.rst).
Cells cover 39 % of that box (7,883 um2 of 20,000, a scratch count on
5_1_grt.odb), nearly all of them the decoder's own registers and logic
(``done_columns``, ``done_data_blocks``), so the cause is more likely the
wiring along the macro's south edge than cell density. From there on the
count falls slowly (345, then 316).

The iterations are slow: the first three took about 15 minutes each, and
from the tenth on each takes 8 to 13 minutes at an average of two to three
busy threads (``cpu time`` 26 to 33 minutes against 8 to 13 minutes
elapsed), because each pass waits for a few workers in the congested
regions. The run ended at its bound of 30 (``DETAILED_ROUTE_END_ITERATION``) at 20:29, after 4 h 43 min, with 16 violations after iteration 30, counted from 0, and wrote 5_2_route.odb. The router writes no database until it ends, so a session that stops takes the run with it, and 4 h 43 min of detailed routing leaves too little of a working session for fill, the report step and sign-off.

Detailed routing in two parts
-----------------------------

The router keeps the wires of a routed database that it reads, so a
routing can be split into parts that each save a database. We checked this
on the flow's small gcd example for sky130hd, at 2 threads, with one part of
one iteration and a second part on its saved database:

.. code-block:: text

   one run:          154, 112, 116, 20, 0        73.7 s
   first part:       154, 112 (saved)            42.5 s
   second part:      112, 112, 112, 1, 0         32.7 s
   flow/route_resume.tcl on the first part's database, 10 iterations at most:
                     112, 112, 112, 1, 0

The second part starts from the violations that the first left, its first
three iterations change nothing, and its fourth goes on. The flow
therefore now routes in two parts (``make route``): the flow's own step
routes up to iteration 3, counted from 0, and saves 5_2_route.odb, which is kept as
5_2_route_first.odb, and flow/route_resume.tcl (``make route-resume``)
routes on from it to the end iteration. The split has not yet been run on
this block. A first part on the fifteenth routing's database (build/flow16,
12 threads, ``DETAILED_ROUTE_END_ITERATION=3``, iterations 0 to 3) was started at 19:11 so
that the next session can begin at the second part. It ended at 20:27 with 40,743 violations after iteration 3, the fifteenth routing's own figure for that iteration (176,328, 106,651 and 101,846 before it, the same too), and its database is build/flow16's 5_2_route.odb.

Not done on this layout when this record landed: the flow's fill, report
and GDS steps (started on build/flow15 at landing), sign-off, the router's
16 violations,
revision B's ECO, the hand-off views and the routed settling time of
``scan_en``.

The layout was finished and signed off afterwards (runs/signoff_fifteenth.rst), and the router's violations were tried on its routed database (runs/route_eco_trial.rst).
