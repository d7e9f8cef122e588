r51: SRAM clock pins with a setup uncertainty, make signoff of 0231f96
======================================================================

The SRAM clock pins carried an uncertainty for hold alone
(``set_clock_uncertainty -hold 0.162``). An uncertainty set on a pin takes
the place of its clock's for the paths that end there, so the timer checked
setup at every SRAM input with no uncertainty. Commit 0231f96 adds
``set_clock_uncertainty -setup 0.40`` on the same 20 pins, ``clk``'s own
value, in a command of its own: the timer takes one value for each command
and stops on ``-setup 0.40 -hold 0.162`` in one.

The timer on a two-flop netlist of the kit, clock period 10 ns, ``clk``
setup uncertainty 0.40 ns, showed the effect at the capture flop's clock
pin (required time at its D pin, tt_025C_1v80):

.. code-block:: text

   clock uncertainty only               9.49 ns
   pin uncertainty -hold 0.162 alone    9.89 ns   (setup uncertainty gone)
   pin -setup 0.40 and -hold 0.162      9.49 ns

``make signoff`` in a fresh clone of 0231f96 with an empty build folder ran
for 38 minutes and stopped with exit 2 after the first sign-off run. The
synthesis wrote the netlists of r49 (sha256 prefixes 3e92b44edf9e5ed2 and,
for the patched sources, 6dc616cac8545220), and the three layouts equal
those of r29 to r49: final DEF 7d67856d2952ce7e, ECO DEF f7eac0330863d772,
balanced DEF d6d7cc3ee814d4f0. No stage of the flow took a decision on an
SRAM input path, which all had more than a nanosecond of setup slack.

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 260 s
   uncertainty/func   hclk setup: 0.4 ns (above 0 and at least 0.6)
   uncertainty/shift  hclk setup: 0.4 ns (above 0 and at least 0.6)
   SIGNOFF FAIL pec_cluster (not signed off): 28 passed; failed: sdc; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off's SDC check holds an uncertainty set on a pin to the limit of
every clock, here ``hclk``'s 0.6 ns. Only ``clk`` reaches the SRAM clock
pins: a trace of the balanced netlist (``build/layout/eco_clock.v``) from
each of the 20 pins back through the tree's buffers and clock gates ends at
the ``clk`` port, 13 to 15 cells up. Commit c1cb503 therefore sets the
pins' setup uncertainty to 0.60 ns, the larger of the two clocks' values and
0.20 ns stricter than ``clk``'s; run r52 signs it off.

The timer on r51's extracted parasitics at ss_100C_1v60 (``func``, the
SRAM inputs as endpoints) gave the worst setup slack at an SRAM input:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold-only pin uncertainty (releases 1.0 to 1.2.6)
     - Setup 0.40 ns on the pins (0231f96)
   * - 1.0 (``final``)
     - +2.26 ns, fetch bank 0 ``addr1[1]``
     - +1.86 ns
   * - 1.1 (``eco``)
     - +1.59 ns, fetch bank 0 ``csb1``
     - +1.19 ns
   * - 1.2 (``eco_clock``)
     - +1.59 ns, fetch bank 0 ``csb1``
     - +1.19 ns

These figures come from OpenSTA on the flow's netlist and SPEF, not from
sign-off, and rest on the SRAMs' typical-only Liberty, so they are
estimates. The script was:

.. code-block:: tcl

   foreach lib $libs { read_liberty $lib }   ;# ss cells and the two SRAM views
   read_verilog build/layout/$stage.v
   link_design pec_cluster
   read_spef build/layout/${stage}_ss_100C_1v60.spef
   set ::clock_tree_built 1
   source constraints/func.sdc
   report_checks -path_delay max -format end -group_path_count 5 -endpoint_path_count 1 \
     -to [get_pins -of_objects [get_cells -hier -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"]
