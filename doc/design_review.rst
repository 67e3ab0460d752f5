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
