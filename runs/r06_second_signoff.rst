r06: second whole sign-off run, stopped in DRC
==============================================

``signoff run signoff/pec_cluster.toml --record``, 8 jobs, in the project
folder on the layout with port buffers (commit 717e980 and after). Every
check up to LVS passed but one:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out_core[0], ...
   PASS  slack        48 of 48 items passed
   PASS  lvs          11 of 11 items passed, 1216 s

We stopped the run during DRC, since the fix below changes the layout and
DRC had passed on the r05 layout.

Cause and fix
-------------

``buffer_ports`` skips the scan outputs, which the stitch drives from its AND
gates. The placement stage now puts a ``buf_1`` after each of the 16 gates.
An electrical check on that layout (``--only electrical,slack,clocks``) then
failed on slew at two pins::

  fail slew/func/ss_100C_1v60: 2 pins over; worst u_ahb.settle[0]$_DFF_PN0_/D 0.8621 ns (at most 0.75),
       u_core_rst.stage1$_DFF_PN0_/D 0.8599 ns (at most 0.75)

Both D pins hang on one ``conb_1`` output, with the loads far apart and an
antenna diode on the net. The placement stage now runs ``repair_tie_fanout``
for both tie outputs, which gave 56 tie cells their own loads. With both
fixes ``--only electrical,slack,antenna,routing`` passes (19 of 19
electrical items), and the flow's own timing reads setup +1.504 ns at ss and
hold +0.086 ns at ff.
