r44: a run at 20 MHz hclk catches mutant 106
============================================

Since run r04 two mutants of the bridge survived every draw of sign-off's
``mutants`` check, on release 1.0's bench and on the patched bench of 1.1
and 1.2. Mutant 106 inverts the condition that loads the fabric side's
transfer registers (``u_bridge.fab_addr_q``, ``fab_write_q`` and
``fab_wdata_q``). They then take a transfer's address, direction and data
one ``hclk`` edge after its request rises instead of with it, and hold the
previous transfer's values until then. r04 argued that no port can show
this, because the core takes the transfer in two to three ``clk`` cycles
after the request rises, 26.7 to 40 ns, which is after the next edge of a
50 MHz ``hclk``.

That argument holds only for an ``hclk`` of 37.5 MHz or more. The bridge is
a four-phase handshake and works with any slower ``hclk``, as the interface
now states. At 20 MHz the next edge comes 50 ns after the request, so the
core always takes in the previous transfer's values. At 00ffc04 ``test=ahb``
runs six transfers back to back at 20 MHz, each different from the one
before (two microcode writes, their read-back, ``ID`` and ``FREE_SLOTS``),
and then returns to 50 MHz. The bench's ``hclk`` half period became a
variable for this. ``eco/reload.patch`` was regenerated against the new
bench, and its RTL and model parts are unchanged byte for byte.

Run on the development build at 00ffc04 (``make bench``, ``make
eco-bench`` and ``signoff run --only gatesim`` for each configuration, 4
jobs each).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 90 s
           note: survivor 30 (all): rtl/pec_bridge.sv:137: u_bridge.access_q is never reset
   106,control,caught,test=ahb,"rtl/pec_bridge.sv:105: u_ahb.start inverted as the condition of 'if (start) begin', in the logic of u_bridge.fab_addr_q"
   BENCH FAIL ahb: microcode words written at 20 MHz hclk read ffffffff and 5aa50ff0 at 13409000 ps, clk edge 1006

.. list-table::
   :header-rows: 1

   * - Bench
     - Mutants caught before (r42)
     - Mutants caught at 00ffc04
     - Gate-level runs
   * - release 1.0 (``signoff/pec_cluster.toml``)
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
     - 22 of 22
   * - release 1.1 and 1.2 (patched bench)
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
     - 24 of 24 for each layout

The mutant run is the failing input of the new runs. The four-state
simulator's run of ``test=ahb`` (``make sim-run RUN=+test=ahb``) passes as
well.

Mutant 30
---------

Mutant 30 takes the reset off ``u_bridge.access_q``. The register still
takes ``execute`` at every ``clk`` edge, and ``execute`` is 0 while the
core reset holds ``armed`` at 0, so it differs only between the assertion
of the core reset and the next ``clk`` edge. A memory or register access
can then still be issued. Every register it could reach is held in reset,
and the interface leaves the contents of every SRAM undefined after a core
reset, so no run that keeps to the interface can tell the two apart. The bench may not look inside the block.
Sign-off's proof did not replace the mutant either, which we take to be
because it cuts the SRAMs out and the mutant changes their write pins
during the reset. It stays a survivor and is listed as a weakness.
