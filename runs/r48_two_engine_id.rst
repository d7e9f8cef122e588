r48: ID in the two-engine build
===============================

The interface specification gives ``ID`` bits 3:0 as the engine count, and
the plan supports ``N_ENGINES`` = 2. In release 1.2's sources ``pec_csr``
returned the package constant ``CLUSTER_ID``, whose bits 3:0 were fixed at
3. The new bench ``tests/engines2/pec_engines2_tb.sv`` holds the build with
two engines, applies both resets together for 60 ns at 75 and 50 MHz,
waits four cycles of each clock and reads ``ID`` once. On release 1.1's
sources, which release 1.2 carries unchanged, it fails:

.. code-block:: text

   BENCH FAIL ID expected 0x50450112 observed 0x50450113

``eco/engine_count.patch``, applied after ``eco/reload.patch``, keeps
bits 31:4 in ``CLUSTER_ID`` and fills bits 3:0 from ``N_ENGINES``. It also
gives the reference model's ``ID`` from its engine count and forms the
bench's expected identifier from its engine count of 3. All runs below were
made in the development build on the sources of commit 10c0851.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1's sources
     - Patched sources
   * - two-engine bench, four-state simulator (``make two-engine-id``)
     - BENCH FAIL, 0x50450113
     - BENCH PASS
   * - two-engine bench, Verilator (by hand)
     - BENCH FAIL, 0x50450113
     - BENCH PASS
   * - model unit test ``test_id_gives_the_engine_count``
     - fails, 0x50450113
     - passes, 24 of 24 tests
   * - sign-off bench, coverage and mutants (``make eco-bench``)
     - 
     - 16 of 16 items, lines 808 of 808, branches 348 of 348, mutants 29
       of 30 and 20 of 20 with mutant 30 the only survivor

The three-engine value is unchanged. The synthesis of the patched sources
wrote a netlist byte-identical to that of release 1.1's sources (sha256
6dc616cac85452203162b497fb376e111bb35b069b5dd3c680d3d2a9b16ca094, 20,693
kit instances and 10 macros), so the ECO and clock-balance rounds rebuild
the same layouts, and run r49 proves them against the new RTL.
``make test-two-engine-id`` repeats the failing run on every CI and
sign-off run.

Not run: the two-engine build was not synthesized or laid out, and its
other registers were not simulated by this bench.
