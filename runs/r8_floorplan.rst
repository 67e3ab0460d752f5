R8: macro rows judged at global route
=====================================

Run R6 overflowed global routing at the two inner SRAM rows. We placed six
floorplans from the same netlist (the synthesis of ``0782ab7``) and ran global
routing on each placed database, first with no congestion iterations, so that
the raw overflow compares the floorplans, and then in full for the two best.
Placement and global routing used 4 threads in scratch copies of the flow.
Everything else (utilization 56%, channel 151.2 um, keep-outs, pin plan) was
as in R5.

Diagnosis
---------

In R6 nearly every global cell over an inner-row macro overflowed by one or
two, spread evenly along its length. The macros block Metal1 to Metal4, and
Metal2 and Metal4 are the only vertical layers below Metal5, so a net with
pins on both sides of a macro must go round one of its ends. The router did
not find those detours. Two groups of nets did this:

* about 850 nets between the lane channel and the middle band whose pins all
  lay within the span of the 1,220 um inner row,
* the 64 write-data nets of each curvature table. The table's pins faced the
  channel, but the write data comes from the configuration engine and the
  write-back path, which the placer puts in the middle band, so every one of
  them crossed the macro to reach its own pin.

Variants
--------

=======  ===========================================  ==========  ===========  ===========
Variant  Macro rows                                   Overflow,   Overflow,    Placed setup
                                                      no rip-up   full route   WNS (ns)
=======  ===========================================  ==========  ===========  ===========
R6       edge row banks 0-2, inner row bank 3 and     12,995      4,081        +0.414 (tree)
         table, flush east, facing the channel
v1       edge row banks 0-3, table alone flush east,  9,401       not run      +0.769
         facing the channel
v2       as v1, table centred                         6,398       not run      +1.084
v3       edge row banks 0-2, bank 3 flush west and    9,070       not run      +0.963
         table flush east, facing the channel
v4       as v2, table facing the middle band          1,699       0            +0.871
v5       as v1, table facing the middle band          4,514       0            +0.857
v6       as v3, facing the middle band                4,581       not run      +0.909
=======  ===========================================  ==========  ===========  ===========

With the table facing the middle band, every signal pin of both tables
connects on its pin side (v5: 64 data in, 64 data out, 64 masks on the pin
side in both lanes). What remains in v5 is 139 nets (lane 0) and 83 (lane 1)
between the channel and the middle band within the table's span, most of them
configuration words, phi and residual registers. Centring the table (v4)
opens the channel to the middle band on both sides, about 570 um each, and
halves the raw overflow again.

Decision
--------

The flow now takes v4: all four geometry banks in the edge row, flush west,
and the curvature table alone in the inner row, centred and facing the middle
band (``edge_row_macros``, ``inner_row_macros``, ``inner_row_align`` and
``inner_row_faces`` in ``flow/settings.tcl``). The full global route of v4
ended with no overflow::

   Total          1438420        373141           25.94%             0 /  0 /  0

Not checked here: clock tree, hold and timing after global routing on the
variants. Those come from the full run that follows on the committed flow.
