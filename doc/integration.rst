Integration notes
=================

``pec_cluster`` is delivered as a hard block with an L-shaped outline. The
route lookup block sits in the notch at its northeast corner and abuts the
cluster on the notch's two inner edges. The chip holds two clusters, one for
each pair of gigabit ports.

Resets shared with the neighbours
---------------------------------

The ingress source, the egress sink and the lookup block must be reset by the
same ``rst_n`` as the cluster. A core reset ends every transfer on these
ports. A header cut by the reset is lost, and its egress stream ends without
``egr_last``. A lookup in flight is dropped on both sides, so no response
from before the reset can wake a thread after it.

``rst_n`` must stay low for at least 60 ns. ``hresetn`` must stay low for at
least 60 ns and be released synchronously to ``hclk``, as the AHB system's
reset controller does for every AHB-Lite slave.

After a core reset the microcode must be loaded again over AHB before any
engine is enabled, because the reset leaves the contents of every SRAM
undefined. Microcode can be written only between a core reset and the first
write of ``CTRL`` that enables an engine.

Lookup ports on the notch
-------------------------

The lookup request pins lie on the notch edge at x = 0.6 W, which is the lookup
block's west edge, from south to north in the order ``lkq_valid``,
``lkq_ready``, ``lkq_tag[4:0]``, ``lkq_key[63:0]``. The response pins lie on
the notch edge at y = 0.55 H, the lookup block's south edge, from west to east
in the order ``lkr_valid``, ``lkr_tag[4:0]``, ``lkr_result[31:0]``. Bits of a
bus run from bit 0 upwards in the same direction.

The lookup block answers each request exactly once, with the request's tag,
in any order, and at most one response per cycle. Its request input and
response output budgets are 4.7 ns each at 75 MHz, measured from the mean
clock arrival at the cluster's port registers.

Clocks
------

``clk`` and ``hclk`` are asynchronous. Both enter on the west edge among the
AHB pins. Their drivers are taken as ``sky130_fd_sc_hd__clkbuf_8``, data
drivers as ``sky130_fd_sc_hd__buf_4`` and every output load as 20 fF.
