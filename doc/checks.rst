Own checks
==========

Four scripts check what sign-off does not, and each fails when its input, tool or a line of its report is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Input
   * - ``make reset-xcheck``
     - Icarus four-state run from power-on with every register unknown: both resets from power-on, then ``rst_n`` alone and ``axi_aresetn`` alone in mid-traffic, each held for 16 cycles of its clock; no ``*_valid``, ``*_ready``, ``axi_irq``, ``scan_out`` or response code (while its valid is high) may be unknown from four cycles after the reset ends
     - the RTL, or a netlist with ``NETLIST=FILE``
   * - ``make syndrome-start-proof``
     - Yosys and ABC proof on the syndrome module of a netlist, cut at its registers: two copies with equal inputs and lanes and their own accumulators must give the same next accumulator when block 0 (with its clear) or block 1 starts a codeword or block 0 is P3, and must differ under ``STEP_8`` on both blocks without the clear
     - ``SYNDROME_NETLIST`` (default ``1_2_yosys.v``)
   * - ``make scan-shift``
     - Verilator shift of a pseudo-random pattern of length + 16 bits through every chain, both clocks on the 40 ns shift clock and every flip-flop clocked straight from its clock port; each chain must return it after exactly its length, every flip-flop of the netlist must be in exactly one chain, and every clock pin must reach the chain's clock port through buffers and clock gates held open by ``scan_en``
     - ``SCAN_NETLIST`` (default ``6_final.v``) and ``SCAN_CHAINS`` (default ``scan_chains.txt``)
   * - ``make clock-balance``
     - insertion delay of ``clk`` and ``axi_aclk`` at the crossing registers and at the port registers, at ss_100C_1v60 and ff_n40C_1v95 in separate sessions; fails when the worst crossing pair is more than 150 ps apart or the database has no clock tree
     - ``CTS_ODB`` (default ``4_cts.odb``), ``CTS_SPEF`` optional; ``make signoff`` gives the final database and its SPEF
   * - ``make scan-en-settle``
     - not a check but a figure for the integration notes: the delay from the ``scan_en`` pin to the last and to the first scan enable or clock-gate test enable that it reaches, at ss_100C_1v60 with the scan shift constraints, and the worst setup and hold slack of those paths; sign-off's shift timing judges them; fails when an input is missing or no path from ``scan_en`` is timed
     - ``CTS_ODB`` and ``CTS_SPEF`` as for the clock balance
   * - ``make test-scripts``
     - each check fails on a bad input: a report FIFO whose ``dba_report_valid`` has lost its reset; a small stitched netlist with two chain connections swapped, with its clock gate's test enable on a data input, with a flip-flop missing from the chain file, or with a bracketed name written with underscores; a small two-clock database with one tree 300 ps late; a copy of the synthesized netlist whose ``accumulator[0]`` takes its old value XORed into its next state, and no netlist at all
     - generated under build/ from tests/cases/scan_shift, tests/cases/clock_balance and ``SYNDROME_NETLIST``

Four-state reset check
----------------------

The reset check's testbench is in scripts/ with its driver, because it is a sign-off script run on RTL and netlists alike, while tb/ holds the bench that sign-off runs.
Icarus cannot read the RTL's packed parameter arrays, so the RTL is elaborated by slang in Yosys and written out with its processes kept (registers, muxes and memories, nothing optimized).
The burst stimulus is the ``workload`` case file, and data inputs are unknown whenever their valid is low (``+idle=known`` drives 0 instead).

Scan shift check
----------------

The chain file is one ``chain <index> <clock port> <length>`` line for each chain, followed by one instance name a line from ``scan_in`` to ``scan_out``, as OpenROAD writes it (``word\[3\]``).
The netlist must be flat, as the flow writes it, and its escaped identifiers (``\word[3]``) are matched exactly against the chain file's names with their backslashes removed.
The scan simulation takes the kit's functional cell models and a two-state model of the clock gate cell (sim/sky130_fd_sc_hd__sdlclkp.v).

The simulation does not run the clock tree.
It connects every flip-flop's clock pin straight to its clock port, so that all flip-flops take the same edge, as static timing assumes with ideal clocks.
This rests on two conditions, which the check and sign-off cover separately:

* every clock pin reaches its port through non-inverting buffers and clock gates whose test enable comes from ``scan_en``, which the check traces in the netlist and fails otherwise
* hold is met on every shift path with the tree's real skew, which only static timing in shift mode can show

