Integration notes
=================

``pec_cluster`` is delivered as a hard block with an L-shaped outline. The
route lookup block sits in the notch at its northeast corner and abuts the
cluster on the notch's two inner edges. The chip holds two clusters, one for
each pair of gigabit ports.

The layout handed over
----------------------

The layout to integrate is that of release 1.2.7: the routed database
``build/layout/eco_clock.def`` and its GDS, with the views that ``make
clock-views`` writes to ``build/clock/views`` (see `Views`_). Releases 1.2.1
to 1.2.6 left release 1.2's layout and views as they were. Release 1.2.7
gives the 20 SRAM clock pins a setup uncertainty of 0.60 ns beside their hold
uncertainty (see `Estimates resting on the SRAM views`_). Synthesis of the
same RTL under that constraint wrote a new netlist, and release 1.2.7's
layout was rebuilt from it by the flows of release 1.0, the ECO of 1.1 and
the clock balance of 1.2. Its pins, outline and supply grid are unchanged,
because the ``PINS``, ``DIEAREA`` and ``SPECIALNETS`` sections of its DEF are
byte-identical to release 1.2's. Its function is release 1.1's: a microcode
write is accepted whenever every engine is stopped (``STATUS`` bits 2:0 read
0), and ``ID`` reads 0x50450113 (interface specification, sections AHB
register map and Microcode reload). The RTL of release 1.2.6 onward reads
0x50450112 in the two-engine build, which no layout holds, and is proved
equal to this layout.

Releases 1.1 and 1.2 were made as ECO rounds on the routed database of
release 1.0. Sign-off's frozen check held the ports, pin shapes, pin order
and outline to those of release 1.0 (runs r18, r29 and r53), and the rounds
left the supply grid as it was: the ``SPECIALNETS`` sections of the three
routed DEFs are equal. The tables of the outline, pins, supplies and routing
rules therefore give the release 1.0 layout of sign-off run r09 and hold for
every release. The other measured figures are release 1.2.7's, from its
sign-off run r53 and the own checks of the same build. Each table names its
source. `Earlier releases`_ gives the figures that the ECO rounds and the
rebuild moved, release 1.2's among them. Coordinates are in um from the
cluster's origin, in its own orientation.

Outline
-------

The outline is a 3015.30 x 2261.50 um bounding box with a notch of 40% of the
width by 45% of the height cut out of its northeast corner.

.. list-table:: Outline, ``DIEAREA`` of ``build/layout/final.def`` and ``SIZE`` of the LEF (r09)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Area (mm2)
   * - bounding box
     - 0 to 3015.30
     - 0 to 2261.50
     - 6.819
   * - notch
     - 1809.18 to 3015.30
     - 1243.825 to 2261.50
     - 1.227
   * - L
     - bounding box less the notch
     -
     - 5.592

.. list-table:: Corners of the L, in the order of ``DIEAREA`` (r09)
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - southwest, the origin
     - 0
     - 0
   * - northwest
     - 0
     - 2261.50
   * - north end of the notch's west edge
     - 1809.18
     - 2261.50
   * - inner corner of the notch
     - 1809.18
     - 1243.825
   * - east end of the notch's south edge
     - 3015.30
     - 1243.825
   * - southeast
     - 3015.30
     - 0

The LEF gives the bounding box as its ``SIZE``. The kit's technology LEF
defines no OVERLAP layer, so the L is described by the pins and obstructions
alone, which are cut to it. The notch holds no shape of the cluster on any
layer, and a comment at the head of the LEF names it. We did not obstruct the
notch to mark the outline, because an obstruction on every routing layer
there would cover the lookup block's own pins, and the top's router could not
reach them.

A placer takes the cluster's footprint as the whole bounding box, so no
standard cell of the top is placed in the notch. The lookup block is placed
by hand:

- The lookup block is placed with status FIXED and its lower left corner at
  (1809.18, 1243.825) um from the cluster's origin, in the cluster's own
  orientation. Its west edge then lies on the notch edge x = 0.6 W and its
  south edge on y = 0.55 H.
- Its pins on those two edges must sit at the coordinates of the notch pin
  table below, so that each pair meets at the shared edge.
- A check of overlapping instances reports the two blocks as overlapping.
  That overlap is the notch and is expected.

The 375 signal pins lie on the west and south edges and on the two notch
edges. Each pin reaches 1 um into the outline from its edge.

The cluster must be placed with its origin on the met2 and met3 track grids,
at an x that is a multiple of 0.46 um and a y that is a multiple of 0.68 um,
as the site grid of 0.46 by 2.72 um gives. Each pin lies on one of the
block's own tracks, and the obstructions reach the pin's sides, so a route
that meets a pin off its track comes too close to the obstruction. In the
read-back's top trial (runs record r25) the block at (100, 100) um left 99
met3 spacing violations at its west pins, and at (99.82, 100.64) um none.

.. list-table:: Signal pins by edge, LEF of the r09 layout
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pins lie within (um)
   * - ingress ``ing_*``
     - west, x = 0
     - met3
     - y 1326.87 to 1708.65
   * - AHB ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - west, x = 0
     - met3
     - y 255.19 to 1268.69
   * - scan ``scan_*``
     - west, x = 0
     - met3
     - y 43.03 to 237.13
   * - egress ``egr_*``
     - south, y = 0
     - met2
     - x 110.10 to 1440.10
   * - lookup request ``lkq_*``
     - notch, x = 1809.18
     - met3
     - y 1267.03 to 1708.65
   * - lookup response ``lkr_*``
     - notch, y = 1243.825
     - met2
     - x 1836.48 to 2381.72

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``. The SRAMs' ``vccd1``
and ``vssd1`` are joined to them inside the block. The block's grid has met1
rails along the rows, met4 vertical straps of 1.6 um at a pitch of 54.28 um
and met5 horizontal straps, which also cross the SRAMs' met4 supply pins. The
notch has no grid.

The supply pins are the met5 straps themselves. They are 1.6 um wide and
repeat every 27.2 um for each net, and every VPWR strap lies 13.6 um above a
VGND strap.

