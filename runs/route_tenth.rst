Tenth routing: the layout rebuilt from the committed files
==========================================================

The machine that held build/flow9 (runs/route_eighth.rst,
runs/route_ninth.rst) was replaced, and its build folder went with it. The
tenth routing rebuilds the block from the committed files of commit abbb0ce
in an empty build/flow: ``make grt FLOW_DIR=build/flow NUM_CORES=14``, then
``make finish FLOW_DIR=build/flow NUM_CORES=15`` for detailed routing, the
repair stage on the routed database (diodes only), fill and the final
database.

Figures from the flow's logs of build/flow, against build/flow9 (commit
5057186's RTL and flow up to global routing, 4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - build/flow (14 threads)
     - build/flow9 (4 threads)
   * - synthesis, 1_synth.odb
     - 8 s (yosys cached the netlist steps in 1_2_yosys), sha1 26c8ca7851a7
     - not recorded
   * - after the tree, setup at ss (WNS / TNS, ns)
     - -0.337 / -23.289
     - -0.337 / -23.29
   * - after the tree, hold at ff (ns)
     - +0.150
     - +0.150
   * - global routing stage, setup at ss (ns)
     - -3.406 / -1,183.268
     - -3.406 / -1,183
   * - global routing stage, hold at ff (ns)
     - +0.083
     - +0.083
   * - global routing overflow, first pass (tracks)
     - 505 (met1 33, met2 153, met3 137, met4 169, met5 13)
     - 505
   * - global routing stage, elapsed
     - 2,303 s, 5.2 GB peak
     - not recorded

The rebuild repeats the earlier run's figures at another thread count, so
the stages up to global routing repeat from the committed files.

Detailed routing started at 14:13 on 15 threads. At 30 iterations the ninth
routing took 2 h 36 min on 11 threads, so this run cannot end, go through
the repair stage and fill, and then be signed off (about 77 minutes for the
whole run) inside this working session. Its figures are to be added here
when it ends; until then nothing below global routing comes from this run.

Detailed routing progress at 15:14 (one hour in): 2,153 violations after
iteration 7 and 1,722 after iteration 8.

The worst path at global routing, read again
--------------------------------------------

A side run (an OpenROAD session on 5_1_grt.odb with the slow
Liberty, the flow's layer RC and global routing's parasitics, one thread;
no derates beyond the SDC's, so its figure differs from the flow's
-3.406 ns): worst -2.738 ns, ``u_fec/read_offset[1]`` into
``u_fec/corrected_blocks[19]``.

.. code-block:: text

     2    0.019    0.118    0.800    6.008 ^ u_fec/read_offset[1]$_DFF_P_/Q
     1    0.065    0.132    0.264    6.272 ^ u_fec/rebuffer18468/X (buf_12)
     ... ten buf_12 and buf_16 in series, 5 to 24 loads each ...
    18    0.158    0.259    0.367   10.299 ^ u_fec/load_slew13282/X (buf_16)
     1    0.354    3.997    3.169   13.468 ^ u_fec/_24361_/Y (mux2i_4)
     3    0.083    0.217    1.328   14.796 ^ u_fec/wire8871/X (buf_12)
                                    19.853   data arrival time
                                    -2.738   slack (VIOLATED)

   max slew     u_fec/wire8871/A   limit 1.00  slew 4.04  (VIOLATED)
   max capacitance  u_fec/_24361_/Y  limit 0.12  cap 0.35  (VIOLATED)

The read offset is the shift amount of the corrector's mask
(``mask = window_bits >> read_offset``, a 408-bit shifter; Matelica-MPCP
specification, section FEC decoder). Its bit 1 selects in the shifter's
second stage across the whole window, and repair_design has buffered that
net as one chain of ten buffers in series, which costs about 4.3 ns before
the first mux. The mux at the end of the chain then drives a wire of
0.354 pF with a 4 ns slew, a slew and capacitance miss that the global
routing stage leaves: the database carries 293 slew and capacitance
violations at its end (``report_check_types -violators``), since repair_design
runs before the last incremental routing in flow/post_global_route.tcl.

Two causes follow, neither tried yet:

* the flow: repair_design runs again after the global routing stage's last
  incremental routing, so that detailed routing starts with no slew or
  capacitance miss (the repair stage on the routed database finds them
  again only after the 2.6-hour detailed routing);
* the structure: the shift amount reaches 408 loads from one register bit.
  Copies of ``read_offset`` for slices of the window, kept apart through
  synthesis, are cycle-exact and would let each slice be placed with its
  copy; it is an RTL change after freeze and needs its own equivalence
  proof and record in runs/rtl_freeze.rst.

The working session ended during detailed routing, and the run was stopped
with it. The eleventh routing (runs/route_eleventh.rst) rebuilds the layout
with one change to the global routing stage.
