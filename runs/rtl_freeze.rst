RTL freeze
===
The RTL is frozen at the state of commit a66cb28 (files under rtl/,
unchanged since). The freeze is declared in the commit that adds this
record. From here on, an RTL change needs a reason from a report, a review
or a failing test, and is recorded here with it.

The synthesized netlist was rebuilt from a clean build folder with the flow
of this commit (``make floorplan``, 4 threads of Yosys and ABC, 20 minutes)
and gave the same figures as the third placement run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized standard cells
     - 157,014 (11,229 flip-flops)
   * - standard-cell area, synthesized
     - 1,288,387 um2
   * - macro area (five 256x32 and two 512x32 SRAMs, one 256x32)
     - 1,713,352 um2
   * - keep-out inside the core
     - 239.88 x 239.12 um (57,360 um2)
   * - starting utilization by the specification's definition
     - 46.01 %
   * - die
     - 2833.60 x 2360.96 um, 6,690,016 um2, 1.2002 wide to high
   * - core
     - 2813.36 x 2339.20 um, 6,581,012 um2 (offset 10.12 um in x, 10.88 um in y)

The outline is written by ``scripts/outline.tcl`` into the build folder's
``outline.mk`` (``DIE_AREA = 0 0 2833.60 2360.96``, ``CORE_AREA = 10.12
10.88 2823.48 2350.08``) and is fixed from now on. As goals for the limits
file, on the figures that sign-off's placement check gives, each held to
its value within 0.01 um:

.. code-block:: toml

   [[goal]]
   figure = "die_width_um"
   min = 2833.59
   max = 2833.61

   [[goal]]
   figure = "die_height_um"
   min = 2360.95
   max = 2360.97

   [[goal]]
   figure = "core_width_um"
   min = 2813.35
   max = 2813.37

   [[goal]]
   figure = "core_height_um"
   min = 2339.19
   max = 2339.21

   [[goal]]
   figure = "die_area_um2"
   min = 6690000
   max = 6690040

   [[goal]]
   figure = "macro_area_um2"
   min = 1713351
   max = 1713353

The synthesized standard-cell area (1,288,387 um2) has no figure of its own
in sign-off, whose ``cell_area_um2`` counts the placed cells, repair buffers
included. Whether sign-off's die and core figures equal the values above
was not checked, because no whole sign-off run with a layout had ended when
this record was written.

What the freeze leaves open
---------------------------

The runs so far call for two changes that need RTL and are not made before
the freeze. Each stays open with its reason:

* The block's size, 157,014 cells against sign-off's bar of 120,000, is
  what the routing problem comes from (runs/route_first.rst,
  runs/route_second.rst). No smaller form of the solver, syndromes or
  Chien search that keeps the specification's function and throughput is
  known, so the size stays a listed miss.
* The worst setup path after the clock tree runs from the core reset
  register, placed by the south pins, through six wire buffers to the AXI
  read registers in the north-east (-0.682 ns, runs/route_second.rst). A
  second register on ``rst_n`` beside the AXI block would cut it, but
  synthesis merges two equal registers, and a ``keep`` attribute on the
  register or its process did not stop it in a small test. A ``keep`` on
  the ``always_ff`` statement has since kept such registers apart, and each
  unit now has a copy (below).

Changes since the freeze
------------------------

* The aligner's parity-start look-ahead starts from registers
  (runs/syndrome_lanes.rst), in the commit that adds this entry. Reason: the
  repair after the fourth routing's global routing started from
  ``u_fec/syndrome/lanes[111]`` at -4.656 ns (runs/route_fourth.rst), on a
  path from the aligner's window through the header select, the
  parity-start decisions, the decoder's position decode and the lane select.
  The aligner registers the headers a clock early and ``ahead`` from the
  clock before, and shows ``ahead_data`` to the decoder. Proved equivalent
  cycle for cycle at mpcp; the bench runs ``workload``, ``shortened``,
  ``uncorrectable`` and ``core_reset`` pass.

* The GATE builder forms its shift a clock ahead (runs/gate_shift.rst).
  Reason: the repair after the fourth routing's global routing stopped
  gaining at -2.655 ns on ``u_gate_builder/gate_second_start[30]``. Proved
  equivalent cycle for cycle against the frozen gate_builder.
* The aligner's look-ahead above is withdrawn, and the aligner, the FEC
  decoder and mpcp are back to the frozen RTL. Reason: the fifth routing's
  global routing overflowed by 9,182 tracks, 8,038 of them on the aligner's
  nets around the new header select, and side runs like for like gave 160
  tracks for the RTL without the look-ahead against 3,169 with it when its
  select is not kept apart in synthesis (runs/route_fifth.rst). The lane path
  that it shortened stays open.
* Revision B's correction limit, as a patch in eco/ that ``make eco-rtl``
  applies to a copy in build/eco, so that rtl/ stays as frozen for
  revision A (runs/revision_b_rtl.rst). Reason: the requirements' functional
  ECO, and the failing test that stands for it: revision B's bench fails its
  ``limit`` run on the frozen RTL, where a codeword at ``L`` 9 under a limit
  of 8 leaves corrected, and its ``registers`` and ``axi_reset`` runs, where
  ``REVISION`` and ``FEC_CONTROL`` read revision A's values. The patched RTL
  passes all twelve runs of that bench and the four-state reset
  check.
* Every unit takes the core reset from a register of its own on ``rst_n``,
  and the FEC decoder holds three, for its control, the solver and the Chien
  search (runs/unit_resets.rst). Reason: the sixth routing's global routing
  report has the core reset register into the round-trip table's
  ``access_valid`` at -2.404 ns (runs/route_sixth.rst), and the second
  routing had it into the AXI read registers (runs/route_second.rst). The
  copies carry ``keep`` on their ``always_ff`` statements, and the
  synthesized netlist holds all 13. Proved equivalent cycle for cycle at
  mpcp; the bench passes.
* The syndrome unit clears its old accumulator value at a codeword start
  with an AND from a register of its own, in a module that synthesis keeps
  apart (runs/syndrome_clear.rst). Reason: the four-state reset check failed
  on the synthesized netlist, with ``dba_report_valid`` unknown from cycle 91
  in all three runs, from accumulator bits that stayed unknown after the
  first codeword start. It now passes on the netlist. Proved equivalent
  cycle for cycle at mpcp; the bench passes.
* The Chien search checks its root count against a register that holds
  ``degree`` less ``root_count``, and the decoder's block error flag
  register takes that check at its own input (runs/chien_count.rst).
  Reason: the eighth routing's global routing report (build/fp6, ss with
  global routing's parasitics) has its worst path at -2.070 ns, from
  ``u_fec/chien/counted[16]`` through the root count, its add to
  ``root_count``, the compare with ``degree`` and the decoder's flag logic
  into ``corrected_block_error``. The check no longer passes an adder, and
  one ``a21o`` follows it in the decoder instead of eight cells. Unplaced at
  ss, the path goes from 21 to 12 logic cells and from +0.226 to +4.111 ns.
  Proved equivalent cycle for cycle at mpcp, for revision A and with
  revision B's patch, which applies unchanged; the bench and revision B's
  bench pass.
