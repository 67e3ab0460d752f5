Urson-SSM release notes
=======================

Urson-SSM is released as three revisions of one flat block. Revision A is
the design as specified. Revision B is the late change (60 ps of hold
uncertainty, 0.6 ns maximum transition), made by an ECO on revision A's
routed database. Revision C adds the corrected flag at bit 44 of a result
word, made as a functional ECO on revision B's signed-off database. Each
release names the commit of its design and flow, the runs that built and
signed it off, and the md5 sums of its databases. Only a run of ``signoff``
that ends in SIGNOFF PASS counts as signed off. Every figure names its run,
and the run records list every run.

Release 1.3
-----------

Release 1.3 is the design and flow of commit ``9f0ba80``, with revisions A,
B and C signed off from one clean clone (run R37). Revision A's flow and
revision B's stages were built at ``1acff69`` and revision C's stages at
``abe886d``, whose stage inputs are those of ``9f0ba80`` but for
``flow/gds.py``. Make at ``9f0ba80`` therefore wrote the three GDS again and
kept every other database by content. Every sign-off command ran at
``9f0ba80``, at 8 threads and 4 sign-off jobs:

=====================================================  ===========  ============================================
Command                                                Commit       Result
=====================================================  ===========  ============================================
``make gds THREADS=8``                                 ``1acff69``  revision A, every stage built
``make eco-revb-final THREADS=8``                      ``1acff69``  both revision B stages built
``make gds-revc THREADS=8``                            ``abe886d``  revision C's stages built
``make gds-revc THREADS=8``                            ``9f0ba80``  the three GDS again, without timestamps
``make signoff THREADS=8 SIGNOFF_JOBS=4``              ``9f0ba80``  SIGNOFF PASS ``ssm``, 31 checks
``make signoff-revb THREADS=8 SIGNOFF_JOBS=4``         ``9f0ba80``  SIGNOFF PASS ``ssm_revb``, 32 checks
``make signoff-revc THREADS=8 SIGNOFF_JOBS=4``         ``9f0ba80``  SIGNOFF PASS ``ssm_revc``, 32 checks
``signoff run signoff/ssm.toml --release``             ``9f0ba80``  SIGNOFF PASS ``ssm``, 31 checks
``signoff run signoff/ssm_revb.toml --release``        ``9f0ba80``  SIGNOFF PASS ``ssm_revb``, 32 checks
``signoff run signoff/ssm_revc.toml --release``        ``9f0ba80``  SIGNOFF PASS ``ssm_revc``, 32 checks
=====================================================  ===========  ============================================

The own checks of all three revisions passed, the views of each were built
and read back, and every fault target failed its check. Revisions A and B
have release 1.2's sums (``runs/release_1.2.md5``) and revision C these::

   92d91e507d8a770e75ad16dd28bb8c99  flow_revc/synth/synth.v
   91bf4fcc3bcc9c309286fe2683e7393c  flow_revc/6_eco_revc.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/6_eco_revc_hold.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/final.odb
   188771a5d454c44f3d15580b9e80dc25  flow_revc/final.gds

The GDS of the three revisions are now written without timestamps, so a
rebuild gives the same bytes::

   5daa589924639df5ddbdea4f1eb6b02b  flow/final.gds
   79a5b4de72cc8a235ce845832b04f50b  flow_revb/final.gds
   188771a5d454c44f3d15580b9e80dc25  flow_revc/final.gds

A clean clone rebuilds release 1.3 with ``make signoff THREADS=8``, ``make
signoff-revb THREADS=8`` and ``make signoff-revc THREADS=8``, the last two
after the first has built revision A. ``make signoff-revc`` runs the
patched synthesis (``make synth-revc``), the search for the decoders'
single-error nets (``make flags-revc``), the ECO on revision B's final
database (``make eco-revc``, ``eco-revc-hold`` and ``eco-revc-final``),
revision C's GDS, its own checks (``make own-checks-revc``), the sign-off run
of ``signoff/ssm_revc.toml`` and a comparison of release 1.2's database sums
(``make release-sums``).

