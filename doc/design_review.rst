Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the requirements alone. Each
finding below is a failing case that they worked through. The table gives the
fix that the specification now carries and the test or run that covers it.
A run named "bench +test=NAME" is one of the top-level testbench runs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A superlayer with no hits in a frame kept the hits of two frames
       earlier, because the write buffer was cleared only on its first write.
       Tracks of the empty frame passed the tag check and got z from another
       event. The first empty frame after reset did the same.
     - serious
     - The write buffer is cleared in the first clock of every frame, hits or
       not. Buffers are invalid after reset until a complete frame.
     - bench +test=frames (empty superlayer after a full frame),
       bench +test=reset (empty superlayer after reset)
   * - DR-2
     - A locally counted frame tag drifted from the track finder's after this
       block alone was reset, or after one lost or extra marker, so every
       later track got the frame error.
     - serious
     - ``seg_tag`` arrives with ``seg_frame`` and is kept with each buffer. A
       marker out of place starts a new frame and is counted.
     - bench +test=reset (reset alone in mid-traffic, then matched tracks),
       bench +test=frames (lost and extra marker)
   * - DR-3
     - Clock gates blocked the synchronous reset, so gated counters, packet
       state and scrub pointers kept their power-up values, and a half
       received packet survived reset.
     - serious
     - The registered reset is ORed into the enable of every gated group that
       holds reset state.
     - four-state reset simulation (``make xcheck``), bench +test=reset (reset
       in mid-packet, then a full packet)
   * - DR-4
     - A curvature read-back (64 stored bits) and the six counters could not
       fit one 56-bit reply, so raw writes for error injection could not be
       checked.
     - serious
     - A read names a lane and a 32-bit half. The reply carries those stored
       bits and the decoder's flags. A status read names one counter.
     - bench +test=config and +test=errors (raw write of single and double
       errors, both halves read back)
   * - DR-5
     - The z multiply, rounding and saturation in one stage came to about
       8.6 ns at the slow corner against 7.5 ns, and the stage count was off
       by one.
     - serious
     - Both predictor adders sit in P4. The multiply takes P10 and P11, and
       only the result select stands in front of the output register.
     - runs R3 and R5 (placed setup WNS +1.216 ns, +0.414 ns after the tree)
   * - DR-6
     - The scrubber walked all 256 words of every geometry bank, and the 192
       words a lane that are never loaded flooded the uncorrectable count.
     - serious
     - Geometry bank s is scrubbed only below its size. The once-only count of
       the original fix was replaced, see DR-13.
     - bench +test=errors (scrub with the bus idle, status read)
   * - DR-7
     - One upset read by a burst of 8 tracks was counted and queued 8 times,
       overflowing the write-back queue.
     - moderate
     - A request for a word already queued, or written back in the last four
       clocks, is neither queued nor counted.
     - bench +test=errors (burst on one corrupted word, count rises by 1)
   * - DR-8
     - Revision B's 0.6 ns transition cannot be met on a clock tree built to
       1.0 ns, because the tree is frozen in revision B.
     - moderate
     - The tree is built to 0.6 ns at the slow corner in revision A
       (``set_max_transition 0.6 -clock_path``). A project script reads the
       slew at every clock-tree pin at each corner and mode.
     - run R12 (own script, every tree pin in both modes: at most 0.434 ns
       slow and 0.341 ns fast)
   * - DR-9
     - SRAM input hold binds at the fast corner (0.41 ns on the 256x64 data
       inputs), so an SRAM clock advance sized at the slow corner leaves
       hundreds of inputs short in revision B.
     - moderate
     - The SRAM clock advance is sized at the fast corner with 60 ps hold
       uncertainty.
     - runs R5 and R11 (advance 0.215 to 0.371 ns at the fast corner in
       R11, some macros short of 0.35 ns; R11's last hold misses were one
       such bank's address pins, repaired by the ECO in R12)
   * - DR-10
     - ``WINDOW`` moves the cell count by only about 3% over 12 to 24, so the
       sizing rule may always end at 24, the slowest window.
     - moderate
     - None needed. The count is sign-off's logic cells, and a miss outside
       the range is reported, never padded.
     - run R2 (41,137 logic cells at WINDOW 12, 43,255 at 24)
   * - DR-11
     - With the markers lost for 16 frames, the read buffer stayed on an old
       frame whose tag matched again 16 frames later, so tracks got z from
       hits 16 frames old with no flag. A marker one clock late left open
       whether a 17-clock frame is kept.
     - serious
     - A missing marker 16 clocks after the last puts the frame logic out of
       step. Loading stops, both buffers become invalid and one protocol
       error is counted. A late marker therefore starts a fresh frame after an
       invalid one.
     - bench +test=frames (lost marker, marker one clock late)
   * - DR-12
     - Revision B's 60 ps hold uncertainty was thought unable to override the
       locked 40 ps, so revision B could sign off with 40 ps.
     - none
     - The case does not hold. In sign-off a named clock entry that follows
       the catch-all entry tightens it, so revision B's own ``clk`` entry of
       60 ps binds.
     - run R4 (the revision B entry fails revision A's 40 ps in both modes)
   * - DR-13
     - Counting each uncorrectable word once needs a flag for each of the
       2,176 scrubbed words. A design that remembers the last bad address per
       macro counts two bad words in one table on every pass.
     - moderate
     - The once-only rule is dropped. Every uncorrectable read by a track or
       the scrubber is counted, and software judges the rise of the counter.
     - bench +test=errors (double error found by the scrubber, counted on
       every pass)
   * - DR-14
     - The inner SRAM rows of the plan (a geometry bank and the curvature
       table, facing the channel) let no vertical wire cross 1,220 um of each
       lane, and the tables' write data came from the middle band to pins on
       the far side. Global routing overflowed by 4,081.
     - serious
     - All four geometry banks go in the edge row. The curvature table stands
       alone in the inner row, centred, with its pins towards the middle band
       (specification, Floorplan).
     - run R8 (raw overflow 12,995 down to 1,699, full global route 0)

Area recovery for release 1.2
-----------------------------

The area recovery was reviewed against its budgets and limits before any
change, and the write-back queue change again before its RTL, by readers who
had the requirements and the change. They worked the cases below, and two of
them built a small miter of the two ports. The budget figures are from run R27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - AR-1
     - Sign-off's mutant bars count only the bench's runs, and no pending row
       covers them in a release run. A reworked port that leaves seven control
       survivors would fail both release runs for good while the bench is
       locked.
     - serious
     - Every change runs ``make function`` and is kept only if both bars hold.
       A survivor gets further runs of the locked bench, never a change of the
       design.
     - ``make function`` on each change (runs R28, R29)
   * - AR-2
     - Any gain above about 1.5% of the cell area no longer fits release
       1.1's outline at 56 +- 0.5%. If either revision then missed, main would
       hold RTL that no signed-off database matches.
     - serious
     - Release 1.2 is declared only with SIGNOFF PASS for both revisions.
       Otherwise main returns to release 1.1's RTL, settings and goals.
     - release notes, release sections
   * - AR-3
     - The four-entry write-back history of each port keeps one upset read by
       two tracks two clocks apart to one count (DR-7). Counting it as
       recoverable would start layout runs on a gain that cannot be had.
     - moderate
     - The history stays. The queue's codewords are recovered instead.
     - bench +test=errors (burst of tracks on one corrupted word)
   * - AR-4
     - A new outline held only in the project's own configurations could be
       edited after the release, while locking it at once would fail release
       1.1's rebuild.
     - moderate
     - The new outline was a goal in both configurations during the job. The
       locked limits took it after release 1.2 (die_area_um2 at most
       2,369,000), and the project's own goal was then dropped. Release 1.1's
       limits stay in its own commit.
     - locked limits, ``signoff lock``
   * - AR-5
     - The queue change cuts about 41,000 um2 from the area that sets the
       floorplan, so release 1.1's core would sit at 54.4% and fail the
       utilization check, and the pins, macro rows and the outline that
       revision B freezes all move.
     - moderate
     - The outline is derived again from the new netlist at 56% and frozen
       again with the RTL. Both revisions are built and signed off again.
     - own check ``utilization``, run R29
   * - AR-6
     - A second upset of a queued word between its read and its write-back was
       erased by release 1.1's whole-word write. The one-bit write keeps it, so
       the scrubber counts and corrects it one pass later, and a third upset
       would make the word uncorrectable.
     - minor
     - No change. Only an upset outside the ports' inputs reaches this, and the
       later count is the truer one. The specification states it.
     - miter of the two ports (``make formal``, equal outcomes without
       upsets); the bench has no upset outside raw writes
   * - AR-7
     - An error in the overall parity bit c[0] gives syndrome 0. A mask that
       reads syndrome 0 as no bit would leave the error stored, counted on
       every scrub pass.
     - none
     - The mask is decoded from S whenever P = 1, so syndrome 0 writes c[0].
     - miter of the two ports (``make formal``)
   * - AR-8
     - The bit-mask pins (384) are new driven macro inputs, with the same setup
       and hold arcs as the data pins. The geometry banks of superlayer 0 had
       only 0.23 ns of SRAM clock advance at R27 against 0.35 ns planned.
     - none
     - Every bit-mask pin was already routed to a tie cell, so no pin is added
       at the macro edge. Hold at the SRAM inputs is repaired to 60 + 30 ps as
       before, at most about 64 buffers.
     - run R29 (hold at the fast corner, revision B count)

Revision C for release 1.3
--------------------------

The plan for revision C (the corrected flag, made as a functional ECO on
revision B's signed-off database) was reviewed once, from the requirements,
the plan and the released project. The readers worked normal tracks on both
lanes, every gated stage, reset, frames, double errors, every write-back case
and replies against results, and the flag followed the decoders' flags in all
of them. They found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RC-1
     - A lane's geometry banks stand in one row with their decoders up to
       about 1.5 mm from the P9 registers, so the P9 OR has inputs of at least
       650 um (about 0.11 pF). ``sg13g2_buf_1`` and a scan flop reach 0.6 ns at
       about 0.094 pF, so a few gates on kept wires break the 0.6 ns limit.
     - serious
     - Each flag is ANDed with its found bit beside its decoder and driven by
       a buffer sized for its wire. Revision B's final-stage rounds then run on
       revision C's nets, and their cells count in the 0.5%.
     - run R35 (final stage's first round with no pin over 0.58 ns), sign-off's
       electrical check of ``ssm_revc``
   * - RC-2
     - The released synthesis script writes ``build/flow/synth.v``. On the
       patched copies it would overwrite revision A's netlist, which make then
       keeps, since its stored input hash is unchanged. Editing the settings
       or revision B's common script for new paths changes every revision A
       or B stage's inputs.
     - serious
     - Released scripts and folders are untouched. Revision C's sessions run
       in a work folder in which ``build/flow`` and ``build/flow_revb`` lead
       into ``build/flow_revc``, so the released scripts, read unchanged,
       write only there.
     - md5 comparison at the end of ``make signoff-revc`` (``make
       release-sums``, run R35), the release run
   * - RC-3
     - The scan shift simulation compares each chain with revision A's chain
       report, so a new register at any position fails it. Revision B's
       frozen check fails on chain order too, and it is the only check of the
       Metal5 straps and SRAM places.
     - serious
     - Revision C writes its own chain report. Its own frozen check holds the
       straps and SRAM places to revision B's, and every chain to revision B's
       order with only the new registers inserted. Each has a planted fault.
     - own checks ``scan-shift`` and ``revc-frozen`` of revision C, with their
       fault targets (``make own-checks-revc``, run R35)
   * - RC-4
     - The revision C design file names copies that exist only after make has
       applied the patch, so ``design`` fails in a clean checkout. Left out of
       CI, a broken patch would land unseen until the sign-off run.
     - serious
     - ``make ci`` applies the patch, then runs lock, design, bench, coverage
       and mutants of ``ssm_revc``.
     - CI on every landing
   * - RC-5
     - With the interface notes changed only inside the patch, the committed
       notes would say that bit 44 is a reserved 0 and the specification that
       a single error leaves the result unchanged, so a bench written from
       them fails revision C.
     - serious
     - The specification and the interface notes describe revision C
       directly. Only the RTL, the model and the bench are in the patch.
     - revision C bench runs with single errors in curvature and geometry
       words (``make function-revc``)

Revisions D and D1 for release 1.4
----------------------------------

The plan for revision D (spare cells on revision C's database) and revision
D1 (the stepping code as a metal-only change on D) was reviewed once, from the
requirements, the plan and the released project, against the budgets and
limits and at errors and mode changes. The spares make no comparison point
for the equivalence and RTL checks, tied clock pins are not reported as
unclocked, and fillers count as neither placed nor removed cells. The
stepping code changes one term of the malformed rule, and the reply enable
already covers status reads. The readers found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RD-1
     - D1 changes no cell, and the released ECO route step picks only the
       nets of cells whose master or place changed, so the rewired nets stay
       unrouted. The released antenna repair takes fillers out and inserts
       diodes, which breaks the base layers and the no-added-cell goal, and
       the final-stage rounds, with insertion and resizing off, change
       nothing and stop as not converging on any pin over 0.58 ns.
     - serious
     - D1 has its own route step. It routes exactly the nets whose
       connections differ from D's netlist, touches no filler, repairs
       antennas only by changing layers and fails where a diode would be
       needed. Hold and transition repairs are explicit rewirings of spares,
       and the final stage is one round that checks only.
     - not yet covered: D1's metal-only ECO is not on main
   * - RD-2
     - An allowance of constant outputs for the spares matches no finding,
       because open outputs and tied inputs raise none, and an allowance that
       matches nothing fails sign-off.
     - serious
     - No allowance is added for the spares.
     - ``signoff/ssm_revd.toml`` (no ``[[allow]]``), sign-off's structure
       check of ``ssm_revd``
   * - RD-3
     - The frozen clock-tree key counts every cell with a clock pin as a sink,
       whatever drives it, so the 88 spare registers with CLK tied low would
       be reported as added sinks although the tree is untouched.
     - serious
     - The spare registers are excepted from the clock-tree key by name, with
       that reason. The own clock-slew check counts registers on a tie net
       apart and holds the real tree.
     - sign-off's frozen check of ``ssm_revd``, own checks ``clock-slew`` and
       ``revd-frozen`` of revision D
   * - RD-4
     - A group of 14 spares needs at least four tie cells for its 30 inputs
       at 8 loads a net (18 cells, 217.7 um2). The two lanes' channels beside
       their SRAM strips lie about 840 um apart, so a 150 um grid reaches only
       about 159 um, and the 2.2% of spares would break revision C's 0.5%
       goal if D inherited it.
     - serious
     - Pitch, rows, count, area and reach are derived from the floorplan (a
       140 um pitch, 88 groups, 1,584 cells, 19,160 um2, reach 145.5 um on
       the grid). Revision C's goal is not carried over. D's own goals are
       cells added exactly the spare count and none moved, resized or
       removed.
     - ``make spare-grid``, own check ``spare-count`` with its planted gap,
       sign-off goals of ``ssm_revd``
   * - RD-5
     - Built as ORs of the counter-7 decode into bits 0, 4, 6 and 7, the
       stepping code 0x00D1 would not let the next metal revision be a change
       of tie connections: 0x00D2 would need a new gate on bit 1 and the gate
       on bit 0 taken out.
     - moderate
     - Each of bits 3:0 leaves through a spare AND of the decode with a tie
       input, so a later metal revision changes only ties. Bits 7:4 are ORed
       with the decode where they are 1.
     - revision D1 bench, stepping run (``make function-revd1``); the spare
       gates used are not yet chosen, as D1's metal-only ECO is not on main
