Eighth routing: the transmit and report buses kept off the grant row
====================================================================

The seventh routing (build/fp3) overflowed at global routing by 2,675
tracks, and 1,421 of them lay over the macros' blocked tracks. Its record
traced most of that to two buses that the pin placement sent across the
grant row: the transmit path from ``mac_tx_data`` on the east edge to
``denc_data`` on the west edge, whose pins spanned the grant row's height,
and the report path from MPCP receive to ``dba_report_queue`` above the two
grant queues. This run moves the pins and nothing else. The RTL, synthesis
(RTL of de73373, 158,755 cells by the flow's count) and every other flow
setting are those of build/fp3.

Pins
----

* ``mac_tx_`` (162 pins, east) and ``denc_`` (144 pins, west) now sit beside
  the top band, from 10 um above its lower edge to 20 um below the die's top
  edge (y 2,103 to 2,341 um), so that the transmit bus runs east to west
  through the band above the grant row.
* ``dba_report_`` (171 pins) moved to the east end of the north edge
  (x 1,643 to 2,814 um), above MPCP receive and the report FIFO, with
  ``axi_`` in the middle and ``dba_grant_`` at the west end above the grant
  queues. This is build/fp5's report pin move.

The floorplan check holds the new order (grant pins west of the AXI pins,
report pins east of them). On build/fp3's placement it fails with the 171
report pins west of the AXI pins, as it must.

Placement
---------

A second placement (build/fp7) also moved the grant row 47 um down (top
band 13 % of the core's height instead of 11 %), to give the band room for
the transmit path's registers. Both were placed on 8 and 7 threads and then
legalized and routed globally in a side session (scripts/side_route.tcl:
placement repair's buffers, no clock tree, 10 extra iterations), as the
earlier floorplans were.

.. list-table::
   :header-rows: 1

   * - After placement repair
     - build/fp3 (seventh)
     - build/fp6 (pins)
     - build/fp7 (pins, band 13 %)
   * - nets with cells above and below the grant row after global placement
     - 116
     - 46
     - 23
   * - repair buffers
     - 15,120
     - 14,451
     - 14,525
   * - side global routing overflow (tracks)
     - 1,419
     - 219
     - 204
   * - wire (m)
     - 13.75
     - 12.71
     - 12.71
   * - setup at ss before timing repair (ns)
     - -6.533 / -2,444
     - -9.311 / -3,911
     - -6.822 / -3,450

What remains of the overflow is the aligner's and the syndromes' (build/fp6:
aligner 103, top level 55, FEC control 46, syndromes 14), no longer the
transmit insertion's or MPCP receive's, which were 1,034 and 467 on the
earlier floorplans. The worst path before timing repair is the solver's
discrepancy broadcast in all three; its figure before the tree moves by
several nanoseconds between placements of one region and is not yet a
judgement.

.. image:: route_eighth_units.png
   :width: 600

build/fp6 at global routing, each unit in its own colour
(scripts/unit_image.py): aligner cyan, syndromes green, solver red, Chien
search blue, root queue orange, evaluation units yellow, FEC control
purple, block decoder dark green, MPCP receive pink, report FIFO magenta,
grant queue brown, GATE builder tan, round-trip table and local time teal,
transmit insertion light grey, registers violet. The transmit insertion
sits in the top band between the grant pins and the AXI pins, and MPCP
receive with the report FIFO at the east end under the report pins.

Clock tree
----------

Both placements went through the clock tree stage with the crossing stage
on (``CROSSING_BALANCE=1``, as build/fp3), from their own placement.
Figures from the stage's report (placement parasitics, ss for setup, ff
for hold):

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - build/fp3 (seventh)
     - build/fp6
     - build/fp7
   * - setup at ss (ns)
     - -0.374 / -17.34
     - -0.547 / -29.03
     - -0.384 / -21.35
   * - hold at ff (ns)
     - +0.145
     - +0.150
     - +0.143
   * - hold buffers
     - 1,019
     - 272
     - 404
   * - worst crossing pair at ss / ff (ps)
     - 136.6 / 139.3
     - 235.7 / 189.7
     - 153.1 / 102.9

The worst paths are those of the seventh routing: the evaluation units into
the FEC control's ``window_bits``, ``counted`` into
``corrected_block_error``, and the solver's ``delta`` into the Chien
search's ``counted``. The crossing stage leaves build/fp6 outside the
specification's 150 ps, because there the ``clk`` crossing registers spread
over 305 ps of insertion at ss (5,076 to 5,380 ps) and the stage delays only
the early ones of the two clocks' means.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - build/fp3 (seventh)
     - build/fp6
     - build/fp7
   * - overflow, first pass / after 10 extra iterations (tracks)
     - 2,675 / not read
     - 546 / 398
     - 396 / 338
   * - overflow by unit (after the iterations)
     - top 774, transmit insertion 502, MPCP receive 467, aligner 328 (over the macros)
     - aligner 226, FEC control 74, top 62
     - aligner 170, FEC control 65, top 57
   * - wire (m)
     - not read
     - 13.05
     - 13.05
   * - setup at ss after repair there (ns)
     - -1.688 / -1,319
     - -2.070 / -1,367
     - -1.764 / -1,112
   * - hold at ff (ns)
     - -0.598
     - +0.088
     - +0.032
   * - antennas
     - 2,506 nets, no repair
     - 2,388 nets, no repair
     - 2,355 nets, no repair (second run)

Hold at ff is met at global routing on build/fp6 (+0.088 ns against -0.598
on build/fp3): with the grant row free of the transmit and report buses
the clock nets to the north no longer detour round an overflowing band.

build/fp7 ran the antenna repair at global routing (``GRT_ANTENNA_REPAIR=1``).
The incremental routing of the 6,059 diodes' nets had not ended after 25
minutes, as on the fourth and sixth routings at higher overflow, and the
stage was stopped. build/fp6, which had finished its stage without antenna
repair, went on to detailed routing with one round of antenna repair after
it. build/fp7's stage was then run again without antenna repair on 3
threads beside the detailed routing; its figures are those in the table. Its
worst path runs from the FEC control's ``read_offset[0]`` into
``corrected_blocks`` (-1.764 ns), then the solver's broadcast (-1.565 ns).
It is 0.31 ns better than build/fp6 and is the floorplan for the next run.

The remaining overflow is vertical, in the west strip between y = 550 and
900 um, next to the west edge of codeword buffer 3. The nets there are the
aligner's window fan-out and the nets from the aligner's output registers
to the syndrome lanes and the upper row's write port. The macros block
met1 to met4, so a vertical route from the read channel's height to the
syndromes above the upper row must go round codeword buffer 3 through the
strip. A placement with the strip widened from 16 % to 18 % of the core
(build/fp8, band 13 %) is the trial of that cause.

The wider strip did not help. build/fp8 (strip 18 %, band 13 %, everything
else as build/fp7) left the aligner's overflow where it was and moved the
FEC control's nets onto the macros:

.. list-table::
   :header-rows: 1

   * - Side global routing after placement repair
     - build/fp7 (strip 16 %)
     - build/fp8 (strip 18 %)
   * - overflow (tracks)
     - 204
     - 2,270 (1,305 over the macros on 151 nets)
   * - by unit
     - aligner 122, top 51, FEC control 28
     - FEC control 1,966, top 115, aligner 103, solver 65
   * - wire (m)
     - 12.71
     - 13.52
   * - setup at ss before timing repair (ns)
     - -6.822 / -3,450
     - -6.652 / -2,897

Shifting both codeword rows 56 um east moved the solver's region with them,
and the FEC control's locator and window nets then crossed the grant row
between grant queue 1 and the round-trip table (x 1,600 to 1,900 um,
y 1,600 to 1,800 um) and the lower row's east end. The aligner's own
overflow at y 600 um stayed (96 tracks in the same gcells). The strip stays
at 16 %.

Detailed routing
----------------

build/fp6's global routing (398 tracks of overflow, congestion allowed)
went to ``do-5_2_route`` on 11 threads with at most 30 iterations, then one
round of antenna repair and the router again (``SKIP_ANTENNA_REPAIR_POST_DRT=0``,
``MAX_REPAIR_ANTENNAS_ITER_DRT=1``). The first pass routed clean, the first
time for this block:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Fourth routing
     - build/fp6
   * - 0
     - 158,489
     - 148,781
   * - 3
     - 21,989
     - 20,762
   * - 10
     - 1,017
     - 940
   * - 20 (fourth routing's last)
     - 111
     - 29
   * - 28 (stubborn tiles)
     - not run
     - 0

.. code-block:: text

   [INFO DRT-0195] Start 28th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 10311075 um.
   Total number of vias = 1336706.

It took 2 hours 26 minutes (iteration 0 about 17 minutes). The leftover
markers from iteration 18 on were met1 shorts in a few tiles, which the
stubborn-tile passes cleared. Antenna repair then inserted 6,116 diodes and
the router ran again.

The flow's antenna round did not work as intended. After ``repair_antennas``
the step calls the detailed router again with its full arguments, and the
router started over from the guides: 113,895 violations in its first
iteration, 14 minutes after the 6,116 diodes went in. The clean routing had
not been written out, since the step saves its database only at its end. A
second full routing (about 2.5 hours) could not end within this work, so the
step was stopped, and build/fp6 has no detailed routing database. The flow
now skips that round again (``SKIP_ANTENNA_REPAIR_POST_DRT=1``), so that the
clean routing is saved; antennas are to be repaired on the saved database by
a scripted round with incremental global routing of the diodes' nets only,
in the pattern of the revision B ECO script.

The current RTL on the new floorplan
------------------------------------

build/flow9 is ``make grt`` from commit 5057186 (RTL with the Chien root
check, top band 13 %, crossing stage on) on 4 threads, started once the
change had landed:

.. list-table::
   :header-rows: 1

   * - build/flow9
     - After the tree
     - Global routing stage
   * - setup at ss (ns)
     - -0.337 / -23.29
     - -3.406 / -1,183
   * - hold at ff (ns)
     - +0.150
     - +0.083
   * - worst crossing pair at ss / ff (ps)
     - 109.3 / 122.6
     - not read
   * - overflow, first pass / after 10 extra iterations (tracks)
     - not routed
     - 505 / 403 (aligner 175, FEC control 160, top 46)

``corrected_block_error`` is no longer among the failing endpoints at
global routing. The worst path is now a single group, from the FEC
control's ``read_offset[1]`` into ``corrected_blocks`` (-3.406 ns; -1.764 ns
on build/fp7, where it was also first), then the solver's broadcast. The
crossing pair meets the specification's 150 ps after the tree at both
corners. The read offset path is the next item to read.

What failed or went unchecked
-----------------------------

* No database of this run was routed to the end: the clean detailed routing
  was lost in the flow's antenna round (above). There is no extracted
  timing, DRC, LVS, antenna or IR figure, and sign-off was not run.
* build/fp7's first global routing stage was stopped in the antenna
  repair's incremental routing; its figures come from a second run without
  that repair.
* The remaining overflow (338 to 398 tracks) is the aligner's strip beside
  codeword buffer 3. The one trial on it (build/fp8, a wider strip) made the
  block worse. The overflow was left to the detailed router, which cleared
  it on build/fp6; global routing with congestion not allowed has not been
  run.
* Setup with global routing's parasitics is still short by 1.8 to 2.1 ns
  (Chien search's root count, FEC control's read offset into the corrected
  blocks, solver broadcast). The Chien path's restructuring
  (runs/chien_count.rst) landed after these runs and is not in them.