Release 1.3 as first declared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 was first declared at commit ``c019b9e``. Revision C was built in the
development build folder, on revision A's and B's databases of release 1.2,
which ``make release-sums`` found unchanged at the end (runs R35 and R36).
The release runs and the own checks ran at 4 threads each, side by side:

=====================================================  ============  ============================================
Command                                                Commit        Result
=====================================================  ============  ============================================
``make eco-revc THREADS=8`` (with synth-revc, flags)   ``69b3fc0``   revision C's ECO stage, 77 cells in the end
``make gds-revc THREADS=8``                            ``f5bff92``   hold stage, revision B's final stage, GDS
``make signoff-revc SIGNOFF_FLAGS=--record``           ``f5bff92``   SIGNOFF PASS ``ssm_revc``, 31 checks
``make own-checks-revc``                               ``c019b9e``   14 of 14 pass, fault targets included
``signoff run signoff/ssm.toml --release``             ``c019b9e``   SIGNOFF PASS ``ssm``, 31 checks
``signoff run signoff/ssm_revb.toml --release``        ``c019b9e``   SIGNOFF PASS ``ssm_revb``, 32 checks
``signoff run signoff/ssm_revc.toml --release``        ``c019b9e``   SIGNOFF PASS ``ssm_revc``, 32 checks
=====================================================  ============  ============================================

Each step ran with the files of the commit named, whose stage inputs are
those of ``c019b9e``. Later commits change only documents and records.
Revision C's databases have these sums::

   92d91e507d8a770e75ad16dd28bb8c99  flow_revc/synth/synth.v
   91bf4fcc3bcc9c309286fe2683e7393c  flow_revc/6_eco_revc.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/6_eco_revc_hold.odb
   e36df55a3f7560873b3bbbcfcc65a5f5  flow_revc/final.odb
   207e528aead859ed329e85c587e27576  flow_revc/final.gds

Revision C was not built from a clean clone then. Its GDS sum above was
written with KLayout's timestamps, and no rebuild can give it again (R37).

Release 1.2
-----------

Release 1.2 is the design and flow of commit ``9b062b0``, with both
revisions signed off. Run R32 made it in a clean clone with ``build/``
linked to an empty folder, at 8 threads:

=================================================  ============================================
Command                                            Result
=================================================  ============================================
``make gds THREADS=8``                             revision A, every stage built, at ``f752a47``
``make eco-revb-final THREADS=8``                  revision B's stages, at ``cb0be9f``
``make signoff THREADS=8``                         SIGNOFF PASS ``ssm``, 31 checks
``make signoff-revb THREADS=8``                    SIGNOFF PASS ``ssm_revb``, 32 checks
``signoff run signoff/ssm.toml --release``         SIGNOFF PASS ``ssm``, 31 checks
``signoff run signoff/ssm_revb.toml --release``    SIGNOFF PASS ``ssm_revb``, 32 checks
=================================================  ============================================

The two build steps ran before the record held revision B's figures, at
commits whose stage inputs are those of ``9b062b0``. Every sign-off command
ran at ``9b062b0``, where make found each stage's inputs unchanged by
content and kept the databases. The databases have these sums, revision A's
the same as R30's and revision B's the same as R31's::

   116ecce3781109fc131f07525214ae61  flow/synth.v
   66c6057985d15e75f94b79ed741ce499  flow/6_route.odb
   3b98994680f2d75279a1bb5f76ad31a8  flow/final.odb
   c482020448672d5bb8982c0125101c1d  flow_revb/final.odb

The hand-off views of both revisions were built and read back inside
``make signoff`` (``check-views``) and ``make signoff-revb``
(``check-views-revb``), and passed.

=================================  =======================  =======================
Figure (sign-off)                  Release 1.1 (R27)        Release 1.2 (R32)
=================================  =======================  =======================
Logic cells                        41,424                   38,490
Cell area at the start (um2)       818,287                  706,484
Die (um)                           1,954.56 x 1,315.44      1,876.32 x 1,262.52
Die (um2)                          2,571,106                2,368,892
Cell area, revision A (um2)        1,018,000                872,637
Cell area, revision B (um2)        1,021,710                876,542
Setup slack, A and B (ns)          +0.702, +0.850           +0.640, +0.743
Hold slack, A and B (ns)           +0.014, +0.016           +0.036, +0.020
Power, A and B (mW)                118.4, 118.5             112.8, 112.9
IR drop, A and B                   0.155%, 0.154%           0.189%, 0.190%
Revision B change                  0.72%                    0.91%
=================================  =======================  =======================

