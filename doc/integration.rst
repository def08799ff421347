Integration notes
=================

``mpcp`` is hardened as one flat block with eight SRAM macros, and the chip has one instance of it for each of its four PON ports.
These notes give what the chip level must provide at each instance and what it must check there.
Ports and registers are specified in the interface specification, and the floorplan in the specification (Floorplan).
Revision A and revision B (specification, Revision B) have the same ports and outline, and software tells them apart by ``REVISION`` (0000000Ah or 0000000Bh).

The block is not signed off yet (README, What is closed and what is open).
Each figure below names the run that measured it.
Figures of the handed layout are from the whole sign-off run and the own checks on the fifteenth routing's final layout, revision A (runs/signoff_fifteenth.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement at the block's ports
   * - ``clk``
     - 12.8 ns
     - core clock
   * - ``axi_aclk``
     - 25.6 ns
     - ``clk`` divided by two, rising edges on every second rising edge of ``clk``
   * - both, scan shift
     - 40 ns
     - the same shift clock on both ports

Register fields cross between ``clk`` and ``axi_aclk`` as ordinary timed paths, without synchronizers.
The chip must therefore deliver each rising edge of ``axi_aclk`` at the instance's ``axi_aclk`` pin within 0.15 ns of the coincident rising edge of ``clk`` at its ``clk`` pin, early or late, at every corner.
We time the block with that difference as extra uncertainty on every path between the two clocks (0.55 ns setup and 0.20 ns hold, against 0.40 ns and 0.05 ns within one clock).

The chip must check this difference at each of the four instances, at ss_100C_1v60 and ff_n40C_1v95, from the arrivals of both clocks at the two pins.
A timing run with the block's Liberty view does not show a miss, because the view has arcs from the clock pins to the block's ports but not the register paths between the two clocks inside the block.
Both clock pins are on the south edge, 40 um apart (``axi_aclk`` at x = 279.91 um, ``clk`` at x = 319.93 um), so the chip's two trees can end side by side.

Inside the block, the two trees are to be balanced at the registers that cross between them, within 150 ps at both corners.
This is not met: the worst crossing pair is 539.2 ps at ss and 265.6 ps at ff on the fifteenth routing's final layout, with the flow's extracted parasitics (runs/signoff_fifteenth.rst).
The 0.15 ns at the pins comes on top of the block's own balance.

Port budgets count from the mean clock arrival at the block's registers.
Sign-off holds the registers at ports within 0.5 ns of that mean, its bar for a block with macros, and this check passed on the fourth routing's layout (runs/route_fourth.rst). On the fifteenth routing's final layout the ``clk`` port registers spread over 714.3 ps at ss (``make clock-balance``), and sign-off's port skew figure is 0.493 ns, inside its bar (runs/signoff_fifteenth.rst).
The Liberty views carry the insertion delay from each clock pin to the port registers in their arcs, so the chip balances its tree against the views' arcs and not against the clock pin alone.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_aresetn`` the ``axi_aclk`` domain.
Both are synchronous and active low.
The chip's reset controller must assert each for at least 16 cycles of its own clock and release it synchronously to that clock, within the input budget below.
``rst_n`` drives 13 registers inside the block, one for each unit, placed with the units across the whole block, and ``axi_aresetn`` drives one at the block's edge.
The domain takes its reset from them one clock later, and each port is timed as an input of its clock (Port budgets below).
The interface specification (Reset behaviour) gives the exact edges.

The two resets can be released in either order.
While the core reset is in effect the AXI slave holds ``axi_awready`` and ``axi_arready`` low, so an access waits until the core domain is out of reset.
While the AXI reset alone is in effect, the datapath runs on with the reset values of the configuration.

Port budgets
------------

Input and output delays are counted from the mean arrival of the clock at the block's registers, which the chip level's clock tree must match at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``brx_*``
     - ``clk``
     - 5.8
     -
   * - ``denc_*``
     - ``clk``
     -
     - 6.4
   * - ``mac_rx_*``, ``mac_tx_*``
     - ``clk``
     - 5.1
     - 5.1
   * - ``dba_*``
     - ``clk``
     - 7.0
     - 6.4
   * - ``axi_*``
     - ``axi_aclk``
     - 9.0
     - 9.0
   * - ``rst_n``
     - ``clk``
     - 6.4
     -
   * - ``axi_aresetn``
     - ``axi_aclk``
     - 12.8
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 6.4
     - 6.4
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_aclk``
     - 12.8
     - 12.8

In scan shift every port is held to 20 ns, half the shift period.
``scan_en`` has a budget in scan shift only, because it must be held low in functional operation.
Scan shift times it through its buffer tree to the scan enable of every scan flip-flop and the test enable of both clock gates, and on the fifteenth routing's final layout it reaches the last of its 13,169 enable pins after 7.120 ns at ss, with 11.504 ns of setup slack and 0.638 ns of hold slack in scan shift (``make scan-en-settle``, runs/signoff_fifteenth.rst).

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``axi_aclk`` flip-flops, so no chain mixes clocks.
In scan shift ``scan_en`` is high and both clock ports carry the same 25 MHz shift clock.
``scan_en`` must be held low in functional operation.

