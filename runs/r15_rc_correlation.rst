R15: why the flow missed sign-off's slew, and the layer capacitance fit
=======================================================================

A study on R12's routed database (the same layout as R13's), with
sign-off's own SPEFs from the R12 run, to find why the ECO's repair left 13
pins over the 1.0 ns transition limit. No flow stage was run.

Causes
------

The worst nets are long scan hops and wire buffers with weak drivers. The
worst pin's net, ``u_lane1.p7_residual[29]``, is driven by an
``sg13g2_sdfrbpq_1`` at (1,395, 994) um and feeds a scan data pin at (559,
992) um, 836 um away across lane 1's curvature table, and runs 829 um on
Metal5. Two wire buffers (``sg13g2_buf_1``) that the ECO added drive an SRAM
address pin and a scan data pin 500 to 700 um away.

======================================================  =========  ========  ==========
Pin                                                     placement  flow      sign-off
                                                        estimate   extract   slow
======================================================  =========  ========  ==========
u_lane1.g_bank[1].u_port.read_address[0]_reg/SCD        0.986      1.496     1.670
u_lane1.p7_residual[29]_reg/Q                           0.958      1.483     1.655
table_event[17]_reg/SCD                                 0.892      1.155     1.291
u_lane0.u_geo_sl2.u_macro/A_ADDR[0]                     0.790      0.854     0.947
u_lane0.u_crv_table.u_macro/A_ADDR[4]                   0.431      0.557     0.619
======================================================  =========  ========  ==========

Slew in ns at the slow corner. Three things were off:

- The flow's extraction is sign-off's nominal one exactly (the same rules,
  the same total of 488.8 pF on 63,052 nets), but sign-off's slow corner
  scales it by 1.12 and its fast corner by 0.88, and the flow read the
  nominal SPEF at both.
- The platform's layer RC, which the flow used for its placement and
  global-route estimates and for every net that a repair changes, puts
  Metal5 at 0.086 fF/um. A least-squares fit of the extracted net
  capacitance on the routed length per layer (``scripts/rc_fit.py``, 25,477
  nets of at least 20 um) gives 0.133, 0.162, 0.144 and 0.177 fF/um for
  Metal2 to Metal5. Global-route estimates of nets over 0.1 pF were 1.5
  times short of the extraction.
- The ECO's repair read only the SPEF, so the resizer had no estimate for
  the nets that it changed and gave them no wire at all (EST-0027, "no
  estimated parasitics, using wire load models"). A ``buf_1`` was then found
  good enough for a 700 um net.

The ECO stage also did not count its remaining slew violations as findings:
its own report listed six, and the stage passed.

Fix
---

- ``flow/rc.tcl`` takes the fitted capacitance, scaled by corner as
  sign-off scales it. With it, global-route estimates of nets over 0.05 pF
  are within 1.00 to 1.14 of the extraction (before: 1.22 to 1.56).
  Resistance stays the platform's, which already matched within 15%.
- Every flow extraction is written once and read per corner with sign-off's
  capacitance scale (``flow/parasitics.tcl``).
- After reading the SPEF, the ECO stages set the estimator's source to
  placement (``est::set_parasitics_src``), so that the nets which repair
  changes get a calibrated estimate while the others keep their extraction.
  On R12's database with the SPEF scaled to the slow corner, ``repair_design``
  without margins then mended 13 of the 14 pins over their limit with 6
  buffers and 4 resizes; the one left was an SRAM address pin at 0.62 ns
  against 0.595.
- The flow times standard cells with the platform's Liberty, which sign-off
  reads, not the kit's newer copy (eleven cells differ in their tables).
- The typical corner is loaded from the tree stage on, so that repair sees
  the SRAMs' 0.476 ns input slew limit, which only the typical view sets.

The scan hops across the curvature tables are left to repair after
stitching, which now sees their real load: a hop is cheaper to buffer than
the stitch order is to constrain.