What changed from release 1.1:

* The area recovery (section RTL freeze): shared tie cells, bit-position
  write-back queue entries and a radix-4 Booth z multiplier, 13.7% less
  cell area at the start, and a 7.9% smaller die at the same 56%.
* Revision A's ECO stage buffers every SRAM input pin that the extraction
  shows over 0.45 ns (R29, R30), and the tree stage splits clock nets wider
  than eight loads.
* Revision B's final stage splits off the loads beyond 150 um of a driver
  behind buffers at their groups (R31), which closed the long nets that
  resizing could not (R30).

Release 1.1
-----------

Release 1.1 carries both revisions, signed off on one commit from a clean
clone, and timing models no kinder than the block. Its design and flow are
those of commit ``4aa8e54`` (the same as ``4786215``, whose successors
change only documents and records). Run R27 made it in a clone of that
commit with ``build/`` linked to an empty folder, at 8 threads:

=================================================  ========================================
Command                                            Result
=================================================  ========================================
``make gds THREADS=8``                             revision A, every stage built
``make signoff THREADS=8``                         SIGNOFF PASS ``ssm``, 31 checks
``make eco-revb-final THREADS=8``                  revision B's stages, beside the above
``make signoff-revb THREADS=8``                    SIGNOFF PASS ``ssm_revb``, 32 checks
``signoff run signoff/ssm.toml --release``         SIGNOFF PASS ``ssm``, 31 checks
``signoff run signoff/ssm_revb.toml --release``    SIGNOFF PASS ``ssm_revb``, 32 checks
=================================================  ========================================

The databases have these sums, revision A's the same as R20's and revision
B's the same as R26's::

   642484d06f9a367a7391c9fc47719e00  flow/synth.v
   e6f81fb5ecbb65fc421b94428810c13b  flow/6_route.odb
   c2abb3a07376c333a41d2dc73ee3fac4  flow/final.odb
   ba63e9aa4e194ddefe77788861a0113b  flow_revb/final.odb

The hand-off views of both revisions were built and read back inside
``make signoff`` (``check-views``) and ``make signoff-revb``
(``check-views-revb``), and passed. Run R26 had signed off the same
databases earlier, but with revision A's stages built at an older commit.

To rebuild release 1.1, clone the repository, check out ``4aa8e54``, link
``build/`` to an empty folder and run the commands above at 8 threads.
Release 1.1 was signed off against the limits of its own commit. Since
release 1.2 the locked limits hold the new outline (``die_area_um2`` at most
2,369,000) and no longer hold the testbench or the model, so ``signoff lock``
at ``4aa8e54`` reports its limits as different from the lock. The same holds
for release 1.2's commit ``9b062b0``, whose limits still carry release 1.1's
die goal of 2,572,000 um2.

Release 1.0
-----------

Release 1.0 is the design and flow of commit ``767bc01``. Revision A's
databases come from run R20, in a clean clone with an empty build folder.
Revision B's first stage (R21) ran in that clone, but its final stage (R22)
ran in a scratch clone at 6 threads, and its outputs were copied into R20's
build folder with the stage's input hash written by hand. A make run at
``767bc01`` therefore does not rebuild R22's database.

* Revision A is signed off. ``signoff run signoff/ssm.toml --release`` on
  R20's database, in the same clone at ``8c1d58d``, ended in SIGNOFF PASS
  (31 checks, the record within 2% of ``runs/signoff.csv``). The flow
  stages of revision A have the same inputs at ``8c1d58d`` and ``767bc01``.
* Revision B is not signed off. It is handed over from its best routed
  database (R22), with its transition miss left open after three
  attempts. A release run of ``signoff/ssm_revb.toml`` allows nothing
  open, so it was not run.
