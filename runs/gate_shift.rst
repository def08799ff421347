GATE builder shift lookahead
===========================

The repair after global routing on the fourth routing stopped gaining at
-2.655 ns on ``u_gate_builder/gate_second_start[30]`` (runs/route_fourth.rst).
The path runs from ``fetch_count`` through the shift select and the 32-bit
subtraction of the round-trip time from the grant's start time, in the clock
that offers the GATE: 17 levels of single-strength cells between two enable
scan flops, -3.392 ns with global routing's parasitics and -1.533 ns with
placement's. The RTL was frozen at commit a66cb28, and this report is the
reason for the one change below.

Change
------

Plain registers (no enable, no reset) now take, at every edge, the values
that the fetched fields, the grant count and ``fetch_round_trip`` hold after
that edge, whatever order they are written in before the offer. From them
they hold, for each of the two start times, the borrow out of each 4-bit
group of the low half, whether groups 1 to 3 pass a borrow on, and whether
bits 23 to 16 of the start are zero: 16 flops in all. The offer clock then
looks ahead over the four groups, borrows within one group, and decrements
the high half a byte at a time.

Registering the selected shift alone (32 flops) gave nothing: the generic
ABC pass maps the subtraction as a ripple chain whatever its delay target
(``abc -D`` from 6000 to 14400 gave the same depth), and the path stayed at 17
levels (-0.463 ns on the unit alone, no wires). Registering the low 16-bit
difference early left the offer at 11 levels but moved a 16-bit chain onto
the paths from the grant queue (-1.088 ns from ``grant_read_first``).

Proof
-----

``scripts/gate_shift_equiv.sh`` joins the frozen and the new gate_builder in
a miter of every output, with every input free (``rst_n`` too), and proves it
by temporal induction from the all-zero state. Output equality alone is not
inductive, because a fetched GATE can wait any number of cycles, so the
induction also proves the 29 registers of the frozen version equal to those
of the same name in the new one::

   invariants: 29 gold registers matched by name
         1 Induction step failed. Incrementing induction length.
         1 Induction step proven: SUCCESS!
   VERDICT PROVEN

It fails, with a counterexample from the zero state, on four wrong copies
that were not committed: the two shifts swapped, the lookahead taken from the
fields before the edge, the second shift taken from the old grant count, and
a round-trip time written at the same edge ignored::

   SAT temporal induction proof finished - model found for base case: FAIL!
   VERDICT FAILED (yosys exit 1)

Measurement
-----------

``scripts/gate_shift_measure.sh`` synthesizes gate_builder alone as
flow/synth.tcl does (Kogge-Stone adder map, ``abc -D 12800`` to
ss_100C_1v60) and times it at 12.8 ns with 0.4 ns of setup uncertainty and
5 % OCV after ``repair_design``, without wires, or with placement parasitics
of the unit alone (``PLACE=1``):

.. list-table::
   :header-rows: 1

   * - Unit alone
     - Frozen RTL
     - This change
   * - path into ``gate_*_start``, no wires
     - +2.953 ns, 18 levels
     - +7.183 ns, 11 levels
   * - the same, placed
     - +1.502 ns
     - +6.454 ns
   * - worst register-to-register path of the unit, no wires
     - +2.953 ns (this path)
     - +3.477 ns (LLID search, not changed)
   * - new registers from the unit's inputs, placed
     -
     - +3.277 ns
   * - flops, cells, area
     - 346, 1,559, 17,025 um2
     - 362, 1,737, 17,576 um2

Tests
-----

Sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` checks
pass on the changed RTL, with the bench's figures unchanged (15.5 clocks a
codeword, latency 27 clocks, queued latency 40 clocks). The bench's
gate_timing, round_trip, workload, gate_train, registration and collisions
tests each ended in ``BENCH PASS`` with seeds 1 to 3 from zero, all-ones and
random starts, and the four-state reset check passes on the RTL.

Not checked
-----------

* The block flow with this change: the fifth routing starts from it.
* The proof's base case is the all-zero state. The induction step holds from
  any state in which the old registers equal the new ones, and the new
  registers follow the fields from the first edge on, but a GATE offered at
  the very first edge after power-on is not covered.
* The change adds 178 cells to a block that is over sign-off's size bar.
