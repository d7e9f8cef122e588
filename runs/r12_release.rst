r12: release run on the clean build
===================================

``make release`` (``signoff run signoff/pec_cluster.toml --release``, 8 jobs)
in the clone of commit 283b9d0, on the build that ``make signoff`` of run r11
had made, after that run ended. 29 minutes. The report reads ``release: true``
and ``not_run`` is empty, and ``signoff/pending`` holds no row, so nothing is
open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   19 of 19 items passed, 306 s
   PASS  corners      12 of 12 items passed, 310 s
   PASS  slack        48 of 48 items passed, 311 s
   PASS  power        4 of 4 items passed, 315 s
   PASS  gatesim      22 of 22 items passed, 392 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  sdc          23 of 23 items passed, 408 s
   PASS  macros       11 of 11 items passed, 412 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  lvs          11 of 11 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of r11. The notes of the run say what the checks
left out or estimated:

- DRC and LVS take the SRAMs as the kit's black boxes, and density was not
  checked.
- Power and IR drop use the SRAMs' Liberty power and the 5 mW a macro of the
  limits, so both are estimates. Paths that touch the SRAMs are estimates.
- ``rtl`` rests 15 of 20,120 compare points (engine ``data_s4`` bits) on
  20,000 random cycles rather than a proof. ``equiv`` compares with
  ``scan_en`` at 0 and leaves the scan outputs out.
- ``crossings`` checks structure only, and the ``other`` entry for ``rst_n``
  in shift mode rests on its reason.
- ``rst_n`` is timed by its maximum delay alone, with no port budget.
- Two mutants survive (``u_bridge.access_q`` never reset, and ``u_ahb.start``
  inverted in the logic of ``u_bridge.fab_addr_q``), as in runs record r04.
