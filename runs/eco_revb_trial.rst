Revision B ECO on unrouted databases
====================================

Revision B is built by eco/revb.tcl on revision A's routed database
(``make eco``). No routed database of the current flow exists yet, so we ran
the script with ``ECO_ROUTE=0`` on copies of the global placement
(``3_3_place_gp_legal.odb``) and of the clock tree (``4_cts.odb``) of the flow
at commit 3102be3, with revision B synthesized from the patched RTL by the
flow's own synthesis script. The script then stops after placement and the
scan chain, so global and detailed routing, antenna repair, fill and the GDS
were not tried. A run with routing on the clock-tree copy, stopped before
detailed routing, went through ``global_route -start_incremental`` and
``-end_incremental`` without a message, as that database has no global
routes to update, so incremental routing is untried as well.

Finding the changed registers
-----------------------------

Revision A's synthesis is reproduced bit for bit by a second run, but revision
B's synthesis differs from it in 16 of 33 modules, the solver, syndromes and
Chien search among them, although their RTL is unchanged. Compared by the
structure of their fan-in cones, 9,158 of 16,456 register and port endpoints
differed, and the script would have copied 114,716 gates.

The script now compares functions instead. Every net of both netlists is
simulated under the same random patterns on registers, macros and ports, and
an endpoint is changed when its values differ or its cone reads a new
register. A net of revision B whose values some net of revision A has reuses
that net's driver in the start database, and only the rest is copied.

* Registers are matched by instance name, else by output net name (Yosys
  leaves 274 array registers unnamed and numbers them afresh in each run),
  else by their input values. One register of revision A (``u_fec/_26515_``)
  was merged into ``u_fec/now[3]`` by revision B's synthesis.
* With 256 even patterns, 8 endpoints changed and 57 gates were copied. With
  1,024 patterns, three quarters of them biased towards 0 or 1 so that
  decodes are met, 9 endpoints changed and 163 gates were copied, so the
  first set had reused nets whose values matched by chance.
* Neither found the register reads of the new field and of ``REVISION``. A
  module equivalence check of ``axi_registers`` in Yosys (equiv_make,
  equiv_simple, equiv_induct) left six registers unproven: ``axi_rdata[0]``
  (the ``REVISION`` value) and ``axi_rdata[12:8]``. An endpoint whose cone
  reads a new register now counts as changed, which finds the five upper
  bits, and a last set of 256 patterns gives every bus a random value below
  16, so that a read of a low address is met. With both, the script finds the
  same six registers of ``axi_registers`` as the equivalence check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Version of the script
     - Start database
     - Endpoints changed
     - Cells added
     - Gates removed
   * - cone structure
     - global placement
     - 9,158
     - 114,721
     - 89,533
   * - 256 even patterns
     - global placement
     - 8
     - 62
     - 125
   * - 1,024 biased patterns
     - global placement
     - 9
     - 168
     - 54
   * - and cones that read a new register
     - clock tree
     - 14
     - 211
     - 100
   * - and synthesis buffers not copied
     - clock tree
     - 14
     - 168
     - 100
   * - and bus patterns
     - clock tree
     - 15
     - 178
     - 110
   * - and nets of opposite values through an inverter
     - clock tree
     - 15
     - 148
     - 105

In the last version the copied gates sit in ``u_fec`` (81, and 6 inverters),
where the early failure bit of each queue entry is now selected by the read
index and by the Chien search's index, and in ``u_registers`` (51, and 5
inverters), the read path of the new field and of ``REVISION``.

At its end the script simulates the edited database under the same
patterns, each register known by its name in revision A or B, and every
endpoint of revision B but the scan outputs (tied low in both netlists) took
the same values there. Its first version of this check found only the eight
``scan_out`` ports, which it now leaves out.

scripts/eco_targets.py on the clock-tree trial before the inverters and on
the last one::

   eco_targets: 178 cells added, 110 removed
   eco_targets: FAIL, 178 cells added, more than 150

   eco_targets: 148 cells added, 105 removed
   eco_targets: 0 of 143837 cells moved (0.000%)
   eco_targets: clock tree of 2984 cells and 11259 sinks, 2984 and 11264 after the ECO
   eco_targets: 5 new registers
   eco_targets: pass