.. list-table:: Supply pins, LEF and ``SPECIALNETS`` of the r09 layout
   :header-rows: 1

   * - Pin
     - Use
     - Straps on met5
     - Width (um)
     - Pitch (um)
     - Lowest strap, y (um)
     - Highest strap, y (um)
   * - ``VPWR``
     - power
     - 82
     - 1.6
     - 27.2
     - 31.84 to 33.44
     - 2235.04 to 2236.64
   * - ``VGND``
     - ground
     - 83
     - 1.6
     - 27.2
     - 18.24 to 19.84
     - 2248.64 to 2250.24

.. list-table:: Strap ends, r09 layout
   :header-rows: 1

   * - Straps
     - y (um)
     - West end, x (um)
     - East end, x (um)
   * - 45 ``VGND``, 45 ``VPWR``, below the notch
     - 18.24 to 1230.24
     - 5.52
     - 3009.78, 5.52 inside the east edge
   * - 38 ``VGND``, 37 ``VPWR``, beside the notch
     - 1242.24 to 2250.24
     - 5.52
     - 1807.58, 1.6 short of the notch edge

The chip's grid must connect to every strap of both nets, because sign-off
held each strap at its supply over its whole length (see `IR drop`_). met5 is
the kit's top metal, and the LEF obstructs met5 between the straps. With no
wire of the top over the L (see `Routing over and around the block`_), a
strap can therefore be reached only on met5 at its ends, and the top's met5
must run into the outline to meet them.

- The 90 straps below the notch can be fed at the west edge and at the east
  edge.
- The 75 straps beside the notch end at the lookup block's west edge. They
  can be fed only at the west edge, unless the lookup block carries met5
  straps of the same nets at the same heights through to the cluster.

IR drop
~~~~~~~

The 3% limit on static drop covers the path from the chip's supply to a
cell, and the drop of the top's grid adds to the block's own. The plan shares
it out: the block keeps within 1.0% of 1.8 V (18 mV) per rail with its supply
fed only at the strap ends, and the top's grid, up to those ends, within the
other 2.0% (36 mV). The own check ``make ir-edges`` measures the block's part
with the sources of the table above: the west end of every strap and the east
end of the 90 straps below the notch.

.. list-table:: Static IR drop fed at the strap ends, ``make ir-edges`` on the release 1.2.7 layout (r53)
   :header-rows: 1

   * - Rail
     - Drop
     - Share
     - Worst point
   * - ``VPWR``
     - 10.94 mV (0.61%)
     - 18 mV (1.0%)
     - supply pin of microcode bank 0
   * - ``VGND``
     - 11.14 mV (0.62%)
     - 18 mV (1.0%)
     - supply pin of microcode bank 0

The worst standard cell drops 7.3 mV on ``VPWR`` and 7.2 mV on ``VGND``.
The power is the workload's at tt_025C_1v80 from the sign-off run of the
layout, plus 5 mW for each SRAM, 117.9 mW in all (r53). The layouts of
releases 1.0, 1.1 and 1.2 gave 10.83, 10.85 and 10.86 mV on ``VPWR`` and
10.99, 11.03 and 11.05 mV on ``VGND`` (runs r11, r18 and r29).

Sign-off's ``ir`` check assumes an ideal supply over every met5 pin shape,
so each strap sits at its supply over its whole length. On that assumption it
reads 0.789 mV on ``VPWR`` and 0.791 mV on ``VGND`` (0.044%) on the release
1.2.7 layout (r53), and 0.791 mV on both rails of the layouts of releases
1.0, 1.1 and 1.2 (runs r11, r18 and r29). That figure leaves out the drop
along the straps and is not the block's share.

The top must therefore feed every strap at its end on the outline with at
most 2.0% of drop from its own supply, and must include the straps from
those points in its own analysis.

Clocks
------

``clk`` and ``hclk`` are asynchronous in both modes. Both enter on the west
edge among the AHB pins. ``hclk`` may also run slower than 50 MHz, because
the bridge's handshake waits for each side's answer whatever the ratio of
the clocks (interface, section Clocks and resets).

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Domain
     - Pin, west edge, met3
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``clk``
     - core
     - y = 575.62
     - 13.333 ns (75 MHz)
     - 40 ns
     - 0.40 / 0.05 ns
   * - ``hclk``
     - fabric
     - y = 555.22
     - 20 ns (50 MHz)
     - 40 ns
     - 0.60 / 0.05 ns

The table below gives the clock arrival from each clock port at the
registers of release 1.2.7, with propagated clocks. The port budgets count
from the arrival at the reference register (see `Constraints`_), which
sign-off picks near the mean over the clock's registers. Its figures are the
``reference`` rows of ``build/signoff/clock/timing/func/<corner>/sta.tsv``,
and the mean over all registers is the ``clock_arrival`` figure of the run's
``report.json``. The port registers are those on paths from and to the data
ports. Their spread comes from ``make clock-report`` on the same layout
(``build/clock/checks/clock/clock_report.txt``), which times it with the
flow's own parasitics at the slow and fast corners only.

.. list-table:: Clock arrival at the registers of release 1.2.7 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register, sign-off r53
     - Mean of all registers, sign-off r53
     - Port registers, min / mean / max, clock report of r53
   * - ``clk``
     - ss_100C_1v60
     - 4.283
     - 4.283
     - 4.156 / 4.236 / 4.326
   * - ``clk``
     - tt_025C_1v80
     - 2.365
     - 2.365
     - not read
   * - ``clk``
     - ff_n40C_1v95
     - 1.577
     - 1.577
     - 1.524 / 1.544 / 1.581
   * - ``hclk``
     - ss_100C_1v60
     - 1.340
     - 1.341
     - 1.338 / 1.350 / 1.369
   * - ``hclk``
     - tt_025C_1v80
     - 0.729
     - 0.730
     - not read
   * - ``hclk``
     - ff_n40C_1v95
     - 0.486
     - 0.488
     - 0.477 / 0.485 / 0.499