* The hand-off views of both revisions (GDS, abstract LEF, slow and fast
  timing models, netlist, SPEF and the SDC of each mode) were built in that
  clone by ``check-views`` and ``check-views-revb``, which ``make signoff``
  and ``make signoff-revb`` run, and read back and timed against the flat
  block there (``make views``, ``make views-revb`` build them alone).

RTL freeze
----------

The RTL was frozen for release 1.1 at commit ``323b89b``, with a die of
1,954.56 x 1,315.44 um (2,571,106 um2), which the locked limits hold as a
goal. For release 1.2 it changed twice, each change with its measured gain
(specification, Area recovery), and is frozen again at ``d228b79``:

* the z multiplier recodes ``rc`` in radix-4 Booth digits (``1343547``), proved
  equal to the release 1.1 unit on all 2^27 operand pairs (``make z-equiv``),
* a write-back queue entry holds the bit in error and its value, written
  through the SRAM's bit mask (``d228b79``), proved equal to the release 1.1
  port by a miter (``make formal``) and reviewed beforehand (review table,
  AR-5 to AR-8).

At 56% utilization the new outline is a die of 1,876.32 x 1,262.52 um
(2,368,892 um2) with a core of 1,856.16 x 1,239.84 um. Both configurations
held it as a goal of their own up to release 1.2, and the locked limits hold
it since.

What is closed
--------------

* The specification (with the floorplan, the clock tree as built and
  revision B), the interface notes, the review table and the integration
  notes.
* Full-size RTL in ``rtl/``, with ``WINDOW`` set to 12 from the first synthesis.
* Reference model (``model/``) and top-level testbench (``tb/``), written from
  the specification. Coverage is 100% of lines and branches and runs in CI.
* Mutants: in sign-off's draw the bench catches 30 of 30 mutants and 19 of
  20 control mutants on release 1.2's RTL, and the same on revision C's,
  above the bars of 26 and 14. The control survivor (the
  reset of a port's write-back history) and one that earlier draws left (a
  geometry port's read-done flag stuck at 1) are proved by formal miters
  (``formal/``, ``make formal``, k-induction from a reset state) to change no
  output that the specification defines. The miter fails on two functional
  mutants of the same module (``make formal-fault``).
* Constraints by mode (``constraints/``), and for revision B its own pair,
  which add only its hold uncertainty and transition limit.
* The Tcl flow from synthesis to GDS, with an ECO stage on the routed
  database, and the revision B ECO (``flow/eco_revb.tcl``). The flow times
  with sign-off's Liberty and parasitic corners and a layer capacitance
  fitted to the extraction (R15), so its figures are sign-off's. On R16 the
  ECO stage predicted sign-off's one hold miss and two slew pins to the
  picosecond.
* Revision A's ECO routes only the nets that it touched globally, and
  routes every net in detail again along its guides, so that the untouched
  nets keep their guides (R19). This closed revision A's last hold and
  transition misses (R20).
* Revision B's ECO (``flow/eco_revb.tcl``, then ``flow/eco_revb_final.tcl``)
  repairs in rounds on the extraction, holds revision A's cells within 8
  sites and one row, routes only the nets of changed cells and keeps every
  other wire, checks each route in a session of its own and routes a real
  violation's nets again in a fix session. A net whose loads lie far from
  its driver has them split off behind buffers at their groups (R31). It
  closed revision B's hold and transition at 0.91% of the instances on
  release 1.2's die (R31, R32), and at 0.72% on release 1.1's (R26).
* Revision C's ECO (``flow/eco_revc.tcl``, ``flow/eco_revc_hold.tcl``, then
  revision B's final stage unchanged) adds the corrected flag to revision
  B's routed database. The flag nets are found by a SAT proof against the
  decoder RTL (``flow/flag_nets.py``), no cell of revision B moves, only the
  new cells' nets are routed, and the released scripts write only into
  revision C's folder through its work folder. It closed at 77 added cells
  (0.15%) with revision B's slack (R35, R36).
* Revision C's own checks, each shown to fail on a bad input: scan shift
  through the eight chains with their new lengths, clock slew, hold-buffer
  area, an empty TopMetal2, the views read back, ``revc-frozen`` (Metal5
  straps, SRAM places and chain order against revision B) and release 1.2's
  database sums. The flag search and the patched bench have fault targets
  too (``make flags-revc-fault``, ``make bench-revc-fault``), and each of
  thirteen one-line faults of the flag logic must fail a pinned flag of the
  bench's errors run (``make bench-revc-found-fault``, ``make
  bench-revc-flag-faults``).
