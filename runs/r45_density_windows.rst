r45: metal density in 700 um windows
====================================

The kit's density deck (run r36) bounds each layer's density over the whole
outline only. The kit's Magic script for density sets its limits in 700 by
700 um windows stepped by 70 um: at most 60% on li1 and met1 to met4 and
76% on met5, at least 35% and 45%. Neither bound had been checked in
windows.

``make density-windows``, added at d146d98 (``flow/density_windows.mk``,
``scripts/density_windows.py``), reads the GDS in KLayout and adds up the
metal of each 70 um tile with the tiling processor, then sums 10 by 10 tiles
for each window. Metal is the drawing and pin datatypes of each layer and
its fill layer, merged, with the SRAMs' own shapes included. Only windows
wholly inside the L outline are taken, because a window that crosses the
outline depends on what the chip places beside the block. There are 512 of
them, and they cover 96.9% of the outline's 5,591,663 um2 (strips under
70 um along the top, the east edge and the notch are left out). The check
fails when a window exceeds the maximum or when the measurement can't run.
The minimum is measured and reported, and not enforced, because the block
carries no fill.

Run on the development build at d146d98, whose DEFs equal r42's (sha256
prefixes 7d67856d2952ce7e, f7eac0330863d772, d6d7cc3ee814d4f0), 4 threads,
about 35 s a layout. Density in % over the 512 windows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Bounds
     - Release 1.0, lowest to highest
     - Release 1.1
     - Release 1.2
     - Windows below the minimum
   * - li1
     - 35 to 60
     - 9.55 to 23.34
     - 9.55 to 23.33
     - 9.55 to 23.34
     - 512 of 512
   * - met1
     - 35 to 60
     - 16.20 to 28.39
     - 16.20 to 28.37
     - 16.20 to 28.37
     - 512 of 512
   * - met2
     - 35 to 60
     - 3.71 to 19.36
     - 3.71 to 19.45
     - 3.71 to 19.44
     - 512 of 512
   * - met3
     - 35 to 60
     - 1.69 to 18.17
     - 1.69 to 18.32
     - 1.70 to 18.32
     - 512 of 512
   * - met4
     - 35 to 60
     - 4.14 to 12.49
     - 4.14 to 12.70
     - 4.14 to 12.72
     - 512 of 512
   * - met5
     - 45 to 76
     - 11.57 to 11.89
     - 11.57 to 11.89
     - 11.57 to 11.89
     - 512 of 512

The densest window is met1 at 28.4% at (910, 140) um, less than half the
maximum, so the chip's fill can bring every window up to the minimum
without exceeding it there. The sparsest is met3 at 1.7% in the window at
(1050, 1470) um, at the top of the west leg beside the notch, which holds
part of engine 0's second register-file SRAM. A flat merged met2 region of
release 1.0, measured once as a cross-check, gave the same windows and a
total of 575,073 um2, 10.28% of the outline, as the kit's deck does in r36.

Test
----

``make test-density-windows`` writes a 1,000 um square GDS with met2 at 80%
over 900 um and the other layers at 10%, and passes only if the check fails
on met2's maximum alone:

.. code-block:: text

   FAIL met2: 25 of 25 windows above the maximum of 60%, highest 80.00% at (210.0, 210.0)
   PASS test-density-windows: met2 at 80% fails on met2's maximum of 60%

A missing GDS, a GDS without the outline layer, a block too small for one
window, a layer without shapes, a file that is not a GDS and a wrong top
cell each ended in ``RESULT FAIL`` with exit 1, and a time limit of 5 s
ended it with exit 124.

Not checked
-----------

- The minimum, which the block reaches in no window. The chip's fill must
  add it (integration notes, section Metal density).
- Windows that cross the outline, and the 3.1% of the outline that lies in
  no whole window.
- The front-end layers (diffusion, poly), which the kit's script also
  bounds.