The clock report counts 454 port registers on ``clk`` and 82 on ``hclk``
(r53), and leaves out ``rst_n``, ``hresetn`` and the scan ports. On the
release 1.0 layout of the same run the reference registers' arrivals are
4.277, 2.362 and 1.574 ns on ``clk`` and 1.339, 0.729 and 0.485 ns on
``hclk`` (r53). From release 1.2 to release 1.2.7 the reference arrival
rose by 54 to 109 ps on ``clk`` and by 92 to 248 ps on ``hclk``, so a top
that was timed against release 1.2's clock latency must take the figures of
this table. `Earlier releases`_ gives release 1.2's arrivals and those of
release 1.0 as first handed over.

Port budgets
------------

Every port is registered inside the block, and no path runs from an input to
an output. Sign-off assumed the external delays below, from
``constraints/func.sdc``, ``constraints/shift.sdc`` and
``signoff/pec_cluster.limits.toml``. They count from the clock's arrival at
the reference register, as `Constraints`_ explains. Every minimum delay is
0.0 ns.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ingress ``ing_*``
     - ``clk``
     - 6.0
     - 6.0
   * - egress ``egr_*``
     - ``clk``
     - 5.3
     - 5.3
   * - lookup request and response ``lkq_*``, ``lkr_*``
     - ``clk``
     - 4.7
     - 4.7
   * - AHB ``ahb_*``
     - ``hclk``
     - 10.0
     - 10.0
   * - ``hresetn``
     - ``hclk``
     - 6.0
     -
   * - ``scan_en``, ``scan_in_core``, ``scan_out_core``
     - ``clk``
     - 6.0
     - 6.0
   * - ``scan_in_fab``, ``scan_out_fab``
     - ``hclk``
     - 6.0
     - 6.0
   * - ``rst_n``
     - none
     - at most 13.0 from the port, no removal check
     -

The AHB budget is half of the 20 ns fabric period. In the functional mode
``scan_en`` is held at 0, so the scan ports' budgets only keep them
constrained. In the shift mode every port but ``rst_n`` has an input and
output delay of 12.0 ns against its own clock's 40 ns period.

.. list-table:: Port drivers and loads assumed at sign-off
   :header-rows: 1

   * - Ports
     - Driver
     - Load
   * - ``clk``, ``hclk``
     - ``sky130_fd_sc_hd__clkbuf_8``
     -
   * - every other input
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - every output
     -
     - 20 fF

Resets
------

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Pin, west edge, met3
     - Assertion and release
     - Minimum low time
     - Alone it
   * - ``rst_n`` (core)
     - y = 585.82
     - asynchronous, released inside through a two-stage synchronizer on
       ``clk`` and a plain two-stage synchronizer on ``hclk``
     - 60 ns, three ``hclk`` cycles, which also covers three ``clk`` cycles
     - resets every core-domain register and leaves every SRAM undefined.
       ``ing_ready``, ``egr_valid`` and ``lkq_valid`` are 0 and ``lkr_valid``
       is ignored while it is low and for two ``clk`` cycles after it rises.
   * - ``hresetn`` (fabric)
     - y = 565.42
     - asserted asynchronously, released synchronously to the rising edge of
       ``hclk`` by the AHB system
     - 60 ns, three ``hclk`` cycles
     - returns the AHB slave and the fabric side of the bridge to idle
       (``ahb_readyout`` 1, ``ahb_resp`` 0). The core runs on and keeps its
       registers and memories.

The fabric side needs ``rst_n`` low for 60 ns, so that its synchronizer
samples the reset on at least two ``hclk`` edges and ends the bridge transfer
in flight before the core leaves reset. ``hresetn`` has no release
synchronizer, so that the slave can take a transfer in the first ``hclk``
cycle after the release, and its release is timed at the port against
``hclk``.

The ingress source, the egress sink and the lookup block must be reset by the
same ``rst_n`` as the cluster. A core reset ends every transfer on these
ports. A header cut by the reset is lost, and its egress stream ends without
``egr_last``. A lookup in flight is dropped on both sides, so no response
from before the reset can wake a thread after it.

After a core reset the microcode must be loaded again over AHB before any
engine is enabled. Microcode can be written whenever every engine is stopped
(``STATUS`` bits 2:0 read 0), so a reload needs no core reset (interface
specification, section Microcode reload). Release 1.0 accepted microcode
writes only between a core reset and the first write of ``CTRL`` that
enables an engine.

Lookup ports on the notch
-------------------------

The lookup request pins lie on the notch edge at x = 0.6 W, which is the lookup
block's west edge, from south to north in the order ``lkq_valid``,
``lkq_ready``, ``lkq_tag[4:0]``, ``lkq_key[63:0]``. The response pins lie on
the notch edge at y = 0.55 H, the lookup block's south edge, from west to east
in the order ``lkr_valid``, ``lkr_tag[4:0]``, ``lkr_result[31:0]``. Bits of a
bus run from bit 0 upwards in the same direction.

.. pin order begin

The table below is generated by ``scripts/pin_order.py`` from
``build/layout/final.def`` of run r09.

