Chien root count into the block error flags
===========================================

The eighth routing's global routing report (build/fp6, ss_100C_1v60 with
global routing's parasitics) has its worst path at -2.070 ns. It starts at
``u_fec/chien/counted[16]``, launched from the gated Chien clock with
4.87 ns of insertion delay, and runs through the count of the 17 ``counted``
bits (``window_roots``), the add of ``root_count``, the compare with
``degree`` (``sweep_failed``), and in the decoder through ``failing_now`` and
``word_flagged`` into ``corrected_block_error[0]`` and ``[1]``. That is
about 20 cells: an XOR3 adder tree, a 5-bit add, the compare and the flag
logic. The solver's ``delta`` into ``counted`` fails in the same report
(-1.74 ns), so the change must not lengthen the path into ``counted``. This
report is the reason for the change below.

Change
------

Both parts of the path are shortened, and neither moves logic in front of
``counted``.

* The Chien search holds ``missing_roots``, which is ``degree`` less
  ``root_count``. The root check compares ``window_roots`` with
  ``missing_roots``, or with ``degree`` in a sweep's first window, so no
  adder sits between the count and the compare. ``missing_roots`` is formed
  at every edge from the next values of ``degree`` and ``root_count``, not
  from itself, so that it equals their difference after any edge and the
  proof needs no invariant. ``root_count`` and ``degree`` stay as they were.
  This adds five flops.
* The decoder's block error flag register takes the root check at its own
  input: ``corrected_block_error <= block_flagged | (block_checked &
  sweep_failed)``, where ``block_flagged`` holds every other reason to flag
  the word and ``block_checked`` says that the sweep ending in this clock is
  the word's own. Written as one expression, ABC treated ``sweep_failed`` as
  an input that arrives at the clock edge and folded it into the descriptor
  selects, eight logic cells deep. ``keep`` on the two nets makes them cut
  points for ABC, which leaves one ``a21o`` after the check.

Options weighed, by depth at ss (a full adder or mux4 about 1.2 ns, an XOR2
about 0.45 ns):

.. list-table::
   :header-rows: 1

   * - Option
     - Effect on the path
     - Taken
   * - ``degree - root_count`` in a register
     - the 5-bit add goes, about 1.2 ns
     - yes
   * - partial counts of lane pairs registered as ``counted``
     - one adder level less after ``counted``, but an XOR2 after each root
       compare on the solver's failing path into ``counted``
     - no
   * - the decision a window earlier
     - the last window's roots exist only in the clock it is live, so only
       the compare's other operand can be formed ahead, which the first
       option does
     - in that form
   * - the root check at the flag register's input
     - about 3 ns of decoder logic after ``sweep_failed`` goes
     - yes

Proof
-----

``scripts/unit_resets/equiv.sh`` proves the two versions of mpcp equivalent
cycle for cycle, with the Chien search's logic kept (``KEEP=fec_chien``). The
gold folder holds the RTL of commit 8f6ee8a and the gate folder this
change::

   KEEP=fec_chien scripts/unit_resets/equiv.sh GOLD GATE build/chien_count/equiv.log

   Found 24715 unproven $equiv cells (1350 groups) in equiv:
   Proved 24715 previously unproven $equiv cells.
   Proved 0 previously unproven $equiv cells.
   Of those cells 24715 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

``equiv_simple`` proved every cell, so the induction had nothing left. The
run took 14 minutes of one thread and 9.3 GB.

Every register of the old version keeps its name and its value in the new
one. The new register, ``missing_roots``, is proved through its inputs one
clock back, and the removed wires (``total_roots``, ``failing_now`` and the
old ``word_flagged``) are matched by nothing.

Revision B's RTL, with eco/rtl.patch applied to both versions, is proved
in the same way, so revision B's function is unchanged as well::

   INDUCTION=0 KEEP=fec_chien scripts/unit_resets/equiv.sh GOLD_B GATE_B build/chien_count/equiv_revb.log

   Found 24726 unproven $equiv cells (1353 groups) in equiv:
   Proved 24726 previously unproven $equiv cells.
   Of those cells 24726 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

