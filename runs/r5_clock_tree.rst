R5: first clock tree
====================

``make cts`` on commit ``a1d03cf``. Synthesis through placement ran again
because the lane RTL had changed (macros idle while ``scan_en`` is high), and
placement gave setup WNS +0.826 ns. The tree stage took 7.5 minutes on 8
threads.

The ten SRAM clock pins are taken off the clock before the tree is built, and
each SRAM is hung afterwards on a ``sg13g2_buf_8`` of its own, fed from the tree
buffer that brings it closest to 0.35 ns ahead of the registers' mean arrival
at the fast corner. That advance covers the macros' input hold (up to 0.41 ns
at the fast corner) with 60 ps of uncertainty, so that revision B does not
have to add buffers there.

=========================  ===============  ===============
Figure                     slow             fast
=========================  ===============  ===============
Setup WNS / TNS (ns)       +0.414 / 0       +2.792 / 0
Hold WNS / TNS (ns)        +0.050 / 0       +0.040 / 0
Mean register latency      2.846 ns         1.417 ns
Register arrival spread    0.493 ns         0.343 ns
SRAM clock advance         0.403 to 0.853   0.182 to 0.368
=========================  ===============  ===============

::

   tree_buffers        2178
   clock_slew_max_ns   0.592 (clkbuf_0_clk/A)
   clock_fanout_max    8
   [INFO RSZ-0032] Inserted 2115 hold buffers.
   hold_buffer_area_um2 15350

The hold buffers are 1.8% of the placed cell area (868,934 um2), under the 8%
limit. The clock slew is read by the flow at the slow corner only. The own
script that reads it at every corner and mode is not written yet.

The worst setup path is now a configuration write into a curvature table
(``u_config.word[1]_reg`` to ``u_lane0.u_crv_table.u_macro``, +0.414 ns). That
macro is clocked 0.853 ns early at the slow corner, which this path pays for.
The SRAM read paths keep 1.66 to 2.40 ns.

Open after this run:

* Three SRAMs fell short of the 0.35 ns advance at the fast corner
  (``u_lane0.u_geo_sl1`` 0.182 ns, ``u_lane1.u_geo_sl0`` 0.249 ns,
  ``u_lane0.u_geo_sl0`` 0.281 ns), because no tree buffer with a free pin lay
  within the 400 um reach. Hold repair covered them with 40 ps uncertainty.
* The tree builder stopped with CTS-0118 on its dummy loads, so the tree is
  built without them.
* With ``scan_en`` left free for repair, one shift-mode path stays at
  -0.024 ns (``u_lane1.u_gate_p9.u_cell/SCE``).
