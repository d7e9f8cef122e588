r31: clock balance that moves inferred clock gates (experiment, not released)
=============================================================================

A fourth attempt at bringing the flop spread of ``clk`` below the tree's
0.2 ns bound, after release 1.2's balance and the two variants of it that
runs record r28 lists. It was built on branch ``clock-tap`` (commit 312e620,
on top of 36c9033) in a separate work tree, from a copy of release 1.2's
build. The branch changed ``flow/route_settings.mk``, so make redid the
route stages and both ECO rounds of release 1.1: release 1.0's final DEF
again had the sha256 prefix 7d67856d2952ce7e and release 1.1's ECO DEF
f7eac0330863d772. The sign-off command was not run on the result.

What the branch changes
-----------------------

Release 1.2's planner puts delay buffers in front of early flop groups and
upsizes the tree cells above late ones. The latest flops of release 1.2 lie
behind engine 0's inferred clock gates, which hang from the leaves of the
engine's gated tree, so that their flops arrive a gate and a buffer after
the flops on those leaves. The branch's planner adds:

- taps: a late group's inferred gate may take its clock from a net higher in
  the same gated tree (reached from its own net up through tree buffers
  alone, so clock and enable are unchanged), with the gate and the buffer
  below it at other sizes; a gate that is the only load of its net stays,
  so that no tree buffer is left driving nothing;
- a pass that downsizes the leaf buffer of an early group that drives that
  group alone;
- rounds of the passes against a cost that adds 50 times the farthest flop's
  time outside the window to the summed time outside it, in a window of
  0.15 ns (``BALANCE_WINDOW``) inside the 0.2 ns bound.

The planner also stops giving the nets that it changes a lumped wire load.
Trials on the release 1.1 layout showed that the place-and-route tool's
timer then drops that net's extracted or estimated parasitics and times it
with the lumped load alone, without wire resistance: a leaf net of engine 0
read 3.655 ns with its extracted parasitics, 3.560 ns with a 50 fF lumped
load and 3.504 ns with none (``tools/README.rst``). Release 1.2's planner
set such loads on every net that a delay buffer split, so it timed those
nets without resistance. Without the loads, the timer keeps the extracted
parasitics of a net whose pins change, estimates the wires to its new pins,
and gives the extracted parasitics back when the pins return to those of the
layout.

Planner
-------

``reports/clock_balance.rpt`` of the branch (the timer with release 1.1's
own extraction at ss, window 4.100 to 4.250 ns around the mean 4.175 ns):

.. code-block:: text

   before     flops 6353  earliest 3.866  latest 4.395  spread 0.529  outside 1241  excess 53.801 ns
   delayed 1  flops 6353  earliest 4.094  latest 4.297  spread 0.203  outside 318  excess 4.022 ns
   delayed 2  flops 6353  earliest 4.089  latest 4.276  spread 0.187  outside 166  excess 0.956 ns
   delayed 3  flops 6353  earliest 4.089  latest 4.266  spread 0.177  outside 156  excess 1.006 ns
   planned    flops 6353  earliest 4.089  latest 4.265  spread 0.176  outside 166  excess 1.031 ns

The edits: 14 inferred gates moved to a higher net, 139 tree cells resized
(leaf buffers of early groups down to ``clkbuf_8``, ``clkbuf_4`` and
``clkbuf_1`` among them) and 16 delay buffers.

ECO round and routed spread
---------------------------

``reports/eco_clock.rpt`` of the branch's ECO round, against release 1.2's
(r28):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r28)
     - Branch
   * - clock edits
     - 24 resized, 26 delay buffers
     - 14 gates moved, 139 resized, 16 delay buffers
   * - nets touched, wires removed
     - 312, 52
     - 427, 275
   * - cells added by repair
     - 111
     - 68
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - setup at ss, hold at ff (flow's own extraction)
     - +0.330, +0.087 ns
     - +0.323, +0.087 ns

``make clock-spread CHECKS_STAGE=eco_clock`` with the ECO round's own
extraction of each layout (not sign-off's, which reads release 1.2 at
0.327 ns), flop arrival at ss in ns:

.. code-block:: text

   group        release 1.2                 branch
                earliest latest spread      earliest latest spread
   sync           4.104   4.257  0.153        4.105   4.204  0.099
   engine0        4.105   4.405  0.300        4.186   4.352  0.166
   engine1        4.152   4.307  0.156        4.167   4.402  0.234
   engine2        4.083   4.245  0.161        4.112   4.258  0.146
   free           4.085   4.257  0.172        4.097   4.249  0.152
   free_gated     4.069   4.281  0.212        4.098   4.316  0.218
   flops          4.069   4.405  0.336        4.097   4.402  0.305
   flops at ff    1.453   1.584  0.132        1.459   1.606  0.147

The routed spread, 0.305 ns, is 0.129 ns above the planned 0.176 ns and
only 0.031 ns below release 1.2's on the same measure; at ff it is 0.015 ns
wider. The routed arrivals came out later than planned where the planner
had used weak drivers or new long wires: engine 0's leaves 9 to 14, whose
buffers were downsized to ``clkbuf_8`` in front of new delay buffers, were
planned at 4.22 to 4.24 ns and read 4.31 to 4.34 ns; engine 1's
``instr_table[4]``, behind a gate moved up its tree, is the latest flop at
4.402 ns. The timer's estimates of new clock wires are thus optimistic, and
more so the weaker the driver.

Decision
--------

The branch is not merged and no release is made of it: it leaves the spread
above the 0.2 ns bound, widens it at ff, and changes six times as many tree
cells as release 1.2. It is the fourth attempt that missed the bound, so the
bound stays open with release 1.2's 0.327 ns (r29) as its best signed-off
figure. What a further attempt would need is an estimate of routed clock
wires that the planner can trust, for instance planning on a global route
of the edited nets rather than on the timer's placement estimates.