==============  ============  ===============
Pin             Edge          Coordinate (um)
==============  ============  ===============
lkq_valid       x = 1809.180  y = 1267.180
lkq_ready       x = 1809.180  y = 1273.300
lkq_tag[0]      x = 1809.180  y = 1279.420
lkq_tag[1]      x = 1809.180  y = 1286.220
lkq_tag[2]      x = 1809.180  y = 1292.340
lkq_tag[3]      x = 1809.180  y = 1298.460
lkq_tag[4]      x = 1809.180  y = 1304.580
lkq_key[0]      x = 1809.180  y = 1311.380
lkq_key[1]      x = 1809.180  y = 1317.500
lkq_key[2]      x = 1809.180  y = 1323.620
lkq_key[3]      x = 1809.180  y = 1329.740
lkq_key[4]      x = 1809.180  y = 1336.540
lkq_key[5]      x = 1809.180  y = 1342.660
lkq_key[6]      x = 1809.180  y = 1348.780
lkq_key[7]      x = 1809.180  y = 1355.580
lkq_key[8]      x = 1809.180  y = 1361.700
lkq_key[9]      x = 1809.180  y = 1367.820
lkq_key[10]     x = 1809.180  y = 1373.940
lkq_key[11]     x = 1809.180  y = 1380.740
lkq_key[12]     x = 1809.180  y = 1386.860
lkq_key[13]     x = 1809.180  y = 1392.980
lkq_key[14]     x = 1809.180  y = 1399.100
lkq_key[15]     x = 1809.180  y = 1405.900
lkq_key[16]     x = 1809.180  y = 1412.020
lkq_key[17]     x = 1809.180  y = 1418.140
lkq_key[18]     x = 1809.180  y = 1424.940
lkq_key[19]     x = 1809.180  y = 1431.060
lkq_key[20]     x = 1809.180  y = 1437.180
lkq_key[21]     x = 1809.180  y = 1443.300
lkq_key[22]     x = 1809.180  y = 1450.100
lkq_key[23]     x = 1809.180  y = 1456.220
lkq_key[24]     x = 1809.180  y = 1462.340
lkq_key[25]     x = 1809.180  y = 1468.460
lkq_key[26]     x = 1809.180  y = 1475.260
lkq_key[27]     x = 1809.180  y = 1481.380
lkq_key[28]     x = 1809.180  y = 1487.500
lkq_key[29]     x = 1809.180  y = 1494.300
lkq_key[30]     x = 1809.180  y = 1500.420
lkq_key[31]     x = 1809.180  y = 1506.540
lkq_key[32]     x = 1809.180  y = 1512.660
lkq_key[33]     x = 1809.180  y = 1519.460
lkq_key[34]     x = 1809.180  y = 1525.580
lkq_key[35]     x = 1809.180  y = 1531.700
lkq_key[36]     x = 1809.180  y = 1537.820
lkq_key[37]     x = 1809.180  y = 1544.620
lkq_key[38]     x = 1809.180  y = 1550.740
lkq_key[39]     x = 1809.180  y = 1556.860
lkq_key[40]     x = 1809.180  y = 1563.660
lkq_key[41]     x = 1809.180  y = 1569.780
lkq_key[42]     x = 1809.180  y = 1575.900
lkq_key[43]     x = 1809.180  y = 1582.020
lkq_key[44]     x = 1809.180  y = 1588.820
lkq_key[45]     x = 1809.180  y = 1594.940
lkq_key[46]     x = 1809.180  y = 1601.060
lkq_key[47]     x = 1809.180  y = 1607.180
lkq_key[48]     x = 1809.180  y = 1613.980
lkq_key[49]     x = 1809.180  y = 1620.100
lkq_key[50]     x = 1809.180  y = 1626.220
lkq_key[51]     x = 1809.180  y = 1633.020
lkq_key[52]     x = 1809.180  y = 1639.140
lkq_key[53]     x = 1809.180  y = 1645.260
lkq_key[54]     x = 1809.180  y = 1651.380
lkq_key[55]     x = 1809.180  y = 1658.180
lkq_key[56]     x = 1809.180  y = 1664.300
lkq_key[57]     x = 1809.180  y = 1670.420
lkq_key[58]     x = 1809.180  y = 1676.540
lkq_key[59]     x = 1809.180  y = 1683.340
lkq_key[60]     x = 1809.180  y = 1689.460
lkq_key[61]     x = 1809.180  y = 1695.580
lkq_key[62]     x = 1809.180  y = 1702.380
lkq_key[63]     x = 1809.180  y = 1708.500
lkr_valid       y = 1243.825  x = 1836.550
lkr_tag[0]      y = 1243.825  x = 1851.270
lkr_tag[1]      y = 1243.825  x = 1865.990
lkr_tag[2]      y = 1243.825  x = 1880.710
lkr_tag[3]      y = 1243.825  x = 1895.430
lkr_tag[4]      y = 1243.825  x = 1910.150
lkr_result[0]   y = 1243.825  x = 1924.870
lkr_result[1]   y = 1243.825  x = 1939.590
lkr_result[2]   y = 1243.825  x = 1954.310
lkr_result[3]   y = 1243.825  x = 1969.030
lkr_result[4]   y = 1243.825  x = 1983.750
lkr_result[5]   y = 1243.825  x = 1998.470
lkr_result[6]   y = 1243.825  x = 2013.190
lkr_result[7]   y = 1243.825  x = 2027.910
lkr_result[8]   y = 1243.825  x = 2043.090
lkr_result[9]   y = 1243.825  x = 2057.810
lkr_result[10]  y = 1243.825  x = 2072.530
lkr_result[11]  y = 1243.825  x = 2087.250
lkr_result[12]  y = 1243.825  x = 2101.970
lkr_result[13]  y = 1243.825  x = 2116.690
lkr_result[14]  y = 1243.825  x = 2131.410
lkr_result[15]  y = 1243.825  x = 2146.130
lkr_result[16]  y = 1243.825  x = 2160.850
lkr_result[17]  y = 1243.825  x = 2175.570
lkr_result[18]  y = 1243.825  x = 2190.290
lkr_result[19]  y = 1243.825  x = 2205.010
lkr_result[20]  y = 1243.825  x = 2219.730
lkr_result[21]  y = 1243.825  x = 2234.450
lkr_result[22]  y = 1243.825  x = 2249.170
lkr_result[23]  y = 1243.825  x = 2263.890
lkr_result[24]  y = 1243.825  x = 2278.610
lkr_result[25]  y = 1243.825  x = 2293.330
lkr_result[26]  y = 1243.825  x = 2308.050
lkr_result[27]  y = 1243.825  x = 2322.770
lkr_result[28]  y = 1243.825  x = 2337.490
lkr_result[29]  y = 1243.825  x = 2352.210
lkr_result[30]  y = 1243.825  x = 2366.930
lkr_result[31]  y = 1243.825  x = 2381.650
==============  ============  ===============

.. pin order end

The lookup block answers each request exactly once, with the request's tag,
in any order, and at most one response per cycle. Its request inputs and
response outputs must meet the lookup budgets of `Port budgets`_.

Routing over and around the block
---------------------------------

The block routes its signals on met1 to met4 and has no signal wire on met5
(r53). met5 carries only the supply straps. The LEF obstructs li1 and met1 to
met5 over the whole L, and leaves only the pin shapes free.

- The top must route no signal over the L. The block's parasitics and timing
  hold no wire of the top.
