r36: metal density by the kit's density deck
============================================

Sign-off's DRC runs the kit's main KLayout deck with its front-end,
back-end and off-grid rules. That deck holds no density rule, and every
record since r09 says that density was not checked. The kit's only density
deck, ``met_min_ca_density.lydrc``, bounds the density of li1 and met1 to
met5 over the layout's boundary (layer 235/4). ``make density``, added at
4503420, runs it in KLayout on the GDS of a layout stage, and
``scripts/density.py verdict`` fails unless the deck's log gives all six
densities and its marker database holds no item.

Run on the development build at 4503420, whose DEFs have the sha256
prefixes of r33 (7d67856d2952ce7e, f7eac0330863d772, d6d7cc3ee814d4f0).
Each run took about 72 s.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - li1
     - 13.67%
     - 13.70%
     - 13.70%
   * - met1
     - 20.03%
     - 20.04%
     - 20.04%
   * - met2
     - 10.28%
     - 10.33%
     - 10.33%
   * - met3
     - 6.16%
     - 6.22%
     - 6.22%
   * - met4
     - 6.53%
     - 6.57%
     - 6.58%
   * - met5
     - 11.60%
     - 11.60%
     - 11.60%
   * - markers
     - 0
     - 0
     - 0

The boundary in the GDS is the L-shaped outline, 5,591,663 um2 once merged
(the bounding box less the notch), so the densities are over the block's
own area, with the SRAMs' layout included. The deck's bound is a density of
at most 60% on li1 to met4 and 76% on met5, checked over the whole
boundary, not in windows.

Test
----

``make test-density`` writes a 100 by 100 um GDS whose met1 covers its
boundary and runs the check on it. The deck writes one marker, m1.pd.1d,
and the check fails. Two more bad inputs were given to the verdict script
by hand: a log without the met3 line ends it with "the deck's log gives no
density for m3" and RESULT FAIL, and a marker database without an item list
ends it with exit 1.

Not checked
-----------

- Minimum density. The kit's Magic script ``check_density.py`` sets minima
  in 700 um windows stepped by 70 um (35% on li1 to met4, 45% on met5),
  which the block, with no metal fill, reaches on no layer by the
  figures above. The script was not run. Fill over the block is left to the
  chip (integration notes, section Metal density).
- Density in windows smaller than the block, for the maximum.
