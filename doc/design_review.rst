Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
Each finding below came with a failing case, and the plan carries every fix.
The last column names the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The ONU computes RS parity over scrambled blocks. Descrambling ahead of the decoder turns a clean codeword into about 200 byte errors, so every codeword fails and no REPORT reaches the DBA engine.
     - blocking
     - The aligner only locks and aligns. The descrambler runs on corrected payloads after the corrector, with its state carried across parity gaps.
     - every bench run (the model scrambles and then encodes); ``workload`` carries clean codewords and codewords with 16 symbol errors, and every block is checked at ``mac_rx``
   * - R2
     - A GATE stamped before the mux waits for a frame boundary leaves up to 96 clocks (77 TQ) late behind a 1518-byte frame, so the ONU's clock and every shifted grant jitter with traffic.
     - blocking
     - The insertion mux writes the local time as the timestamp field leaves and adds its linear CRC-32 contribution there.
     - bench run ``gate_timing`` (GATEs behind 64-byte, 1518-byte and jumbo frames; timestamp and FCS checked)
   * - R3
     - A shortened last codeword of one data block ends 2.5 clocks after the full codeword before it while the solver is busy for 15. Its first block leaves 38.5 clocks after its last block, and REPORT bursts 16 clocks apart stay delayed until the wait drains.
     - serious
     - Two-entry syndrome queue. An overrun passes the codeword uncorrected, flagged and counted. The bounds are stated in the specification, ``queued_latency_clocks`` is reported apart from ``latency_clocks``, and the queued cases are listed as misses of the 27-clock wording.
     - bench run ``shortened`` (a 28-data-block burst then single-REPORT bursts; one- and two-block bursts 8 clocks apart that overrun the queue); ``workload`` reports ``queued_latency_clocks``
   * - R4
     - Codewords 15 clocks apart with 16 roots in the first one's last data window and 16 in the second one's first window meet in the evaluation queue. At N = 4 the second codeword's first word is one clock late and leaves uncorrected, and parity roots in the queue make it worse.
     - serious
     - Only data-position roots are queued and parity roots are counted. The worst case at N = 4 is exactly 27 clocks, and N rises to 5 if a stage is added on this path.
     - bench run ``shortened`` (that pair of codewords, and a noise burst over one codeword's parity and the next one's head; both corrected)
   * - R5
     - Arrival time taken after the decoder moved one ONU's round-trip time by 8.5 clocks (7 TQ) between a REPORT in a full codeword and one in a short burst, and by 12 clocks when queued.
     - serious
     - The aligner stamps each word with the local time at which it was sampled, and the stamp travels in the buffer's tag bits to MPCP receive.
     - bench run ``round_trip`` (one ONU's REPORTs in full codewords, short bursts and queued codewords give one round-trip time)
   * - R6
     - Synchronous resets in gated units see no clock edge while their gates are closed, so queue pointers and valid bits keep random values after power-on or a reset between bursts.
     - serious
     - The ``clock_gate`` wrapper opens while its domain's reset is asserted.
     - bench runs ``core_reset`` and ``axi_reset``; gate-level simulation from random starts (sign-off ``gatesim``, not yet run); the four-state reset simulation (not yet written)
   * - R7
     - More than 16 errors with L at most 16 and fewer roots than L: the failure is known only at the end of the Chien sweep, after 9 of 14 output words have left with attempted corrections.
     - serious
     - Accepted. The remaining blocks are flagged and the codeword counted. MPCP receive acts only on frames with a good FCS and no error character. Earlier detection would need three Chien windows per clock (about 12,000 cells).
     - bench run ``uncorrectable`` (such a codeword holding a REPORT early; flags on the remaining blocks, the counter, and no report at the DBA port)
   * - R8
     - With Liberty figures for scan flops (0.81 ns clock to output, 0.44 ns setup) the solver loop has +0.08 ns before a reset gate (-0.34 ns) and the load select (-1.2 ns).
     - blocking
     - Datapath registers carry no reset. Late-operand multipliers, the load select off the loop and the broadcast from the array's centre, each cycle-exact.
     - placed timing at ss of the loop before and after each restructuring, each proved equivalent cycle for cycle (runs/solver_loop.rst)
   * - R9
     - The plan's 77,000 cells, more with delay-driven mapping, against the requirements' 40,000 and sign-off's size bar of 1.5 times the planned size.
     - serious
     - The first synthesis reports cells by unit and the planned size is corrected from the measurement. Sign-off's size check stays pending until then.
     - first synthesis with per-unit counts (runs/synth_first.rst and later records)
   * - R10
     - Most of a codeword buffer's read-address pins are on its right and bottom edges, and port 0's address and controls on its left edge, not on the port's face.
     - minor
     - The floorplan states the real pin sides, keeps side channels, and registers the shared read address there.
     - first placement and a side global route with the congestion map (runs/place_first.rst)
   * - R11
     - The 46% utilization had three readings (the flow's option, the plan, sign-off), up to 1.6 points apart.
     - minor
     - One definition, computed by the project's outline script, which sets the die and core areas and is what the CI floorplan check measures.
     - the CI floorplan check
   * - R12
     - Second review. A shortened codeword's P0 was the first block with header 00 at data position 1 to 26. One header bit error in P0 makes the parity look like data, or one in a control block (10 to 00) makes data look like parity, and the whole codeword is lost although the code would correct that bit.
     - serious
     - The parity start is decided from the headers of three blocks, at most one of six bits off 00, 11, 11, with one clock of look-ahead in the aligner. Six evaluation units win the clock back. Two header errors within three blocks can still move a parity start.
     - bench runs ``sync_headers`` (one header bit flipped in P0, P1, P2 and the two data blocks before P0 of codewords of 1, 2, 11, 25 and 26 data blocks, with and without 16 symbol errors) and ``shortened``
   * - R13
     - Second review. An unregistered ONU sends REGISTER_REQ on the broadcast LLID, so its round-trip time has no entry to go to, and the assigned LLID's entry stays empty or stale until that LLID reports, while its first GATEs are shifted wrongly. The table could only be read over AXI.
     - serious
     - Only a REPORT from LLID 0 to 255 writes the table, as before. ``ROUND_TRIP`` entries are writable over AXI, so software loads the assigned LLID's entry from the REGISTER_REQ report, which carries the source address and round-trip time. Discovery grants and every grant for the broadcast LLID 7FFEh, which has its own two-grant entry, are sent unshifted.
     - bench run ``registration`` (REGISTER_REQ on 7FFEh from 20 km, ``ROUND_TRIP`` write then GATEs shifted by it, discovery and broadcast grants unshifted, AXI and MPCP writes of one entry swept clock by clock)
   * - R14
     - Second review. Register fields cross between ``clk`` and ``axi_aclk``, which enter at separate ports. Block timing took their arrival difference as zero, so a chip that delivers ``axi_aclk`` 0.2 ns after ``clk`` breaks hold on a crossing that signs off with 0.02 ns, and chip timing with the block's Liberty view cannot see it.
     - serious
     - The integration notes limit the difference between the two clock ports to 0.15 ns at every corner and ask the chip level to check it at each instance. The block's SDC adds that skew to the uncertainty of every path between the two clocks, in both directions (0.55 ns setup, 0.20 ns hold).
     - sign-off timing of both modes at both corners with the SDC's crossing uncertainty
   * - R15
     - Second review. The insertion mux sent one GATE per MAC frame boundary. Under continuous 1518-byte frames a boundary comes every 97 words, while single-REPORT bursts 16 clocks apart each need a GATE, so the grant backlog grows without bound.
     - serious
     - At a boundary the mux sends GATEs back to back, one every 6 clocks, for at most one round of the round robin, while the builder prepares the next. Continuous 1518-byte frames then settle at 9 or 10 GATEs per boundary.
     - bench run ``gate_train`` (continuous 1518-byte frames with a grant for another LLID every 16 clocks, no growing backlog)
   * - R16
     - Second review. A core reset that starts while an AXI read of the round-trip table is accepted or waiting for the table's port could leave the read without a response, and the AXI master would hang.
     - serious
     - No change was needed. Every accepted access is answered: a ``ROUND_TRIP`` access that waits for the table when the core reset takes effect is closed with OKAY (a read returns 0), and an address accepted at the edge where the ready signals fall completes normally. The interface document states both.
     - bench run ``registration`` (52 core resets: ``ROUND_TRIP`` reads and writes whose address is taken at the edge where the ready signals fall, in both phases of ``axi_aclk``, and reads waiting for port 0 when the reset takes effect)

The outline, the macro area, the pin pitch per edge, the port budgets, the SRAM half-cycle read path (about 4.5 ns of slack with the typical view plus 10%) and the IR drop with edge-fed met5 straps were found within budget and not changed.