The five new registers are on ``clknet_leaf_17_axi_aclk`` (3) and
``clknet_leaf_18_axi_aclk`` (2) of the register block, and in chain 7 each
takes its scan input from the register before it and drives the one after it.

Open
----

* The ECO adds 148 cells, 2 under the requirements' 150, so a few more
  copied gates on the routed database (antenna diodes among them) would miss
  the target. The first routed trial below misses it with 215.
* Random patterns are no proof, and the script's own check uses the same
  patterns. The changed registers were compared with a module equivalence
  only for ``axi_registers``, and nets are reused on equal values alone.
  Sign-off's ``equiv`` check on the routed result must prove it.
* Sign-off's ``frozen`` and ``equiv`` checks wait for revision A's final
  database; routing, antenna repair, fill and the GDS ran once on a routed
  database (First routed trial, below).

First routed trial
------------------

The twelfth routing's detailed routing (runs/route_twelfth.rst) gave the
first routed database of revision A, 5_2_detail.odb before the repair
round. We ran ``make eco`` on a copy of it (``ECO_START`` that copy,
``ECO_START_SDC`` the global routing stage's SDC, 4 threads), so every step
of the script ran for the first time on routed wires:

.. code-block:: text

   eco: 15 of 16469 endpoints changed
   eco: every endpoint but the scan outputs agrees with revision B
   eco: 17 changed nets break an antenna rule
   eco: 5 registers and 142 gates added, 97 gates removed, 389 nets changed

* Incremental global and detailed routing worked on routed wires: the
  first detailed routing of the 389 changed nets went from 5,102 to 25
  violations in 30 iterations, and the second, after the diodes, ended at
  50. The layout has detailed-routing violations, so it is not a clean
  revision B.
* The five registers sit on ``clknet_leaf_10_axi_aclk``, at positions 175
  to 179 of chain 7.
* Fill, the report step and the GDS wrote 6_final.odb and 6_final.gds in
  about 48 minutes from the start of synthesis.

``make eco-targets`` on the two databases:

.. code-block:: text

   eco_targets: 215 cells added, 97 removed
   eco_targets: FAIL, 215 cells added, more than 150
   eco_targets: 0 of 145754 cells moved (0.000%)
   eco_targets: clock tree of 3029 cells and 11277 sinks, 3029 and 11282 after the ECO
   eco_targets: 5 new registers
   eco_targets: FAIL, 1 of the ECO's targets missed

The ECO's own gates and registers are 147 cells, and the other 68 are the
antenna diodes, which the script puts at every sink of a violating net.
The risk named below came true: the requirements' 150 cells are missed by
65. A diode only where a sink's ratio needs one, or routing the 17 nets on
upper layers first, are the next tries. The sign-off run of revision B and
its scan shift check were not run on this trial, because its start database
is not revision A's final one.

Equivalence of the script's netlist
-----------------------------------

The first routed trial never ran sign-off's equivalence check. Run with
``signoff run signoff/mpcp_revb.toml --only equiv`` on the script's netlists
(``ECO_ROUTE=0``, start database the twelfth routing's routed
5_2_detail.odb), it failed, and so did revision A's own layout against
revision B's netlist, which settles that the cause lay before the edit:

.. list-table::
   :header-rows: 1

   * - Layout against netlist
     - Registers differing
     - Undecided
     - Without a partner
   * - revision A's layout against revision A's netlist
     - 0 (PASS, 6 of 6 items)
     - 0
     - 0
   * - revision A's layout against revision B's netlist as synthesized
     - 1,260
     - 50
     - 120 of the layout, 5 of the netlist
   * - the same, unchanged modules from revision A, registers renamed
     - 10
     - 0
     - 5 of the netlist (the new field)

Revision B's synthesis restructures modules whose RTL is unchanged (the
Chien search, solver and syndromes among them), and Yosys numbers 265
registers of the changed modules afresh (``_27096_`` in revision A is
``_27216_`` in revision B). The check pairs those by name, so their loads
differed, and the restructured counters of the Chien search were left
undecided. ``make eco-synth`` now keeps revision A's netlist for every
module that the patch does not touch (31 of 34) and gives the numbered
registers of the three changed ones the names of revision A's registers on
the same output nets (eco/frozen_netlist.py). The 10 registers that then
differ are exactly the changed endpoints that the script finds.

