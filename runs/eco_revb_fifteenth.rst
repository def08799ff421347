Revision B's ECO on the fifteenth routing's final database
==========================================================

``make eco-layout FLOW_DIR=build/flow15 NUM_CORES=6`` (eco/revb.tcl) on
revision A's final database (runs/signoff_fifteenth.rst), with revision B
synthesized from the patched RTL of commit bbac3c5 in build/eco/flow, whose
RTL and patches are those of this commit. A first start at 21:13 was killed
by the kernel when memory ran out (runs/signoff_fifteenth.rst); the second
started at 22:13.

What the script did
-------------------

.. code-block:: text

   eco: 332308 nets simulated, 16 registers matched by their input cones
   eco: 15 of 18377 endpoints changed
   eco: 5 new registers
   eco: 127 gates copied
   eco: 94 dead gates removed
   legalization: 132 cells, at most 8.2 um, delta HPWL 0 %
   eco: every endpoint but the scan outputs agrees with revision B
   eco: antenna round 1, 22 changed nets break an antenna rule, 22 diodes
   eco: antenna round 2, 6 changed nets break an antenna rule, 6 diodes

The five new registers join chain 7 on ``axi_aclk``. The script adds 132
gates and registers and 28 diodes so far, 160 cells against the
requirements' 150 (177 on the trial on the twelfth routing's database,
runs/eco_revb_trial.rst).

Detailed routing
----------------

Each routing of the changed nets runs the router on the whole database to
its bound of 30 iterations, because revision A's own leftover violations in
the decoder's patch (runs/route_eco_trial.rst) never clear. Violations after
each iteration, counted from 0:

.. code-block:: text

   changed nets:           6505, 2301, 1800, 1166, 883, 678, 614, ... 71 (iteration 14), ... 57 (iteration 30)
   antenna round 1:        1628, 381, 343, 156, 111, 98, 97, ... 89 from iteration 12 on
   antenna round 2:        776, 246, 202, 162, 152, 140, 136, 136, 131, 131, 121 ... 121 (iteration 14, at 01:37; stopped at landing)

The first routing took about 80 minutes and the first antenna round about
60, at 6 threads. The run was stopped at landing, in the second antenna round's routing,
so the ECO wrote no database, and
revision B's target check, scan shift check, sign-off run and hand-off views
were not run. The router ends each round with more violations than the
last (57, then 89), so revision B's layout would carry revision A's
leftovers and its own.

For the next ECO: the antenna rounds route the whole database again to the
bound each time; a smaller bound for those rounds would end them once the
changed nets are routed, and revision A's leftovers are to be removed first
(runs/route_eco_trial.rst).
