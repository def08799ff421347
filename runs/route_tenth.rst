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
