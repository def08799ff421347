First CI run
============

``.ci/run`` was run as CI runs it, in a fresh copy of the project with an
empty ``HOME`` and ``CI=true``, on 8 threads.

The first attempt stopped in synthesis:

::

   - Largest single memory instance: 32544 bits (module fec_chien$mpcp.u_fec.chien)
   - SYNTH_MEMORY_MAX_BITS: 4096
   - Status: FAIL
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The 13 "memories" are constant tables indexed by a variable (the Chien
search's evaluator offsets and limits and the evaluation units' GF tables),
which Yosys reads as ROMs and maps to logic. The flow's guard against large
arrays of flip-flops counts them all the same. ``flow/config.mk`` now sets
``SYNTH_MEMORY_MAX_BITS = 65536`` with that reason.

The second attempt passed every step:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``signoff run ... --only lock,design,bench``
     - PASS
     - 151
   * - ``make gp GPL_TIMING_DRIVEN=0`` (synthesis to global placement)
     - passed
     - 805
   * - ``make early``
     - SIGNOFF PARTIAL, 5 checks passed
     - 135
   * - ``make check-floorplan``
     - passed
     - 5
   * - ``make test-check-floorplan``
     - 6 passed, 0 failed
     - 6
   * - ``make test-flow-checks``
     - 9 passed, 0 failed
     - 30
   * - Total
     - 6 passed, 0 failed
     - 1,132

The RTL of that run synthesized to 221,888 cells with 9,871 flip-flops. The
outline came out at 2827.16 x 2355.52 um and 46.01 % utilization, and the
feed points in ``signoff/mpcp.toml`` were written from its floorplan.
Global-placement slack before repair is -25.85 ns at the slow corner; it is
not a figure of the design, since the reset and enable nets are not buffered
yet at that point.
