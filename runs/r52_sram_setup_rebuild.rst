r52: SRAM clock pins at 0.60 ns of setup uncertainty, three layouts rebuilt
===========================================================================

``make signoff`` in a fresh clone of eb03ec3, the SRAM clock pins at
``-setup 0.60`` and ``-hold 0.162`` (run r51 had ``-setup 0.40``). Synthesis
reads the constraints, and under the larger setup uncertainty at the SRAM
inputs it wrote a new netlist: 20,962 cells in place of 20,812, and 20,750
in place of 20,693 for the patched sources. The three layouts were rebuilt
from it, with the pins, outline and supply grid of the DEFs (``PINS``,
``DIEAREA``, ``SPECIALNETS``) equal to r49's.

The first sign-off run passed, and ``sdc`` with it. The ECO layout failed:

.. code-block:: text

   SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  frozen       5 of 7 items passed, 158 s
   FAIL  electrical   17 of 19 items passed, 171 s
   placement          504 changes: _16179_ (removed), _16180_ (removed), _16181_ (removed), ...
   listed             485 frozen.except names that match no change: _15425_, _15426_, ...
   slew/func/ss_100C_1v60   13 pins over; worst eco_cell_648/A1_N 0.9166 ns (at most 0.75), ...
   SIGNOFF FAIL pec_cluster-eco (not signed off): 28 passed; failed: frozen, electrical; ...

The frozen check's list of removed cells was release 1.1's and named cells
of the old netlist. The slew misses came from the ECO round's setup repair,
which had sized ``eco_cell_570`` up to nand2_4 and ``eco_cell_648`` to
a2bb2o_2, two loads of the a21boi_1 ``eco_cell_567``, after design repair
had run. Commit 1a02485 runs design repair once more after setup repair, and
setup repair again after it. ``make eco-gds eco-views clock-gds clock-views``
rebuilt the ECO and balanced layouts in the same build, and ``make
eco-except`` and ``make clock-except`` wrote the frozen lists anew (562
swept cells, 2 antenna diodes left out; 6 moved cells), committed as
b81fb3f. Both sign-off runs then passed:

.. code-block:: text

   SIGNOFF PASS pec_cluster-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS pec_cluster-clock: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table:: Sign-off figures at ss_100C_1v60 (setup, skew) and ff_n40C_1v95 (hold), r49 (the figures of r09, r17 and r29) against r52
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Flop spread (ns)
     - Port skew, ``clk`` (ns)
     - Power (mW)
     - Cell area (um2)
   * - 1.0
     - +1.448 / +1.204
     - +0.090 / +0.073
     - 0.506 / 0.401
     - 0.152 / 0.191
     - 116.43 / 117.14
     - 357,286 / 359,295
   * - 1.1 (ECO)
     - +0.441 / +0.433
     - +0.090 / +0.072
     - 0.518 / 0.402
     - 0.153 / 0.195
     - 116.97 / 117.71
     - 360,496 / 363,357
   * - 1.2 (balanced)
     - +0.625 / +0.686
     - +0.090 / +0.072
     - 0.327 / 0.325
     - 0.117 / 0.176
     - 117.31 / 117.86
     - 361,614 / 364,024

The worst setup paths of the balanced layout are again engine 2's
``data_s4`` count bits, from ``count_leading_s3`` (+0.686 ns), and the
worst hold path is again AHB write data, ``ahb_wdata[21]`` to
``u_bridge.fab_wdata_q[21]`` (+0.072 ns). The clock round resized 13 tree
cells and added 13 delay buffers; ``frozen`` counted 100 cells added, 0
removed, 13 resized, 6 moved and 819 nets rerouted.

The timer on r52's extracted parasitics at ss_100C_1v60, with the script of
r51, gave the worst setup slack at an SRAM input under the new constraints:
+2.07 ns on release 1.0's layout (fetch bank 1 ``csb1``), +0.45 ns on the
ECO layout and +0.76 ns on the balanced one (both fetch bank 0
``addr1[1]``). These are OpenSTA figures on the flow's netlist and SPEF, not
sign-off's, and rest on the SRAMs' typical-only Liberty.

``signoff run --record --only design,bench,size,placement,routing,power,slack,constrained,exceptions``
on each configuration of this build wrote the new figures into
``runs/signoff.csv``.
