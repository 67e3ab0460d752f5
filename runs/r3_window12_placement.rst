R3: placement with WINDOW 12
============================

``make place`` on commit ``f7b47c1`` with 8 threads. Synthesis took 81 s, the
floorplan and the grid 5 s each, and placement 462 s.

::

   die_um          1957.44 x 1311.66
   core_um         1937.28 x 1288.98
   aspect_ratio    1.503
   utilization     56.01 %          (floorplan, scan areas)
   setup_wns_slow_ns   1.216
   setup_tns_slow_ns   0.000
   cells               56084
   cell_area_um2       868392
   utilization_pct     58.09        (after repair_design)
   max_slew_violations 1

The narrower window moved the worst paths away from the hitmap read select.
They now run from the geometry capture registers into the reply line of the
configuration engine and into the status events::

   slack  arrival  cells buf/inv  startpoint -> endpoint
   1.216    5.666     15       5  u_lane1.g_bank[0].captured[14]_reg/Q -> u_config.g_line[10].g_reply.incoming[33]_reg/D
   1.252    5.598     14       4  u_lane1.g_bank[0].captured[14]_reg/Q -> table_event[16]_reg/D
   1.317    5.588     16       5  u_config.word[1]_reg/Q -> u_status.count[5][6]_reg/D

The placed setup WNS is well inside the -0.375 ns that the trial netlist had to
reach. ``repair_design`` left one slew violation, which the clock tree stage
repair must clear. The early sign-off run on this database passed lock, sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL, as an early run
always is).

Not checked here: global routing, the clock tree, hold, and shift-mode timing
beyond the early run.