- On met5 the top can reach only the ends of the straps (see `Supplies`_).
- The notch is free of the cluster's shapes on every layer and belongs to
  the lookup block. Its pins meet the cluster's at the notch edges.
- Signal pins lie on met3 on the vertical edges and on met2 on the horizontal
  edges, 1 um deep. The top connects to them from outside the outline.
- The block's router takes the outside of the L as an obstruction and marks
  each of the 109 notch pins (r53), whose shapes end on the outline, as a short
  with it, a strip 2 nm wide. Sign-off's DRC marks none of them. The
  finishing and ECO stages list them apart without counting them
  (``build/layout/reports/final.rpt``, ``eco.rpt`` and ``eco_clock.rpt``).
  A top's router that takes the block's outline the same way may mark them
  too.

Metal density
-------------

The block carries no metal fill. The kit's density deck for KLayout bounds
each layer's density over the whole outline, to at most 60% on li1 to met4
and 76% on met5. It passed on the layouts of releases 1.0, 1.1 and 1.2
(``make density``, runs record r36) and passes on the three layouts rebuilt
for release 1.2.7 (r53). The densities of release 1.2.7 over the L outline,
SRAMs included (r53):

.. list-table::
   :header-rows: 1

   * - Layer
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - Density
     - 13.7%
     - 20.1%
     - 10.3%
     - 6.2%
     - 6.6%
     - 11.6%

The kit's Magic script ``check_density.py`` sets the same maxima and also
minima (35% on li1 to met4, 45% on met5) in 700 um windows stepped by
70 um. ``make density-windows`` measures the 512 windows that lie wholly
inside the L. On release 1.2.7 the densest is met1 at 28.5%, so no window
comes near a maximum. The block alone reaches the minimum in no window, and
its lowest and highest windows are (r53):

.. list-table::
   :header-rows: 1

   * - Layer
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - Lowest window
     - 9.5%
     - 16.3%
     - 3.6%
     - 1.8%
     - 4.2%
     - 11.6%
   * - Highest window
     - 23.3%
     - 28.5%
     - 19.3%
     - 18.4%
     - 12.8%
     - 11.9%

The fill that reaches the minima over the block must be added on the chip's
merged GDS, since the LEF obstructs every layer over the L. The block's
parasitics and timing hold no fill, so the chip's fill adds capacitance that
the block's slack must cover (+0.686 ns at ss, r53).

Power on the workload
---------------------

Sign-off run r53 measured the power of the workload test (``test=workload``)
on the release 1.2.7 layout in the functional mode at tt_025C_1v80, with
``clk`` at 13.334 ns and ``hclk`` at 20 ns. The activity comes from a
simulation without cell delays, so glitch power is left out.

.. list-table:: Power on the workload, ``power`` check of run r53
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 9.88
   * - sequential cells
     - 7.54
   * - combinational cells
     - 16.33
   * - SRAM macros, ten
     - 84.12
   * - total
     - 117.86

Leakage is 0.13 mW of the total. The SRAM figure holds 34.1 mW of the
macros' Liberty power on the workload, from
``build/signoff/clock/power/instances.tsv``, and the 5 mW per macro that
sign-off adds (r53). Release 1.0 drew 116.43 mW (run r09), with 9.27 mW in
the clock network and 15.51 mW in combinational cells, and release 1.2 drew
117.31 mW (run r29).

Scan
----

The block has full scan with eight chains in each clock domain. The flops
are stitched by location after the first global placement, so the order of
each chain changes with every new layout. The ECO rounds kept the chains of
release 1.0 and took one register out of ``core2``. The chains of release
1.2.7 are listed in ``build/layout/reports/eco_clock_scan_chains.rpt``, and
test patterns must be made from that layout's netlist. The rebuild placed the
flops anew, so the chain order differs from release 1.2's and patterns made
for release 1.2 do not fit.

.. list-table:: Scan chains, release 1.2.7 layout (r53)
   :header-rows: 1

   * - Chains
     - Clock
     - Input and output ports
     - Flops per chain
     - Flops in all
   * - ``core0`` to ``core7``
     - ``clk``
     - ``scan_in_core[i]`` to ``scan_out_core[i]``
     - 794 (``core0``, ``core1``, ``core3`` to ``core5``), 793 (``core2``,
       ``core6``, ``core7``)
     - 6349
   * - ``fab0`` to ``fab7``
     - ``hclk``
     - ``scan_in_fab[i]`` to ``scan_out_fab[i]``
     - 13 (``fab0`` to ``fab2``), 12 (``fab3`` to ``fab7``)
     - 99

``scan_en`` selects shift on every chain at once. It must be 0 in functional
operation, and each scan output is then 0, since it is the AND of
``scan_en`` and the last flop of its chain. Shift mode is entered by the
tester as follows:

- ``scan_en`` is held at 1. This also holds the synchronized core reset
  inactive and opens every clock gate through its test enable.
- ``hresetn`` is held high.
- ``clk`` and ``hclk`` run at 40 ns.

The reset synchronizer stages are on no chain. In the shift mode only the
chains are timed, and sign-off run r53 found a worst setup slack of 8.931 ns
at ss_100C_1v60. The simulation that shifts random patterns through all 16
chains of the netlist (``make scan-shift``) passed on the layouts of
releases 1.0, 1.1 and 1.2 (runs r11, r18 and r29) and on the three layouts
rebuilt for release 1.2.7 (r53). In release 1.0
``core2`` held 794 flops, before the ECO of 1.1 took the microcode lock
register out of it; its chains are listed in
``build/layout/reports/scan_chains.rpt``.

Estimates resting on the SRAM views
-----------------------------------

The SRAM macros have typical-only Liberty, so every figure below is an
estimate:

- Every slack and delay of a path that starts or ends at an SRAM, at every
  corner and in both modes.
- The derate on the SRAM cells, 0.90 early and 1.10 late, twice the 5% of the
  standard cells (``constraints/electrical.sdc``).