The flow stitches the chains by location after placement and writes their order into ``scan_chains.txt`` beside the final database, which ``make handoff`` hands over with each revision.
The file has one ``chain <index> <clock port> <length>`` line for each chain, followed by its flip-flops from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, fourth routing (runs/route_fourth.rst)
     - Length, hand-off trial (runs/handoff_first.rst)
     - Length, handed layout (fifteenth routing, runs/signoff_fifteenth.rst)
   * - 0 to 6
     - ``clk``
     - 1,575 or 1,576
     - 1,577 or 1,578
     - 1,852 or 1,853; revision B leaves these chains as they are
   * - 7
     - ``axi_aclk``
     - 201
     - 201
     - 201 in revision A; 206 in revision B's chain file of its first routed trial (runs/eco_revb_trial.rst), whose scan shift check has not run

The hand-off trial was placed from the RTL with the GATE builder's change, which has 16 more flip-flops than the frozen RTL of the fourth routing.
Revision B adds five flip-flops to chain 7 (Revisions A and B, below).

Pins
----

Each interface has its own stretch of edge, with its pins spread evenly in bus order.
Pins are on met3 on the west and east edges and on met2 on the north and south edges.

* West: the burst receiver from 20 um above the keep-out, and the downstream encoder along the top band (the top 13 % of the core).
* East: the MAC receive in the lower half and the MAC transmit along the top band.
* North: the DBA grants at the west end, AXI4-Lite in the middle, and the DBA reports in the east 42 %.
* South: clocks, resets and scan, east of the keep-out.

Pins are placed at the floorplan and do not move after it.
The table below is written from the database by ``make pin-order``, and ``make handoff`` fails when a revision's final database has other pins than the table.
Each pin is given at its centre, edge by edge from the edge's south or west end.

.. include:: pin_order.rst

Keep-out
--------

The south-west corner of the outline, 250 x 250 um, is left for the chip's process and temperature monitor.
The block has no rows, cells or taps there, and its met1 to met4 are blocked there.
Eleven met5 straps of the block's grid pass over it (six ``VSS`` and five ``VDD``), without vias down.

The abstract LEF blocks every layer that the block uses over the whole outline, except the wells, li1 and met1 to met4 over the keep-out.
The monitor's wiring must leave the keep-out to the west or to the south, since met1 to met4 are blocked over the rest of the block, and it must stay off met5 there.
The nearest pins of the block are the first burst receiver pin, 23.7 um above it (y = 273.70 um), and ``axi_aclk``, 29.9 um east of it (x = 279.91 um).

Power
-----

The supplies are the nets ``VDD`` and ``VSS`` (the cells' ``VPWR`` and ``VGND``, the SRAMs' ``vccd1`` and ``vssd1``).
The grid has met1 rails, met4 vertical straps 1.6 um wide at a 27.14 um pitch, and met5 horizontal straps 3.2 um wide at a 40.8 um pitch for each net, with ``VSS`` and ``VDD`` straps 20.4 um apart.
The met5 straps run to the die edge at both ends.

Each met5 strap end is a supply pin of 3.2 x 3.2 um, on the west edge (x = 0 to 3.2 um) and on the east edge (x = 2830.4 to 2833.6 um).
There are 57 straps and 114 feed points for each net, centred at y = 51.68 + 40.8 k um for ``VDD`` and y = 31.28 + 40.8 k um for ``VSS``, with k = 0 to 56.
``make power-sources`` writes these points from the floorplan into the sign-off configuration, so the block's static drop is analysed with the grid fed at exactly these points.
The chip's grid must join every strap at both ends.
A strap fed from one end only carries its whole load over its whole length, which gives four times the drop of a strap fed from both ends.

The requirements' limit of 2% per rail (36 mV at 1.8 V) holds from the chip's supply to the block's cells, so it is shared between the levels.
This level takes 1% (18 mV), from its feed points to its cells.
The chip's grid must therefore hold every feed point within 1% of the supply, with each instance drawing its current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop, block only, SRAMs at 6 mW each
     - 0.466% on ``VDD``, 0.425% on ``VSS``
     - whole sign-off run on the second routing's layout (runs/signoff_first.rst)
   * - power per instance, an estimate without cell delays
     - 249 mW, about 139 mA at 1.8 V
     - whole sign-off run on the fourth routing's layout (runs/signoff_fourth.rst)
   * - static drop and power of the handed layout
     - 0.484% (8.72 mV) static drop, 255.6 mW
     - whole sign-off run on the fifteenth routing's final layout (runs/signoff_fifteenth.rst)

Sign-off's own bar for the block stays at the whole 2%, which is a locked limit, so the 1% share is read from the final run's ``ir_drop_pct`` figure and is not enforced by the sign-off run.

