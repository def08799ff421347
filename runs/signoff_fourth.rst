Whole sign-off run on the fourth routing
========================================

The fourth routing's finished layout (runs/route_fourth.rst) was built from
the frozen RTL with the flow of commit d07c576. The whole run was made from
a checkout of that RTL and flow, with the pending list as it stood, so that
every check reads one design:

.. code-block:: text

   signoff run signoff/mpcp.toml -D flow=build/flow6c --record --out build/signoff/whole4 -j 4

It took 77 minutes on 4 cores, in both modes at every corner:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 47 s
   OPEN  antenna      0 of 1 items passed, 1076 s
   OPEN  lvs          9 of 11 items passed, 2236 s
   OPEN  drc          3 of 6 items passed, 3620 s
   OPEN  electrical   7 of 19 items passed, 3656 s
   OPEN  slack        35 of 36 items passed, 3657 s
   PASS  clocks       16 of 16 items passed, 4410 s
   OPEN  routing      4 of 12 items passed, 4585 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mpcp:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mpcp (not signed off): 22 passed; failed: record; open: size, routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The 22 checks that pass are lock, structure, design, crossings, equiv,
bench, placement, coverage, gatesim, power, mutants, grid, ir, rtl,
parasitics, corners, exceptions, constrained, clocks, sdc, macros and goals.
Each open check fails with the figures that the layout checks gave in their
own runs (runs/route_fourth.rst). The record check failed only on its
pending row, once the run had written runs/signoff.csv, so the row is taken
off with the file:

.. code-block:: text

   figures: bench_codeword_clocks=15.5 bench_latency_clocks=27 bench_queued_latency_clocks=40 synth_cells=1.5701e+05
   die_area_um2=6.69e+06 core_area_um2=6.581e+06 cell_area_um2=1.5378e+06 wire_length_um=1.1589e+07 power_mw=249.38
   period_ns=12.8 setup_slack_ns=-5.4774 hold_slack_ns=0.023061 timed_endpoints=55220 exceptions=2 excepted_endpoints=0

The gate-level equivalence rests in part on random cycles (1,512 of 36,962
compare points), and power and IR drop are estimates, because the SRAMs have
a typical view only and power comes from a run without cell delays.

.. image:: route_fourth_layout.png
   :width: 600

The layout that the run judged: the five codeword buffers in two rows, the
grant queues and the round-trip table under the top band, and the power
grid's met4 and met5 straps (the fourth routing's picture).

The misses stand in signoff/pending with their figures: mpcp:size (122,945
cells), mpcp:slack (-5.477 ns), mpcp:routing (98 router markers, 18 shorts,
1,858 tracks of global overflow), mpcp:antenna (1,909 nets), mpcp:drc (27
markers), mpcp:lvs (2 of 11 items, 3 merged nets) and mpcp:electrical
(22,741 slew and 576 capacitance misses), and the project's own
reset-xcheck and clock-balance (887.8 / 270.3 ps).
