Parity-start look-ahead from registers
======================================

The fourth routing's repair after global routing started from
``u_fec/syndrome/lanes[111]`` at -4.656 ns (runs/route_fourth.rst), and the
path misses by 1.5 ns with placement parasitics. It starts at the aligner's
window (``u_aligner/previous_word[96]``) and has the aligner's whole
parity-start look-ahead, the decoder's position decode and the syndrome
unit's lane select in one clock. This record finds where its time goes,
restructures it cycle for cycle, proves the change and measures it.

Where the time goes
-------------------

The lane register takes ``next_data_block ? data form : parity form``, and
``next_data_block`` is the decoder's ``present && ahead_position < 27``.
``ahead_position`` comes from the aligner's parity-start decisions
``start0`` and ``start1``, which read the headers of the word aligned in the
same clock (``header``). Those are a 132-way AND-OR of the window bits under
the one-hot shift, and each window bit also feeds 132 delimiter compares.
The worst path from ``previous_word`` of the unchanged RTL, repaired and
timed with no wires (measurement below), splits as:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - ns
   * - ``previous_word`` clock to output and its fanout buffers
     - 5
     - 2.45
   * - header select (132-way AND-OR)
     - 5
     - 0.76
   * - parity start, ``start0``, ``start1`` and the position muxes
     - 6
     - 1.82
   * - decoder: ``ahead_position < 27`` and ``present``
     - 3
     - 1.25
   * - lane select: the flag's fanout to 72 lane bits and the lane mux
     - 7
     - 1.95
   * - total
     - 26
     - 8.24

The paths that start at the shift registers or ``word_valid`` run through the
same decisions, with ``shift_early`` and ``ahead`` in place of the header
select.

The change
----------

The decisions read ``header`` only when ``ahead`` is nonzero, that is when
the aligner is locked with ``first_word`` clear. That holds exactly in a
clock after CONTROL's last branch (locked, no EBD, word valid), the only one
that shows both blocks, and that branch keeps the shift. So:

* ``early_header`` registers the same header select one clock early, with
  that clock's shift, from the next clock's window (``brx_data`` and
  ``word``). It equals ``header`` whenever ``ahead`` is nonzero, and the
  decisions take it in place of ``header``. ``held_header`` still takes
  ``header``, which differs after a new lock.
* ``ahead`` is a register, loaded with ``{brx_valid, brx_valid ||
  shift_early}`` after CONTROL's last branch and with zero otherwise or in
  reset.
* The aligner shows ``ahead_data``, which valid blocks of the next word are
  data blocks, straight from the decisions (``!start0 && position < 27`` for
  block 0, ``!start0 && !start1_headers && position_step < 27`` for block 1),
  and the decoder's ``next_data`` is ``ahead_data && rst_n`` instead of its
  own compare of ``ahead_position``.

The look-ahead select takes the one-hot shift, like the header select: the
binary ``shift`` differs from the one-hot halves after a word with two BD
matches, so a select on ``shift`` would not be the same function. It is a
module of its own with ``keep_hierarchy`` (``aligner_header_select``):
written inside the aligner, the same AND-OR left ABC with 13,850 aligner
cells instead of 11,805 (aligner alone, synthesis as below).

Latency and every port of mpcp are unchanged. The aligner has six more
registers (four header bits and the two of ``ahead``); the synthesis below
keeps 725 aligner flops against 720, because in the new version it also
drops ``held_valid``, which always equals the OR of ``held_block_valid``.
``brx_data[67:0]`` now also feeds the look-ahead select, which puts a 132-way
select of four bits on ``brx_data``'s 5.8 ns input budget
(doc/specification.rst, Upstream pipeline).

The other two ways the task suggested were not taken. The lane shift select
(``ahead_phase``) already comes from the position register alone, so only the
data-or-parity flag was late. Moving the data-or-parity select behind the
lane register would put a mux and the flag's fanout in front of the syndrome
trees, whose paths into the accumulator are at -0.02 to -0.60 ns placed in
the same measurement, the syndrome unit's worst.

Proof
-----