- The hold margin at the SRAM clock pins. Their view gives a hold time of
  -0.056 ns on every input, and a fast part may hold with the opposite sign,
  so hold checks there carry 0.162 ns of uncertainty, the clock's 0.05 ns
  plus 0.112 ns (``constraints/electrical.sdc``). The SDC sets it on the 20
  SRAM clock pins together with a setup uncertainty of 0.60 ns, the larger
  of the two clocks' (only ``clk``, with 0.40 ns, reaches these pins; the
  larger value meets sign-off's SDC check, which holds a pin's uncertainty
  to every clock's limit). An uncertainty on a pin takes the place of the
  clock's, so a top that gives these pins a hold value alone checks setup
  at the SRAM inputs with none.
- The slew on the SRAM address and mask pins (208 pins), which is held to
  the design's limit of 0.75 ns in place of the 0.04 ns of their view.
- The SRAM power of 5 mW per macro (``[power]`` of
  ``signoff/pec_cluster.limits.toml``), 50 mW of the 84.12 mW above (r53),
  and with it the workload power and the IR drop.

Sign-off's DRC and LVS took the SRAMs as the kit's black boxes in every
run.
Density is checked by an own check (see `Metal density`_).

Views
-----

``make clock-views`` writes the hand-off views of the release 1.2.7 layout
under ``build/clock/views``. ``make views`` writes those of release 1.0 under
``build/views``, and ``make eco-views`` those of release 1.1 under
``build/eco/views``. They are built, never committed, and a new layout needs
only the same target again.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pec_cluster.gds``
     - the layout, with the SRAMs as the kit's cells
   * - ``pec_cluster.lef``
     - abstract with pins, supply pins on met5 and li1 to met5 obstructed over the L
   * - ``pec_cluster.v``
     - netlist for timing and simulation
   * - ``pec_cluster.pg.v``
     - netlist with supply connections, for the chip's LVS
   * - ``pec_cluster_<corner>.lib``
     - timing model of the functional mode, one for each corner
   * - ``pec_cluster_<corner>.spef``
     - parasitics, one for each corner
   * - ``pec_cluster_<mode>_<corner>.sdc``
     - block constraints of ``func`` and ``shift``, one for each corner
   * - ``cells/``
     - the cell list script and the lists and restricted Liberty it wrote

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each timing model
is written in a session that holds only its own corner's Liberty, from the
functional constraints without port drivers. A session with several corners
gives the fast model the slow clock-to-output, which hides hold misses at the
top.

Each output has two clock-to-output groups from its clock. The one with
``sdf_cond`` holds the early time and the plain one the late time, so a timer
takes the first for hold and the second for setup. The writer's late groups
lay up to 10.9 ps above the timer's own arrivals at ss (r53), and up to
10.8 ps in the views built before release 1.2.7. The same session therefore
times every output again and rewrites its clock-to-output tables with the
timer's arrivals, the worst in the late group and the best in the early one.
The new tables have 7 clock transitions at ss and 9 at tt and ff, and up to
11 loads (r53). These are more points than the writer kept, so that
interpolation at the top stays within 2 ps of the netlist. The input arcs
and the output transition tables are the writer's.

The timing models carry no on-chip variation. The top must time them with
propagated clocks and apply its own derates to them as to any cell (5% on cell
and net delays, as ``constraints/electrical.sdc`` sets for the block). With an
ideal clock the timer takes the model's clock tree delay off every arc. In the
slow model of release 1.2.7 that delay on ``clk`` is 3.94 ns (minimum) to
4.33 ns (maximum) for a sharp rising edge (r53). The slow models of release
1.2 and of release 1.0 as first handed over gave 3.75 to 4.22 ns and 3.72 to
4.23 ns.

The parasitics are extracted from the routed DEF by OpenROAD's extractor with
sign-off's rules, maximum RC at ss, nominal at tt and minimum at ff
(``rules.openrcx.sky130A.{max,nom,min}.calibre``). The cut resistances come from
the kit's technology LEF (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm),
because the platform's LEF gives the cuts none. The files equal sign-off's
own.

Netlists
~~~~~~~~

``pec_cluster.v`` leaves out the fill, tap, decap and endcap cells, which have
no signal pin. Antenna diodes stay, since they load their nets and the SPEF
counts them. ``pec_cluster.pg.v`` holds every instance of the GDS with its
supply pins. ``VPWR`` and ``VGND`` are ports, and the SRAMs' ``vccd1`` and
``vssd1`` are connected to them.

``make clock-views-pg-lvs`` compares release 1.2.7's ``pec_cluster.pg.v`` with
an extraction of its GDS, as the chip's LVS will: Magic extracts the GDS with
the SRAMs as the kit's abstract views, and Netgen compares it with the
netlist, whose standard cells are the kit's SPICE subcircuits and whose SRAMs
are black boxes on both sides. The circuits match uniquely, with 28,727
instances and 29,499 nets at the top (r53). Netgen can merge distinct escaped
names, so the comparison reads a copy of the netlist whose escaped names are
plain. A chip LVS with Netgen needs the same. ``make signoff`` runs the
comparison on the views of every release: ``make views-pg-lvs`` on release
1.0's and ``make eco-views-pg-lvs`` on release 1.1's. On the layouts rebuilt
for release 1.2.7 their circuits also match uniquely, with 27,806 and 28,627
instances and 28,582 and 29,399 nets at the top (r53). The layouts of
releases 1.0 and 1.1 as first handed over gave 27,700 and 28,316 instances
and 28,493 and 29,107 nets (runs record r39).

Constraints
~~~~~~~~~~~

The SDC files hold the clocks, the port budgets, the output load of 20 fF, the
derates, the slew limit and the exceptions of ``constraints/``. They hold no
``set_driving_cell``, since the top drives the ports. Sign-off assumed the
drivers of `Port budgets`_.

Input and output delays count from the clock's arrival at one register's
clock pin (``-reference_pin``). That register is the one whose clock arrival
is nearest the mean arrival over the clock's registers at that corner.
`Clocks`_ gives that arrival for each clock and corner. The register differs
between corners, so each mode has an SDC for each corner, and its name
changes with every layout.

Cell list
~~~~~~~~~

``cells/cell_list.py`` derives the yield-approved cell list from the kit's
Liberty. With ``PDK_ROOT`` set, run it as::

   python3 cell_list.py --out DIR

