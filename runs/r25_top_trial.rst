r25: the LEF placed and routed in a top
=======================================

Until now no top had placed the block's LEF; the read-back only read it and
compared its pins and obstructions with the netlist and the DEF. This run
adds a top trial to the read-back: the router places the LEF in a die 100 um
larger than the block on every side, puts a top pin for each of the 375
ports on the die's edges (``place_pins`` on met2 and met3), and routes the
375 two-pin nets on met1 to met4. Both layouts' views of the development
build were used; the LEF did not change in r24.

First placement
---------------

With the block's origin at (100, 100) um, every net was routed but 99
violations were left:

.. code-block:: text

   Violations left: 99 Metal Spacing on met3.
   violation type: Metal Spacing
     srcs: net:scan_en inst:u_pec
     bbox = (100.0000, 143.2900) - (101.0000, 143.3300) on Layer met3

All lie at the west edge's met3 pins. The LEF's met3 obstruction is cut
exactly to each pin (``scan_en`` at y 43.03 to 43.33, obstruction up to
43.03 and from 43.33), and the pins lie on the block's own met3 tracks
(pitch 0.68 um). At y = 100 the top's tracks fall 0.04 um off the block's,
so a wire that meets a pin on a top track overlaps the obstruction by
0.04 um.

Placement on the track grid
---------------------------

At (99.82, 100.64) um, a multiple of 0.46 um in x and of 0.68 um (four rows
of 2.72 um) in y, the same trial left no violation:

.. code-block:: text

   block at (99.82, 100.64) um in a die of 3215.12 x 2462.14 um
   nets 375, routed 375
   cells the router added: 2 sky130_fd_sc_hd__diode_2
   routing violations 0
   PASS top

The router's global routing found antenna violations on 133 of the top's
nets, from the gate areas and ratios that the LEF gives for each pin, and
mended them with layer jumpers on those nets and the two diodes. The release 1.0
layout's LEF gave the same result.

Fix
---

- The integration notes (section Outline) ask that the block's origin lie
  on the met2 and met3 track grids, and give this run's finding.
- ``flow/readback_top.tcl`` and ``scripts/views_readback.py top`` form a
  new report of the views read-back, ``top.rpt``, on both layouts. Every
  net must be routed and join one pin of the block and one of the top, and
  the router's violation report must be empty.
- ``make test-views-readback`` runs the trial with the block at (100, 100)
  um and passes only if it fails with the met3 spacing violations; it did.

The trial takes a few seconds.

Not checked
-----------

- The lookup block was not placed in the notch; the trial routes the notch
  pins to the top's edges through the empty notch.
- No power grid of the top was drawn, so the met5 supply pins were not
  connected, and the top's routes avoid nothing but the block.
- The top's nets were not extracted or timed.
