Trials on the fifteenth routing's routed database
=================================================

Three runs on copies of the fifteenth routing's detailed-routing database
(5_2_route.odb of build/flow15, 16 violations after iteration 30, counted
from 0; runs/route_fifteenth.rst), each aimed at a miss that sign-off read
on its final layout (runs/signoff_fifteenth.rst). None of them is in the
layout that sign-off read.

Where the router's violations are
---------------------------------

The 16 violations are on met1. All but two lie in a patch of the decoder's
cells about 60 um square, 1,160 to 1,220 um east and 1,518 to 1,555 um
north, just south of grant queue 1. Read from the database, each short
there joins two pins of one cell: ``u_fec/_23358_`` (o21ai_0, A1 and A2),
``u_fec/_24140_`` (nor2_1, A and B), ``u_fec/_30625_`` (a22oi_2, A1 and
A2), ``u_fec/_23012_`` (nand3_1, A and C), and ``u_fec/_22703_`` with its
neighbour ``u_fec/_23402_``. The router reaches one pin with a met1 wire
that touches the next. Outside the patch are ``u_fec/_10681_`` against
``VSS`` at (2,486, 653) um and one marker at (2,435, 1,590) um.

Second part of detailed routing (build/flow18)
----------------------------------------------

``make route-resume FLOW_DIR=build/flow18 NUM_CORES=8`` on the database,
22:13 to 23:19. Violations after each iteration, counted from 0:

.. code-block:: text

   iterations 0 to 3:   16   (no change, as on the flow's small example)
   iteration 4:         15   (12 min, 8 threads busy)
   iteration 11:         9
   iterations 18 to 30:  8

The stubborn-tile iterations take 5 to 12 minutes each and the guide
iterations under a minute. What is left is the five same-cell shorts in
the patch, each reported twice, and no other.

Moving the cells at the markers (build/flow19)
----------------------------------------------

flow/route_eco.tcl (``make route-eco``) gives every cell with a pin of a
violating net within 1.5 um of a marker one clear site on each side,
legalizes them with every other cell locked, and routes again every net
whose pins moved or that has a marker, together with the clock repeater
below. Run with 4 threads and 10 iterations at most, 22:52 to 23:34:

.. code-block:: text

   cells moved:        12 (11 at the markers, and the repeater), at most 5.4 um
   nets routed again:  39
   violations:         1201, 573, 440, 407, 393, 383, 356, 344, 344, 343, 283

Of the 283 left (226 shorts, 56 spacing, one minimum hole), 212 are in
the same patch, now on met1 to met4, 55 at ``u_fec/_10681_``'s place in
the south-east and 16 on met2 at the other marker's place, (2,426 to
2,438, 1,586 to 1,656) um; none is at the clock repeater. Taking up the
wires of nets in the patch lets the router put them back only at far
higher cost than the wires that it had packed there, so this way does not
serve, and the script is not part of the flow. It stays in the tree,
outside the flow, with the clock repeater, which the next run takes alone.

Clock repeater alone (build/flow20)
-----------------------------------

The same script with no markers (an empty report) on build/flow18's
database, 6 threads, 4 iterations at most: one clkbuf_16 on
``clknet_7_110__leaf_clk_regs`` at the round-trip table's north-west
corner, five sinks moved to it and the balancing load beside the driver
kept.

.. code-block:: text

   route_eco: mpcp_clock_repeater_0 (sky130_fd_sc_hd__clkbuf_16) on clknet_7_110__leaf_clk_regs,
              5 sinks moved to clknet_7_110__leaf_clk_regs_repeated, 1 kept
   route_eco: mpcp_clock_repeater_0 at 1794920 2056320
   route_eco: 2 nets to route again
   violations: 8 after iterations 0 to 4 (the second part's 8, none new)

The layout was finished with the flow's fill, report and GDS steps
(ORFS ``do-`` targets, 4 threads) and sign-off's clock check alone was run
on it:

.. code-block:: text

   signoff run signoff/mpcp.toml -D flow=build/flow20 --only clocks --out build/signoff/flow20 -j 4
   OPEN  clocks  14 of 16 items passed, 2024 s
         fail slew/func/tt_025C_1v80: 213.38 ps (at most 150), u_aligner/aligned_blocks[66]$_DFF_P_/CLK; 8 of 13167 pins over

So the repeater takes the round-trip table's register off the list, and
eight pins stay over. The worst of them, ``u_aligner/aligned_blocks[66]``,
hangs directly on a branch net of the tree, ``clknet_7_74__leaf_clk_regs``,
whose clkbuf_16 driver at (1,519, 522) um, by codeword buffer 1's
north-east corner, drives eleven leaf buffers in the gap between codeword
buffers 1 and 4 and that one register. The other seven pins were not
traced. Both are the clock tree builder's placement beside the macros, and
a repeater for each is a trial for the next layout, not made here.

Resizing the cells at the markers (build/flow21)
------------------------------------------------

``make route-eco ROUTE_ECO_ACTION=resize`` on build/flow20's routed
database, with its 8 markers, 4 threads, 10 iterations at most: the cells
at the markers take the next drive strength of their function, whose pins
lie elsewhere (nor2_1 to nor2_2, nand3_1 to nand3_2 twice, o21ai_0 to
o21ai_1, a22oi_2 to a22oi_4; the o32ai_4 has no larger size), and 21 nets
are routed again:

.. code-block:: text

   violations: 797, 380, 280, 262, 259, 259, 255, 253, 235, 235, 212

As with the moved cells, the patch has no room for the nets that are taken
up, and 212 are left after iteration 10.

What crowds the patch
---------------------

Read from the fifteenth routing's routed database, the cells (taps, fill
and decaps left out) cover 40.8% of the patch, 1,160 to 1,220 um east by
1,515 to 1,560 um north, against 41.1% in the 200 by 170 um round it, 50.1%
in the same band 300 um east and 60.9% in the decoder 400 um south. Global
routing left overflowed edges there: 13 of the macro crossing stage's 285
overflow markers lie between 1,100 and 1,300 um east and 1,450 and 1,620 um
north, each one track over a capacity of 16 to 19. So the patch is crowded
by wires that pass through it, in the channel south of grant queue 1, not
by its cells, and the router's leftovers there need a global routing with
less demand in that channel, from a new layout, not an ECO on this one.
By their pins, 326 nets have a pin in the patch and the pin boxes of 138
more cover it; 128 of those 138 are the decoder's own (110 of ``u_fec``'s
top level, 18 of the Chien search) and 27 span more than 300 um. The routed
wires were not traced net by net, so whether the macro crossing stage,
which moves cells to the macros' ends, sends wires through the patch is not
known.