SRAM timing views
-----------------

The kit has the two SRAM macros with a typical view only (TT, 1.8 V, 25 C).
Block timing at ss and ff uses that view with twice the cell derate (0.90 early and 1.10 late, on delays and on setup checks), so every figure on an SRAM path is an estimate.
No port path runs through an SRAM, because every input ends at a register, every output leaves one, and SRAM read data lands in a register.
The block's Liberty views therefore rest on the standard cells' ss and ff views alone, and the SRAM estimate stays inside the block's own sign-off.

The block is timed with run-time copies of the SRAM Liberty files that lack the kit's 0.04 ns transition limit on address and mask pins, which no cell meets (``make views``).
A chip run that times the block flat from its netlist and SPEF needs the same copies, or it reports those pins.

Views
-----

``make handoff`` writes the views of revision A from the final database into build/handoff/a, and ``make handoff REVISION=b`` those of revision B into build/handoff/b.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mpcp.odb``, ``mpcp.gds``
     - final database and layout, with the SRAM macros' layouts merged in
   * - ``scan_chains.txt``
     - chain order, as under Scan
   * - ``mpcp.lef``
     - abstract, with every layer that the block uses blocked over its area apart from the keep-out
   * - ``mpcp.v``
     - netlist for timing, without taps, fill and decaps
   * - ``mpcp_lvs.v``
     - netlist with every cell and the supply pins
   * - ``pin_order.rst``
     - pin order of the revision's database, equal to the table under Pins
   * - ``mpcp_ss_100C_1v60.spef``, ``mpcp_ff_n40C_1v95.spef``
     - parasitics extracted with the kit's maximum and minimum rules
   * - ``mpcp_func.sdc``, ``mpcp_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``mpcp_ss_100C_1v60.lib``, ``mpcp_ff_n40C_1v95.lib``
     - timing views, one for each corner, serving both modes

The SDC files are the committed constraints of each mode and stand alone: they need only the netlist, the SPEF and the Liberty files.
The committed files count port budgets from the mean clock arrival through a helper of the sign-off installation.
The handed copies name instead the register whose clock pin is nearest that mean at both corners at once, and they set the clocks propagated.
Sign-off measures the mean in a session for each corner, so port slack with the handed SDC can differ from sign-off's by the distance between that register's arrival and each corner's own mean.
The names are the block's own, so a chip run takes the instance's path in front of them.

Each Liberty view is written in an OpenROAD session with only its corner's libraries loaded, because with several corners loaded ``write_timing_model`` gives every view the slow corner's clock-to-output, which would hide hold misses at the chip.
The views are written from the handed functional SDC without its input driving cell, which belongs to the chip.
They serve scan shift too, because the scan flip-flops' Liberty checks both data inputs whatever the scan enable, so the ``scan_in`` ports have their setup and hold arcs in these views as well.
A view written from the scan shift constraints came out the same apart from its name (runs/handoff_first.rst).
The views are written without the functional mode's case analysis on ``scan_en``, so they carry its setup and hold arcs for scan shift.
The arcs include the block's clock insertion delay, which runs from 4.546 to 5.296 ns over the ``clk`` registers at ss after the sixth routing's clock tree, with placement parasitics (runs/route_sixth.rst). On the fifteenth routing's final layout the mean clock arrival at the ``clk`` registers is 6.018 ns at ss and 2.183 ns at ff, and sign-off's clock skew figure is 0.959 ns (runs/signoff_fifteenth.rst).

Revisions A and B
-----------------

Revision A is the frozen design.
Revision B is one functional change, made as an ECO on revision A's routed database (specification, Revision B).
It adds a 5-bit correction limit in bits 12 to 8 of ``FEC_CONTROL`` (reset value 16), and a codeword whose error locator has a degree above the limit passes uncorrected, flagged and counted as uncorrectable.
Its five flip-flops join the ``axi_aclk`` leaves of the register block and scan chain 7, and the clock tree and the pins stay as they are.
Both revisions ship, because revision B awaits the customer's approval of its miscorrection rate, and the chip takes one of them at each tape-out.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Final database
   * - A
     - ``make handoff``
     - ``6_final.odb`` of the flow's results
   * - B
     - ``make handoff REVISION=b``
     - ``6_final.odb`` under ``ECO_RESULTS`` (build/eco/flow/results/sky130hd/mpcp/revb)

``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_CHAINS`` name another database, layout or chain file for either revision.
The outline, pins, keep-out, feed points and abstract are the same for both, and ``make handoff`` checks the pins of each against the table under Pins.
The chip can therefore move from one revision to the other by swapping the instance's layout, netlists, SPEF and Liberty views, without touching its floorplan.
The two abstracts should be equal, which ``diff build/handoff/a/mpcp.lef build/handoff/b/mpcp.lef`` confirms.

Software tells the revisions apart by ``FEC_CONTROL`` after reset: it reads 00000001h on revision A, whose bits 12 to 8 are reserved and read as zero, and 00001001h on revision B.
