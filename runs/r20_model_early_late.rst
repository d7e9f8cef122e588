r20: early and late arcs of the timing models
=============================================

The views read-back of both layouts misses its bound at ss: 15 ``egr_data``
outputs have a clock-to-output up to 10.5 ps later in the timing model than
in the netlist, against the 10 ps that the read-back allows on the late side
(r14, r17, r18). We traced the two arcs that the model gives every output
and tried a third way of writing the model. The layouts and views are those
of r18 (commit 4d46957); nothing in the layout changed. The read-back was
run with the new make target of commit 4f65636 on the r18 views.

What the two arcs are
---------------------

The router writes a comment at the head of every model:

.. code-block:: text

   /* Early times stand in the groups with an sdf_cond. */

So the group with ``sdf_cond : "1'b1"`` holds the early clock-to-output and
the plain group the late one. A timer that reads both takes the plain group
for setup at the top and the ``sdf_cond`` group for hold, as intended. The
late group is later than the early one by a constant over each table:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs with both groups
     - Late minus early
   * - ss_100C_1v60
     - 171 of 187 (the 16 scan outputs have none)
     - 2.25 to 10.66 ps
   * - tt_025C_1v80
     - 171 of 187
     - 1.16 to 3.27 ps
   * - ff_n40C_1v95
     - 171 of 187
     - 0.70 to 2.09 ps

The netlist lies between the two. With the late groups taken out of a
scratch copy of the ss model, the read-back put the model's setup-side slack
at most 4.49 ps above the netlist's (``egr_data[4]``), so the early groups
alone would be optimistic at the top. With both groups the worst port is
10.53 ps below (``egr_data[37]``).

Where the margin comes from
---------------------------

The late margin does not depend on our constraints or parasitics. The model
of the ECO layout came out the same with every derate removed, and without
the SPEF it was still there (1.3 to 5.2 ps at ss). The router's own timing
report of ``egr_data[37]`` gives 5.941 ns at both min and max, with the
derates off and the port's 20 fF load. The model gives 5.939 ns in its early
group and 5.950 ns in its late one.

We then wrote models of netlists of one to five cells in the router, at ss,
with no placement and no parasitics:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Late minus early
   * - register output straight to the port
     - 0
   * - one buffer from an input to an output
     - 0
   * - two buffers in series
     - 0.16 ps
   * - register and one output buffer
     - 0.69 ps
   * - three clock buffers ahead of the register
     - 1.32 ps
   * - two clock inverters ahead of the register
     - 0
   * - register and output buffer, or three clock buffers and an output
       buffer, with an ideal clock
     - 0

The margin appears only where one cell drives another on the path, and the
late groups' output transitions are slightly slower as well, so the writer
takes slower slews into the late group than the timer does. In the block the
clock of ``egr_data`` passes 12 buffers and a clock gate to the registers
(3.88 ns of insertion at ss before derates), which gives the largest
margin. The writer's command has no option for it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result at ss, ECO layout
   * - the router's writer, one corner a session, constraints without the
       port drivers (r14, r17, r18, and this run)
     - late groups up to 10.53 ps later than the netlist at 15 outputs;
       every other arc within the bounds; tt and ff pass
   * - OpenROAD's writer (r17)
     - it times outputs from the registers' clock pins and carries one
       clock-tree delay for each clock on the clock pin, so each port is off
       by its registers' share of the 0.5 ns clock skew: 0.1 to 0.3 ns
   * - the router's writer with ideal clocks (this run)
     - the two groups agree within 1.64 ps, but the arcs lose each port's
       clock insertion (``egr_data[37]`` 1.77 ns against 5.69 ns), which
       the top needs port by port; not usable

None of the three meets the 10 ps bound with a model that a top can use. The
bound stays, and the miss stays open in ``signoff/pending`` with its best
figure, 10.53 ps late at ``egr_data[37]`` at ss. The model is late on the
setup side, so the top's setup at these ports reads up to 10.5 ps pessimistic
at ss, and its hold reads the early group, which agrees with the netlist
within 1.4 ps.

Read-back of both layouts
-------------------------

Until now the read-back stopped at its first failing report, and make
deleted that report. In r18's ``make signoff`` the ss miss therefore left
the tt and ff port arcs uncompared. Commit 4f65636 makes each report in a
make call of its own and keeps a failing one. Its read-back of the r18 views:

.. code-block:: text

   release 1.0                               release 1.1 (ECO)
   PASS lef, netlists, gds, cells, slack      PASS lef, netlists, gds, cells, slack
   FAIL ports: 15 findings (ss)               FAIL ports: 15 findings (ss)
     furthest below -10.52 ps egr_data[37]      furthest below -10.53 ps egr_data[37]
     furthest above  +1.35 ps lkq_key[58]       furthest above  +1.35 ps lkq_key[58]
   PASS ports (tt)  -2.82 / +0.79 ps          PASS ports (tt)  -2.84 / +0.80 ps
   PASS ports (ff)  -1.56 / +0.36 ps          PASS ports (ff)  -1.58 / +0.37 ps

Each corner compared 696 arcs of 348 ports.

Not checked
-----------

- The cause inside the router's writer was inferred from its output on
  small netlists; its source was not read.
- The scratch model without its late groups and the ideal-clock model were
  read back for diagnosis only and are not views of the block.
- No ``make signoff`` was run at commit 4f65636.