* The clock tree meets sign-off's 150 ps at every register clock pin at the
  typical corner, with a root buffer beside the clock pin and leaf buffers
  beside far sinks (R30: 54 ps, where R14 had 8 pins at 360 ps).
* Own checks, each shown to fail on a bad input: floorplan, four-state reset,
  scan shift through all eight chains, clock slew, hold-buffer area, start
  utilization, an empty TopMetal2 in the GDS, the hand-off views, and for
  revision B the Metal5 straps, SRAM places and scan chain order against
  revision A. The revision B count reports only.
* Hand-off views of each revision (``make views``, ``make views-revb``): GDS,
  abstract LEF, a late and an early timing model at the slow and the fast
  corner, netlist, SPEF and the SDC of each mode. The models carry the
  block's derates. ``make check-views`` reads every view back and fails where
  a model's slack at any port is larger than the flat block's with its
  derates, or smaller by more than a derived bound (integration notes,
  Timing models).

Open items
----------

``signoff/pending`` is empty. The items below are weaknesses that sign-off
does not judge.

* Revision B's ECO trusts the router's rule check (``check_drc``) in a
  session of its own, not the router's markers, which after a second route
  in one session named shorts that the check does not find (R25). Why the
  router reports them was inferred from runs, not read in its source.
  Sign-off's DRC of the GDS is the judge, and passed.
* The kept-wire ECO still lets the router move kept wires beside the
  changed cells in a round's first route, so a few untouched nets change
  too. Their transitions are measured again by the next extraction round.
* Revision A's ``flow/eco.tcl`` does not source
  ``flow/eco_revb_common.tcl``, which holds the lock, legalization, route,
  check, fix, write and summary code of the revision B stages. The router
  call with antenna rounds and the loop that drops routed nets' wires are
  now one proc each (``cd67e5c``).
* Repeated code on main: in ``flow/cts.tcl`` the split of wide clock nets
  repeats the far-sink step's buffer placement, left so that R30's tree stage
  keeps its inputs. ``scripts/area_by_unit.tcl`` repeats the synthesis
  stage's set-up, and ``formal/`` keeps release 1.1's table port and z unit
  as the references of their equivalence proofs.
* Mutants: the survivor that changed outputs at release 1.2 (bit 3 of the
  second queue entry's bit position in lane 1's curvature port) is caught
  since the errors run queues two write-backs at once in that port. The
  control survivor, the lost reset of a geometry port's write-back history,
  stays in both revisions' draws (30 of 30 and 19 of 20 each). No run
  reaches it, and its formal miter starts from a reset state (see below).
* Revision C's mutant draw holds no mutant in the new flag logic, so the
  bars do not measure the flag. The flag rests on the bench's own checks of
  bit 44 and on three fault targets. ``make bench-revc-fault`` runs the
  released lane, ``make bench-revc-found-fault`` a lane that ignores the
  found bit at P9, and ``make bench-revc-flag-faults`` twelve more one-line
  faults of the flag logic (found bit a stage early or late, double errors,
  frame error, the P12 select). Each mutant must fail a pinned flag of the
  errors run, so none rests on a random seed. The found bit was caught only
  by one random seed before the errors run gave every geometry bank two
  upsets and sent tracks with no hit through a whole scrub pass. The two
  targets take about 50 minutes together and are not among the own checks
  of ``make signoff-revc``.