``scripts/syndrome_lanes/equiv.sh GOLD_DIR GATE_DIR LOG`` proves the two
versions of ``mpcp`` equivalent, the smallest common parent of the aligner
and the decoder. Every module that mpcp, the aligner or the decoder
instantiates, other than these three, is the same in both versions and is
cut out as a black box: its outputs become free inputs shared by both
versions, and its inputs are compared like any other signal, so the
syndrome unit's ``next_data_block``, ``step`` and ``last_parity`` are proved
equal. Registers and wires are matched by name (``equiv_make``).
``equiv_simple -undef -short -seq 2`` proves each output and next state from
equal matched values, looking up to two clocks back through the registers
that only one version has, and ``equiv_induct -undef -seq 2`` proves the rest
by induction over all matched values at once::

   scripts/syndrome_lanes/equiv.sh BEFORE AFTER build/syndrome_lanes/proof_final/equiv.log

   Found 14280 unproven $equiv cells (341 groups) in equiv:
   Proved 14279 previously unproven $equiv cells.
   Found 1 unproven $equiv cells in module equiv:
   Proved 1 previously unproven $equiv cells.
   Of those cells 14280 are proven and 0 are unproven.
   Equivalence successfully proven!
   VERDICT PROVEN

It takes 11 minutes of one thread. The one cell that ``equiv_simple`` leaves
to ``equiv_induct`` is ``u_fec.next_data[1]``, block 1's lane select, the
signal the change is about. On an earlier form of the change an induction
alone (``equiv_induct`` without ``equiv_simple``) also proved all 14,280
cells, in 19 minutes. Cutting with
``expose -cut`` leaves each black box's own output wire undriven in both
versions, where ``equiv_make`` sets it undefined; the logic behind it reads
the shared input (``NAME.i``), so those wires' cells compare nothing and hide
nothing.

The proof covers every clock after the first. In the first clock after
power-up the new registers (``early_header``, ``ahead``) are free and may
disagree with the old version's ``header`` and ``ahead``. If that clock is a
reset clock, the decoder's next-state flags take ``rst_n`` and ``position``
is reset, so the only register that can differ after it is
``aligned_data_blocks``, which the decoder reads only under a parity-start
flag that the reset has cleared, and which is loaded again from matching
values in the next clock.

Two deliberately wrong copies of the new RTL, not committed, fail it:

.. list-table::
   :header-rows: 1

   * - Copy
     - Unproven cells
   * - look-ahead select from this clock's window (``{word, previous_word}``),
       a clock late
     - ``u_aligner.start0``, ``u_aligner.start1``, ``u_fec.next_data[1]``
   * - registered ``ahead[0]`` without ``shift_early``
     - ``u_aligner.ahead[0]``

The same two checks on an earlier form of the change (look-ahead select in
line, ``shift_early`` registered apart) also failed as they should: the
late window on ``start0``, ``start1`` and ``next_data[1]``, and a
``next_data`` without ``rst_n`` on both bits of ``u_fec.next_data``, an input
of the cut syndrome unit.

Testbench
---------

The bench built by Verilator with one thread (``tb/mpcp_tb.sv``, the RTL of
design.json and the SRAM and clock gate models in sim/) passes the runs
``workload``, ``shortened``, ``uncorrectable`` and ``core_reset``, with the
same output lines as the unchanged RTL (``codeword_clocks`` 15.50,
``latency_clocks`` 27, ``queued_latency_clocks`` 40). With seeds 1 to 25 and
each of the three start states (``+verilator+rand+reset+0``, ``1``, ``2``)
all 300 runs pass, and their ``BENCH`` and ``FIGURE`` lines equal those of
the unchanged RTL line for line. The other eight runs pass once each with
the default seed. None of these ran under sign-off.

Measurement
-----------

``scripts/syndrome_lanes/measure.sh NAME RTL_DIR`` synthesizes the aligner
and the FEC decoder under the wrapper and stubs of scripts/fec_timing, with
the hierarchy kept: ``synth``, every rising-edge flop mapped to
``sky130_fd_sc_hd__sdfxtp_1``, and ``abc -D 12800`` to the ss_100C_1v60
Liberty without the lpflow and probe cells, with the flow's ABC driver
(``buf_1``) and load (5 fF). OpenSTA then times the netlist with no wires:
12.8 ns ideal clock, 0.4 ns setup uncertainty, 5% derates, the block's input
delays (``constraints.tcl``). ABC leaves its own fanout buffers, so the
netlist is also placed alone and buffered by ``repair_design`` as in
runs/fec_timing.rst (``place.tcl``), timed with placement parasitics, and the
repaired netlist is timed again with no wires. The unchanged RTL needs the
old wrapper (``WRAPPER=`` the wrapper of the commit before). Depth counts the
cells of the data path, the launching flop included.

