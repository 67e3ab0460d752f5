R28: area by unit and placement trials
======================================

Release 1.1's die is set by 818,287 um2 of cells at the start (flops as scan
twins, ties included). We measured where that area is, tried one change at a
time at synthesis and at placement with the outline that each netlist gives,
and kept three. Every trial is ``make place THREADS=4`` on a worktree of its
own. Timing is at the slow corner with scan, clock gates, 5% OCV and 225 ps of
setup uncertainty, from the stage's ``place.txt``.

Where the area is
-----------------

``make area`` on release 1.1 (hierarchical mapping, 806,232 um2 before ties),
largest module kinds first::

                                    flops   flop_um2   logic  logic_um2  total_um2
   ssm_hitmap x4                     1664     105671    4164      28820     134491
   ssm_z_unit x8                      480      30482    9040      84435     114917
   ssm_table_port(32) x8             1176      74681    4090      34014     108695
   ssm_lane x2                       1530      97161    1105       9442     106603
   ssm_slice x4                         0          0    7503      64756      64756
   ssm_window x8                      208      13209    5478      46195      59403
   ssm_config x1                      647      41087     995       9281      50368
   ssm_hitmaps x1                     603      38293     195       1783      40076
   ssm_table_port(64) x2              422      26799    1274      10630      37429

``make area-growth`` on R27's signed-off database splits its 1,018,000 um2
of cells::

   kind                cells    area_um2
   start               41424      757715
   resized               404        2047
   clock_tree           2403      103230
   hold_buffers         3561       25844
   repair_buffers       6613       53801
   port_buffers          346        2564
   ties                 8224       59687
   diodes               2409       13113

The 8,224 tie cells were the surprise: one for each flop's unused
``RESET_B`` (the kit has no flop without it) and one for each tied macro pin,
placed by ``repair_tie_fanout``, 7% of the start area.

Trials
------

==================================  ===========  ===========  =========  =========  ==========
Netlist                             Start area   Die (um2)    Placed     Placed     Slew
                                    (um2)                     WNS (ns)   hold (ns)  violations
==================================  ===========  ===========  =========  =========  ==========
Release 1.1 (R27)                   818,287      2,571,106    +0.744     -0.135     0
ABC area mapping (``amap``)         784,175      2,509,272    +0.339     -0.114     5
ABC ``map -a``                      806,925      2,550,680    +0.414     -0.134     6
Shared ties                         767,172      2,478,554    +0.761     -0.149     3
Shared ties, queue                  726,495      2,405,023    +0.499     -0.053     3
Shared ties, queue, Booth (R29)     706,484      2,368,892    +0.899     -0.038     9
==================================  ===========  ===========  =========  =========  ==========

* ABC's area mappers save 34,000 and 11,000 um2 but take the placed slack to
  +0.34 and +0.41 ns. The worst paths are the z multipliers' final add (P11,
  24 to 29 cells) and the window extraction (P5), which the delay mapping
  keeps about 0.4 ns shorter. Not taken.
* Sharing a tie cell among up to eight loads (Liberty's fanout limit) leaves
  1,303 ties of 8,338 and changes no timing.
* The queue change removes 644 flops. Its placed worst path is the window
  extraction of superlayer 3, lane 0 (``p4_index[7]`` to ``p5_window``, 18
  cells), 0.25 ns worse than release 1.1's, from the smaller band. The path
  from the captured curvature word through the 64-to-1 select of the bit
  value into a queue entry has +0.90 ns.
* The Booth z unit was placed in R29 with the rest. The spread of placed WNS
  between trials (+0.50 and +0.90 ns with nearly the same netlist) is
  placement noise on the window paths.
* The slew violations at placement are on SRAM pins at the typical corner's
  0.6 ns and on a few high-fanout nets at 1.0 ns, 0.01 to 0.05 ns over. The
  tree and route stages repair them.

Regions
-------

``make regions`` measures the placed cells in each lane region (edge row,
channel and curvature table) and in the middle band, against the region's
area less its macros:

===============  ===========  ============  ============
Region           R27 height   R27 density   R29 density
===============  ===========  ============  ============
Lane 0           398.76 um    0.382         0.378
Middle band      495.24 um    0.536         0.513 (442.32 um)
Lane 1           398.76 um    0.370         0.383
===============  ===========  ============  ============

The lane regions keep their height (two macro rows and the 151.2 um channel)
and their density. The band loses 53 um but holds fewer cells (the ties and
the queues' flops are gone), so its density falls slightly. We therefore
kept the channel at 151.2 um.

Not run
-------

The ABC trials did not go past placement. No trial was routed.
