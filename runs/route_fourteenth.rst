Fourteenth routing: detailed routing that does not converge
===========================================================

The fourteenth routing (build/flow14, commit bbac3c5, the RTL with the four
datapath mends and the window select change) reached global routing in the
last record (runs/route_thirteenth.rst): -1.992 ns at ss, 1,048 tracks of
first-pass overflow. This record covers its detailed routing, the cause of
its slow convergence and three trials judged at global routing.

Detailed routing
----------------

``make finish FLOW_DIR=build/flow14 NUM_CORES=14`` resumed at detailed
routing at 04:40 (``5_2_route.tmp.log``). Violations by iteration, from the
same log, until the run was stopped at landing:

.. code-block:: text

   176103 97337 94338 35284 17019 10450 7451 5573 4440 3651 1951 1441
   1236 1102 972 947 901 870 720 711 673 622 582

The twelfth routing, the RTL before the mends in the same outline, had
147,484 in its first iteration, 167 in its fifteenth and none after its
twenty-seventh (runs/route_eleventh.rst). Here the fifteenth iteration left
947, and from the twelfth on each iteration took 8 to 15 minutes on about
one core (load average near 1), so the thirty iterations that bound the run
could not end before the session landed. The run was stopped; no routed,
final or GDS database of the mended RTL exists, and so its sign-off run,
revision B's ECO on it, the routed settling time of ``scan_en`` and the
hand-off views have not run.

Cause: four nets through the upper codeword row
-----------------------------------------------

The router's report after the fifteenth iteration
(``5_route_drc.rpt-15.rpt``) holds 947 violations, 836 of them shorts. 665
are shorts against ``u_fec/buffer.codeword_buffer_3`` (495) and
``codeword_buffer_4`` (170), on every layer from met1 to met5, and they come
from four nets only:

.. code-block:: text

   net16509                  247 violations
   u_fec/syndrome/net16502   237
   u_fec/syndrome/net16452   170
   ahead_blocks[39]           11

Each runs from the channel between the two codeword rows (about 530 to
605 um high, below buffers 3 and 4, which span 617.6 to 1015.1 um) to
syndrome cells just above the upper row (about 1,030 um). Three are the
outputs of placement repair's ``load_slew`` buffers beside the aligner's
``ahead_blocks`` registers, for example ``load_slew16518`` (``buf_16`` at
701.96, 530.40) driving two ``mux2_1`` and a ``nand2b_1`` of the syndromes
at about 700 to 720, 1,031 and the scan input of ``ahead_blocks[27]``. The
route guide of ``net16509`` climbs straight through buffer 3 on met2 from
552 to 1,014 um (route.guide), where the macro's obstruction covers met1
and met2 whole. The detailed router cannot take such a net round a macro
480 um wide from inside its guide, so those shorts stay.

Global routing's own report says the same. In the congestion report of
the stage's last routing (``congestion.rpt``), 527 of the 1,016 tracks of
overflow that its markers give are at edges of zero capacity, inside the
macros, on 55 nets, the same three nets first with 58 gcells each. The
overflow sits mostly at 600 to 1,200 um east and 600 to 1,000 um north, over
buffers 3 and 4.

The aligner lives in the west strip, but 1,464 of its cells sit 400 to
600 um high east of x = 400 um, at the west mouth of the channel between
the rows and in it (a count by 200 x 400 um bins on ``5_1_grt.odb``), and
the syndromes that they feed are held above the upper row.

.. image:: route_fourteenth_grt.png
   :width: 600

The picture (scripts/layout_image.tcl on the fourteenth routing's
5_1_grt.odb, its RUDY view at 600 pixels) shows the estimated congestion:
the dense band of the channel between the two codeword rows (the lower
two rows of macros), the aligner's dense west strip beside them, and the
syndromes and solver above the upper row.

Trials at global routing
------------------------

scripts/grt_macro_trial.tcl routes a saved database afresh with the flow's
global routing settings, once, writes nothing back, and counts the nets
with a guide inside a macro (one gcell in from its edges). Each row is one
run of it with 6 or 12 threads; none of them changes the committed flow.

.. list-table::
   :header-rows: 1

   * - Database and change
     - Overflow (tracks)
     - Nets with a guide inside a macro
   * - fourteenth routing's 5_1_grt.odb, 10 extra iterations as the flow
     - 1,209
     - 16 (8 on met1, 9 on met2, 6 on met3)
   * - the same, met4 closed to global routing over the eight macros
     - 1,209
     - 16, every figure the same
   * - the same, 50 extra iterations
     - 1,642
     - 58
   * - fourteenth routing's 3_place.odb (placement repair, no tree)
     - 656
     - 7
   * - placement with the aligner held in the west strip (``ALIGNER_REGION=1``, build/trial_aligner), 3_place.odb
     - 8,602
     - 85 (58 on met1, 57 on met2, 34 on met3, 28 on met4)

* met4 over the macros: the SRAMs' met4 obstructions leave gaps, and the
  idea was that global routing counted them as tracks. It does not: the
  run with met4 closed over every macro gives the same figures to the
  track, so global routing already keeps met4 there and that is not the
  cause.
* More extra iterations: 50 in place of 10 raise the overflow by a third
  and the nets through the macros from 16 to 58, as runs/route_fifth.rst
  found for the overflow, so the flow keeps 10.
* The aligner held in the west strip from the core's south edge to the
  grant row, so that none of its cells sits in the channel between the
  rows (flow/pre_global_place.tcl, off unless ``ALIGNER_REGION=1``): global
  routing of its placement overflows by 8,602 tracks against 656 for the
  fourteenth routing's own placement at the same stage, with 4,978 on met2
  and 2,672 on met4, and 85 nets cross the macros, most of them the FEC
  decoder's. Placement repair inserted 16,196 buffers against 15,740. It
  is rejected.

What is left for the next run
-----------------------------

The block's routing now fails where nets cross the upper codeword row. The
cause is placement: cells of the aligner and their repair buffers in the
channel under the row drive syndrome cells above it, and global routing
sends a few of those nets through the macro rather than round it. Holding
the whole aligner away from the channel crowds the west strip and is
worse. Not tried: keeping only the aligner's ``ahead_blocks`` and
``aligned_blocks`` registers, and the buffers on their nets, north of the
channel or at the gap between buffers 3 and 4; placing the repair buffers
of nets with loads on both sides of the row at the row's ends; and a
detailed routing of the fourteenth routing run to its end to see where
it settles.