It writes ``banned.txt``, ``dont_use.txt``, ``synth_dont_use.txt``,
``dont_use.tcl``, ``removed.tsv`` and restricted Liberty for the three
corners into ``DIR``. ``--liberty FILE...`` reads other Liberty files in
place of the kit's. The copies in ``cells/`` are those of the build that wrote
the views.

Read-back
~~~~~~~~~

``make views-readback`` reads every view in a fresh session and writes its
reports to ``build/views/readback``. It takes the figures of the sign-off run
from ``build/signoff/full/report.json``, or from the file that
``READBACK_SIGNOFF`` names.

- The router reads the LEF after the kit's technology, cell and SRAM LEFs.
  No message may name the view, the pins must equal the netlists' ports, every
  layer from li1 to met5 must be obstructed and the notch must hold no shape.
- The router places the LEF at (99.82, 100.64) um in a top that is 100 um
  larger on every side, gives the top a pin for each port and routes the
  375 nets on met1 to met4. Every net must be routed and join one pin of
  the block and one of the top, with no violation left. The router adds
  antenna diodes on the top's long nets, from the LEF's antenna figures,
  three with the views of r53 and two with those built before release
  1.2.7.
- OpenSTA times the timing netlist with each corner's SPEF, SDC and the kit's
  Liberty, with sign-off's port drivers added. The worst setup and hold slack
  of each mode and corner must lie within 5 ps of sign-off's.
- OpenSTA times every port of each corner's timing model and of the netlist
  against each clock in turn, with no external delay: setup and hold at each
  input, and clock-to-output at each output, 696 arcs of 348 ports at every
  corner. The model's slack may lie at most 5 ps above the netlist's and 10 ps
  below. The 16 scan outputs (0 in ``func``), the unread AHB inputs and
  ``scan_en`` (case analysis) have no arc and are listed with that reason,
  and the hold check of ``rst_n`` is a false path in both.
- In r53 the output arcs of release 1.2.7's models lay within 1.1 ps of
  the netlist at ss, 0.4 ps at tt and 0.2 ps at ff, and every arc within
  1.4 ps. In run r24 the models of the two layouts of that time gave 1.7,
  0.6 and 0.2 ps, and 2.1 ps for every arc. Before the tables were
  re-timed, 15 ``egr_data`` outputs were up to 10.53 ps late at ss (runs
  records r20 and r24).
- The netlists, the GDS and the cell list copies are checked for what the
  tables above say.

A missing or unreadable view, or a figure out of bounds, ends the read-back
with a non-zero exit and a line that names it. Every report is made even
after another has failed, and a failing report is kept. ``make test-views-readback``
feeds it a LEF without one pin, a missing LEF, the slow SPEF at the fast
corner, a tt model with one output 50 ps late, an ff model without the
arcs of one input and a top trial with the block off the track grid, and
passes only if each of them fails.

Earlier releases
----------------

Release 1.0 is the block as first handed over. Its flow writes the layout
``build/layout/final.def``, and ``make views`` writes its views to
``build/views``. The sections below give what each ECO round changed and
the figures that it moved, each from the whole sign-off run of its layout.
The last gives the rebuild of release 1.2.7 and the figures of release 1.2
that it replaced.

Release 1.1
~~~~~~~~~~~

Release 1.1 is an ECO on the release 1.0 layout. Its routed layout is
``build/layout/eco.def`` and ``eco.gds``, and its views are written to
``build/eco/views``. Only software sees the change: a microcode write is
accepted whenever every engine is stopped (``STATUS`` bits 2:0 read 0), and
``ID`` reads 0x50450113. A program loaded over a running image must suit the
threads that stopped in the old one (interface specification, section
Microcode reload).

Sign-off's frozen check held the ports, pin shapes, pin order, outline,
placement of every release 1.0 cell and the clock tree to those of release
1.0 (runs r17 and r18). The release 1.1 layout also holds engine 2's count
tree as the new synthesis built it (plan, section Renewed cones).

.. list-table:: Figures that the ECO moved
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11)
     - Release 1.1 (r18)
   * - setup slack, ``clk`` in ``func`` at ss
     - +1.448 ns
     - +0.441 ns
   * - hold slack at ff
     - +0.090 ns
     - +0.090 ns
   * - clock skew, ``clk`` at ss
     - 0.506 ns
     - 0.518 ns
   * - port skew
     - 0.152 ns
     - 0.153 ns
   * - power on the workload, typical
     - 116.43 mW
     - 116.97 mW
   * - cell area
     - 357,286 um2
     - 360,496 um2
   * - wire length
     - 2.585 m
     - 2.621 m
   * - scan chain ``core2``
     - 794 flops
     - 793 flops (the lock register left it)
   * - static IR drop fed at the strap ends (own check)
     - 10.83 / 10.99 mV
     - 10.85 / 11.03 mV

Release 1.2
~~~~~~~~~~~

Release 1.2 balances the clock tree of release 1.1 as a third ECO round and
changes nothing else: the RTL, the function and the registers are release
1.1's. Its routed layout was ``build/layout/eco_clock.def`` and
``eco_clock.gds``, with its views in ``build/clock/views``, the files that
now hold release 1.2.7's. The method and its limits are in the plan,
section Release 1.2 clock balance. Runs r33, r37, r39, r46 and r49 rebuilt
the same layout and gave the same figures.

Sign-off's frozen check held the ports, pin shapes, pin order, outline, logic
and the placement of every release 1.1 cell to those of release 1.1, except
15 tree buffers and clock gates that the round resized and that moved to fit
their new size (run r29). The clock tree did change: 26 delay buffers were
added, 24 tree cells were resized, and repair added 111 cells on the paths
whose timing moved.

