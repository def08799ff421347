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
axi_aclk root until each branch's mean latency meets its target. The SRAM
clock pins are taken off the clock nets before the tree and put on the leaf
net of the nearest register of their own clock after it
(``flow/pre_cts.tcl``, ``flow/post_cts.tcl``), so no macro tree is built.

In this run the balance matched odb's instance names, which escape
brackets, against the timer's, which do not, so its means covered only the
registers without a bus index, and it balanced every branch against all of
clk. The project's own check (``make clock-balance``) on this run's
``4_cts.odb`` found the axi_aclk tree 210 ps early at the crossing
registers:

.. code-block:: text

   clock_balance: clk       crossing         580    4446.5    4668.5    4755.7
   clock_balance: axi_aclk  crossing         139    4417.7    4458.7    4487.5
   clock_balance: mean insertion delay axi_aclk - clk at the crossing registers -209.8 ps
   clock_balance: worst crossing pair 337.9 ps against 150 ps at ss_100C_1v60
   clock_balance: worst crossing pair 174.5 ps against 150 ps at ff_n40C_1v95

The balance now strips the escapes, and balances the axi_aclk root against
the clk registers on paths between the two clocks, which sit at the
north-east leaves of the clk tree. A side session on the same placement
(tree rebuilt the same way) gave:

.. code-block:: text

   mpcp: 520 clk registers on paths to or from axi_aclk
   mpcp: clock balance round 0: clk 4.561 ns, clk at crossings 4.676, u_fec/chien_gate.latch_gate 3.984, u_fec/solver_gate.latch_gate 4.053, axi_aclk 4.250
   mpcp: clock balance round 3: clk 4.561 ns, clk at crossings 4.676, u_fec/chien_gate.latch_gate 4.621, u_fec/solver_gate.latch_gate 4.481, axi_aclk 4.666
   mpcp: clock latency at slow by branch: clk 4.122..4.843 ns (mean 4.561) u_fec/chien_gate.latch_gate 4.554..4.682 ns (mean 4.621) clk_crossing 4.447..4.756 ns (mean 4.676) u_fec/solver_gate.latch_gate 4.334..4.644 ns (mean 4.481) axi_aclk 4.621..4.692 ns (mean 4.666)
   mpcp: clock latency at fast by branch: clk 1.574..1.833 ns (mean 1.728) u_fec/chien_gate.latch_gate 1.709..1.758 ns (mean 1.735) clk_crossing 1.687..1.799 ns (mean 1.770) u_fec/solver_gate.latch_gate 1.628..1.744 ns (mean 1.684) axi_aclk 1.702..1.735 ns (mean 1.722)

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Builder alone (side session)
     - This run
     - Balance as fixed (side session)
   * - clk insertion delay at the registers
     - 6.5 to 8.1 ns
     - 4.36 to 4.76 ns (port registers)
     - 4.12 to 4.84 ns
   * - crossing registers, clk mean against axi_aclk mean
     - not measured
     - 4.668 / 4.459 ns
     - 4.676 / 4.666 ns (fast: 1.770 / 1.722 ns)
   * - worst crossing pair
     - not measured
     - 338 ps (fast: 175 ps)
     - about 245 ps by the ranges above

The means now meet, but the clk registers on crossing paths spread over
309 ps at the slow corner, so the worst pair stays above 150 ps. That spread
is the tree builder's skew at the north-east leaves, and the own check stays
a listed miss until the tree is built tighter there.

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
