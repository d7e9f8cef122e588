r53: make signoff of release 1.2.7 from a clean checkout
========================================================

``make signoff`` in a fresh clone of commit b81fb3f, with an empty build
folder and no lock beside it, in 120 minutes (make's exit code 0), with
sign-off command 1.6d. The release run r54 and a CI run shared the machine
with its own checks. The synthesis wrote the netlists of r52 (sha256
prefixes 88d628694f7dbeed and, for the patched sources, 7f16e97a8c456f20),
and the layouts equal r52's: release 1.0's final DEF has the sha256 prefix
0f2ec15b04632124, the ECO DEF 1615a7a5acfb8db5 and the balanced DEF
665e08dfe1da8743. The own checks' reports that the documents cite (IR drop
at the strap ends, timing figures, clock report, clock spread, scan shift,
density, netlist with supplies against the GDS) are byte-identical to
r52's.

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults
   51 passed, 0 failed

.. list-table:: Sign-off figures of the three layouts
   :header-rows: 1

   * - Layout
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Flop spread (ns)
     - Port skew (ns)
     - Power (mW)
     - Cell area (um2)
   * - 1.0
     - +1.204
     - +0.073
     - 0.401
     - 0.191
     - 117.14
     - 359,295
   * - 1.1, ECO
     - +0.433
     - +0.072
     - 0.402
     - 0.195
     - 117.71
     - 363,357
   * - 1.2.7, balanced
     - +0.686
     - +0.072
     - 0.325
     - 0.176
     - 117.86
     - 364,024

On the balanced layout ``frozen`` counted 100 cells added, 0 removed, 13
resized, 6 moved and 819 nets rerouted, and the ``rtl`` check of the RTL
of 1.2.6 reported:

.. code-block:: text

   outputs    171 of 171 outputs proved equal to the RTL
   registers  6441 of 6456 registers' next states proved equal to the RTL
   clocks     6456 of 6456 registers' clocks and edges proved equal to the RTL
   resets     6456 of 6456 registers' resets and sets proved equal to the RTL
   macros     578 of 578 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The 15 registers left to random cycles are again bits 0 to 4 of the
engines' ``data_s4``, which ``rtl-points`` proved against the RTL on all
three layouts. ``mutants`` caught 29 of 30 and 20 of 20 on each bench, with
mutant 30 of the bridge the only survivor. The record check compared the
figures with the ``runs/signoff.csv`` of b81fb3f, release 1.2's, and found
every one within 2%; the largest move is the 1.0 layout's setup slack,
0.244 ns against the 0.267 ns that 2% of the period allows.
