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
