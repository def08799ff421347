Run records
===========

Each run that decided something has a row here and a short record beside
this file. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with
the SDC's 5 % derates (10 % on the SRAMs) and placement parasitics from wire
RC scaled to the kit's max rules at the slow corner and min rules at the fast
one. Clocks are ideal before the tree. The SRAMs have a typical view only,
so every slack that touches them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Core (mm2)
   * - `synth_first <synth_first.rst>`_
     - synthesis
     - 741,555
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not sized
   * - `synth_constants <synth_constants.rst>`_
     - synthesis
     - 224,074
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not sized
   * - `place_first <place_first.rst>`_
     - detailed placement
     - 230,036 synthesized, 301,298 placed
     - -11.30
     - -14,476
     - +0.102
     - 245,036 (side global route)
     - not routed
     - 6.61
   * - `ci_first <ci_first.rst>`_
     - global placement
     - 221,888
     - not repaired
     - not repaired
     - +0.102
     - not routed
     - not routed
     - 6.55
   * - `place_second <place_second.rst>`_
     - detailed placement
     - 143,116 synthesized
     - -10.62 (-7.35 after a side repair)
     - -14,873
     - +0.102
     - not routed
     - not routed
     - 6.31
   * - `solver_loop <solver_loop.rst>`_
     - solver placed alone
     - 41,939 (solver)
     - +0.004 (loop)
     - not recorded
     - not run
     - not routed
     - not routed
     - not sized
   * - `fec_timing <fec_timing.rst>`_
     - aligner and FEC decoder placed alone
     - 70,056 (wrapper)
     - -1.836 (Chien search)
     - not recorded
     - not run
     - not routed
     - not routed
     - not sized
   * - `syndrome_lanes <syndrome_lanes.rst>`_
     - aligner and FEC decoder synthesized, and placed alone
     - 78,059 (wrapper)
     - +3.331 (lane registers, worst of three placements; -1.365 before)
     - not recorded
     - not run
     - not routed
     - not routed
     - not sized
   * - `clock_tree_first <clock_tree_first.rst>`_
     - clock tree and its repair (RTL of a2a0147)
     - 145,532 synthesized
     - -10.188
     - -11,624
     - +0.150
     - not routed
     - not routed
     - 6.39
   * - `route_first <route_first.rst>`_
     - global routing, stopped with congestion (RTL of a2a0147)
     - 145,532 synthesized
     - -10.188 (after the tree)
     - -11,624
     - +0.150
     - 612,869
     - not routed
     - 6.39
   * - `place_third <place_third.rst>`_
     - detailed placement (RTL of a66cb28)
     - 157,014 synthesized
     - -5.488
     - -6,872
     - +0.053
     - not routed
     - not routed
     - 6.58
   * - `place_third <place_third.rst>`_ (clock tree)
     - clock tree and its repair (RTL of a66cb28)
     - 157,014 synthesized
     - -0.925
     - -436
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_first <route_first.rst>`_ (third placement)
     - global routing, stopped with congestion (RTL of a66cb28)
     - 157,014 synthesized
     - -0.925 (after the tree)
     - -436
     - +0.150
     - 215,506
     - not routed
     - 6.58
   * - `rtl_freeze <rtl_freeze.rst>`_
     - synthesis from a clean build folder (RTL of a66cb28, frozen)
     - 157,014 synthesized
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6.58
   * - `route_second <route_second.rst>`_ (placement)
     - detailed placement at density 0.33 (RTL of a66cb28)
     - 157,014 synthesized
     - -6.848
     - -9,661
     - +0.054
     - not routed
     - not routed
     - 6.58
   * - `route_second <route_second.rst>`_ (clock tree)
     - clock tree and its repair (RTL of a66cb28)
     - 157,014 synthesized
     - -0.682
     - -524
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_second <route_second.rst>`_ (global routing)
     - global routing, ended with congestion (RTL of a66cb28)
     - 157,014 synthesized
     - -0.682 (after the tree)
     - -524
     - +0.150
     - 14,190
     - not routed
     - 6.58
   * - `route_second <route_second.rst>`_ (detailed routing)
     - detailed routing, stopped by its iteration limit without converging (RTL of a66cb28)
     - 157,014 synthesized
     - not timed
     - not timed
     - not timed
     - 14,190 (global)
     - 678,036 after three iterations
     - 6.58
   * - `signoff_first <signoff_first.rst>`_
     - whole sign-off run on the second routing's layout after one detailed-routing iteration (flow of 37ddcff)
     - 157,014 synthesized, 177,273 placed
     - -10.041 (extracted)
     - -15,730
     - -0.244 (ss)
     - 14,190 (global)
     - 677,138 router violations; 82,259 deck markers
     - 6.58
   * - `route_third <route_third.rst>`_ (side runs)
     - global placement and routing without repair buffers or clock tree, 0.45 / 0.35 kept back on met1 / met2
     - 157,014 synthesized
     - not timed
     - not timed
     - not timed
     - 62,580 as synthesized; 1,443 without ABC's buffers and with the syndrome region
     - not routed
     - 6.58
   * - `route_third <route_third.rst>`_ (placement)
     - detailed placement without ABC's buffers, syndrome region (flow of ca8f9e6)
     - 157,014 synthesized; 33,208 ABC buffers removed, 16,845 repair buffers added
     - -11.018
     - -5,164
     - +0.053
     - not routed
     - not routed
     - 6.58
   * - `route_third <route_third.rst>`_ (clock tree)
     - clock tree and its repair (flow of ca8f9e6)
     - 157,014 synthesized
     - -2.444
     - -889
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_third <route_third.rst>`_ (global routing)
     - global routing without repair, ended with congestion (flow of ca8f9e6)
     - 157,014 synthesized
     - -4.504
     - -5,671
     - -0.027
     - 5,360
     - not routed
     - 6.58
   * - `route_third <route_third.rst>`_ (detailed routing)
     - five detailed-routing iterations, then fill, final report and GDS (flow of ca8f9e6)
     - 157,014 synthesized
     - -6.047 (extracted)
     - -6,311
     - -0.067
     - 5,360 (global)
     - 34,382 after five iterations
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (side runs)
     - global placement and routing without repair buffers or clock tree, aligner spread 1.6 times for global placement
     - 157,014 synthesized
     - not timed
     - not timed
     - not timed
     - 3,329 without the spread; 272 with it
     - not routed
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (gain-mode buffering)
     - detailed placement with the resizer's gain mode ahead of repair_design, quick global routing (dropped)
     - 157,014 synthesized; gain-mode trees and repair buffers
     - -6.663
     - -2,726
     - +0.034
     - 99,861 (quick, 19.29 m)
     - not routed
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (placement)
     - detailed placement with the aligner spread (flow of 49b52b5)
     - 157,014 synthesized; 16,822 repair buffers
     - -11.944
     - -5,598
     - +0.034
     - 4,663 (quick, three extra iterations)
     - not routed
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (clock tree)
     - clock tree and its repair, isolated registers moved (flow of 49b52b5)
     - 157,014 synthesized
     - -2.077
     - -1,193
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (global routing)
     - global routing without repair, ended with congestion (flow of d07c576)
     - 157,014 synthesized
     - -4.853
     - -6,062
     - +0.062
     - 1,858
     - not routed
     - 6.58
   * - `route_fourth <route_fourth.rst>`_ (repair after global routing)
     - repair_design and incremental global routing on a copy, then repair_timing on the worst 5 % of endpoints, stopped after 35 minutes
     - 157,014 synthesized; 844 more buffers
     - -2.655
     - -3,607 (endpoints)
     - not run
     - not read after the incremental routing
     - not routed
     - 6.58
   * - `route_fifth <route_fifth.rst>`_ (placement)
     - detailed placement with both restructurings (flow of 9c4418d)
     - 158,206 synthesized; 16,885 repair buffers
     - -8.592
     - -4,967
     - +0.053
     - not routed
     - not routed
     - 6.58
   * - `gate_shift <gate_shift.rst>`_
     - GATE builder synthesized and placed alone, before and after its shift lookahead
     - 1,559 before, 1,737 after (unit)
     - +1.502 before, +6.454 after (path, placed)
     - not recorded
     - not run
     - not routed
     - not routed
     - not sized
   * - `route_fourth <route_fourth.rst>`_ (detailed routing and GDS)
     - detailed routing (20 iterations), fill, GDS, sign-off's layout checks (flow of d07c576)
     - 157,014 synthesized
     - -5.477 (extracted)
     - -7,313
     - +0.023
     - 1,858 (global)
     - 111 router, 27 DRC deck
     - 6.58
   * - `signoff_fourth <signoff_fourth.rst>`_
     - whole sign-off run with ``--record`` on the fourth routing's layout, from the RTL and flow that built it
     - 157,014 synthesized; 122,945 by sign-off's count
     - -5.477 (extracted)
     - -7,313
     - +0.023
     - 1,858 (global)
     - 98 router markers and 18 shorts, 27 DRC deck
     - 6.58
   * - `route_fifth <route_fifth.rst>`_ (clock tree)
     - clock tree and its repair (flow of 9c4418d)
     - 158,206 synthesized
     - -1.949
     - -955
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_fifth <route_fifth.rst>`_ (global routing)
     - global routing, stopped during repair_design for its overflow
     - 158,206 synthesized
     - not read
     - not read
     - not read
     - 9,182
     - not routed
     - 6.58
   * - `route_fifth <route_fifth.rst>`_ (side runs)
     - global placement, legalization and global routing without repair buffers or tree, for the fourth and fifth netlists, wider aligner spreads and the RTL without the look-ahead (scripts/side_route.tcl)
     - 157,014 to 158,206 synthesized
     - not timed
     - not timed
     - not timed
     - 478 fourth; 5,078 fifth; 3,697 and 5,707 spread wider; 160 without the look-ahead; 3,169 look-ahead flattened
     - not routed
     - 6.58
   * - `route_sixth <route_sixth.rst>`_ (placement)
     - detailed placement from the RTL with the GATE builder's change, built twice from a clean build folder with the same result (flow of 0f8eb7e)
     - 157,381 synthesized; 17,069 repair buffers
     - -10.685
     - -6,907
     - +0.053
     - not routed
     - not routed
     - 6.58
   * - `route_sixth <route_sixth.rst>`_ (clock tree)
     - clock tree and its repair
     - 157,381 synthesized
     - -2.484
     - -1,333
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_sixth <route_sixth.rst>`_ (global routing)
     - global routing, repair_design and 1,000 timing repair moves with global routing's parasitics; antenna repair stopped after 42 minutes, stage run again without it (flow of 4a17643)
     - 157,381 synthesized; 807 more buffers
     - -2.483 (global routing)
     - -3,456
     - +0.058
     - 1,117
     - not routed
     - 6.58
   * - `route_sixth <route_sixth.rst>`_ (side runs)
     - legalization and global routing of copies without repair or tree (scripts/side_route.tcl), with a wider west strip and a thicker aligner spread
     - 157,381 synthesized
     - -2.192 lane, -3.130 solver (placement); -3.491 and -3.985 (global routing), on the clock-tree copy
     - not timed
     - not timed
     - 160 placed; 872 with repair buffers; 917 west strip 20 %; 1,060 spread 1.9
     - not routed
     - 6.58
   * - `crossing_balance <crossing_balance.rst>`_
     - crossing balance on a copy of the sixth routing's clock tree, after the flow's repair (scripts/side_crossing_balance.tcl)
     - 207,799 instances before, 207,973 after
     - -2.484
     - -1,335 before, -1,322 after
     - +0.137 before, +0.047 after
     - not routed
     - not routed
     - 6.58
   * - `revision_b_rtl <revision_b_rtl.rst>`_
     - synthesis of revision B's patched RTL, with revision A's again for comparison (flow of d60dfa1)
     - 157,550 (revision A 157,381)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not sized
   * - `unit_resets <unit_resets.rst>`_
     - synthesis of the RTL with a reset register for each unit and the syndrome clear
     - 158,755 (11,258 flip-flops)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6.58
   * - `syndrome_clear <syndrome_clear.rst>`_
     - the same synthesis, and a first one with the clear inside the syndrome module
     - 158,755 with the clear apart, 157,520 with it inside
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6.58
   * - `handoff_first <handoff_first.rst>`_
     - clock tree and its repair, then ``make handoff`` on it and on the floorplan and placement before it; the SPEF step fails without wires, and the later steps ran on a SPEF estimated from placement (RTL of d60dfa1)
     - 157,381 synthesized
     - -2.484
     - -1,333
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/flow)
     - placement by unit, solver region at 0.65, top band 7 % (RTL of the sixth routing)
     - 157,381 synthesized; 15,222 repair buffers
     - -7.078 (placement, before timing repair)
     - -2,405
     - +0.053
     - 879 at global placement (side run)
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/fp2)
     - the same with a top band of 11 %, through the clock tree with the crossing stage
     - 157,381 synthesized; 14,943 repair buffers
     - -0.236 (clock tree, after repair)
     - -5.128
     - +0.150
     - 160 placed; 3,106 with repair buffers (side runs)
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/flow7)
     - RTL with unit resets and syndrome clear, north units held above the grant row, through the clock tree
     - 158,755 synthesized; 14,819 repair buffers
     - -0.398 (clock tree, after repair); solver -2.291 with global routing's parasitics, no repair
     - -7.850
     - +0.149
     - 6,277 with repair buffers; 7,734 on the clock-tree database (side runs)
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/fp3)
     - north units free, band under the grant row kept clear during global placement
     - 158,755 synthesized; 15,120 repair buffers
     - -6.533 (placement, before timing repair)
     - -2,444
     - +0.053
     - 1,419 with repair buffers (side run)
     - not routed
     - 6.58
   * - `eco_revb_trial <eco_revb_trial.rst>`_
     - revision B's ECO on copies of a global placement and a clock tree, stopped before routing (``ECO_ROUTE=0``)
     - 5 registers and 143 gates added, 105 gates removed, no cell moved
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/fp3, global routing)
     - clock tree with the crossing stage, then global routing with repair_design and 1,000 timing repair moves (flow of deb9b9c)
     - 158,755 synthesized; 1,019 hold and 1,332 more repair buffers
     - -1.688 (global routing)
     - -1,319
     - -0.598
     - 2,675
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/fp4)
     - DBA report pins moved east and the transmit units held above the grant row; not kept
     - 158,755 synthesized; 14,631 repair buffers
     - -7.831 (placement, before timing repair)
     - -2,717
     - +0.053
     - 5,652 with repair buffers (side run)
     - not routed
     - 6.58
   * - `route_seventh <route_seventh.rst>`_ (build/fp5)
     - DBA report pins moved east alone; not kept
     - 158,755 synthesized; 14,694 repair buffers
     - -9.920 (placement, before timing repair)
     - -4,206
     - +0.053
     - 1,897 with repair buffers (side run)
     - not routed
     - 6.58

   * - `route_eighth <route_eighth.rst>`_ (build/fp6)
     - transmit pins beside the top band and DBA report pins at the east end of the north edge; clock tree with the crossing stage, global routing with repair there (flow of 8f6ee8a with TOP_BAND 0.11)
     - 158,755 synthesized; 14,451 repair and 272 hold buffers
     - -2.070 (global routing)
     - -1,367
     - +0.088
     - 398 (546 first pass)
     - 0 router violations after 29 iterations; not saved, lost in the flow's antenna round
     - 6.58
   * - `route_eighth <route_eighth.rst>`_ (build/fp7)
     - as build/fp6 with the top band at 13 %; global routing with repair there, antenna repair left out (its incremental routing did not end in a first run)
     - 158,755 synthesized; 14,525 repair and 404 hold buffers
     - -1.764 (global routing)
     - -1,112
     - +0.032
     - 338 (396 first pass)
     - not routed
     - 6.58
   * - `route_eighth <route_eighth.rst>`_ (build/fp8)
     - as build/fp7 with the west strip at 18 %; not kept
     - 158,755 synthesized; 14,837 repair buffers
     - -6.652 (placement, before timing repair)
     - -2,897
     - +0.053
     - 2,270 with repair buffers (side run)
     - not routed
     - 6.58
   * - `chien_count <chien_count.rst>`_
     - synthesis before and after the Chien root check against a register, timed unplaced at ss
     - 158,755 before, 158,821 after (11,263 flip-flops)
     - +0.723 before, +3.478 after (path, unplaced)
     - not timed
     - not timed
     - not routed
     - not routed
     - not sized
   * - `route_eighth <route_eighth.rst>`_ (build/flow9)
     - make grt of 5057186: RTL with the Chien root check, top band 13 %
     - 158,821 synthesized; 138 hold buffers
     - -3.406 (global routing)
     - -1,183
     - +0.083
     - 403 (505 first pass)
     - not routed
     - 6.58
   * - `route_ninth <route_ninth.rst>`_ (build/flow9)
     - detailed routing of build/flow9 (30 iterations, 11 threads), then the repair stage on the routed database; the repair's rerouting stopped twice (GRT-0116, DRT-1010), and the third try was lost with the machine
     - 158,821 synthesized; 8,808 diodes, 30 buffers, 17 setup and 62 hold buffers in the unsaved repair round
     - -3.058 extracted before repair; -1.033 after the unsaved setup repair
     - -1,070 extracted before repair
     - -0.043 extracted before repair
     - 505 first pass
     - 19 router violations after 30 iterations (13 shorts, 6 spacing, met1 and met2 in one patch of the FEC decoder)
     - 6.58
   * - `route_tenth <route_tenth.rst>`_ (build/flow)
     - make grt, then make finish, from commit abbb0ce in an empty build folder; stopped in detailed routing when the machine was replaced
     - 158,821 synthesized
     - -3.406 (global routing), as build/flow9
     - -1,183
     - +0.083
     - 505 first pass
     - running
     - 6.58
   * - `route_eleventh <route_eleventh.rst>`_ (build/flow)
     - make grt, then make finish, from commit 72a88b8 (repair_design again after the last incremental routing); detailed routing clean, stopped in the repair round's setup repair when the machine was replaced
     - 158,821 synthesized
     - -1.944 (global routing), -2.025 (routed, before repair)
     - -1,169 (global routing), -1,054 (routed)
     - +0.083 (global routing), -0.053 (routed, before repair)
     - 505 first pass
     - 0 detailed-routing violations after 27 iterations; DRC not run
     - 6.58
   * - `route_twelfth <route_twelfth.rst>`_ (build/flow)
     - make finish on a new machine from commit 6aca19a (the eleventh routing's flow files), then the repair round again from commit cefc3b5; detailed routing clean, the repair round's detailed routing stopped twice with DRT-1010; finished without the repair round from commit d2e83bb, the first final layout and GDS of the current RTL
     - 158,821 synthesized
     - -1.944 (global routing), -2.025 (routed, before repair), -0.761 (repair's estimate)
     - -1,169 (global routing), -1,054 (routed)
     - +0.083 (global routing), -0.053 (routed, before repair)
     - 505 first pass
     - 0 detailed-routing violations after 27 iterations; DRC not run
     - 6.58
   * - `signoff_twelfth <signoff_twelfth.rst>`_ (build/flow)
     - whole sign-off run on the twelfth routing's final layout, lost with its machine before its last checks; the rebuild on commit 5e0f7a4 repeats every figure through global routing
     - 158,821 synthesized
     - -2.583 (sign-off, extracted, 5% OCV)
     - -1,735 (sign-off)
     - -0.029 at tt, -0.004 at ff (sign-off)
     - 505 first pass
     - 0 detailed-routing violations; DRC not reported
     - 6.58
   * - `synth_delay_target <synth_delay_target.rst>`_ (build/abc7000)
     - global routing, ABC's delay target at 7000 ps instead of 12800 (not kept)
     - 158,821 synthesized
     - -3.539 (global routing)
     - -1,986
     - -0.180
     - 2,621 first pass
     - not routed
     - 6.58
   * - `route_thirteenth <route_thirteenth.rst>`_ (build/preview)
     - clock tree, the RTL with the preamble, byte 20 and EBD mends only (commit cc1c497), stopped after the tree
     - 156,995 synthesized (flow's count), 46.04% starting utilization
     - -0.490 (clock tree)
     - -22.5
     - +0.150
     - not routed
     - not routed
     - 6.58
   * - `route_thirteenth <route_thirteenth.rst>`_ (build/flow)
     - global routing, the RTL with the four mends (commit fe2aa41), stopped when make started it over from the next commit's RTL
     - 167,428 synthesized (flow's count), 47.51% starting utilization
     - -1.755 (clock tree), -2.878 (global routing)
     - -902.5 (clock tree), -3,733 (global routing)
     - +0.148 (clock tree), -0.036 (global routing)
     - 1,452 first pass
     - not routed
     - 6.58
   * - `route_thirteenth <route_thirteenth.rst>`_ (build/flow14, fourteenth routing)
     - global routing, the RTL with the four mends and the window select change (commit bbac3c5); detailed routing started
     - 166,298 synthesized (flow's count), 47.51% starting utilization
     - -0.821 (clock tree), -1.992 (global routing)
     - -95.4 (clock tree), -1,383 (global routing)
     - +0.146 (clock tree), +0.080 (global routing)
     - 1,048 first pass
     - not routed
     - 6.58
   * - `route_fourteenth <route_fourteenth.rst>`_ (build/flow14, fourteenth routing)
     - detailed routing, stopped at landing after 23 of 30 iterations; the shorts left are four nets through codeword buffers 3 and 4
     - 166,298 synthesized (flow's count)
     - -1.992 (global routing)
     - -1,383 (global routing)
     - +0.080 (global routing)
     - 1,048 first pass, 527 of it inside the macros
     - 582 detailed-routing violations after iteration 23
     - 6.58
   * - `route_fourteenth <route_fourteenth.rst>`_ (build/trial_aligner)
     - placement with the aligner held in the west strip, judged by one global routing (rejected)
     - 166,298 synthesized
     - not timed
     - not timed
     - not timed
     - 8,602 (656 for the fourteenth routing's placement)
     - not routed
     - 6.58
   * - `route_fifteenth <route_fifteenth.rst>`_ (build/flow15, fifteenth routing)
     - detailed routing after the macro crossing stage (commit 41a7394), ended at its bound of 30 iterations
     - 166,298 synthesized (flow's count)
     - -1.587 (macro crossing stage)
     - -1,144 (macro crossing stage)
     - +0.090 (macro crossing stage)
     - 431 first pass; one net 1.1 gcells inside a macro
     - 16 violations after iteration 30, counted from 0
     - 6.58
   * - `signoff_fifteenth <signoff_fifteenth.rst>`_ (build/flow15, whole sign-off run)
     - final layout of the fifteenth routing, signed off (not met)
     - 166,298 synthesized; 151,136 placed
     - -2.790 (sign-off, ss, 5% OCV)
     - -1,738 (sign-off)
     - +0.00066 (sign-off, ff)
     - 431 first pass
     - 13 router markers, 7 LVS shorts, 4 DRC markers
     - 6.58
   * - `route_eco_trial <route_eco_trial.rst>`_ (build/flow18, build/flow19, build/flow20)
     - trials on the fifteenth routing's routed database: a second part of detailed routing, cells moved at the router's markers, a clock repeater
     - 166,298 synthesized
     - not timed
     - not timed
     - not timed
     - not rerouted globally
     - 8 after the second part; 283 after moving the cells
     - 6.58
   * - `eco_revb_fifteenth <eco_revb_fifteenth.rst>`_ (build/eco/flow, revision B)
     - ECO on the fifteenth routing's final database, in its second antenna round at landing
     - 132 gates and registers and 28 diodes added
     - not timed
     - not timed
     - not timed
     - not reported
     - 57 after the first routing, 89 after the first antenna round
     - 6.58

Layout history
--------------

Until the tenth routing, the README carried this account of the layouts, which stands here as it was.

The RTL was frozen at commit a66cb28 (runs/rtl_freeze.rst), with its outline, and passes the testbench. One change stands since, on a timing report and proved equivalent cycle for cycle: the GATE builder forms its shift a clock ahead (runs/gate_shift.rst). A second one, the aligner's parity-start look-ahead from registers (runs/syndrome_lanes.rst), was withdrawn after the fifth routing's global routing overflowed by 9,182 tracks around its header select (runs/route_fifth.rst). Two more changes stand on the same terms: every unit takes the core reset from a register of its own, on the sixth routing's timing report (runs/unit_resets.rst), and the syndrome unit clears its old accumulator value at a codeword start in a module that synthesis keeps apart, so that the four-state reset check passes on the synthesized netlist (runs/syndrome_clear.rst). A fifth, on the eighth routing's global routing report, checks the Chien search's root count against a register of ``degree`` less ``root_count`` and feeds the check straight into the block error flag register (runs/chien_count.rst), and no layout has been built with it yet. The fourth routing's layout was built from the frozen RTL, the sixth routing from the RTL with the GATE builder's change, and the seventh routing's later placements and the eighth routing from the RTL with the GATE builder's change, the unit resets and the syndrome clear.
The whole sign-off run, in both modes at every corner, was last made with ``--record`` on the fourth routing's finished layout, from the RTL and flow that built it (runs/signoff_fourth.rst): 22 checks pass, among them function on the final netlist, equivalence, crossings, clocks, constraints, the power grid and its static drop, and size, routing, antenna, DRC, LVS, slack and electrical stay open. runs/signoff.csv holds its figures.
The flow takes ABC's fanout buffers out at the floorplan, holds the syndromes in a band of their own during global placement, and now spreads the aligner thinner there, which brought global routing's overflow from 147,036 to 1,858 tracks with met1 and met2 kept back for pin access (runs/route_third.rst, runs/route_fourth.rst).
The fourth routing reached the GDS: detailed routing ended after 20 iterations with 111 violations, most of them shorts against the upper codeword buffers' own metal, and sign-off's layout checks ran on it (runs/route_fourth.rst). Its clock checks and its hold pass at every corner, and setup misses by 5.477 ns at the slow corner. The block does not route clean yet.
The sixth routing, from the RTL with the GATE builder's change, went through global routing with the new timing repair there: -2.483 ns at the slow corner with global routing's parasitics (-4.853 ns on the fourth routing without repair) and 1,117 tracks of overflow, 929 of them in the aligner's strip, some over the codeword buffers' blocked tracks (runs/route_sixth.rst). Detailed routing was not started on it, since neither the overflow nor the timing allows it yet.
The seventh routing places by unit (runs/route_seventh.rst). The solver is held compact at 0.65 east of the syndromes, the syndromes at the common density (the placer had packed their earlier region at 0.96), the channels by regions without members, and the band under the grant row is kept clear during global placement, with a top band of 11 % of the core's height. After the clock tree and its repair the block misses by 0.236 ns at ss with placement parasitics (-2.484 ns on the sixth routing), and the solver's loop by 0.138 ns. With placement repair's buffers, global routing overflows by 1,419 tracks, 626 of them over the grant macros and 162 the aligner's (872 and 780 on the sixth routing). Its global routing stage, with repair there, ends at -1.688 ns at ss (-2.483 ns on the sixth routing) with 2,675 tracks of overflow, most of them from the transmit and report buses across the grant row, and hold fails at ff (-0.598 ns) where the routed clock tree reaches the north about 1 ns late. It has not been routed in detail.

The eighth routing moves pins and nothing else (runs/route_eighth.rst). The transmit buses (``mac_tx_`` east, ``denc_`` west) now face the top band above the grant row, and the DBA report pins sit at the east end of the north edge above MPCP receive, so neither bus crosses the grant row's macros. Global routing's overflow falls from 2,675 to 398 tracks (build/fp6), most of what is left vertical in the aligner's strip beside codeword buffer 3, and hold at ff is met at global routing (+0.088 ns against -0.598 ns), since the clock nets to the north no longer detour. Setup at global routing is -2.070 ns at ss, worst from the Chien search's root count into the FEC control's uncorrectable flag, then the solver. With the top band at 13 % (build/fp7) the tree stage ends at -0.384 ns and the crossing pair at 153 and 103 ps. Detailed routing of build/fp6 ended clean, with no violation after 29 iterations (111 after 20 on the fourth routing), but the flow's antenna round after it started the router over from the guides before the clean routing was saved, and the run was stopped, so no layout of it reached the GDS or sign-off. The flow now leaves that round out. On the current RTL with the Chien root check and the top band at 13 % (build/flow9), the tree stage ends at -0.337 ns with the crossing pair at 109 and 123 ps, within 150 ps, and the global routing stage at -3.406 ns, now led by the FEC control's read offset into the corrected blocks, with 403 tracks of overflow.

The thirteenth routing carries four datapath mends into the layout (runs/route_thirteenth.rst). The late-read mend keeps every Chien window 14 clocks longer, which raises the starting utilization in the frozen outline from 46.04 to 47.51%, and its 17-way window select put the clock tree stage at -1.755 ns (-0.490 ns without it) and global routing at -2.878 ns with 1,452 tracks of overflow. The select now takes the slot registers, with the landing error values ORed in behind it, proved equivalent cycle for cycle, and the fourteenth routing is the layout of that RTL. The fourteenth routing's global routing ends at -1.992 ns with 1,048 tracks of first-pass overflow (-1.944 ns and 505 tracks on the twelfth routing).

Detailed routing of the fourteenth routing did not converge in time (runs/route_fourteenth.rst): 947 violations after 15 iterations against 167 on the twelfth routing, and 582 after 23, when it was stopped. 665 of the 947 are shorts of four nets whose global routes run straight through codeword buffers 3 and 4, from aligner cells and repair buffers in the channel between the codeword rows to syndrome cells above the upper row. Closing met4 over the macros changed nothing, 50 extra iterations made the overflow worse, and holding the aligner in the west strip raised it to 8,602 tracks, so none is taken into the flow.

The fifteenth routing adds a stage after global routing (runs/route_fifteenth.rst). It routes the block again with met2 kept back by 0.25 in place of 0.35, since the vertical gap between codeword buffers 3 and 4 was full, moves the cells of nets that still cross a macro past its end or corner, and repairs timing. Nets inside a macro fall from 16 to one, 1.1 gcells deep, and the first-pass overflow from 1,209 to 431 tracks. Detailed routing no longer shorts against the macros, but its violations sit on met1 over the FEC decoder and at 8 to 13 minutes an iteration it took 4 h 43 min and ended at its bound with 16 violations after iteration 30, counted from 0.

Its final layout, finished from detailed routing's own database, is the first of the mended RTL to be signed off (runs/signoff_fifteenth.rst). Sign-off passes 22 checks, hold among them, and misses setup by 2.790 ns on a fourteen-level path from the aligner into the syndrome lanes, with slew, capacitance and antennas that the repair round on the routed database, off in the flow, was to repair. The router's 16 violations are five shorts between two pins of one cell in a patch of the decoder crowded by wires and two markers elsewhere; they fail LVS and DRC. A second part of detailed routing left 8, and moving the cells at the markers made 283 (runs/route_eco_trial.rst).
