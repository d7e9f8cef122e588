r05: first whole sign-off run
=============================

``signoff run signoff/pec_cluster.toml``, 8 jobs, on the routed layout of the
frozen outline (commit f828d05 with the routing stages as they stood), run in
a separate work tree so that the layout could not change under it. The lock
check had no lock folder beside that work tree and reads N/A. 40 minutes, of
which DRC took 38.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 36 ports meet logic with no buffer or pad between: ahb_addr[0], ...
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  lvs          11 of 11 items passed, 1336 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pec_cluster: run once with --record, and commit it
   SIGNOFF FAIL pec_cluster (not signed off): 27 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss_100C_1v60
     - +1.631 ns
   * - hold slack, ff_n40C_1v95
     - +0.096 ns
   * - setup slack, shift, ss_100C_1v60
     - +8.932 ns
   * - clock latency / skew (clk, ss)
     - 4.381 / 0.433 ns
   * - port skew
     - 0.186 ns
   * - clock slew at typical
     - 124 ps
   * - power (workload, typical)
     - 115.5 mW, of which macros 84.2 mW
   * - static IR drop
     - 0.044% (0.79 mV) on VPWR and VGND
   * - router violations, DRC markers
     - 0, 0
   * - placed cells (no taps, fill or decap)
     - 30,561
   * - wire length
     - 2.60 m

Cause and fix
-------------

The inputs drove logic straight from the port, and a few outputs came from
registers with no buffer of their own. Placement now runs ``buffer_ports``
after scan stitching, so the scan ports are buffered as well, which added 172
input and 171 output buffers (commit 717e980). The routed layout
then kept setup at +1.59 ns and hold at +0.071 ns by the flow's own
extraction.

The record check needs a first run with ``--record``. The next whole run
records its figures in ``runs/signoff.csv``.

The drop figure feeds the grid at every met5 strap, which stand for the
chip's grid above the block. It is the block's own share of the 3% and leaves
the chip grid's drop out.
