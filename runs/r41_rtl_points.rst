r41: the 15 data_s4 points proved against the RTL
=================================================

Sign-off's ``rtl`` check compares a layout's netlist with the RTL and
proves every compare point but 15, bits 0 to 4 of each engine's
``data_s4``, which it leaves undecided and checks over 20,000 random cycles
(its note, again in run r39). The own proof of the balanced
netlist (``clock-equiv``) pairs those registers too, but against the
reference netlist that synthesis writes from the RTL, so the step from the
RTL to that reference was not proved for them.

``make rtl-points``, added at 4f57bc6 (``flow/rtl_points.mk``), proves the
15 points against the RTL as Yosys elaborates it (``read_slang``), a front
end of its own. The netlist is read with its cells' functions from the
kit's typical Liberty, and ``scripts/rtl_points.py`` takes the cone of each
point's D input in both designs back to the registers, macro pins and
inputs, which it pairs by name and makes shared free inputs. ABC's ``cec``
decides each pair of cones, with scan_en held at 0, a conflict limit of
10^9 and a time limit of one hour a point. Only "Networks are equivalent"
passes. The check assumes that the registers it pairs by name hold equal
values, as a proof point by point does; sign-off's ``rtl`` check proves
the other compare points (20,102 of 20,117 on release 1.2's layout, 20,105
of 20,120 on 1.0's), so between them every compare point is proved against
the RTL.

Run on the development build at 4f57bc6, whose DEFs and netlists equal
r39's (DEF sha256 prefixes 7d67856d2952ce7e, f7eac0330863d772,
d6d7cc3ee814d4f0), four points side by side.

.. list-table::
   :header-rows: 1

   * - Layout, RTL
     - Points equivalent
     - Whole check
     - Slowest points
   * - release 1.0 (``final.v``), ``rtl/``
     - 15 of 15
     - 272 s
     - engine 2's bits 1 to 4, 117 to 246 s each
   * - release 1.1 (``eco.v``), patched RTL
     - 15 of 15
     - 78 s
     - engine 2's bits 3 and 4, 24 and 52 s
   * - release 1.2 (``eco_clock.v``), patched RTL
     - 15 of 15
     - 78 s
     - engine 2's bits 3 and 4, 25 and 56 s
   * - CI flow's placed netlist (``placed.v``), ``rtl/``
     - 15 of 15
     - 216 s
     - engine 2's bits 1 to 4, 166 to 199 s each

The points of engines 0 and 1 take a second or two. Engine 2's count tree,
which release 1.0's synthesis built otherwise than the others' and the ECO
of 1.1 renewed (plan, section Renewed cones), takes the longest. ABC's
``cec`` on all 15 points of release 1.0 in one pair of models, tried first,
took 11.5 minutes, so the check proves one point a model.

The cones hold 1,397 to 1,986 gates on the RTL side and 2,524 to 3,069 on
the netlist side, with 90 to 94 cut points. On every layout the RTL cones
use ``funct3_s3[1:0]`` and, for bits 1 to 4, ``select_less_s3``, which the
netlist cones do not, and some netlist cones use one register that the RTL
cone does not (such as ``rs1_read_s2`` or another bit of ``data_s4``). A cut
point that only one cone uses is a free input of the proof, so the points
are equal for every value it takes.

``make test-rtl-points`` writes a copy of the netlist in which engine 0's
``data_s4[0]`` and ``data_s4[1]`` have their D connections swapped
(``scripts/swap_d.py``). Both points end as NOT EQUIVALENT, with ABC's
counterexample in their logs, and the test passes (22 s).

.. code-block:: text

   15 of 15 points proved equal to the RTL
   rtl-points: PASS: 15 points proved equal to the RTL
   PASS test-rtl-points: both points with swapped D connections fail as NOT EQUIVALENT

Not checked: the points' functions in scan shift (scan_en is 0), and the
netlist's cells beyond their Liberty functions.
