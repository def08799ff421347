FEC unit timing restructuring
=============================

Placed on their own, the upstream FEC units missed the 12.8 ns clock by up
to 7 ns at ss_100C_1v60. The worst paths were the syndrome chain from the
aligner's registers into the accumulators and the syndrome queue, the root
picks in series into the evaluation units, and the Chien search's offset
multiply into the root detection. Each step below changes the RTL cycle for
cycle equivalently, is proved so against the version before it, and is
measured with the same unit placement.

Measurement
-----------

``scripts/fec_timing/measure.sh NAME RTL_DIR`` synthesizes the burst aligner
and the FEC decoder from ``RTL_DIR`` under the wrapper
``scripts/fec_timing/upstream_front.sv``, with the hierarchy kept. The solver
and the codeword buffer are replaced by register stubs in the same folder (the
buffer's read data comes from a falling-edge register, as from the macros).
Every rising-edge flop is mapped to ``sky130_fd_sc_hd__sdfxtp_1`` and logic by
``abc -D 12800`` to the ss_100C_1v60 Liberty without the lpflow and probe
cells.

OpenROAD places the netlist in a square core at 55% utilization with global
placement at target density 0.65, runs ``repair_design`` only (electrical
repair, no timing repair) with two threads and reports the worst setup slack
into the flops of each unit, with parasitics from ``estimate_parasitics
-placement``. The clock is ideal at 12.8 ns with 0.4 ns setup uncertainty and
``set_timing_derate -early 0.95 -late 1.05``. The burst receiver inputs have
5.8 ns of input delay and the other inputs 0.81 ns.

The units are groups of endpoints by instance name:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
   * - aligner
     - ``u_aligner/*``
   * - syndromes
     - ``u_fec/syndrome/*``
   * - FEC control
     - flops of ``u_fec`` itself (syndrome queue, descriptors, correction windows)
   * - root queue
     - ``u_fec/root_queue/*``
   * - evaluation units
     - ``u_fec/g_unit*``
   * - Chien search
     - ``u_fec/chien/*``

The wrapper first used for these figures left the decoder's
``aligned_position`` and ``aligned_data_blocks`` inputs unconnected, so paths
from the aligner's position registers were not timed. The wrapper in
``scripts/fec_timing`` connects them, and the starting point was measured
again with it (``v0`` below). The worst paths of the first two figures start
at ``aligned_valid`` either way, so they moved by less than the spread between
placements.

The spread is large. The aligner and the Chien search are not changed by the
first step, yet their slack moved by 0.66 ns and 0.88 ns between the ``v0``
and ``v1`` placements, so a difference below about 0.9 ns between two
versions says little.

``scripts/fec_timing/equiv.sh GOLD_DIR GATE_DIR TOP LOG FILE...`` proves two
versions equivalent with Yosys: it reads both, flattens them, matches
registers and wires by name (``equiv_make``) and proves every next state and
output from equal register values (``equiv_simple``). ``SEQ=2`` lets it look
one clock back through registers that only one version has, and ``BLACKBOX``
keeps named modules (the solver, the buffer, the clock gates) as black boxes.

Step 1, root picks in parallel
------------------------------

The root queue gave unit 0 the lowest root, unit 1 the highest, unit 2 the
lowest of those left and so on, each pick waiting for the one before it from
the same end, so six units made three picks in series from each end before
the issue multiplexers. The worst evaluation-unit path ran through them:

.. code-block:: text

    1.168 ^ u_fec/root_queue/_16184_/Q (sky130_fd_sc_hd__sdfxtp_4)
    ...
   13.216 v u_fec/root_queue/_11520_/X (sky130_fd_sc_hd__or4_4)
    ...
   17.998 v u_fec/g_unit[3].unit/_1084_/D (sky130_fd_sc_hd__sdfxtp_1)
          -6.128   slack (VIOLATED)

Each lane now gets the number of roots below it and above it, saturating at
three, from a parallel prefix. Unit 2m takes the root with m roots below it
and unit 2a + 1 the root with a roots above it, unless the other end reached
that root with a lower-numbered unit. The lanes that no unit takes form the
remaining roots. No register changes.

The proof was run on the root queue alone, whose ports are unchanged, for
each accepted unit count::

   PARAMS="-G EVAL_UNITS=6" scripts/fec_timing/equiv.sh V0 V1 fec_root_queue rq_equiv_6.log gf_pkg.sv fec_root_queue.sv

   Found 1295 unproven $equiv cells (30 groups) in equiv:
   Proved 1295 previously unproven $equiv cells.
   Of those cells 1295 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

The proofs for 2, 3, 4 and 5 units also passed, in under a minute each.

After the step the evaluation units' worst path still starts in the root
queue, but the picks end at 9.6 ns. The rest is the inverse table, which
synthesis moved in front of the evaluation unit's register (step 2).

Step 2, inverse table after the register
----------------------------------------

The evaluation unit registers the issued odd sum and looks up its inverse in
the second clock. Synthesis turned the indexed constant table into a ROM,
merged the odd-sum register into its read port and put the register at the
ROM's output (``memory_dff``: "merged address FF to cell"), so the table sat
behind the root picks in the issue clock. The table is now read as an OR of
decoded terms, which synthesis keeps as logic after the register. The RTL
registers are unchanged, and the evaluation unit drops from 34 to 26 flops in
synthesis.

Proved on the evaluation unit alone, two-valued (``UNDEF=``). With undefined
values modelled, the eight ``error_value`` bits stay unproven, because an
undefined odd sum gives an undefined table word in the old form and defined
zero bits in the new one::

   UNDEF= scripts/fec_timing/equiv.sh V1 V2 fec_evaluator ev_equiv.log gf_pkg.sv fec_evaluator.sv

   Found 34 unproven $equiv cells (6 groups) in equiv:
   Proved 34 previously unproven $equiv cells.
   Of those cells 34 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

The evaluation units' worst path now starts at the head select of the root
queue's evaluator terms, whose 128 loads take 2.7 ns of buffering before the
per-lane numerator trees.

Step 3, syndrome lanes a clock ahead
------------------------------------

The syndrome chain started at the aligner's ``aligned_valid`` and
``aligned_position`` registers. The decoder decoded each block's step, data
flag and phase from them, the phase shifted the block into its byte lanes,
and each lane bit then fanned out to the constant multipliers of all 32
syndromes, before two block stages and the accumulator or queue select:

.. code-block:: text

    0.919 ^ u_aligner/_24761_/Q (sky130_fd_sc_hd__sdfxtp_1)      aligned_valid
    2.508 ^ u_fec/_19186_/Y (sky130_fd_sc_hd__nor3_4)            block decode
    4.423 ^ u_fec/syndrome/_13123_/Y (sky130_fd_sc_hd__a222oi_1) lane shift
    8.953 ^ u_fec/syndrome/wire2394/X (sky130_fd_sc_hd__clkbuf_4) end of the lane wire
   14.074 ^ u_fec/syndrome/_21125_/Y (sky130_fd_sc_hd__mux2i_1)  block 1 step
          -6.704   slack (VIOLATED)

The aligner already holds every word for a clock before it hands it on, so it
now also shows the held word (``ahead_blocks``), its valid blocks and the
positions it will carry (``ahead_position``, ``ahead_data_blocks``) a clock
early. The decoder registers the step codes and the parity, last and start
flags from them, and the syndrome unit registers its byte lanes (144 flops)
from the held word. The aligned stream loses ``aligned_valid``,
``aligned_block_valid`` and ``aligned_position``, which nothing else used.

The parity-start decisions arrive late in the aligner (about 9 ns), and the
first form of this step took the lane shift from ``ahead_position``, so the
lane register's select missed by 0.95 ns. The aligner now also shows each
data block's position mod 8 (``ahead_phase``), which does not depend on
those decisions, and the late data-or-parity flag selects only between the
shifted and the parity form. The next-state values of the decoder's new
registers include the reset, because the lane register takes the same data
flag.

The proof covers the aligner and the decoder together under the measurement
wrapper, with the solver, the codeword buffer and the clock gates cut out
(their outputs are free inputs shared by both versions), and looks one clock
back through the registers that only one version has::

   UNDEF= SEQ=2 BLACKBOX="fec_solver* fec_buffer* clock_gate*" \
     scripts/fec_timing/equiv.sh V2 V3 upstream_front lanes_equiv.log FILES...

   Found 17785 unproven $equiv cells (624 groups) in equiv:
   Proved 17785 previously unproven $equiv cells.
   Of those cells 17785 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

A first run, with the lane form wire named ``form`` in both versions, proved
every cell except the 130 bits of that wire, which holds the current word in
one version and the next word in the other. The wire was renamed
``next_form`` and the proof run again. It takes about 25 minutes of one
thread.

After the step the syndromes' worst path starts at the registered step codes
and runs through block 1's step select into the accumulator (step 4). The FEC
control figure is now the corrector's: the lateness register selects three of
the correction windows for 408 mask bits, and its load takes 6.3 ns of
buffering before the mask shifter (step 7).

Step 4, expanded block stages (not landed)
------------------------------------------

The two block stages were expanded so that block 0's tree, the latest
operand, passes only block 1's step multiply and one XOR, with the step code
that zeroes it taken from registers. The syndrome unit alone was proved
equivalent to the first form of step 3's, two-valued (1305 ``$equiv`` cells
proven). A random co-simulation of the two in Verilator (4,000 clocks, all
step codes) agreed as well.

Measured on top of step 3, the syndromes went from -0.415 ns to -0.926 ns and
the unit from 14,127 to 17,321 cells. The new step select for block 0's tree
drives all 256 of its multiplier outputs, and its load took 6.1 ns of
buffering. The step is not in ``rtl/``.

Step 5, Chien offsets as multiplier columns
-------------------------------------------

Window 0 of a sweep multiplies each locator coefficient by its offset for the
codeword's length, in the clock in which the solver reports done. The offsets
came from a register, so the multiply formed the offset's shifted copies
(three XOR levels) before its AND and XOR tree, and a second path, as long
as the worst, ran from the offset register through the multiply, the
coefficient select, the lane sums and the root detection.

The decoder now registers the eight columns of each offset's multiplier
(``LOCATOR_COLUMNS``, 1024 bits in place of 128), as the Chien unit already
does for the evaluator offsets, and the locator passes only the AND and XOR
levels. Synthesis keeps 265 more flops in the decoder than before, because
many column bits are the same for every length, and the whole wrapper drops
from 69,001 to 67,849 cells.

The proof covers the decoder alone, whose ports are unchanged::

   UNDEF= SEQ=2 BLACKBOX="fec_solver* fec_buffer* clock_gate*" \
     scripts/fec_timing/equiv.sh V3 V5 fec_decoder chien_equiv.log FILES...

   Found 12852 unproven $equiv cells (532 groups) in equiv:
   Proved 12852 previously unproven $equiv cells.
   Of those cells 12852 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

The measurement script now also prints the worst path into each unit from
each unit (``FROM`` lines), and the netlists of step 3 and this step were
placed again with it (``REUSE=1``, same figures as their first placement).
The offset path gains 1.08 ns, but the Chien unit's worst path is another
one and does not move:

.. list-table::
   :header-rows: 1

   * - Path into the Chien search
     - Step 3 (ns)
     - Step 5 (ns)
   * - from the decoder's offset registers
     - -1.865
     - -0.786
   * - from the solver's done register (worst)
     - -2.326
     - -2.310

The worst path starts at the solver's ``done`` flop, which selects window 0's
coefficients (``first_window``) in front of the lane sums, and its 136 loads
take 4 ns of buffering. The solver is not changed here, and a copy of that
flop in the decoder would have to predict the solver's state from its
``ready`` output, which the unit proofs with the solver cut out cannot show.

Step 6, head evaluator terms registered
---------------------------------------

The root queue selected the head window's 16 evaluator terms from the live
window or the oldest held one, and the per-lane numerator trees (16 constant
multiplies per lane) followed that select. Its 128 loads took 2.7 ns of
buffering. The head terms are now a register loaded from next-clock values:
the Chien unit shows the next value of its evaluator terms
(``next_evaluator``), the queue forms the next value of its held entries, and
the head is the live window in the next clock when no window is held then,
and after a reset. The 128 selects move to the register's input, and the
numerator trees start at flops. The inverted copy of the head flag that
halved the select's fanout is no longer needed.

Proved on the decoder alone::

   UNDEF= SEQ=2 BLACKBOX="fec_solver* fec_buffer* clock_gate*" \
     scripts/fec_timing/equiv.sh V5 V6 fec_decoder head_equiv.log FILES...

   Found 14899 unproven $equiv cells (533 groups) in equiv:
   Proved 14899 previously unproven $equiv cells.
   Of those cells 14899 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

.. list-table::
   :header-rows: 1

   * - Unit
     - Step 5 (ns)
     - Step 6 (ns)
   * - evaluation units
     - -1.385
     - -0.269
   * - root queue
     - +0.808
     - +0.116

The root queue's own worst path is now the head register's input, from the
Chien unit's next evaluator terms. The root queue grows from 8,875 to 9,384
cells.

Step 7, correction windows registered
-------------------------------------

The corrector selects three of the correction windows by the word's lateness
(``read_late``) for the 408 mask bits and shifts them by the word's offset.
The lateness register's 408 loads took 6.3 ns of buffering before the
shifter:

.. code-block:: text

    1.143 ^ u_fec/_23061_/Q (sky130_fd_sc_hd__sdfxtp_4)          read_late
    7.427 ^ u_fec/load_slew4131/X (sky130_fd_sc_hd__buf_4)      end of the select's buffers
    9.401 v u_fec/_15340_/X (sky130_fd_sc_hd__mux4_2)           mask shifter
   13.713 v u_fec/_16064_/Y (sky130_fd_sc_hd__xnor2_1)          read data XOR mask
          -1.791   slack (VIOLATED)

The three windows under the word (``window_bits``, 408 flops) are now
registered from the slots' next values with the address stage's lateness, so
the select and its loads sit in the clock before, whose other input, the
error values landing in the young slots, had 1.2 ns to spare. ``read_late``
goes.

A first form kept the select combinational and gave each window its own
lateness register, in a form of its own (one-hot, inverted one-hot, binary)
so that synthesis would keep the three apart. It was proved (15,540
``$equiv`` cells), but each third of the selects still took 4.6 ns of
buffering, and the corrector's path stayed at -0.919 ns. It is not in
``rtl/``.

Proved on the decoder alone::

   UNDEF= SEQ=2 BLACKBOX="fec_solver* fec_buffer* clock_gate*" \
     scripts/fec_timing/equiv.sh V6 V8 fec_decoder window8_equiv.log FILES...

   Found 15401 unproven $equiv cells (537 groups) in equiv:
   Proved 15401 previously unproven $equiv cells.
   Of those cells 15401 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

.. list-table::
   :header-rows: 1

   * - Path into the FEC control flops
     - Step 6 (ns)
     - Step 7 (ns)
   * - from the FEC control flops (corrector)
     - -3.112
     - -0.413
   * - from the syndrome unit (syndrome queue, worst after the step)
     - -0.827
     - -1.055
   * - unit worst
     - -3.112
     - -1.055

The path from the syndrome unit into the syndrome queue is not changed by the
step. It was -0.373, -0.175 and -0.827 ns in the placements of steps 3, 5
and 6, so its -1.055 ns here is the spread between placements.

Step 8, finished syndromes from fixed steps
-------------------------------------------

After step 7 the worst FEC control path ran from the syndrome unit's lane
registers through block 0's tree, both block stages with their step selects
and the queue select into the syndrome queue (-1.055 ns). The queue takes the
syndromes only in a clock with P3, and a codeword ends with P2 and P3, both
of which advance the chain by 8 bytes. So the syndrome unit now gives the
queue a value of its own (``codeword_syndromes``) formed with those fixed
multiplies and no step select: block 0's tree added to the accumulator times
alpha^8i, and, when P3 is block 1, that times alpha^8i plus block 1's tree.
The value differs from the old ``final_syndromes`` in clocks without P3,
which nobody reads, and the accumulator keeps the full stages.

That the steps are fixed holds only for what the aligner hands on (a word
with P3 in block 1 has P2 in block 0), so the proof covers the aligner and
the decoder together and looks two clocks back::

   UNDEF= SEQ=3 BLACKBOX="fec_solver* fec_buffer* clock_gate*" \
     scripts/fec_timing/equiv.sh V8 V9 upstream_front final_equiv.log FILES...

   Found 21274 unproven $equiv cells (653 groups) in equiv:
   Proved 21274 previously unproven $equiv cells.
   Of those cells 21274 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

.. list-table::
   :header-rows: 1

   * - Path into the FEC control flops
     - Step 7 (ns)
     - Step 8 (ns)
   * - from the syndrome unit (syndrome queue)
     - -1.055
     - +1.654
   * - unit worst
     - -1.055
     - -0.353 (from the Chien search)

The syndrome unit grows from 14,113 to 15,086 cells and the wrapper's area
by 2.2%.

Results
-------

Worst placed slack per unit in ns, after ``repair_design``, at target density
0.65 with the 0.60 and 0.70 placements of the same netlist in brackets. The
first column is the starting point with the corrected wrapper. Cells, flops
and area are Yosys's counts for the whole wrapper after mapping.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start (``v0``)
     - After step 7
     - After step 8
   * - FEC control
     - -6.646
     - -1.055 (-0.514, -0.774)
     - -0.353 (-0.222, -0.214)
   * - syndromes
     - -6.667
     - -0.493 (-0.206, -0.346)
     - +0.537 (+0.620, +1.044)
   * - evaluation units
     - -6.980
     - +1.183 (+1.318, +0.741)
     - +0.004 (+0.858, +0.553)
   * - Chien search
     - -1.914
     - -3.958 (-3.033, -2.732)
     - -1.836 (-1.607, -2.492)
   * - aligner
     - +0.293
     - +0.887 (+0.264, +0.607)
     - +0.687 (+0.435, +0.848)
   * - root queue
     - +0.892
     - +0.819 (+0.673, +1.042)
     - +0.295 (+0.679, +0.977)
   * - cells
     - 69,087
     - 69,176
     - 70,056
   * - flops
     - 5,158
     - 5,914
     - 5,914
   * - area (um^2)
     - 589,428
     - 602,087
     - 615,448

Each landed step against the version before it, for the unit it aimed at
(worst placed slack in ns at density 0.65):

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Before
     - After
   * - 1, root picks in parallel
     - evaluation units
     - -6.980
     - -3.096
   * - 2, inverse table after the register
     - evaluation units
     - -3.096
     - -1.040
   * - 3, syndrome lanes a clock ahead
     - syndromes
     - -6.704
     - -0.415
   * - 3, syndrome lanes a clock ahead
     - FEC control
     - -6.670
     - -1.337
   * - 5, Chien offsets as multiplier columns
     - Chien search (offset path)
     - -1.865
     - -0.786
   * - 5, Chien offsets as multiplier columns
     - Chien search (worst)
     - -2.326
     - -2.310
   * - 6, head evaluator terms registered
     - evaluation units
     - -1.385
     - -0.269
   * - 7, correction windows registered
     - FEC control
     - -3.112
     - -1.055
   * - 8, finished syndromes from fixed steps
     - FEC control
     - -1.055
     - -0.353

The top-level testbench passes on the RTL of steps 7 and 8 under sign-off
(``signoff run signoff/mpcp.toml --only design,bench``): design 14 of 14,
bench 13 of 13, with ``codeword_clocks`` 15.5 and ``latency_clocks`` 27 as
before.

What failed or went unchecked
-----------------------------

* The Chien search misses by 1.6 to 2.5 ns after step 8 (2.7 to 4.0 ns
  after step 7, with the same Chien logic). Its worst path starts at the
  solver's ``done`` flop, which selects window 0's coefficients in front of
  the lane sums, and that select's buffering alone moves by more than 1 ns
  between placements. Its offset path is at -0.11 to -0.43 ns after step 8.
  A decoder copy of ``done`` would need ``ready`` and the solver's busy state
  to predict it, which only a proof that includes the solver's control can
  show, and was not tried.
* FEC control and the syndromes meet -0.5 ns in all three placements after
  step 8, FEC control with 0.15 ns to spare. Its worst path now runs from the
  Chien search's root count (``sweep_failed``) into the corrected blocks'
  error flags.
* Step 4 (expanded block stages) was dropped, and the first form of step 7
  (three select registers) was replaced, both after measurement.
* Unchanged logic moves by up to 2 ns between placements (the Chien path
  above, the syndrome queue path from -0.175 to -1.055 ns), so single
  figures below that are not a verdict.
* Every figure is from global placement of the aligner and decoder alone with
  estimated parasitics and electrical repair only, with register stubs for
  the solver and the buffer, not from the block's floorplan, clock tree or
  timing repair.
* The proofs are two-valued. With undefined values modelled, the evaluation
  unit's table read (step 2) differs on an undefined odd sum.
* The proofs of steps 3 to 8 cut the solver, the codeword buffer and the
  clock gates out, so they hold for any behaviour of those and say nothing
  about them. The gated clocks become free inputs, so the proofs treat every
  register as loaded at every clock. That carries over to the gated clocks
  because each register that only one version has is on the same clock as
  the registers it is computed from, so when that clock stops both sides
  hold.
* The Chien search proof (step 5) was first run on the versions that still
  had step 4's syndrome unit and then again on the landed files; both passed.
