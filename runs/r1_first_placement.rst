R1: first placement of the full RTL
===================================

The first pass of ``make place`` on the complete RTL (WINDOW 16) reached
detailed placement with setup met at the slow corner. The RTL was still
changing during the run, so the counts differ a little from the committed
state of ``ddb9996``, which is what the table names.

::

   setup_wns_slow_ns   0.786
   setup_tns_slow_ns   0.000
   hold_wns_fast_ns    -0.111
   utilization_pct     58.13

The worst paths all start at one register::

   slack  arrival  cells buf/inv  startpoint -> endpoint
   0.786    6.113     21       9  u_hitmaps.read_select_reg/Q -> u_hitmaps.u_slice0.g_lane[1].p5_window[7]_reg/D

``read_select`` steers the shared 2:1 read select of all four hitmaps for both
lanes, so it fans out to every read bit of eight windows. ``repair_design``
built it a tree of small buffers with one stage at 0.89 ns slew, and 8 or 9 of
the 21 cells on the path are buffers. The path still meets timing with 0.79 ns
to spare, so no change was made. A copy of the register in each slice would
take most of the buffering off this path if margin is needed later.

The SRAM read paths had about 1.44 ns to spare, with the capture registers
0.01 ns of wire from the macro pins. The next worst group was the geometry
decode into ``p9_rc`` (+1.29 ns).
