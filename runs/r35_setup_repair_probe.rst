r35: setup repair of engine 2's count tree (probe, not released)
================================================================

Release 1.2's worst setup slack, +0.625 ns at ss (r29, r33), lies on six
endpoints, engine 2's ``data_s4[0]`` to ``data_s4[5]``, which the renewed
count tree of release 1.1 drives. The next endpoint, engine 0's
``data_s7[10]``, has +1.304 ns, close to release 1.0's +1.448 ns. This probe
asked whether the clock round could win the difference back by setup repair.

The trials reran the clock round of release 1.2 on a copy of the build of
8518485, with edited copies of ``flow/eco.tcl`` outside the repository, and
timed each result with ``signoff run --only slack`` in a folder of its own.
Branch ``setup-repair`` holds the same edits as commits feebf0c (trial A)
and f90227e (trial C); make was not run on the branch. No other check of
the sign-off command was run on these layouts.

Cause
-----

The worst path (trial A's layout) starts at ``count_leading_s3``, goes
through four release 1.0 cells and then 26 cells of the renewed tree to
``data_s4[3]``:

.. code-block:: text

   count_leading_s3/Q   sdfxtp_4      0.871
   load_slew39404/X     buf_6         0.432   fanout 18, 104.9 fF
   _22914_/Y            a21oi_1       0.421
   eco_cell_209/X       and4_4        0.672
   eco_cell_292/Y       o21ai_2       0.654
   eco_cell_619/X       o21a_2        0.568
   eco_cell_677/X       a221o_4       0.774
   ...                  30 stages, 11.58 ns from clock pin to D

Its cells lie in a box of about 170 by 150 um, 916 um of Manhattan distance
from cell to cell over the 30 stages, about 30 um a stage. The path is long
in logic, not in wire, so moving its cells would gain little.

The clock round holds every cell of its input but the tree cells that it
resizes, so its repair could only add buffers. The margin of the ECO rounds
(0.3 ns on the flow's own extraction, which reads about 0.3 ns below
sign-off) stops it once the count tree reaches +0.31 ns there.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the clock round
     - Repair
     - Flow's extraction after routing
     - Sign-off setup at ss
     - Cells of 1.1 moved
   * - release 1.2 (r29)
     - margin 0.3 ns, input cells held
     - 17 buffers, 7 resized
     - +0.330
     - +0.625
     - 15
   * - held, margin 1.0
     - margin 1.0 ns, input cells held
     - nothing
     - +0.109
     - not run
     - 
   * - A
     - margin 1.0 ns, release 1.1's ECO cells free
     - 70 resized
     - +0.426
     - +0.771
     - 66
   * - B
     - as A, the repair's price of area against period raised from 1.2 to 20
     - 55 resized
     - +0.426
     - not run
     - 58
   * - C
     - as A, and the cells on the ten worst paths of each endpoint under the
       margin free (142 cells, release 1.0 cells among them)
     - 101 resized, 1 buffer
     - +0.351
     - +0.657
     - 81

Hold stayed at +0.090 ns at ff in A and C. With the input cells held, the
repair took back every step at a margin of 1.0 ns, since no step of
buffering paid for its area so far from the target. Trial B's setting is
an option of the place-and-route tool (``tools/README.rst``).

Decision
--------

The best trial, A, gains 0.146 ns for 70 resized cells and 51 more moved
cells of release 1.1, and leaves the worst slack 0.53 ns below the next
endpoint. It is not adopted. The worst slack stays open at +0.625 ns,
limited by the depth of the renewed count tree (30 stages), which only a
new synthesis of that cone and a new placement of it could shorten.