We made this change because a zero-delay run through the tree is not a model of the silicon.
Under Verilator, a flip-flop whose output feeds a clock gate's enable hands its new value to the next flip-flop of its chain in the same edge, whatever the next flip-flop's clock branch.
On the clock tree netlist this happened at exactly the 18 flip-flops that feed the enables of ``u_fec/chien_gate`` and ``u_fec/solver_gate`` (for example ``u_fec/solver_busy``, ``u_fec/g_unit[2].unit/error_valid`` and ``u_fec/solver/locator_degree[0]``), which made chains 0, 1, 4, 5 and 6 shorter by 4, 3, 3, 6 and 2 clocks.
A dump of all 10,121 flip-flops after 1,440 to 1,443 edges put 16 of the 18 shortenings directly behind one of them, and the other two between ``locator_degree[2]`` and ``locator_degree[1]`` of chain 5, four positions apart, which four samples cannot separate.
In a waveform of a small netlist of the same structure the flip-flop after such a flip-flop takes its neighbour's new value at the same edge.
Static timing of 4_cts.odb in shift mode at ff_n40C_1v95, with propagated clocks and placement parasitics, gives +0.20 to +0.68 ns of hold slack on those 18 shift paths and +0.149 ns at worst on all 10,113 paths between chain flip-flops, so the chains are whole in silicon.
The small stitched netlist of the test now has two flip-flops that drive its clock gate's enable, and the earlier simulation fails it in the same way (chains 1 and 5 one clock short).

The same static timing run shows hold misses in shift mode that this check cannot see: -0.60 to -1.41 ns from ``scan_in`` to the first flip-flop of each chain, and up to -1.52 ns from functional inputs to register ``D`` pins (shift-mode hold TNS -944 ns), both against the shift constraints' input delay of 0 ns at the mean clock arrival.
They are open for the shift constraints and sign-off, and were not run with extracted parasitics.

Clock balance check
-------------------

Insertion delay is the clock pin's rise arrival midway between early and late, with parasitics estimated from placement unless ``CTS_SPEF`` is given.
The spread at the port registers is reported for the integration notes and judged by sign-off.

Results
-------

