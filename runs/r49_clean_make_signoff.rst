r49: make signoff of release 1.2.6 from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit 10c0851, with an empty build
folder and no lock beside it, in 150 minutes (make's exit code 0), with
sign-off command 1.6d. The ECO and clock-balance configurations now judge
the layouts against the sources patched with ``eco/reload.patch`` and
``eco/engine_count.patch``. The synthesis of those sources wrote the
netlist of r48 (sha256 prefix 6dc616cac8545220), and the layouts equal
those of r29 to r46: release 1.0's final DEF has the sha256 prefix
7d67856d2952ce7e, release 1.1's ECO DEF f7eac0330863d772 and release 1.2's
balanced DEF d6d7cc3ee814d4f0.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS two-engine
   PASS test-two-engine-id: the run fails on release 1.1's sources, which read 0x50450113
   51 passed, 0 failed

On release 1.2's balanced layout the ``rtl`` check of the new RTL reported:

.. code-block:: text

   outputs    171 of 171 outputs proved equal to the RTL
   registers  6441 of 6456 registers' next states proved equal to the RTL
   clocks     6456 of 6456 registers' clocks and edges proved equal to the RTL
   resets     6456 of 6456 registers' resets and sets proved equal to the RTL
   macros     578 of 578 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 15 registers left to random cycles are bits 0 to 4 of the engines'
``data_s4``, as in r42. The own check ``rtl-points`` proved them against
the new RTL on the ECO and balanced layouts, and against the frozen RTL on
release 1.0's. The ECO layout gave the same
``rtl`` result, and the own proofs ``eco-equiv`` and ``clock-equiv`` passed
against the new RTL.

The record check held all three reports against ``signoff.csv``, and every
figure equals r46's: release 1.2 setup +0.624643 ns, hold +0.090093 ns,
clock skew 0.327 ns, port skew 0.117 ns, 117.31 mW, cell area 361,614 um2;
release 1.1 setup +0.44122 ns and release 1.0 +1.448058 ns. Each
``mutants`` check caught 29 of 30 mutants over all modules and 20 of 20 in
control logic, with mutant 30 of the bridge the only survivor.

The two new own checks ran the two-engine bench on the patched sources
(pass) and on release 1.1's sources (the expected failure). The two-engine
build itself was not synthesized or laid out.
