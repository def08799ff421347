Twelfth routing: the eleventh routing rebuilt on a new machine
==============================================================

The eleventh routing (runs/route_eleventh.rst) stopped in the repair round
on the routed database when its machine was replaced, and its build folder
was lost. The twelfth routing is ``make finish`` from an empty build folder
on the new machine, at 14 threads, on commit 6aca19a, whose flow files are
those of commit 72a88b8. It started at 21:16 and ran beside the trials of
runs/synth_delay_target.rst, which had their own build folders.

Every figure that both runs reached is the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Eleventh routing
     - Twelfth routing
   * - synthesis, 1_synth.odb sha1
     - 26c8ca7851a7
     - 26c8ca7851a7
   * - clock tree, setup at ss / hold at ff (ns)
     - -0.337 / +0.150
     - -0.337 / +0.150
   * - global routing, setup at ss, WNS / TNS (ns)
     - -1.944 / -1,168.938
     - -1.944 / -1,168.938
   * - detailed routing, violations by iteration
     - 147,484 ... 12, 0 after 27
     - the same list
   * - wire length (um) / vias
     - 10,372,336 / 1,342,265
     - 10,372,336 / 1,342,265
   * - detailed routing, elapsed
     - 2 h 13 min 33 s
     - 2 h 13 min 36 s

The stages took 4 min for synthesis, 4 min 28 s for global placement,
26 min 46 s for placement repair, 22 min 23 s for the clock tree, 48 min 53 s for
global routing and 2 h 13 min 36 s for detailed routing, which ended at
01:23.

.. image:: route_twelfth_layout.png
   :width: 600

The picture (scripts/layout_image.tcl on 5_2_detail.odb, before the repair
round) shows the five codeword buffers in two rows in the lower half, the
grant queues and round-trip table under the top band, and the keep-out at
the south-west corner with no routing below met5.
