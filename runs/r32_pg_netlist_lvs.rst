r32: the views' netlist with supplies against their GDS
========================================================

``pec_cluster.pg.v`` is the view that the chip's LVS will use, and until
this run nothing had compared it with the GDS: the views read-back checked
only that it holds every instance with its supply pins. ``make
clock-views-pg-lvs`` and ``make test-clock-views-pg-lvs``, with the scripts
of commit 2121d7c, ran on release 1.2's views in the build of this work tree, whose layout is
that of r28 to r30 (``eco_clock.def``, sha256 prefix d6d7cc3ee814d4f0).

The check
---------

- Magic 8.3.629 loads the kit's abstract views of the two SRAMs, reads
  ``build/clock/views/pec_cluster.gds`` without replacing them, and extracts
  it hierarchically to a SPICE netlist (``scripts/pg_lvs_extract.tcl``), in
  6.5 minutes. Its log holds warnings on cells inside the SRAMs' GDS, which
  the abstract views stand in for, the note that the top cell's boundary
  was redefined, and three extraction warnings inside the kit's
  ``decap_3`` and ``diode_2``.
- ``scripts/pg_lvs.py prepare`` copies the netlist with its 13,226 escaped
  names made plain, since Netgen can merge distinct escaped names, and writes an empty subcircuit for each SRAM with the ports of the
  kit's SPICE netlist, so that both sides hold the SRAMs as black boxes.
- Netgen 1.5.321 compares the extraction with that copy, whose standard
  cells are the kit's SPICE subcircuits, with the kit's Netgen setup
  (``scripts/pg_lvs_compare.tcl``), in 4.8 minutes.
- ``scripts/pg_lvs.py verdict`` passes only on the final result "Circuits
  match uniquely." of the top, and fails on a missing report or result.

Result
------

.. code-block:: text

   final result: Circuits match uniquely.
   top: 28453 and 28453 instances, 29244 and 29244 nets (extraction, netlist)
   PASS pg-lvs build/clock/views/pec_cluster.pg.v

Fill cells, which hold no device, are flattened away by the comparison, so
the 28,453 instances are those with devices. Netgen resolved 15 symmetries
of the top by pin and net names. The SRAMs are compared at their pins alone.

The test writes a copy of the netlist in which input ``A`` of the first
``nand2_1`` (``_15072_``) is tied to ``VGND``; the comparison of that copy
ends with "Top level cell failed pin matching." and the verdict fails, so
the test passes.

What it leaves out
------------------

The views of releases 1.0 and 1.1 were not compared; ``make signoff`` runs
the check on the views of the last release alone. The SRAMs' insides and
their own netlists are not compared, as in sign-off's LVS.