A copy in which ``missing_roots`` leaves out the live window's roots
(``next_degree - kept_roots``) fails the proof, which names the check::

   INDUCTION=0 KEEP=fec_chien scripts/unit_resets/equiv.sh GOLD WRONG build/chien_count/equiv_wrong2.log

   Unproven $equiv ...: \u_fec.chien.sweep_failed_gold \u_fec.chien.sweep_failed_gate
   Unproven $equiv ...: \u_fec.sweep_failed_gold \u_fec.sweep_failed_gate
   Of those cells 24713 are proven and 2 are unproven.
   ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.
   VERDICT FAILED (yosys exit 1)

The bench's ``uncorrectable`` and ``workload`` runs fail on the same copy,
with correct blocks flagged from pair 10 on::

   BENCH FAIL cycle 204: mac_rx pair 10: expected ctrl 0000 data 32d62bd341371421475aa4ed070e8fd9, got ctrl ffff data fefefefefefefefefefefefefefefefe

A first wrong copy, whose count is not restarted at a sweep's first window,
also fails the proof at ``sweep_failed`` (24,713 of 24,715 cells) but passes
those two runs. It gets only the second window's check wrong, and every
sweep has at least three windows, so no port shows it. Neither copy was
committed.

Testbench
---------

``signoff run signoff/mpcp.toml --only design,bench -j 1`` passes design 14
of 14 and bench 16 of 16, with 15.5 clocks a codeword and a latency of 27
clocks (40 for queued codewords), as before.

``signoff run signoff/mpcp.toml --only coverage,mutants -j 3`` passes
both, with 98.97 % of lines and 99.07 % of branches covered and 28 of 30
and 20 of 20 mutants caught. The two survivors are the ones that
tb/README.rst argues no port shows.

Revision B's patch applies to the new RTL unchanged, because it touches
neither the root check nor the flag register. ``make eco-bench`` passes all
twelve runs of revision B's bench on it, ``limit`` among them, with 15.5
clocks a codeword and a latency of 27 clocks (40 queued) in ``workload``.

Measurement
-----------

``scripts/chien_count/measure.sh NAME RTL_DIR`` synthesizes the FEC decoder
with the flow's commands (units above 2,000 cells kept apart, the
Kogge-Stone adder map, ``abc -D 12800`` to ss_100C_1v60), with register stubs
for the solver, the codeword buffer and the syndrome unit, and times it in
OpenSTA at 12.8 ns with 0.4 ns of setup uncertainty and 5 % OCV. These are
unplaced estimates: no wire load, ideal clocks, so the gated clock's
insertion delay is not in them. A second timing in OpenROAD takes ABC's
buffers out, as the flow's floorplan does, and lets ``repair_design``
buffer for slew and capacitance alone.

The old path, as synthesized::

   0.617 ^ chien/_23737_/Q (sky130_fd_sc_hd__dfxtp_1)
   1.704 v chien/_16347_/X (sky130_fd_sc_hd__xor3_1)
   ...
   7.357 v chien/_16397_/X (sky130_fd_sc_hd__maj3_1)
   8.080 ^ chien/_20501_/Y (sky130_fd_sc_hd__nand3_1)      sweep_failed
   8.649 ^ _24924_/X (sky130_fd_sc_hd__and2_1)
   ...
  10.669 ^ _24931_/Y (sky130_fd_sc_hd__o41ai_1)
  11.834 ^ _29664_/Y (sky130_fd_sc_hd__nor2b_1)
  12.042 ^ _33033_/D (sky130_fd_sc_hd__dfxtp_1)           corrected_block_error
          0.226   slack (MET)

and the new one::

   0.617 ^ chien/_23907_/Q (sky130_fd_sc_hd__dfxtp_1)
   1.704 v chien/_16448_/X (sky130_fd_sc_hd__xor3_1)
   ...
   6.995 v chien/_20986_/Y (sky130_fd_sc_hd__nand3_1)      sweep_failed
   7.786 v _29493_/X (sky130_fd_sc_hd__a21o_1)
   8.015 v _32915_/D (sky130_fd_sc_hd__dfxtp_1)           corrected_block_error
          4.111   slack (MET)

Slack in ns, with logic cells after the launching register in brackets
(buffers not counted). The first step is the Chien search's change alone.

