First synthesis of the full RTL
===============================

The first synthesis of the complete RTL mapped to 741,555 cells, about nine
times the plan's 77,000 and over the sign-off ceiling of 80,000. The flow
stopped there; no floorplan was sized from this netlist.

Settings were those of ``flow/config.mk``: hierarchical synthesis with a keep
size of 2,000 gate equivalents, the ABC delay script (``ABC_AREA = 1``), no
adder map and ``SYNTH_ARGS = -noabc``, mapped to the ss_100C_1v60 library.
The netlist has 9,650 flip-flops and 3.74 mm2 of standard cells, before scan
replacement.

Cells by unit
-------------

From ``scripts/cells_by_unit.tcl`` on ``1_synth.odb``, with repeated instances
added up (areas rounded per unit, so the column sums within 20 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Plan (cells)
   * - ``u_tx_insert``, 32 CRC columns of 13,952 cells
     - 452,253
     - 414
     - 2,136,649
     - 5,000 with the GATE builder
   * - ``u_fec/solver``
     - 85,278
     - 1,359
     - 429,448
     - 31,000 with the initializer
   * - ``u_gate_builder``, 32 CRC columns of 1,870 cells
     - 65,470
     - 253
     - 347,623
     - (above)
   * - ``u_fec/syndrome``
     - 26,923
     - 256
     - 155,323
     - 9,000
   * - ``u_fec/chien``
     - 25,877
     - 485
     - 134,699
     - 6,000
   * - ``u_fec`` evaluation units, 4 of 6,537
     - 26,148
     - 104
     - 125,672
     - 10,000
   * - ``u_fec`` other (root queue, syndrome slots, corrector)
     - 21,608
     - 3,080
     - 168,412
     - 4,000
   * - ``u_aligner``
     - 11,413
     - 470
     - 57,282
     - 6,000
   * - ``u_mpcp_receive`` with its FCS check
     - 9,515
     - 613
     - 60,526
     - 3,000
   * - ``u_registers`` with its counters
     - 5,307
     - 638
     - 34,283
     - 3,000
   * - ``u_grant_queue``, ``u_round_trip``, ``u_report_fifo``
     - 5,207
     - 1,616
     - 56,012
     - (above)
   * - ``u_rx_decoder``, ``u_local_time`` and the top
     - 6,556
     - 362
     - 35,966
     - 3,000
   * - Total
     - 741,555
     - 9,650
     - 3,741,879
     - 77,000

Diagnosis
---------

Two thirds of the cells sit in the CRC-32 columns of the transmit insertion
and the GATE builder, each column an unrolled ``crc32_update`` over a wide
word. The solver came out at 2.7 times its estimate. Both units were being
rewritten while this run went on; the record stands for the RTL as it was
read, and the next synthesis is judged on its own.

Not checked here: timing, since no placement was made from this netlist.