Worst path into the lane registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: slack, arrival, depth
     - After: slack, arrival, depth
   * - synthesized, no wires
     - +2.730, 9.185, 25 (from ``word``)
     - +5.904, 5.987, 17 (from ``position``)
   * - synthesized, no wires, from ``previous_word``
     - +3.106, 8.809, 24
     - no path
   * - repaired, no wires
     - +3.089, 8.826, 25 (from ``shift_high``)
     - +5.836, 6.054, 17 (from ``position``)
   * - placed, density 0.65, 0.55, 0.75
     - -1.365, -1.231, -1.179
     - +3.451, +3.557, +3.331

After the change the worst path, repaired with no wires, starts at
``position``: clock to output and a buffer 0.93 ns, the position compares and
the decisions 2.83 ns (8 cells), the decoder's AND with ``rst_n`` 0.31 ns and
the lane select 1.99 ns (6 cells).

Around it (repaired with no wires at density 0.65; placed at 0.65, 0.55 and
0.75):

.. list-table::
   :header-rows: 1

   * - Path
     - Before, repaired
     - After, repaired
     - Before, placed
     - After, placed
   * - lanes into the accumulators (unchanged logic)
     - +2.258
     - +2.202
     - -0.189, -0.447, -0.303
     - -0.140, -0.019, -0.597
   * - lanes into the syndrome queue (unchanged logic)
     - +2.699
     - +2.379
     - +0.104, +0.517, +0.255
     - +0.383, +0.897, +0.808
   * - ``brx_data`` into ``early_header`` (new)
     -
     - +3.210
     -
     - +2.164, +1.067, +1.919
   * - worst into the aligner
     - +2.489
     - +3.210 (``brx_data``)
     - -0.761, -1.150, -0.864
     - +0.177, -0.909, +0.534

.. list-table::
   :header-rows: 1

   * - Cells
     - Before
     - After
   * - aligner (after: with its header select, 279)
     - 11,223
     - 13,434
   * - wrapper
     - 75,960
     - 78,059

The aligner's cell count is ABC's more than the change's. Synthesized alone
with the same script, the unchanged aligner maps to 9,668 cells, and the same
aligner with a kept two-bit inverter module on ``word[1:0]``, whose output is
masked to nothing, maps to 11,425, from pre-ABC netlists within 20 gates of
each other; the extra cells are two- to four-input NAND and NOR gates, the
kind the delimiter compares map to. The new aligner maps to 11,805 alone (280
of them the look-ahead select).

What was not checked
--------------------

* The block itself: no flow run was made with this RTL, so the figures above
  are the unit's alone, and the aligner-to-syndrome wire of the block's
  floorplan, which the path keeps, is not in them.
* The new ``brx_data`` input path at the block's pins: it has 1.1 to 2.2 ns
  placed in the unit measurement, with the block's 5.8 ns input delay, but
  where the aligner sits against the ``brx`` pins was not looked at.
* The cell count in the flow's synthesis, which ABC may move by as much as
  the change (above).
* The bench under sign-off (seeds 1 to 300 from three start states),
  coverage, mutants, gate-level runs and the four-state reset check. The new
  registers take no reset except ``ahead``, as the window registers they
  come from.

Withdrawn
---------

The block's flow showed what the unit alone could not: the look-ahead's
header select draws the next word's window from the whole aligner strip to
one spot, and the fifth routing's global routing overflowed by 9,182 tracks
there (runs/route_fifth.rst). The change was taken out of the RTL, which is
back to the frozen aligner and decoder. The proof and measurement scripts in
scripts/syndrome_lanes/ stay, and run from a checkout of commit 346c359,
whose design.json lists the select module.

