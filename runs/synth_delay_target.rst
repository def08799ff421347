Synthesis delay target and enable flops
=======================================

The setup misses at global routing are broad, about 1.2 ns in most units
(runs/route_eleventh.rst), and MPCP receive's worst path has 26 stages of
logic. ABC maps each kept module against the whole clock period
(``ABC_CLOCK_PERIOD_IN_PS`` 12800), while the data path has only what the
0.4 ns uncertainty, the flop setup (0.663 ns on the enable flop at ss), the
5 % derates and the wires leave of it, so ABC recovers area on paths that
later miss. A second suspect is the enable flop itself, whose setup is
large at ss. We tried both at synthesis and placement, in build folders of
their own beside the twelfth routing, on commit 6aca19a's files with one
setting changed on the command line:

* ``ABC_CLOCK_PERIOD_IN_PS`` at 9000 and 7000 (build/abc9000, build/abc7000)
* ``dffunmap -ce-only`` before ``dfflibmap`` in a copy of flow/synth.tcl,
  which maps every enable flop as a plain flop with a mux, at 12800 and 7000
  (build/ce12800, build/ce7000)

Synthesis and placement
-----------------------

Logic-only slack by unit on the synthesized netlists (scripts/slack_by_unit.tcl
with no placement, so no wire and no buffering) moved the way we expected
with the tighter target: the Chien search from +0.246 to +2.360 ns, the
syndromes from +0.852 to +1.871 ns and the receive decoder from +1.245 to
+3.864 ns at 7000, with the same 158,821 cells (ABC upsized gates) and
0.3 % more area. The solver and MPCP receive did not move, since their worst
paths ride on unbuffered high-fanout nets there.

Placement (``make place``, 4 threads, before any setup repair), with
placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesized area (um2)
     - Starting utilization
     - WNS (ns)
     - TNS (ns)
   * - build/flow (twelfth routing)
     - 3,011,591
     - 46.16 %
     - -6.472
     - -3,547.8
   * - build/abc7000
     - 3,021,285
     - 46.31 %
     - -5.700
     - -2,822.1
   * - build/ce12800
     - 3,034,963
     - 46.52 %
     - -8.110
     - -3,583.6
   * - build/ce7000
     - 3,044,620
     - 46.67 %
     - -5.723
     - -3,406.1

The enable flops' removal puts both of its builds outside the floorplan
check's 46 % +/- 0.5 % starting utilization of the frozen outline, and
opens new misses in the report FIFO (-2.679 and -5.723 ns) and the transmit
insertion (-2.051 and -1.748 ns), where each enable now drives a mux on
every bit. It was dropped there.

Global routing
--------------

build/abc7000 went on through the clock tree and global routing (2
threads). The tree stage gave -0.081 / -0.639 ns at ss, against -0.337 /
-23.289 ns in build/flow, but global routing reversed it:

.. code-block:: text

   build/abc7000, 5_1_grt.log
   met2            811307        425606           52.46%             1 /  8 / 1078
   met4            654515        232062           35.46%             0 /  5 / 907
   Total          3341068       1531298           45.83%             9 / 16 / 2621
   [INFO GRT-0018] Total wirelength: 13818312 um
   slow  setup WNS   -3.539 TNS  -1986.457  hold WNS   -0.259 TNS     -0.863
   fast  setup WNS    3.750 TNS      0.000  hold WNS   -0.180 TNS     -0.916

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - build/flow (twelfth routing)
     - build/abc7000
   * - first-pass overflow (tracks)
     - 505
     - 2,621
   * - routing usage, first pass
     - 43.39 %
     - 45.83 %
   * - wire length (um)
     - 13,104,093
     - 13,818,312
   * - setup at ss, WNS / TNS (ns)
     - -1.944 / -1,168.938
     - -3.539 / -1,986.457
   * - hold at ff / ss (ns)
     - +0.083 / +0.319
     - -0.180 / -0.259

The upsized gates have more and wider pins, and the buffering after them
adds 388 more buffers in repair_design's first round (1,403 against 1,015).
Routing demand rises by 5.6 %, the overflow fivefold, and the detours give
back more than the gates gained: by unit the Chien search now leads at
-3.539 ns (-1.540 ns in the eleventh routing), the solver at -1.724 ns
(-1.337 ns) and the grant queue logic misses for the first time
(-1.305 ns). Only the G slots (-1.035 to -1.364 ns) and the root queue
(-1.011 ns) gain a little.

Both settings stay as they are. The block's setup is bound by routing
demand as much as by logic depth, so a faster mapping of the whole netlist
does not pay, and a change would have to shorten only the paths that miss.
