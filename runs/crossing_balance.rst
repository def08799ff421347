Crossing balance on the sixth routing's clock tree
==================================================

Register fields cross between ``clk`` and ``axi_aclk`` as timed paths, and
the specification (section Clocks, resets and modes) holds the two trees'
insertion delays at the crossing registers within 150 ps at both corners.
The flow's balance (flow/clock_balance.tcl) matches mean latencies only. It
adds delay stages at the ``axi_aclk`` root until that tree's mean meets the
mean of the ``clk`` crossing registers, but those registers sit on leaves
all over the ``clk`` tree and keep its spread, so ``make clock-balance``
failed on every layout so far (fourth routing: 484.8 / 133.3 ps after the
tree, 887.8 / 270.3 ps routed).

The new stage flow/crossing_balance.tcl runs in flow/post_cts.tcl after the
mean balance and before timing repair, when ``CROSSING_BALANCE=1`` (default
0 in flow/config.mk until a routed run has used it). It works on groups of
crossing registers that share a leaf net:

* The ``axi_aclk`` root stages are resized so that the latest ``axi_aclk``
  crossing register is level with the latest ``clk`` one. The target is half
  a band (45 ps at ss, 35 ps at ff) under the latest of the two.
* Every group more than a band early at ss is delayed. The leaf buffer is
  resized when the group is alone on its leaf and needs at most 70 ps.
  Otherwise a new driver takes the group over, beside the leaf buffer on the
  same parent net (at most four on one parent net) or else behind the leaf
  buffer, with delay cells ahead of it where one driver is not enough.
* Masters are chosen by trial swaps, timed incrementally at both corners,
  against the target and a clock slew of 0.20 ns at ss on the group's pins.
  A group that ends no nearer the target than it started is put back.
* Last, the root stages take the masters that give the smallest worst pair
  at either corner, and the SDC is read again so that the port budgets refer
  to a register near the new mean.

Run
---

The sixth routing's clock-tree database (``4_cts.odb`` of build/flow10, after
the flow's own repair) was copied and run through
scripts/side_crossing_balance.tcl on 3 threads: both corners, the project
SDC and placement parasitics, as in the flow. The stage took about 5 minutes.
``make clock-balance`` was then run on the copy and on the result, with the
Makefile's command on 3 threads instead of 4.

A new driver is placed at the mean position of its group's clock pins. The
first version used the instances' origins, which for the round-trip table's
macro lie far from its ``clk1`` pin, and that pin then had the largest clock
slew behind the new drivers (133.7 ps at tt against 106.4 ps now), for the
same worst pairs within 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Placement parasitics
     - Before
     - After
   * - worst crossing pair, ss_100C_1v60 (ps)
     - 274.4 (fail)
     - 115.8 (pass)
   * - worst crossing pair, ff_n40C_1v95 (ps)
     - 154.6 (fail)
     - 113.1 (pass)
   * - ``clk`` crossing registers (882) at ss (ps)
     - 4,819.4 to 5,241.7
     - 5,177.0 to 5,330.7
   * - ``axi_aclk`` crossing registers (169) at ss (ps)
     - 4,967.4 to 5,035.6
     - 5,214.9 to 5,282.8
   * - setup WNS / TNS at ss (ns)
     - -2.484 / -1,334.97
     - -2.484 / -1,322.15
   * - hold WNS at ff / at ss (ns)
     - +0.137 / +0.481
     - +0.047 / +0.338
   * - port registers, furthest from their clock's mean at ss (ps)
     - 242.8 (``clk``), 43.5 (``axi_aclk``)
     - 257.3 (``clk``), 44.1 (``axi_aclk``)
   * - clock slew at tt behind the new drivers and the resized leaf (ps)
     - not read
     - 106.4 at most, over 629 clock pins
   * - cells added
     -
     - 174
   * - instances
     - 207,799
     - 207,973

The stage's own report and ``make clock-balance``:

.. code-block:: text

   mpcp: crossing latency before at slow: clk 882 4819.4..5241.7 ps (mean 5068.6) axi_aclk 169 4967.4..5035.6 ps (mean 4988.4), worst pair 274.4 ps
   mpcp: crossing latency before at fast: clk 882 1828.9..1986.5 ps (mean 1923.3) axi_aclk 169 1831.9..1861.3 ps (mean 1840.7), worst pair 154.6 ps
   mpcp: axi_aclk root with 3 stages, latest crossing register 5258.8 ps at slow, 1943.5 ps at fast
   mpcp: crossing target 5236.3 ps at slow, 1969.0 ps at fast
   mpcp: crossing groups kept by kind: resize 1 sibling 67 driver 21 chain 16, 10 put back, 174 cells added in all
   mpcp: crossing latency after at slow: clk 882 5177.0..5330.7 ps (mean 5231.6) axi_aclk 169 5214.9..5282.8 ps (mean 5234.8), worst pair 115.8 ps
   mpcp: crossing latency after at fast: clk 882 1963.1..2019.7 ps (mean 1980.0) axi_aclk 169 1906.6..1935.6 ps (mean 1914.6), worst pair 113.1 ps
   clock_balance: worst crossing pair 115.8 ps against 150 ps at ss_100C_1v60
   clock_balance: pass at ss_100C_1v60
   clock_balance: worst crossing pair 113.1 ps against 150 ps at ff_n40C_1v95
   clock_balance: pass at ff_n40C_1v95

Hold stays positive without repair. The setup TNS improves by 12.8 ns,
since a later clock gives more time to the paths that a delayed register
captures, and most of the paths between the clocks (849 of 900) end at
``clk`` registers. The port
register figures and the clock slew at tt were read in a side session with
the same parasitics, the tt library taking the max-RC wire scaling. The
block's largest clock slew, 303.1 ps at tt on
``u_fec/solver/initializer/theta[190]``, is the same before and after and
lies outside the stage's leaves.

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst pair ss / ff (ps)
     - What went wrong
   * - the first version, retiming every ``axi_aclk`` group and any group early at either corner
     - 197.7 / 134.7
     - level at ss, the ``axi_aclk`` tree is 43 ps short at ff, and the drivers added for that put its groups 106 to 166 ps late at ss
   * - groups early at ss only, new drivers behind the leaf
     - 200.9 / 158.2
     - a driver behind the leaf adds at least 150 to 220 ps at ss, so groups that needed less ended up to 188 ps late
   * - drivers beside the leaf buffer, two per parent net
     - 205.1 / 160.7
     - the rest still went behind their leaf
   * - four per parent net (kept)
     - 115.5 / 113.0
     -
   * - six per parent net
     - 119.8 / 120.2
     - the parents' added load put the groups behind their leaves a further 30 ps late
   * - half the band above the target
     - 115.0 / 114.4
     - no gain
   * - places beside the leaf kept for groups under 250 ps
     - 193.6 / 133.9
     - larger groups behind their leaf fell short and were put back
   * - drivers on the net above a full parent, behind a delay cell
     - 202.7 / 122.5
     - the extra load there delayed every leaf below it, and groups ended up to 199 ps late
   * - one delay cell ahead of a parent whose leaves hold early crossing registers alone
     - no change
     - no parent qualified, since each also feeds leaves with other registers
   * - the parent's driver resized where every leaf below it holds early crossing registers, other registers included
     - 126.3 / 116.8
     - three subtrees moved and 130 cells were added, but single registers behind their leaves still ended 91 to 94 ps late and the latest ``clk`` crossing register ended 104 ps above the tree's own latest

What is left and what was not checked
-------------------------------------

* The aim of about 100 ps, to leave room for routing, is missed by 15 ps.
  Five groups on leaves ``clknet_leaf_361_clk_regs`` to ``375`` (34
  registers) and nine other groups behind their leaves end 46 to 94 ps late
  at ss. Their parent nets had no place left, and a driver behind the leaf
  adds more than they need.
* The ``axi_aclk`` tree scales from ss to ff by 2.73 and the ``clk`` crossing
  registers by 2.64, so ``axi_aclk`` level at ss is about 65 ps early at ff.
  The last root choice trades the two corners, which is why ff ends at
  113.1 ps.