* The frames run fails its own stimulus check ("last clock of a frame still
  reads the frame before") on most seeds other than 1, in revision A's bench
  and in the patched one alike. Run R39 found the cause. The run begins in
  the middle of a frame whose earlier clocks carried the preamble's random
  hits, and lane 1's window, half a turn from lane 0's planted hits, can
  then find one of them. Seeds 2, 3, 4, 6 and 7 of 2 to 9 failed. With a
  wait for the next marker added in a copy of the bench, seeds 1 to 12
  passed. The bench runs seed 1 of each run, so sign-off does not see it.
  The released bench is unchanged, because the fix would change a released
  test and the cycle counts that sign-off's record holds for every revision.
  The errors run, which once failed the check on seed 29, passed seeds 29 to
  32 of the patched bench in R39.
* Revisions D and D1 (spare cells, then the stepping code as a metal-only
  change) are in no release. On main are revision D1's function patch and
  bench (``make function-revd1``, in CI) and revision D's ECO stages
  (``make gds-revd``, spare grid of 88 groups at a 140 um pitch). Revision
  D's stages were built in a development folder (run R38). Its sign-off
  run passed every check but the record, which had no row of revision D
  yet, and a run with ``--record`` then ended in SIGNOFF PASS ``ssm_revd``
  (31 checks). Its own checks passed 16 of 16. It is not built from a clean
  clone and is in no release. Revision D1's metal-only ECO is not on main.
* Release 1.3's clean build (R37) ran revision A's and B's stages at
  ``1acff69`` and revision C's at ``abe886d``, with the stage inputs of
  ``9f0ba80`` but for ``flow/gds.py``. Every sign-off command ran at
  ``9f0ba80``, and make there kept the databases by content. A build of every
  stage at ``9f0ba80`` itself was not run. Revision C was built and signed
  off from a clean clone only there; R35 had built it in the development
  folder.
* Revision C's hold stage reads every hold endpoint under its 20 ps margin,
  so four endpoints of revision B between 9 and 20 ps also took a buffer
  each, besides the new link at -41 ps (R35).
* Revision C's stages open with the same lines as revision B's (load,
  constraints, routing layers), and ``duplicates`` lists them. Revision B's
  scripts hold them inline, not in a proc, and are released, so revision C
  repeats them.
* ``duplicates --change --base 1acff69`` at ``f3ad57c`` lists 15 places that
  repeat older code: revision D's stage preamble (as revision C's repeats
  revision B's), the function and fault targets of revision D1 against
  revision C's, the own-check and sign-off targets of revision D against
  revision C's, the database walks of the new cell listings and their
  set-up against the frozen check's, the picture's drawing of cells against
  the layout picture's, and the record's table printer against the flag
  search's. They were left as written.
* ``make ci`` runs revision C's function checks on the patched copies, not
  its synthesis, flag search or ECO, which take about an hour and a half.
* The formal miters of the table port run on a table of four words (the
  addresses and the scrubber held below four), not on the 256-word macro
  model, whose variable bit mask kept the solver busy for over 30 minutes.
* Revision B's split of far loads uses a reach and a group width of 150 um,
  set from R30's four long nets and not varied. A split buffer that finds
  no room near its group is legalized up to 130 um away (116 um in R31),
  and only the next round's extraction sees its input wire.
* Release 1.2's build steps (``make gds`` and ``make eco-revb-final``) ran
  at commits before ``9b062b0`` whose stage inputs are the same, and the
  sign-off commands at ``9b062b0`` kept their databases by content (section
  Release 1.2). A build of every stage at ``9b062b0`` itself was not run.
* DRC density is not checked by sign-off. TopMetal2 spacing (TM2.bR) is met
  because the own check ``tm2-empty`` finds no shape on TopMetal2.
* The timing models describe function mode only and assume a sharp edge at
  ``clk``. Behind the constraints' driving cell on ``clk`` the registers see
  their clock up to 17 ps later at the fast corner (59 ps slow), which the
  chip has to cover at the block's inputs or avoid with a sharp clock edge
  (integration notes, Timing models).
* The formal proofs of the two control mutants start from a reset state. From
  an arbitrary power-up state, the history mutant could still change the
  corrected-error count, through a write-back of power-up contents just
  before reset that reads back with a single error.
* The block is a quarter over its planned size at the smallest window
  (38,490 logic cells against about 31,000). The specification (section
  Size) says where.