Results of the own checks so far, each naming its input:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time
   * - reset, RTL
     - RTL of commit a2a0147, 1000 cycles a run
     - pass in all three runs (315 ``mac_rx`` pairs, 30 reports, 320 grants, 59 AXI accesses in the first)
     - 4 min
   * - reset, synthesized netlist
     - 1_2_yosys.v, 400 cycles a run
     - fail in all three runs: ``dba_report_valid`` unknown from cycle 91, ``mac_rx_valid`` and ``axi_rvalid`` from 102
     - 1 min
   * - reset, synthesized netlist
     - 1_2_yosys.v of the RTL with the syndrome clear (runs/syndrome_clear.rst), 1000 cycles a run
     - pass in all three runs (315 ``mac_rx`` pairs, 30 reports, 241 grants, 63 AXI accesses in the first)
     - 2 min
   * - syndrome start proof
     - 1_2_yosys.v of the RTL with the syndrome clear, its clear held at 1 for block 0's start and at 0 for the carry
     - pass: the three start cases equivalent (0, 33,564 and 9,556 AND nodes after hashing), the carry case not equivalent
     - 64 s
   * - syndrome start proof
     - 1_2_yosys.v of the third placement's synthesis
     - pass: the three start cases equivalent (7,382, 32,289 and 5,710 AND nodes after hashing), the carry case not equivalent; the XORed copy fails all three start cases, and a copy with the select input of bit 0's NAND (``_29845_``) tied high fails the block 0 start alone
     - 68 to 78 s, under 1 s of it in ABC
   * - scan shift
     - synthesized netlist, not stitched, with its 10,121 flip-flops dealt into 8 chains
     - every chain fails (pattern never out), as it must before stitching; a run at full size
     - 7 min to build, 1 s to shift
   * - scan shift
     - small stitched netlist of 47 flip-flops in 8 chains, two of which drive the clock gate's enable
     - pass; the swapped copy fails chain 3 (pattern out after 5 clocks, not 6), and the check fails with the gate's test enable on ``brx_valid``, with a flip-flop left out of the chain file and with ``chain4_word[2]`` listed as ``chain4_word_2_``
     - 30 s for the test
   * - scan shift
     - clock tree netlist (4_cts.v) and its chain file, 10,121 flip-flops in 8 chains
     - pass, every chain out after exactly its length (table below)
     - 19 min to build on a loaded machine, 6 s to shift
   * - scan shift
     - clock tree netlist (4_cts.v) of runs/route_second.rst (RTL of a66cb28), 11,227 flip-flops in 7 chains of 1,575 on ``clk`` and one of 201 on ``axi_aclk``
     - pass, every chain out after exactly its length
     - 8.5 min to build, 6 s to shift
   * - scan shift
     - final netlist (6_final.v) of runs/signoff_first.rst, 11,227 flip-flops in 8 chains
     - pass, every chain out after exactly its length
     - about 12 min to build on a loaded machine, seconds to shift
   * - scan shift
     - final netlist (6_final.v) of runs/route_fourth.rst, 11,227 flip-flops in 8 chains
     - pass, every chain out after exactly its length
     - 10 min to build beside other runs, 6 s to shift
   * - clock balance
     - small two-clock database built from the kit
     - pass (worst pair 22.6 ps at ss, 9.6 ps at ff); 300 ps of source latency on ``axi_aclk`` fails at both corners
     - 10 s
   * - clock balance
     - clock tree database of runs/clock_tree_first.rst (RTL of a2a0147)
     - fail: ``axi_aclk`` 210 ps early at the crossing registers, worst pair 338 ps at ss and 175 ps at ff
     - 2 min
   * - clock balance
     - clock tree database of runs/route_second.rst (RTL of a66cb28)
     - fail at ss: means 59 ps apart, but ``clk`` spreads 4.88 to 5.28 ns over its crossing registers and the worst pair is 323 ps; pass at ff (144 ps)
     - 2 min
   * - clock balance
     - clock tree database of runs/route_third.rst (flow of ca8f9e6)
     - fail: means 46 ps apart at ss and 69 ps at ff, but ``clk`` spreads 4.87 to 5.25 ns over its crossing registers; worst pair 311 ps at ss and 167 ps at ff
     - 2 min
   * - clock balance
     - clock tree database of runs/route_fourth.rst (flow of 49b52b5)
     - fail at ss: means 103 ps apart, ``clk`` spreads 4.74 to 5.23 ns over its crossing registers and the worst pair is 484.8 ps; pass at ff (133.3 ps)
     - 4 min
   * - clock balance
     - final database of runs/route_fourth.rst with the flow's extracted parasitics (kit's maximum rules at both corners)
     - fail: ``axi_aclk`` 483 ps later than ``clk`` on average at the crossing registers, worst pair 887.8 ps at ss and 270.3 ps at ff
     - 5 min
   * - scan shift
     - final netlist (6_final.v) of the twelfth routing (runs/signoff_twelfth.rst), 11,261 flip-flops in 7 chains of 1,580 on ``clk`` and one of 201 on ``axi_aclk``
     - pass, every chain out after exactly its length
     - minutes, not timed
   * - clock balance
     - final database of the twelfth routing with the flow's extracted parasitics (runs/signoff_twelfth.rst)
     - fail: ``axi_aclk`` 107.8 ps earlier than ``clk`` on average at the crossing registers, worst pair 388.2 ps at ss and 237.5 ps at ff; the ``clk`` port registers spread over 739.2 ps
     - minutes, not timed
   * - reset, final netlist
     - 6_final.v of the twelfth routing (runs/signoff_twelfth.rst)
     - fail in all three runs, only on ``scan_out[0,1,2,5,6,7]``: those chains end at data flip-flops without a reset; every functional output is known
     - minutes, not timed
   * - syndrome start proof
     - 1_2_yosys.v of the rebuild of commit 5e0f7a4 (1_synth.odb sha1 26c8ca7851a7, runs/signoff_twelfth.rst)
     - pass: ``syndrome_start_proof: 4 passed, 0 failed``
     - 1 min 50 s
   * - scan shift
     - final netlist (6_final.v) of the fifteenth routing (runs/signoff_fifteenth.rst), 13,167 flip-flops in 7 chains of 1,852 or 1,853 on ``clk`` and one of 201 on ``axi_aclk``
     - pass, every chain out after exactly its length
     - 8 min 25 s
   * - clock balance
     - final database of the fifteenth routing with the flow's extracted parasitics (runs/signoff_fifteenth.rst)
     - fail: ``axi_aclk`` 232.2 ps earlier than ``clk`` on average at the crossing registers at ss, worst pair 539.2 ps at ss and 265.6 ps at ff; the ``clk`` port registers spread over 714.3 ps
     - 3 min 24 s
   * - reset, final netlist
     - 6_final.v of the fifteenth routing (runs/signoff_fifteenth.rst)
     - fail in all three runs, only on ``scan_out[0,1,2,3,4,6]``: those chains end at data flip-flops without a reset; every functional output is known
     - minutes, not timed
   * - syndrome start proof
     - 1_2_yosys.v of the fifteenth routing (build/flow15)
     - pass: ``syndrome_start_proof: 4 passed, 0 failed``
     - 1 min 11 s
   * - ``scan_en`` settling
     - final database of the fifteenth routing with the flow's extracted parasitics (runs/signoff_fifteenth.rst)
     - 13,169 enable pins, the last reached 7.120 ns after the pin (``u_fec/restarted``), the first after 1.365 ns; worst setup slack +11.504 ns, hold +0.638 ns
     - 1 min 23 s
   * - ``scan_en`` settling
     - clock tree database of the fourteenth routing (runs/route_thirteenth.rst), placement parasitics
     - 13,169 enable pins, the last reached 5.217 ns after the pin (``u_fec/event_codeword``), the first after 1.429 ns; worst setup slack +12.989 ns, hold +1.015 ns; with ``CTS_SPEF`` naming a missing file it fails
     - 2 min