On that netlist the script's own edit still failed the check, on registers
of the register block only: with 1,280 patterns, 11 (the five new
registers' writes and six reads); with 2,048, of which 1,024 meet bus
decodes with their enables at 7/8, 5 reads. Both times a net of revision B
had been taken as a net of revision A with the same values but of another
register's decode, whose rare cases the patterns never met. Such a reuse now
also needs the two nets to read the same registers and ports. With that:

.. code-block:: text

   eco: 5 registers and 144 gates added, 92 gates removed, 381 nets changed
   PASS  equiv        6 of 6 items passed, 50 s

Size
----

Two tries to add fewer gates were withdrawn. One gate on an endpoint's old
net (revision B's endpoint as revision A's ANDed or ORed with one or two
offered nets, where the values allow) took 147 down to 92 cells on the
first try, but with nets of another unit: the FEC decoder's
``address_corrects`` was patched with a net of the register block, which
the patterns could not tell apart. Restricted to nets that read only what
the new endpoint reads, it patched two endpoints (``address_corrects`` by
an AND, ``axi_rdata[11]`` by an OR) for 138 cells, and sign-off's
equivalence check failed on ``axi_rdata[11]``, so the script copies cones
only.

.. list-table::
   :header-rows: 1

   * - Script
     - Gates and registers added
     - Antenna diodes
     - Equivalence
   * - first routed trial
     - 147
     - 68 (every sink of 17 nets)
     - not run
   * - gates with one inverted input take the library's twin
     - 138
     - not routed
     - not run
   * - and reuse needs the same support (equivalence passes)
     - 149
     - not routed
     - PASS

Second routed trial
-------------------

The same start database with the per-pin diodes and a retry of nets that
detailed routing leaves with violations (3 threads, before the equivalence
fixes above): the first detailed routing went from 5,466 violations after
its first iteration to 30 after 30, all on two nets over the SRAM
``codeword_buffer_4`` (``u_fec/entry_enable[12]``, which gained a load, and
a copied gate's output), shorts with the SRAM's obstruction and the rails
on met3. The first trial's 50 were likewise all on one net over
``codeword_buffer_3``. Routing the two nets again from global routing, with
a pin taken off and put back to mark them, gave 72 violations, so the retry
was dropped. The trial was stopped there.

A new cell was placed at the mean location of the cells that it connects
to, which can fall on an SRAM between two groups of cells; an SRAM's
location is its corner, which pulled the mean further. A new cell now takes
the place of the connected cell nearest the mean, SRAMs left out.

Trial on revision A's final database
------------------------------------

``make eco NUM_CORES=4`` on the twelfth routing's final database
(6_final.odb of runs/route_twelfth.rst), with the script of commit
2d32634, placed the changed cells at the connected cell nearest their mean.
Its figures, read from its log while it ran:

* the edit: 5 registers and 144 gates added, 92 gates removed, 381 nets
  changed;
* the first detailed routing of the changed nets: 5,052 violations after
  iteration 0 and none at its end;
* the first antenna round: 24 nets break a rule, and 28 diodes go to the
  pins that need one.

The placement fix removed the violations over the SRAMs that both earlier
trials left. The second detailed routing, after the diodes, had 1,403
violations after iteration 0 when the machine was replaced, and the trial's
folder was lost with it, so no revision B database, GDS, target check or
sign-off run of it exists. Its cells already stand at 149 gates and
registers and 28 diodes, 177 against the requirements' 150, before any
further antenna round; the target check would fail on them.

What limits the count: the cones of the ten changed endpoints are copied
whole (144 gates), because both tries to patch an endpoint's old net were
withdrawn (section Size), and every diode counts as an added cell. The
three attempts so far are the diode at every sink (68 diodes, 215 cells),
the diode at each pin that needs one (28 diodes, 177 cells), and the
library's twin for gates with one inverted input (149 gates and registers
with the equivalence fix); the miss stands in signoff/pending.
