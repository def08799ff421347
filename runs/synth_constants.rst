Constants across module boundaries
==================================

The second synthesis, on the RTL with one CRC helper in place of the
per-column ones, gave 240,537 cells. One of them stood out: the timestamp
contribution in ``u_tx_insert`` is a ``crc32_update`` over 44 bytes of which
only four are not constant zero, yet it mapped to 13,952 cells.

Hierarchical synthesis keeps every module above 2,000 gate equivalents as its
own netlist module, and Yosys then does not push constants into it. We set
``SYNTH_OPT_HIER = 1``, which runs the hierarchy optimization that carries
constants across boundaries and keeps the modules otherwise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - ``u_tx_insert/timestamp_crc``
     - 13,952
     - 937
   * - ``u_gate_builder/checksum``
     - 1,870
     - 863
   * - ``u_fec/solver``
     - 84,293
     - 82,509
   * - ``u_aligner``
     - 11,413
     - 10,473
   * - Total
     - 240,537
     - 224,074

Standard-cell area fell from 1.358 to 1.285 mm2. The GATE builder was edited
between the two runs, so its 1,000-cell change is not all due to the setting;
the other units had the same RTL.

The block is still 2.8 times the sign-off ceiling of 80,000 cells. The solver
alone (82,509 cells, 1,359 flip-flops) is above the plan's 31,000 for solver
and initializer together, and the syndrome unit (24,311) and Chien search
(26,227) are each about three times their estimates. These are RTL sizes, not
synthesis settings.