.. list-table::
   :header-rows: 1

   * - Path, FEC decoder alone
     - Before
     - Chien search's change alone
     - Both changes
   * - ``counted`` to ``corrected_block_error``
     - +0.226 (21)
     - +1.491 (18)
     - +4.111 (12)
   * - ``counted`` to ``entry_late_fail``
     - +1.733 (16)
     - +3.047 (13)
     - +2.943 (14)
   * - ``counted`` to the event registers
     - +1.777 (16)
     - +3.094 (13)
     - +2.988 (14)
   * - into ``counted``
     - +0.640 (10, 6 buffers)
     - +0.168 (10, 10 buffers)
     - +0.153 (9, 10 buffers)
   * - into ``root_count``
     - +3.906 (11)
     - +3.674 (10)
     - +4.071 (11)
   * - into ``missing_roots``
     - none
     - +3.375 (13)
     - +2.996 (12)
   * - ``counted`` to ``corrected_block_error``, ABC's buffers out
     - +0.721
     - +1.966
     - +4.784
   * - into ``counted``, ABC's buffers out
     - -2.205
     - -2.128
     - -1.810

The logic into ``counted`` is the same in all three. Its slack moves with
the number of ABC's buffers on the solver's and the load's fan-out, which
the flow takes out, and without them it is no worse than before. The new
register adds one path from the solver's done flag, through ``load`` and
the ``degree`` select into the subtraction, at +4.218 ns against +0.153 ns
for the done flag's worst path into ``counted``.

The whole block was also synthesized with the flow (``make synth`` on one
thread in a build folder of its own, 7 minutes) from both versions, and
timed with the same script (``TOP=mpcp SCOPE=u_fec``):

.. list-table::
   :header-rows: 1

   * - Whole block, flow synthesis
     - Before
     - After
   * - ``u_fec/chien/counted`` to ``u_fec/corrected_block_error``
     - +0.723 (19)
     - +3.478 (12)
   * - ``counted`` to ``entry_late_fail``
     - +2.121 (14)
     - +2.312 (14)
   * - into ``counted``
     - -0.463 (10, 9 buffers)
     - +0.246 (9, 12 buffers)
   * - cells, flip-flops
     - 158,755, 11,258
     - 158,821, 11,263
   * - standard-cell area
     - 1,302,912 um2
     - 1,298,239 um2

The before column matches the eighth routing's synthesis (158,755 cells).
The ``a21o`` after ``sweep_failed`` survives the flow's synthesis, and the
kept nets are ``u_fec/block_flagged`` and ``u_fec/block_checked``. The five
new flip-flops are ``missing_roots``. The other cell and area changes are
ABC's, in units that did not change.

What failed or went unchecked
-----------------------------

* Every figure above is an unplaced estimate: no wire load, ideal clocks,
  and none of the gated Chien clock's insertion delay. No placement, clock
  tree or routing has been made with the change.
* Before this change the same path was +0.723 ns unplaced in the whole
  block and -2.070 ns in the eighth routing, about 2.8 ns apart. If the
  change keeps that difference, ``corrected_block_error`` ends near
  +0.7 ns, and ``counted`` into ``entry_late_fail``, now the worst path
  from ``counted``, near -0.5 ns. That path runs from ``sweep_failed``
  through its fan-out to the 16 descriptors, which this change leaves as
  it was.
* The count itself is still an adder tree of about 5.5 ns in front of a
  5-bit compare. A carry-free compare of the tree's two last rows with the
  expected count would save its final carry chain, perhaps 0.5 ns, but ABC
  restructures the tree, so it was not tried.
* The first proof run on a wrong copy, with ``equiv_induct``, grew past
  28 GB in the induction and was stopped, so ``INDUCTION=0`` was added to
  the script. The passing run for revision A used the full script.
* The scan shift check was not run on this change.
  ``missing_roots`` has no reset, like ``root_count`` and ``degree`` from
  which it is formed, and the four-state reset check (``make
  reset-xcheck``) passes on the RTL in all three runs (315 ``mac_rx``
  pairs, 30 reports, 241 grants and 63 AXI accesses in the first). It was
  not run on a netlist.
