r17: equivalence of the ECO closed by renewing engine 2's count bits
====================================================================

The sign-off command on this machine is now version 1.6d. The build folder
was empty, so ``make signoff`` at commit ab6f513 first rebuilt both layouts:
the release 1.0 final DEF again had the sha256 prefix 7d67856d2952ce7e and
the ECO's DEF a706d03c6a88e9ca, as in r15. Release 1.0's whole run gave
SIGNOFF PASS. Release 1.1's gave SIGNOFF OPEN on the same 'tool:' row as
before: ``equiv`` left bits 1 to 4 of ``g_engine[2].u_engine.data_s4``
undecided.

Attempts on the undecided bits
------------------------------

The four bits are the population and zero counts of the ALU (``cpop``,
``clz``, ``ctz``), an adder tree over 32 bits. Release 1.0's layout has the
tree of its own synthesis; the reference of release 1.1 is a new synthesis
of the changed RTL, whose engine RTL is unchanged but whose tree in engine 2
came out otherwise. Engines 0 and 1 kept a structure that the check decides.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ``equiv`` alone with signoff 1.6d, as the layout stood
     - the same four bits undecided, 194 s
   * - ``patience = 16`` in a scratch copy of the configuration
     - the same four bits undecided, 182 s: the last proof step's conflict
       limit does not grow with patience
   * - reference synthesized with the synthesis tool's option that builds
       operators as an earlier run did, fed with the choices of the 1.0
       synthesis (the netlist of 1.0 was rebuilt byte for byte with that
       report added; 16 of 20 operators followed it)
     - worse: 15 bits undecided, in all three engines; dropped
   * - renewal: the cones of bits 0 to 5 of engine 2 copied from the
       reference wherever a net or its fan-in has no net of equal or
       complementary value in the layout, so the old tree loses its loads
     - ``equiv`` passes in 19 s; kept

Counted from the signatures of the patch script, the reference's cone of
the four bits in engine 2 holds 267 nets with no counterpart in the layout,
against 112 and 141 in engines 0 and 1, mostly ``xor2``, ``xnor2`` and
``maj3`` of the adder tree. The renewal copies 618 cells besides the 169 of
the functional patch, and round 1 then sweeps 547 cells in all, where it
swept 232 without it.

Layout of the renewal
---------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of new cells
     - Round 1
     - Round 2
     - Sign-off
   * - 1
     - mean place of their neighbours, 30 rounds
     - global route without full edges, but 174 router markers and 143
       antenna violations near (1800, 540), where the chains had drawn
       together; the stage stopped
     - 
     - 
   * - 2
     - as 1, then incremental global placement of the new cells alone to a
       target density of 0.5, every other cell locked
     - 0 markers, setup -2.293 ns (flow's extraction)
     - 0 markers, setup +0.022 ns
     - frozen failed: two released cells moved by one site (repair moved
       them in round 2); every other check passed, setup +0.392 ns
   * - 3
     - as 2, released cells locked through repair as well
     - 0 markers, setup -1.833 ns
     - 0 markers, setup +0.232 ns
     - electrical failed: a released ``inv_1`` drove a renewed net over
       95 um to two buffers, 0.84 ns slew at ss against 0.75
   * - 4
     - as 3; new loads join the strongest driver of nets of equal value
     - 0 markers, setup -1.898 ns
     - 0 markers, setup +0.092 ns
     - SIGNOFF PASS (below)

The patch report of try 4 lists 77 changed and 6 renewed endpoints, 787
copied cells and one removed register. Round 1 swept 547 cells (543 and
four antenna diodes), which ``make eco-except`` writes into the frozen
check's ``except`` list. The ECO's final DEF has the sha256 prefix
f7eac0330863d772.

Whole sign-off with --record
----------------------------

``signoff run signoff/pec_cluster_eco.toml --record`` (8 jobs) on try 4, about
20 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  frozen       7 of 7 items passed, 191 s
           note: placement: frozen.except allows 543 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        48 of 48 items passed, 195 s
   PASS  rtl          7 of 7 items passed, 340 s
           note: not a full proof: 15 of 20117 compare points rest on 20000
           random cycles (g_engine[0].u_engine.data_s4[0], ...)
   PASS  drc          3 of 3 items passed, 1090 s
   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.441 ns, hold +0.090 ns, clock skew 0.518 ns, port skew
0.153 ns, 116.97 mW, cell area 360,496 um2, wire 2.621 m;
``cells_added`` 1,157, ``cells_removed`` 543, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 3,620. The run rewrote the
``pec_cluster-eco`` rows of ``runs/signoff.csv``.

The own checks on this build passed 21 of 23: the static IR drop fed at the
strap ends read 10.85 mV on ``VPWR`` and 11.03 mV on ``VGND`` on the ECO
layout; the scan chains hold 793 to 794 and 12 to 13 flops and the shift
simulation passed; the project's equivalence proof of the routed netlist
against the changed RTL passed (758 points, 5 s). ``views-readback`` failed
on both layouts, as in r15.

The views read-back
-------------------

The 15 outputs that the read-back finds up to 10.5 ps late at ss were traced
further. The timing model gives every output two clock-to-output arcs from
``clk``: one with ``sdf_cond`` and one without, whose tables differ by a
constant 2 to 10.7 ps at ss (about 0.26% of the clock's insertion delay;
``egr_data[37]`` 10.7 ps, ``ahb_rdata`` about 2.3 ps). A timer takes the
later arc, so the model reads late; the first arc gives ``egr_data[24]``
6.157 ns, as the netlist does (6.157 ns). The router's timing-model command
has no option for its arcs. A model from OpenROAD's own command was tried
for comparison; it carries the clock's insertion delay otherwise, so that
every port differed by 0.1 to 0.3 ns in the read-back, and it was not taken
further. The miss stays open in ``signoff/pending`` with this reason.
