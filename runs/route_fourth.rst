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
trees instead. Run ahead of the flow's own repair_design on the placed
netlist, it inserted 10,949 buffers in 14,660 nets in 70 seconds, and the
whole repair took 8 minutes instead of 32:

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