* Everything here rests on placement parasitics. On the fourth routing the
  ``axi_aclk`` crossing registers came out 330 ps later routed than after
  the tree, so the routed figure is unknown until a routed run uses the
  stage, and a second pass with global routing's parasitics may be needed.
* The first run inside the flow's tree stage stopped in the stage, because
  flow/pre_cts.tcl leaves a scalar named ``registers`` in the same
  interpreter and the stage kept its table in an array of that name. The
  side script had no such variable. The table was renamed (below).
* The round-trip table's ``clk1`` pin counts as a crossing register, here
  and in ``make clock-balance``, and its group now has a driver of its own.
* Hold was timed with the flow's SDC, in which ``scan_en`` is free, at the
  functional periods. The shift mode's constraints and sign-off were not run.
  In the flow the timing repair after the stage takes up any hold loss.

In the clock-tree stage
-----------------------

``make cts FLOW_DIR=build/flow11 NUM_CORES=4 CROSSING_BALANCE=1``, from a
copy of the sixth routing's placement (build/flow10), ran the stage between
the mean balance and the timing repair. It kept 175 cells (resize 1, sibling
67, driver 20, chain 17, 10 groups put back) and gave the side run's worst
pairs. The stage report before the repair and after it, and ``make
clock-balance`` on the stage's database:

.. code-block:: text

   before  slow  setup WNS  -10.836 TNS  -7985.959  hold WNS   -0.313 TNS    -35.580
           fast  setup WNS    3.679 TNS      0.000  hold WNS   -0.181 TNS    -34.043
   after   slow  setup WNS   -2.484 TNS  -1331.111  hold WNS    0.481 TNS      0.000
           fast  setup WNS    3.679 TNS      0.000  hold WNS    0.146 TNS      0.000

   clock_balance: clk       crossing         882    5177.0    5234.4    5330.7
   clock_balance: axi_aclk  crossing         169    5214.9    5234.8    5282.8
   clock_balance: worst crossing pair 115.8 ps against 150 ps at ss_100C_1v60
   clock_balance: clk       crossing         882    1963.1    1980.8    2019.7
   clock_balance: axi_aclk  crossing         169    1906.6    1914.6    1935.6
   clock_balance: worst crossing pair 113.1 ps against 150 ps at ff_n40C_1v95

Setup after the repair matches the sixth routing's tree without the stage
(-2.484 / -1,333 ns), and hold at ff ends 4 ps under the repair's 0.15 ns
margin. This database was not routed.

With global routing's parasitics
--------------------------------

Copies of both clock-tree databases (the sixth routing's without the stage,
build/flow10, and the one above, build/flow11) were routed globally with the
flow's settings on 4 threads, and global routing's parasitics were written
as SPEF from the platform's wire RC. ``make clock-balance`` with each SPEF:

.. list-table::
   :header-rows: 1

   * - Global routing's parasitics
     - Without the stage
     - With the stage
   * - ``clk`` crossing registers at ss (ps)
     - 4,585.1 to 5,043.4 (mean 4,865.0)
     - 4,970.0 to 5,194.3 (mean 5,021.2)
   * - ``axi_aclk`` crossing registers at ss (ps)
     - 5,091.6 to 5,176.4 (mean 5,112.4)
     - 5,348.1 to 5,425.3 (mean 5,369.9)
   * - worst crossing pair, ss_100C_1v60 (ps)
     - 591.2 (fail)
     - 455.3 (fail)
   * - worst crossing pair, ff_n40C_1v95 (ps)
     - 168.3 (fail)
     - 125.0 (pass)

The stage keeps each clock's crossing registers close together (224 ps on
``clk`` and 77 ps on ``axi_aclk`` at ss, against 458 and 85 ps without it),
but routed, the ``axi_aclk`` tree arrives about 350 ps later than the ``clk``
one at ss, as on the fourth routing. The placement estimate gives clock nets
met3's RC, and global routing puts the long wire from the ``axi_aclk`` pin to
its root, a chain of eight buffers, on other layers. So the stage needs a
second pass at global routing, which sets the ``axi_aclk`` root delay from
global routing's parasitics, before it can close the specification's 150 ps.
