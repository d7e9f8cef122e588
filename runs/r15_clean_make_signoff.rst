r15: make signoff of release 1.1 from a clean checkout
======================================================

``make signoff`` in a fresh clone of commit d9252ff with an empty build
folder and no lock beside it: cell list, synthesis of the frozen RTL, the
layout stages to GDS, the patched sources and their synthesis, the ECO
patch, the two ECO rounds, the views of both layouts, the whole sign-off run
of each (8 jobs) and the project's own checks on both. 105 minutes, while
the release run (r16) and other work shared the machine.

The release 1.0 layout came out as before: its final DEF has the sha256
prefix 7d67856d2952ce7e of r11, and the ECO's DEF (prefix a706d03c6a88e9ca)
equals that of r14. The banned-cell count reads zero at every stage:

.. code-block:: text

   build/synth/pec_cluster.synth.v: ok, 0 banned of 20812 kit instances, 10 macros
   build/layout/floorplan.v ... build/layout/route.v: ok, 0 banned (9 netlists)
   build/layout/final.v: ok, 0 banned of 411283 kit instances, 10 macros
   build/layout/final.def: ok, 0 banned of 411283 kit instances, 10 macros
   build/eco/synth/pec_cluster.synth.v: ok, 0 banned of 20693 kit instances, 10 macros
   build/layout/eco_patch.v: ok, 0 banned of 411541 kit instances, 10 macros
   build/layout/eco_patch.def: ok, 0 banned of 411541 kit instances, 10 macros
   build/layout/eco.v: ok, 0 banned of 411572 kit instances, 10 macros
   build/layout/eco.def: ok, 0 banned of 411572 kit instances, 10 macros

Every cell of the patch is copied from the ECO's synthesized netlist, which
counts zero, and both ECO rounds count their databases.

Sign-off:

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  equiv        5 of 6 items passed, 750 s
   PASS  frozen       7 of 7 items passed
   PASS  record       ...
   SIGNOFF OPEN pec_cluster-eco (not signed off): 29 passed; open: equiv;
                not applicable: lock, rebuilt, levels, faults

The only open item of release 1.1 is ``equiv`` (runs record r13). The record
check held both layouts' figures to ``runs/signoff.csv``.

Own checks, ``19 passed, 2 failed``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Passed
     - Failed
   * - release 1.0
     - floorplan, scan shift, pin order, clock report, clock spread, IR drop
       at the strap ends, timing figures, views read-back test, own checks'
       failing-input tests, IR drop failing-input test, four-state check
     - views read-back (15 ports at ss)
   * - release 1.1
     - scan shift, pin order, clock report, clock spread, IR drop at the
       strap ends, timing figures, equivalence with the changed RTL,
       four-state check
     - views read-back (the same 15 ports at ss)

The read-back's miss is the one of r14, in the views of both layouts. The
read-back stopped at that miss, so in this run the tt and ff port arcs were
not compared. ``make signoff`` therefore ends with a non-zero exit after
both sign-off runs.
