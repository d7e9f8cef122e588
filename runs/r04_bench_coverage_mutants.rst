r04: bench, coverage and mutants on the frozen RTL
==================================================

``make bench`` at commit d942ada: ``signoff run --only
lock,design,bench,coverage,mutants``, 4 jobs, about 4 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 238 s
   figures: bench_cycles_per_header=21.71

Coverage is 100% of lines (809) and branches (348). Mutants: 29 of 30 over
all modules and 19 of 20 in control logic are caught, against bars of 26 and
14. Ten more were set aside by the command's rule for RAM idle pins and scan.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - 30, ``u_bridge.access_q`` loses its reset
     - Without its reset the register still takes its next state, ``execute``, at every clock edge, and ``execute`` is 0 while ``armed`` is held in reset. A core reset of the specified 60 ns spans at least four ``clk`` edges, so the register is 0 before the reset ends. Only a reset shorter than one clock period would show it. We added a run step that sweeps a core reset over a ``CTRL`` write in 2.5 ns steps. It fails on a bridge that keeps the register through the reset and replays the write, which we checked on a hand-made copy, but this mutant is not of that kind.
   * - 106, ``if (start)`` inverted in the capture of ``u_bridge.fab_addr_q``
     - The AHB slave holds ``addr``, ``wdata`` and ``write`` from one start to the next. The inverted condition loads the same values one ``hclk`` cycle later, before the synchronized request reaches the core two ``clk`` cycles after that. No port can see the difference.

Both are listed as weaknesses. Neither calls for a change of the design.

The workload
------------

``test=workload`` streams 8-beat headers back to back through the 24 threads
with the 64-instruction program at the limit of 16 header accesses, and a
40-cycle lookup responder. It measures 21.71 cycles per header in the steady
state, against the limit of 24.
