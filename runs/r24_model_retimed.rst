r24: timing models with re-timed clock-to-output tables
=======================================================

The views read-back had missed its 10 ps bound at ss on both layouts since
r14: 15 ``egr_data`` outputs came out up to 10.53 ps later in the timing
model than in the netlist (r20). Three ways of writing the model had missed
it. This run tried a fourth, in which the router still writes the model
and its own timer then re-times every clock-to-output table. The layouts
are unchanged (ECO DEF sha256 prefix f7eac0330863d772, release 1.0 DEF
7d67856d2952ce7e); only the views were rebuilt, in the development build at
commit 484db1c.

Cause
-----

At the writer's own index points, the timer's arrival at each output (no
global derate, the port's external load added to the model's pin
capacitance) was compared with both groups of every arc. The early groups
lie within 1.12 ps of the timer. The late groups lie above it by a margin
that grows with the buffered stages of the path, as r20 found on small
netlists:

.. code-block:: text

   corner         late tables above the timer       early tables
   ss_100C_1v60   up to +10.84 ps (ing_ready)       -1.12 ps (ahb_rdata[22])
   tt_025C_1v80   up to +2.80 ps (lkq_key[61])      -0.56 ps
   ff_n40C_1v95   up to +2.25 ps (egr_valid)        -0.28 ps

So the late margin is the writer's, not the layout's, and the timer that
the read-back uses as its reference can supply the tables itself.

Fix
---

- ``flow/views.tcl``: after the model is written, each corner's session
  times every output from the rising edge of its own clock, worst and best,
  rise and fall, with the global derates set to 1.0 (the top applies its
  own), at every clock transition and load that
  ``scripts/model_tables.py points`` lists. An output with no path from its
  clock at any point stops the session.
- ``scripts/model_tables.py retime`` writes these arrivals into both
  groups of every clock-to-output arc, the late group from the worst and
  the early one from the best, and leaves every other table as written.
- A first try used the writer's index points alone. The read-back then
  passed, but ``ing_ready`` at ss was 4.04 ps optimistic at 20 fF, because
  its rise table has only three load points (1.3, 96 and 275 fF) and the
  delay between them is not linear. Each re-timed table is therefore
  indexed by every point that any table of its clock or pin has, with a
  point halfway between each pair (geometric for loads): 7 clock
  transitions by up to 11 loads.

The re-timing adds under a minute to ``make eco-views`` (46 s for all the
ECO layout's views).

Read-back
---------

``make eco-views-readback`` and ``make views-readback``, every report PASS
on both layouts. The output arcs of the ECO layout's models against its
netlist:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (r20)
     - After
   * - ss_100C_1v60
     - -10.53 / +1.35 ps (FAIL, 15 outputs)
     - -1.67 / +1.55 ps
   * - tt_025C_1v80
     - -2.84 / +0.80 ps
     - -0.56 / +0.52 ps
   * - ff_n40C_1v95
     - -1.58 / +0.37 ps
     - -0.20 / +0.18 ps

Over all 696 arcs, inputs included, the furthest are now the input setup
arcs of ``lkq_ready``, which the writer's tables give (-2.09 ps at ss on the
ECO layout, -2.11 ps on release 1.0's). ``make test-views-readback`` still
fails each of its bad views.

The script's own stops were seen to act: an arrivals file without one
point of ``egr_data[37]`` ("no arrival for pin egr_data[37]"), one with an
``INF`` arrival ("arrival not finite") and a model whose outputs are
``falling_edge`` ("output arc of type falling_edge is not handled") each
end it with exit 1. A tolerance of 1 fs in a first version of the session's
check against the timer's path report stopped it on a rounding difference
of the sixth decimal, which is why the arrivals are now taken from the
path reports alone.

Port drivers
------------

The read-back times the ports with no driver, so that the netlist and the
model answer the same question. As a probe outside the read-back, both
sessions of the ECO layout were also given sign-off's drivers
(``clkbuf_8`` on the clock ports, ``buf_4`` on the other inputs):

.. code-block:: text

   corner         re-timed model                    writer's model (r22)
   ss_100C_1v60   -5.73 / +5.22 ps, 18 findings     -11.25 / +4.76 ps, 15 findings
   tt_025C_1v80   -2.70 / +2.48 ps                  -5.09 / +2.48 ps
   ff_n40C_1v95   -1.54 / +1.49 ps                  -2.44 / +1.49 ps

The 18 findings at ss are early clock-to-output arcs (``lkq_key``) 5.0 to
5.22 ps later in the model than in the netlist, so the top's hold at ss
would read them up to 5.2 ps optimistic. The model gives ``clk`` a lumped
pin capacitance of 46.6 fF, which the driver sees whole, while in the
netlist it drives the clock net's RC network. At ``lkq_key[58]`` the port
edge is 0.150 ns in the model and 0.146 ns in the netlist, and the arc
differs by 5.2 ps. The arrival is linear in the clock's transition between
the table's points (a sweep from 0 to 0.75 ns in 25 ps steps), so the
tables' interpolation is not the cause. A Liberty model cannot carry the
net's RC network, and the difference stands as a weakness of the views at
ss with a driven clock. Hold at the top is closed at ff, where both models
agree with the netlist within 1.6 ps with drivers.

Not checked
-----------

- The release 1.0 views of this run were written by a working version
  that read the timer's pin arrivals, not its path reports. On the ECO
  layout the two gave arrivals within 2 fs of each other.
- No ``make signoff`` was run at commit 484db1c.
- The rise and fall transition tables of the outputs and every input table
  are the writer's, as before; the read-back holds the input arcs within
  2.1 ps.