Unknowns in the netlist's reset check
-------------------------------------

The netlist's first unknown registers are syndrome accumulator bits of the FEC decoder at cycle 49, when the first codeword starts.
The accumulators take no reset and start unknown.
The RTL discards their old value at a codeword start (``STEP_START`` selects 0 for it), but in the netlist the accumulator bits stay unknown after that start.
From there the unknown reaches the correction events at cycle 81, the block error flags at 86 and the MPCP parser's report valid at 90.
This is four-state pessimism of the netlist, and the syndrome start proof shows it.
For 25 bits the netlist's start select does not gate the old value before it enters the XOR trees.
Synthesis has merged it into AND-OR cells that take an XOR of accumulator bits and its complement from separate branches, which two-state logic cancels and four-state logic cannot (``x | ~x`` gives ``x``).
In a four-state run of the syndrome module alone, with known lanes, an unknown accumulator and block 0 starting, 25 of the 256 next-state bits stay unknown, as many as in the reset check at cycle 49.
All of them trace back to seven such cells (four ``a21oi_1``, one ``nand2_1``, one ``o22ai_1`` and one ``a22oi_1``), and 24 two-state runs with random accumulators give the same next value for every bit.
The 25 bits then spread to 48 under ``STEP_8`` and reach the outputs as above.
The lane registers hold unknown data while the aligner is idle and are known from cycle 47, so the accumulator is the one register that the proof must cover.
The syndrome unit now clears the old value with an AND from a register of its own, in a module that synthesis keeps apart, so that the XOR trees see a known 0 after a start (runs/syndrome_clear.rst).
The same AND inside the syndrome module left 16 bits unknown, because synthesis merged it into the trees again.
With the separate module the reset check passes on the synthesized netlist.
On the synthesized database the clock balance check fails as having no tree. On the first clock tree it fails, and runs/clock_tree_first.rst gives the cause and the change to the balance that followed.

First scan shift run on the clock tree
--------------------------------------

The first run of the scan shift check on the clock tree netlist failed, and the table compares it with the run after the two fixes above.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Clocks to scan_out, tree simulated
     - Clocks to scan_out, flip-flops on their port
   * - 0
     - clk
     - 1417
     - 1413
     - 1417
   * - 1
     - clk
     - 1417
     - 1414
     - 1417
   * - 2
     - clk
     - 1418
     - 1418
     - 1418
   * - 3
     - clk
     - 1417
     - 1417
     - 1417
   * - 4
     - clk
     - 1418
     - 1415
     - 1418
   * - 5
     - clk
     - 1417
     - 1411
     - 1417
   * - 6
     - clk
     - 1418
     - 1416
     - 1418
   * - 7
     - axi_aclk
     - 199
     - 199
     - 199

The first run also reported 9,747 chain entries as missing from the netlist or from every chain.
Each was a name with a bracket, which the chain file writes with OpenROAD's escapes and the netlist as an escaped identifier, and all 10,121 match since the fix.

