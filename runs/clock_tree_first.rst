First clock tree
================

This run took the placement of the RTL at commit a2a0147 (scan chains
stitched, run with the flow of commit 950f58d and the clock-root fix of
commit 25796b8) through the clock tree and the repair after it, with
``SKIP_CTS_REPAIR_TIMING = 1`` and the project's ``flow/post_cts.tcl``
(8 threads, 15 minutes). It decided how the clock roots are built.

The tree builder's own result
-----------------------------

The first attempt measured the clk tree at 7.6 ns of insertion delay at the
slow corner and the axi_aclk tree at 4.2 ns, with 1.6 ns of skew inside clk.
One path showed the cause:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
     2     0.607  4.518  3.464  16.264 ^ clk (in)
     1     0.011  0.159  1.203  17.467 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...
     1     0.116  0.217  0.349  26.100 ^ wire17153/X (sky130_fd_sc_hd__buf_12)   (eight in series on axi_aclk)

The builder places the root buffer of each tree at the centre of its sinks,
so the 2 mm wire from the south-edge clock pin to it was left to the port's
driver. On axi_aclk, the builder's long-wire repair then strung eight
``buf_12`` along the same kind of wire. The clock gates of the solver and
the Chien search sit on a separate two-level tree for macros and clock
gates, and their branches reached their registers 1.6 ns before the
ungated ones.

Fix
---

``flow/clock_balance.tcl`` now puts a ``clkbuf_16`` at each clock pin, and
then adds ``clkbuf_16`` stages in series ahead of each clock gate and at the
axi_aclk root until each branch's mean latency meets that of the ungated
clk registers. The SRAM clock pins are taken off the clock nets before the
tree and put on the leaf net of the nearest register of their own clock
after it (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``), so no macro tree is
built.

.. code-block:: text

   mpcp: clock balance round 0: clk 4.462 ns, u_fec/chien_gate.latch_gate 3.970, u_fec/solver_gate.latch_gate 4.069, axi_aclk 4.247
   mpcp: clock balance round 2: clk 4.462 ns, u_fec/chien_gate.latch_gate 4.393, u_fec/solver_gate.latch_gate 4.496, axi_aclk 4.459
   mpcp: clock latency at slow by branch: clk 4.122..4.756 ns (mean 4.462) u_fec/chien_gate.latch_gate 4.351..4.443 ns (mean 4.393) u_fec/solver_gate.latch_gate 4.477..4.515 ns (mean 4.496) axi_aclk 4.418..4.488 ns (mean 4.459)
   mpcp: clock latency at fast by branch: clk 1.574..1.800 ns (mean 1.691) u_fec/chien_gate.latch_gate 1.633..1.666 ns (mean 1.648) u_fec/solver_gate.latch_gate 1.683..1.698 ns (mean 1.691) axi_aclk 1.625..1.658 ns (mean 1.643)

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Builder alone (side session)
     - With pin buffers and balance
   * - clk insertion delay at the registers
     - 6.5 to 8.1 ns
     - 4.12 to 4.76 ns
   * - axi_aclk insertion delay at the crossing registers, mean
     - 4.15 ns
     - 4.46 ns (clk 4.46 ns)
   * - branch means apart, slow / fast
     - up to 1.6 ns
     - 0.10 ns / 0.05 ns

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
   * - tree built, before repair
     - -10.389
     - -13,300
     - -0.190
   * - after ``repair_timing`` (717 s: 358 buffers, 1,510 cells upsized, 622 hold buffers)
     - -10.188
     - -11,624
     - +0.150

The worst paths start at ``rst_n``, whose fan-out reaches the AXI read
registers within half a core clock in this RTL. The registered reset that
has landed since (commit 97726ca) takes that fan-out off the port. The setup
misses are otherwise those of the placement record (runs/place_second.rst).

``report_clock_skew`` gives 2.80 ns of setup skew for clk, from
``u_fec/done_enable`` (4.81 ns) to the Chien search's clock gate input
(2.33 ns). The enable of a clock gate is checked at the gate's own clock
pin, which is at the root of its branch, so that path carries the branch's
insertion delay.

Not checked here: the clock-pin slew limit of sign-off and the spread of the
port registers around the mean, which sign-off measures on the routed
layout.
