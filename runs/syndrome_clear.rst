Syndrome clear at a codeword start
==================================

The four-state reset check (``make reset-xcheck``) failed on the
synthesized netlist in all three runs, with ``dba_report_valid`` unknown from
cycle 91 and ``mac_rx_valid`` and ``axi_rvalid`` from 102. The first unknown
registers were syndrome accumulator bits at cycle 49, the first codeword
start. The accumulators take no reset, and the RTL drops their old value at
a start (``STEP_START`` selects 0 for it), but synthesis merged that select
into the XOR trees, where an unknown old value and its complement meet in
AND-OR cells and stay unknown. The syndrome start proof shows that this is
four-state pessimism (Own checks, section Unknowns in the netlist's reset check). This failing check is the reason
for the change below.

Change
------

The decoder registers a clear flag beside the step codes, set when block 0
of the word starts a codeword, or block 1 starts one and block 0 holds no
block. In both cases the accumulator's value is not used again. The syndrome
unit passes the accumulator through ``fec_syndrome_clear``, one AND for each
bit with the inverted flag, before the hold and the multiplies of both block
stages. The final syndromes still read the accumulator itself, because a
codeword can end in block 0 while the next one starts in block 1. The
instance carries ``keep_hierarchy``, so ABC maps the syndrome logic with the
cleared value as an input that it cannot merge back into the trees.

A first try cleared each block stage's old value ahead of its multiplies
with an AND from the registered start flag, inside the syndrome module.
Synthesis merged it again, and the check failed as before
(``dba_report_valid`` unknown from cycle 91). Bytes 13 and 27 of the
accumulator (16 bits) stayed unknown after the start at cycle 49, where
block 0 starts and block 1 takes ``STEP_8``. Synthesized alone, the unit
left 1 to 4 bits unknown when block 0 starts, also with the hold cleared as
well, and none with the AND in its own module.

Results
-------

``make synth`` in a build folder of its own on 3 threads, 7 minutes, then
``make reset-xcheck NETLIST=.../1_2_yosys.v``::

   reset_xcheck both: traffic: 315 mac_rx pairs, 30 reports, 241 grants, 127 mac_tx words, 63 AXI accesses
   reset_xcheck core: 0 unknown output samples after the reset alone
   reset_xcheck axi: 0 unknown output samples after the reset alone
   reset_xcheck: 3 passed, 0 failed

The check on the RTL passes as before, 3 of 3 runs of 1000 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Clear inside the syndrome module
     - Clear in its own module
   * - reset check on the synthesized netlist
     - fail, ``dba_report_valid`` from cycle 91
     - fail, ``dba_report_valid`` from cycle 91
     - pass, 3 of 3 runs
   * - accumulator bits unknown after the first start
     - 25
     - 16
     - 0
   * - cells by the flow's count by unit
     - 157,381 (runs/route_sixth.rst)
     - 157,520
     - 158,755
   * - syndrome unit
     - not counted
     - 17,746
     - 18,746

The last two columns include the reset registers of runs/unit_resets.rst
(12 flip-flops). The clear costs 256 ANDs and about 750 cells more in the
syndrome unit, because ABC no longer shares the multiplies of the
accumulator between the step logic and the final syndromes. The standard-cell
area grows from 1,289,712 to 1,302,912 um2, which raises the starting
utilization in the frozen outline from 46.03 % to 46.24 %.

The syndrome start proof now holds the clear at 1 where block 0 starts and
at 0 in the carry case, and counts the clear among the miter's inputs (151,
663 after the accumulators are exposed)::

   syndrome_start_proof: start_block0 passed: Networks are equivalent, and = 0, 0 s
   syndrome_start_proof: start_block1 passed: Networks are equivalent, and = 33564, 0 s
   syndrome_start_proof: parity_block0 passed: Networks are equivalent, and = 9556, 1 s
   syndrome_start_proof: carry passed: Networks are NOT EQUIVALENT, and = 40678, 0 s

Proof
-----

``scripts/unit_resets/equiv.sh`` (runs/unit_resets.rst) proves the RTL with
the reset registers by unit and this change equivalent at mpcp, with the
syndrome unit and its clear module kept
(``KEEP="fec_syndrome fec_syndrome_clear"``). The accumulator and every
register keep their names and are compared. The old value inside the block
stages does change on purpose where it is cleared, so the 65 wires
``u_fec.syndrome.stage`` and ``g_stage[b].g_syndrome[i].previous`` are left
unmatched. That the clear is set only where the step code discards the old
value is what ``equiv_simple`` shows by looking one clock back through the
decoder's step registers::

   Found 24673 unproven $equiv cells (1337 groups) in equiv:
   Proved 24417 previously unproven $equiv cells.
   Found 256 unproven $equiv cells in module equiv:
   Proved 256 previously unproven $equiv cells.
     Of those cells 24673 are proven and 0 are unproven.
     Equivalence successfully proven!
   VERDICT PROVEN

The 256 cells left to the induction are the accumulator bits. It took 25
minutes of one thread. A copy whose clear module keeps the value only while the
flag is set (the flag's inversion left out) fails on every accumulator bit
and on the multiplied old value of both block stages (``advanced``)::

     Of those cells 23905 are proven and 768 are unproven.
   VERDICT FAILED (yosys exit 1)

Testbench
---------

``signoff run signoff/mpcp.toml --only design,bench -j 1`` on this change,
with the reset registers of runs/unit_resets.rst, passes design 14 of 14
and bench 16 of 16, with 15.5 clocks a codeword and a latency of 27 clocks
(40 for queued codewords), as before.

What failed or went unchecked
-----------------------------

* No placement or timing run has been made with the clear. It adds one AND
  between the accumulator and the step logic of block 0, on the loop from the
  accumulator to itself, and not on the lane path that limits the syndromes.
* The reset check was run on the synthesized netlist only, not on a final
  netlist with scan chains.
* The size grows by 1,374 cells, on a block that already misses sign-off's
  size bar (signoff/pending).