.. list-table:: Figures that the clock balance moved
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - Release 1.2 (r29)
   * - setup slack, ``clk`` in ``func`` at ss
     - +0.441 ns
     - +0.625 ns
   * - hold slack at ff
     - +0.090 ns
     - +0.090 ns
   * - clock skew, ``clk`` at ss (flop spread)
     - 0.518 ns
     - 0.327 ns
   * - port skew
     - 0.153 ns
     - 0.117 ns
   * - clock arrival at the reference register of ``clk``, and its mean over
       the registers, ss / tt / ff (1.1 from r29's run of the 1.1 layout)
     - 4.159 / 2.280 / 1.513 ns
     - 4.174 / 2.292 / 1.523 ns
   * - power on the workload, typical
     - 116.97 mW
     - 117.31 mW
   * - cell area
     - 360,496 um2
     - 361,614 um2
   * - wire length
     - 2.621 m
     - 2.622 m
   * - static IR drop fed at the strap ends (own check)
     - 10.85 / 11.03 mV
     - 10.86 / 11.05 mV

The port budgets count from the reference register's arrival, which moved
by 10 to 15 ps on ``clk``. ``hclk`` did not change, and its figures equal
those of release 1.0 as first handed over (run r09), whose ``clk`` reference
register arrived at 4.163, 2.284 and 1.516 ns. The scan chains kept their
flops and order.

Release 1.2.7
~~~~~~~~~~~~~

Release 1.2.7 changes the constraints and leaves the RTL as it was. Up to
release 1.2.6 the SRAM clock pins carried a hold uncertainty alone, which
took the place of the clock's uncertainty and left setup at the SRAM inputs
with none. Release 1.2.7 adds the setup uncertainty of `Estimates resting on
the SRAM views`_. Synthesis reads the constraints, so it wrote a new netlist,
and the layouts of release 1.0's flow, of the ECO of 1.1 and of the clock
balance of 1.2 were all rebuilt from it in run r53. Each is written to the
same files as before, and the balanced one is the layout handed over.

Sign-off's frozen check held the ports, pin shapes, pin order, outline, logic
and the placement of every cell of the rebuilt 1.1 layout, except one clock
gate and five tree buffers that the balance resized and moved (r53). The ECO
round added 1,379 cells and removed 562. The balance added 13 delay buffers
and resized 13 tree cells, and repair added 87 cells (r53).

.. list-table:: Figures of the three layouts rebuilt for release 1.2.7 (r53)
   :header-rows: 1

   * - Figure
     - Flow of release 1.0
     - ECO of 1.1
     - Release 1.2.7
   * - setup slack, ``clk`` in ``func`` at ss
     - +1.204 ns
     - +0.433 ns
     - +0.686 ns
   * - hold slack at ff
     - +0.073 ns
     - +0.072 ns
     - +0.072 ns
   * - clock skew, ``clk`` at ss (flop spread)
     - 0.401 ns
     - 0.402 ns
     - 0.325 ns
   * - port skew
     - 0.191 ns
     - 0.195 ns
     - 0.176 ns
   * - clock arrival at the reference register of ``clk``, and its mean over
       the registers, ss / tt / ff
     - 4.277 / 2.362 / 1.574 ns
     - 4.280 / 2.363 / 1.575 ns
     - 4.283 / 2.365 / 1.577 ns
   * - power on the workload, typical
     - 117.14 mW
     - 117.71 mW
     - 117.86 mW
   * - cell area
     - 359,295 um2
     - 363,357 um2
     - 364,024 um2
   * - wire length
     - 2.576 m
     - 2.615 m
     - 2.616 m
   * - scan chain ``core2``
     - 794 flops
     - 793 flops
     - 793 flops
   * - static IR drop fed at the strap ends (own check)
     - 10.89 / 11.09 mV
     - 10.93 / 11.13 mV
     - 10.94 / 11.14 mV

The release 1.2 column of the table in `Release 1.2`_ holds that release's
values of these figures. The table below gives release 1.2's values of the
other figures that the rebuild replaced.

.. list-table:: Other figures of release 1.2 that release 1.2.7 replaced
   :header-rows: 1

   * - Figure
     - Release 1.2 (r29 unless named)
     - Release 1.2.7 (r53)
   * - clock arrival at the reference register of ``hclk``, ss / tt / ff
     - 1.092 / 0.591 / 0.394 ns
     - 1.340 / 0.729 / 0.486 ns
   * - mean clock arrival over the ``hclk`` registers, ss / tt / ff
     - 1.084 / 0.589 / 0.393 ns
     - 1.341 / 0.730 / 0.488 ns
   * - port registers of ``clk`` at ss, min / mean / max (clock report)
     - 4.069 / 4.169 / 4.265 ns
     - 4.156 / 4.236 / 4.326 ns
   * - port registers of ``clk`` at ff, min / mean / max (clock report)
     - 1.453 / 1.492 / 1.560 ns
     - 1.524 / 1.544 / 1.581 ns
   * - port registers of ``hclk`` at ss, min / mean / max (clock report)
     - 0.975 / 1.101 / 1.127 ns
     - 1.338 / 1.350 / 1.369 ns
   * - port registers of ``hclk`` at ff, min / mean / max (clock report)
     - 0.357 / 0.394 / 0.404 ns
     - 0.477 / 0.485 / 0.499 ns
   * - setup slack in ``shift`` at ss
     - +8.923 ns
     - +8.931 ns
   * - power on the workload in the clock network, sequential cells,
       combinational cells and SRAM macros
     - 9.61 / 7.53 / 16.06 / 84.11 mW
     - 9.88 / 7.54 / 16.33 / 84.12 mW
   * - worst point of the ``VPWR`` drop fed at the strap ends (own check)
     - supply pin of header bank 1
     - supply pin of microcode bank 0
   * - power taken for that drop (own check)
     - 117.3 mW
     - 117.9 mW
   * - density of met1 over the L (release 1.2 from runs record r36)
     - 20.0%
     - 20.1%
   * - lowest window of li1, met1, met2, met3 and met4 (release 1.2 from
       runs record r45)
     - 9.6 / 16.2 / 3.7 / 1.7 / 4.1%
     - 9.5 / 16.3 / 3.6 / 1.8 / 4.2%
   * - highest window of met1, met2, met3 and met4 (release 1.2 from runs
       record r45)
     - 28.4 / 19.4 / 18.3 / 12.7%
     - 28.5 / 19.3 / 18.4 / 12.8%
   * - views' netlist with supplies against the GDS, instances / nets at the
       top (release 1.2 from runs record r32)
     - 28,453 / 29,244
     - 28,727 / 29,499
