Urson-SSM specification
=======================

Urson-SSM is the axial-stereo segment matcher of the drift-chamber Level-1 3D
trigger. It keeps a hitmap of the current and the previous event frame for each
of the four stereo superlayers, takes 2D tracks on two lanes, and for every
track finds the nearest stereo hit in each superlayer and turns its residual
into z. It is one flat block in IHP SG13G2 with ten SRAM macros, clocked at
133.3 MHz, with full scan and clock gating.

The ports, the word formats and the outcome of every collision are listed in
the interface notes (Urson-SSM interface). This document gives the function,
the timing at the ports, and the derivation of the main sizes.

Normal operation
----------------

Each clock the west edge delivers up to four hits per superlayer on
``seg_sl0`` to ``seg_sl3``. An event frame lasts 16 clocks and begins in the
clock in which ``seg_frame`` is high, which also carries the frame's tag on
``seg_tag``. Hits are ORed into the write buffer of their superlayer. At the
next marker the buffers swap, so that the frame just finished becomes the read
buffer.

A 2D track of frame f enters on either lane in any clock of frame f+1. It is
matched against the read buffer, which then holds frame f. The result leaves on
the same lane exactly 12 clocks after the track was sampled. Two tracks a clock
are accepted, with no stall, so the 16 tracks of a full frame clear in 8 clocks
on the two lanes.

Superlayers
~~~~~~~~~~~

=====  =========  ================
Index  Positions  Geometry words
=====  =========  ================
0      160        0 to 159
1      192        0 to 191
2      224        0 to 223
3      256        0 to 255
=====  =========  ================

``N_s`` below is the number of positions of superlayer s.

Matching
--------

All arithmetic is on two's complement integers. ``>>`` is an arithmetic shift
to the right (rounding towards minus infinity).

Phi prediction
~~~~~~~~~~~~~~

The track's curvature code (8 bits) addresses the lane's curvature table. The
word holds four 14-bit phi shifts, ``shift_s`` for superlayer s. Phi is 14 bits,
16384 steps a turn.

* ``phi_s = (phi0 + shift_s) mod 16384``
* ``u_s = (phi_s * N_s) >> 8``, the predicted position in 1/64 of a position
  (0 to 64 N_s - 1)
* ``index_s = u_s >> 6`` and ``frac_s = u_s mod 64``

The centre of position p lies at 64 p + 32 in the same units.

Window and selection
~~~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW`` positions, 12 in this design (see the size
section). Slot k, for k
from 0 to WINDOW - 1, is position

* ``p_k = (index_s + k - WINDOW/2) mod N_s``

so the window runs from index - WINDOW/2 to index + WINDOW/2 - 1 and wraps
around the chamber. The residual of slot k, hit centre less prediction, is

* ``r_k = 64 (k - WINDOW/2) + 32 - frac_s``

Among the slots whose hitmap bit is set, the selector takes the one with the
smallest ``|r_k|``. On a tie the smaller k wins. A superlayer with no set bit in
its window has found = 0 and z = 0, and its geometry bank is not read.

z conversion
~~~~~~~~~~~~

The selected position ``p`` addresses geometry bank s of the lane. The word
holds a signed 13-bit phi offset (1/64 position) and a signed 13-bit z scale.

* ``rc = r - offset``
* ``product = rc * scale``
* ``z = clamp((product + 512) >> 10, -512, 511)``

The multiplier recodes the 14-bit ``rc`` in radix-4 Booth digits, so seven
partial products of ``scale`` are reduced instead of thirteen, and the
sign-extension constants share one row with the rounding constant. Up to
release 1.1 it formed all thirteen Baugh-Wooley rows. ``make z-equiv`` runs
both units on all 2^27 operand pairs and finds the same z for every one.

found = 1 and z go into the result.

Errors in a result
~~~~~~~~~~~~~~~~~~

* A double error in the curvature word sets the table-error flag. No
  superlayer is found and no geometry bank is read.
* A double error in a geometry word sets the table-error flag and clears that
  superlayer's found flag and z. Other superlayers are unaffected.
* A frame error (next section) sets the frame-error flag and clears every found
  flag and z. No geometry bank is read. The curvature table is still read, so
  the table-error flag and its counts can also be set.
* A single error is corrected, and the z values and flags are those of the
  correct word. In revisions A and B bit 44 of the result is 0. In revision C
  it is the ``corrected`` flag, set by the rules below.

Every error is counted in the status counters (interface notes).

The corrected flag (revision C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag reports that the decoder corrected a single error in a table word that
the track used. It is 1 when either of these holds:

* the curvature word read for the track has a single error (its decoder's
  single-error flag is 1), or
* the geometry word read for a superlayer has a single error. A geometry bank
  is read for a superlayer only when a hit was selected there, no frame error
  was found and the curvature word has no double error.

It follows the decode alone, whatever becomes of the write-back: queued,
ignored as a duplicate, dropped on a full queue or cancelled by a
configuration write. So:

* A curvature word with a double error reads no geometry bank, and its own
  single-error flag is 0, so the flag is 0 even where the geometry words hold
  single errors.
* A track with the frame error still reads its curvature word, and can carry
  the flag.
* A geometry word with a double error adds nothing to the flag, and a
  superlayer with no hit reads no bank.

Replies are not changed, since bit 44 of a reply is the top bit of its address
field. The status counts, the latency of 12 clocks, the throughput and every
other bit are those of revision B.

Frames and hitmaps
------------------

Frame sequence
~~~~~~~~~~~~~~

The frame logic is either in step or out of step. It is out of step after
reset. Clocks are the sampling edges at the ports.

* A marker (``seg_frame`` high) while out of step starts a frame and puts the
  logic in step.
* A marker exactly 16 clocks after the previous marker completes the previous
  frame and starts the next.
* A marker 1 to 15 clocks after the previous marker starts a new frame, cuts
  the previous frame short, and counts one protocol error. A frame cut short is
  never valid.
* No marker exactly 16 clocks after the previous marker (while in step) counts
  one protocol error and puts the logic out of step. The frame that had just
  run its 16 clocks is not valid, and the read buffer is invalid as well.

A frame is valid when it started with a marker and was completed by the next
marker exactly 16 clocks later. Each frame keeps the ``seg_tag`` of its marker
clock.

Hits
~~~~

A hit slot is 9 bits: bit 8 is the valid bit and bits 7:0 the position. Slot j
of ``seg_slS`` is bits 9j+8 to 9j. In a clock in which the logic is in step
(the marker clock of a new frame included), every valid hit with a position
below ``N_s`` sets that position's bit in the frame of that clock. The write
buffer of a frame is cleared in the frame's first clock, before that clock's
hits are ORed in, so a frame with no hits reads as empty. Hits that arrive
while the logic is out of step are ignored.

A valid hit with a position at or above ``N_s`` is dropped and counted as a
dropped hit, in every clock outside reset, in step or not.

Read frame of a track
~~~~~~~~~~~~~~~~~~~~~

A track sampled in clock T, where T lies in frame g (in step, marker at t_g,
t_g <= T <= t_g + 15), is matched against the frame that immediately preceded
g. The track gets the frame-error flag when any of these holds:

* the logic is out of step at T (after reset before the first marker, or after
  a lost marker before the next one),
* the preceding frame is not valid (there is none, or it was cut short),
* the track's tag differs from the preceding frame's tag.

Note that a track in the marker clock of frame g+1 sees every hit of frame g,
including those of g's last clock, and a track in the last clock of frame g+1
still sees frame g.

Tables
------

Each lane has its own copy of the tables. Tracks on lane L read only lane L's
copy.

* Curvature table: 256 words of 64 bits, addressed by the curvature code taken
  as an unsigned number. Data bits 13:0 hold ``shift_0``, 27:14 ``shift_1``,
  41:28 ``shift_2``, 55:42 ``shift_3``, and bit 56 is a spare that is stored
  and has no other function. SEC-DED (64,57).
* Geometry bank s: 256 words of 32 bits, of which words 0 to N_s - 1 are used.
  Data bits 12:0 hold the phi offset and 25:13 the z scale. SEC-DED (32,26).

SEC-DED code
~~~~~~~~~~~~

The code follows the Hamming scheme of "Key recovery module for TEA algorithm"
(section 3.2 of the reference on protecting stored keys against single event
upsets), with an overall parity bit added for double-error detection. For a
codeword ``c`` of n bits (64 or 32):

* ``c[0]`` is the overall parity bit.
* Bits 1 to n-1 are Hamming positions. The check bits sit at the positions
  that are powers of two (1, 2, 4, 8, 16, and 32 for n = 64). The data bits
  fill the other positions in increasing order, so data bit 0 is ``c[3]``, data
  bit 1 is ``c[5]``, data bit 2 is ``c[6]`` and so on.
* The check bit at position 2^j is the XOR of every other position i from 1 to
  n-1 whose bit j is set.
* ``c[0]`` is the XOR of ``c[1]`` to ``c[n-1]``, so the XOR of all n bits is 0.

Decoding forms the syndrome S, the XOR of the positions i (1 to n-1) of every
set bit, and the parity P, the XOR of all n bits.

=======  =======  ===========================================
S        P        Outcome
=======  =======  ===========================================
0        0        no error
any      1        single error at bit S (S = 0 is ``c[0]``), corrected
not 0    0        double error, not correctable
=======  =======  ===========================================

The decoder's single-error flag is P = 1 and its double-error flag is
S /= 0 with P = 0.

Configuration
-------------

Configuration words come on lane 0 with the kind bit set. A packet is a series
of data words followed by one command word, which names the operation and
commits it. The formats, the operations and the rules for malformed packets
are in the interface notes.

A command takes effect in the pipeline slot of its own clock. The curvature
table is accessed in the clock that a track sampled with the command would
read it, and a geometry bank likewise. So, for every table word:

* a track sampled before the command reads the old contents, and a track
  sampled after it reads the new,
* a read returns every write whose command was sampled earlier,
* a reply leaves on the named lane's result port 12 clocks after the command
  was sampled, as a result would.

Error correction, write-back and scrubbing
------------------------------------------

When a track or the scrubber reads a word with a single error, the decoder
makes a write-back request (at P3 for a curvature table, at P9 for a geometry
bank), and the corrected bit is written back to that macro in the first
later clock in which the macro's port is free. Each macro has a write-back
queue of two entries.

* A request for a word that is already queued, or was written back in the four
  clocks before the request, is neither queued nor counted again. One upset
  read by a burst of tracks is therefore counted once while its write-back is
  queued. A request dropped on a full queue leaves nothing queued, so every
  such request counts.
* A configuration write (write or raw write) to a word cancels a queued
  write-back of that word in that lane, and also cancels the write-back of any
  read of that word still in flight. A write-back never overwrites data that a
  configuration write has stored. A read whose write-back is cancelled in
  flight makes no write-back request, so its single error is not counted.
* A request that finds the queue full is dropped, and counted both as
  corrected and as dropped. The scrubber finds the word again on its next
  pass.
* Configuration reads report the decoder's flags in the reply and never cause
  a write-back or a count.

A queue entry holds the word address, the position of the bit in error (the
syndrome S) and that bit's corrected value. The write-back writes this one bit
through the macro's bit mask and leaves the other bits as they are. Up to
release 1.1 an entry held the whole corrected codeword, written with every mask
bit set. Both give the same stored word and the same outcome at the ports,
because the word cannot change between the read and its write-back: a
configuration write to it cancels the write-back, and a second request for it
is neither queued nor written. A miter of the two ports
(``formal/ssm_port_r11_miter.sv``, run by ``make formal``) proves by
k-induction, for both word widths and a table of four words, that the stored
words, the counts and the captured words stay equal for every input sequence. The one difference lies outside the
ports' inputs. A second upset of the same word that lands between the read and
the write-back was erased by the whole-word write and is kept by the one-bit
write, to be corrected by the scrubber's next pass and counted then.

The scrubber reads each macro in every clock in which the macro's port is not
taken by a track read, a configuration access or a write-back, and walks the
addresses in increasing order with wrap-around. The curvature tables are
walked over all 256 words and geometry bank s over words 0 to N_s - 1. With
the track bus idle and no write-back pending, a full pass takes 256 clocks for
a curvature table and N_s clocks for geometry bank s.

Every uncorrectable word that a track or the scrubber reads is counted, so a
word that stays uncorrectable is counted again on every pass. With the track
bus idle that is about 521,000 counts a second for a word in a curvature table
and 133.3 MHz / N_s for geometry bank s, so one such word saturates the counter
in about 0.13 s (0.08 s in bank 0). Software reads and clears the counter well
within that time and judges its rise between two reads. Counting each bad word
only once would need a flag for each of the 2,176 scrubbed words.

Note that SRAM contents are undefined at power-up. The scrubber reports every
word that is not yet loaded, so the counters are cleared after the tables have
been written.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered once, and
the registered reset clears the control state: pipeline and result valid bits,
the frame sequence and buffer valid bits, the packet state, the write-back
queues, the scrub pointers and the status counters. Table contents and hitmap
bits survive a reset.

If ``rst_n`` is sampled low at clocks a to b, the registered reset acts at
clocks a+1 to b+1. Then:

* every input sampled at clocks a to b+1 is ignored (tracks, configuration
  words, hits and markers),
* no result or reply leaves at clocks a+1 to b+1, and a track sampled before a
  whose result would leave at or after a+1 is lost,
* the first input accepted is the one sampled at clock b+2, and the frame logic
  is then out of step,
* a configuration command sampled before a is in flight like a track, so a
  table access that would fall at clock a+1 or later is lost and the word
  keeps its old contents (a geometry write reaches its bank 7 clocks after its
  command, a curvature write 1 clock after),
* a write-back queued when the reset is sampled may still be written at clock
  a+1, or is lost.

The minimum reset is one clock (b = a). It clears everything above in one
edge, because every gated clock group is enabled while the registered reset is
high.

Timing at the ports
-------------------

A track is sampled at clock T when ``trkL_valid`` is high at that rising edge.
Its result is loaded into the output register at edge T + 12 and is on the
port during the following cycle. The latency is therefore 12 clocks, fixed,
whatever the traffic. Results never reorder, and each lane's results keep the
order of its tracks.

Pipeline
--------

Edge Ek loads the registers of stage Pk, counted from the edge E0 that samples
the track.

=====  ==============================================================
Stage  Work
=====  ==============================================================
P0     input register
P1     curvature table address from the track, the configuration
       engine, a write-back or the scrubber; the macro samples it at E1
P2     curvature read, data out captured with no logic in front
P3     SEC-DED decode of the 64-bit curvature word
P4     phi per superlayer, then position index and fraction
P5     window extraction from the read hitmap, frame check
P6     selection of the nearest hit, its position and residual
P7     geometry bank address; the macro samples it at E7
P8     geometry read, data out captured with no logic in front
P9     SEC-DED decode of the 32-bit geometry word, residual less offset
P10    z multiply, partial products and reduction
P11    z multiply final add and saturation
P12    result or reply select, output register
=====  ==============================================================

The hit path is delayed before the loader so that frame f's buffer is complete
when a track from the first clock of frame f+1 reaches P5, and still unchanged
when a track from the last clock of frame f+1 does.

Clocking, scan and modes
------------------------

* One clock ``clk``, 7.5 ns in function mode (func) and 40 ns in scan shift
  (shift). Nothing is asynchronous.
* Clock gates are one wrapper around ``sg13g2_slgcp_1`` with its test enable on
  ``scan_en``. Gated groups are the read half of each hitmap, each lane's
  pipeline stages (enabled by the stage's valid bit), the configuration engine
  and the status counters. The registered reset is ORed into the enable of
  every gated group that holds reset state.
* Full scan, eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted
  with ``scan_en`` high. The RTL has the scan ports, with the outputs tied low.
  The chains are stitched after placement, so in function mode each
  ``scan_out`` bit carries the last register of its chain and has no defined
  value.

Clock tree
----------

The tree is built once, for both revisions, because revision B freezes it.
It is therefore built to revision B's 0.6 ns transition at the slow corner
from the start, with at most eight loads on any clock net (the kit's
Liberty fanout limit holds on clocks too).

* A ``sg13g2_buf_16`` beside the ``clk`` pin drives the trunk. Without it the
  port's driver would see the wire to the tree's root at the centre of the
  registers, about 900 um, and its slew at the root reached 0.606 ns.
* Leaf clusters hold at most eight sinks within 60 um, and trunk buffers
  stand at most 100 um apart.
* The tree builder hangs some registers straight on trunk nets. A register
  farther than 200 um from the pin that drives its clock gets a leaf buffer
  beside it, shared by far sinks of that net within one cluster. One such
  register 650 um from its buffer read 360 ps at the typical corner (R12),
  against sign-off's 150 ps at register clock pins, and the wire's part of
  the slew falls with the square of the length.
* The first buffer behind each clock gate stands beside the gate, because
  ``sg13g2_slgcp_1`` has drive strength 1.
* The SRAM clocks are taken off the tree and given branches of their own,
  0.35 ns ahead of the registers' mean arrival at the fast corner. A register
  wired straight to an SRAM input (0.12 ns clock to output) then meets the
  input's 0.41 ns hold time with revision B's 60 ps of uncertainty.

The tree stage and the ECO stages stop when a register clock pin is over
150 ps at the typical corner, and the own check ``clock-slew`` reads every
tree pin at every corner in both modes against 0.6 ns.

Size
----

``WINDOW`` is set between 12 and 24 to bring the logic cell count (buffers
and ties aside) nearest the planned 31,000. The first synthesis of the full
RTL gave these counts:

======  ===========  =========
WINDOW  Logic cells  Registers
======  ===========  =========
12      41,137       7,046
16      41,724       7,078
24      43,255       7,142
======  ===========  =========

``WINDOW`` is therefore 12. The block is about a third above the planned size
at every window width, so the planned size is corrected to about 41,000 logic
cells rather than met by cutting function. The excess over the plan is mostly
in parts that the first estimate left out or underrated:

* the segment input register and hit delay (about 590 flops),
* the ten write-back queues with their duplicate histories (about 1,600 flops
  and 5,500 cells),
* the reply line of the configuration engine, which holds up to 12 replies
  because a read can follow every clock (about 500 flops),
* the eight z multipliers (about 8,500 cells).

Area recovery
~~~~~~~~~~~~~

The outline follows from the cell area at the start, with flops counted as
their scan twins and tie cells included, so that is the area to recover
without cutting function. ``make area`` maps the RTL module by module and
ranks the units (flops apart from logic), and ``make area-growth`` splits a
database's cell area into the synthesized start and what the flow adds after
it, by kind and by unit. Flops are more than half of the start area
(sg13g2_sdfrbpq_1 is 63.5 um2), so storage that the function does not read
was the first place to look. We checked each part named above against what
the function needs:

* The hit delay stays. Hits of a frame's first three clocks must wait until
  the last track of the frame before has read the buffer that they clear, and
  the only other place for them is a third buffer of 832 flops.
* The write-back queues held whole corrected codewords (40 or 72 bits an
  entry). An entry now holds the address, the bit position and its value, and
  the write-back writes that bit through the bit mask (section on error
  correction), which removes 644 flops. The four-entry history of each port is
  function (DR-7) and stays.
* The reply line stays. A reply leaves 12 clocks after its command, a read can
  follow every clock, and the curvature word must be read in the command's own
  slot at P1, so up to nine replies are in flight, and each echoes its command.
* The z multipliers recode one operand in radix-4 Booth digits (z conversion).
* Every flop's unused ``RESET_B`` had a tie cell of its own, 8,338 ties in
  all (7% of the start area). A tie cell now serves up to eight loads
  (Liberty's fanout limit), the bits of one register together, and macro pins
  share one within 20 um along the pin edge.

Area mapping in synthesis was tried and not taken. ABC's area mapper gave
34,000 um2 less at the start but took the placed setup slack from +0.74 to
+0.34 ns, with the z multipliers' final add and the window extraction on top
(run R28). Each step was measured at synthesis and at placement with the new
outline, at the slow corner with scan, clock gates, OCV and uncertainty:

=========================  ===========  ==========  =============  ============
Netlist                    Cell area    Logic       Die (um2)      Placed WNS
                           (um2)        cells                      (ns)
=========================  ===========  ==========  =============  ============
Release 1.1                818,287      41,424      2,571,106      +0.744
Shared ties                767,172      41,424      2,478,554      +0.761
Shared ties, queue         726,495      41,191      2,405,023      +0.499
Shared ties, queue, Booth  706,484      38,490      2,368,892      +0.899
=========================  ===========  ==========  =============  ============

The cell area at the start is 13.7% below release 1.1's and the die 7.9%
below, at the same 56% utilization and 1.5:1 ratio.

Cell area after scan replacement is about 818,000 um2 against the planned
580,000 um2, and the macros take 582,269 um2. At 56% utilization the core is
1,934 x 1,293 um (ratio 1.50) and the die 1,955 x 1,315 um (run R11).

Floorplan
---------

The outline follows from the cell area at 56% utilization with a core ratio of
1.5, east-west the long side. Release 1.2's netlist gives a die of
1,876.32 x 1,262.52 um (2,368,892 um2) and a core of 1,856.16 x 1,239.84 um.
Release 1.1's die was 1,954.56 x 1,315.44 um (2,571,106 um2, run R11).

Macros are never rotated, because their pins are Metal2 on one long edge. They
are only mirrored, so that the pins face the logic that uses them.

* Each lane has an edge row with its four geometry banks, against the south
  core edge for lane 0 and the north edge for lane 1, flush west, 20 um apart,
  pins towards the core.
* Each lane's curvature table stands alone, 151.2 um from its edge row (pin
  edge to pin edge), centred east-west, with its pins towards the middle of the
  die. Its write data comes from the configuration engine and the write-back
  path, and its read data goes to the phi predictors, all of which sit in the
  middle band.
* Between the edge row and the table lies the lane's channel, which holds the
  geometry capture registers, decoders and z units. It meets the middle band
  on both sides of the table, about 570 um on each.
* The macros block Metal1 to Metal4, and Metal2 and Metal4 are the only
  vertical signal layers below Metal5, so no vertical wire can cross a macro.
  The first floorplan (a geometry bank and the table in an inner row facing the
  channel) overflowed global routing for that reason. Run R8 compares the
  variants.
* Keep-outs are 20 um on a macro's pin edge and 10 um on its other edges.

The pins are placed by edge:

=====  ==========================================================
Edge   Ports
=====  ==========================================================
West   segment streams, ``seg_frame``, ``seg_tag`` and ``clk``, in the
       middle band
South  ``rst_n`` and both track lanes, east of lane 0's edge row
East   results, lane 0 at the height of its channel, lane 1 at its own
North  scan ports, east of lane 1's edge row
=====  ==========================================================

The grid has Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um pitch
(VDD and VSS), and Metal5 straps over every macro, 2 um wide every 7.5 um,
which join the macros' Metal4 supply pins. The supply pins are on TopMetal1.
Signals use Metal2 to Metal5, and nothing is drawn on TopMetal2. IR drop is
judged with feed points where the chip's TopMetal2 straps would cross the
TopMetal1 straps. We assume horizontal TopMetal2 straps with VDD and VSS each
at a 150 um pitch, VDD 37.5 um and VSS 112.5 um above the die's south edge.

Revision B
----------

Revision B raises the hold uncertainty from 40 to 60 ps and lowers the
maximum transition on core nets from 1.0 to 0.6 ns. It is a timing ECO on
revision A's signed-off routed database (``flow/eco_revb.tcl``), with setup
still met, and its own constraints (``constraints/ssm_revb_func.sdc`` and
``ssm_revb_shift.sdc``) add only those two values to revision A's.

* The ECO (``flow/eco_revb.tcl``) repairs transition, then hold, then
  setup, with the resizer. A final stage (``flow/eco_revb_final.tcl``) then
  works in rounds on the extraction alone. In each round, a net with a pin
  over 0.58 ns has its loads beyond 150 um of the driver split off in groups
  no wider than 150 um (half perimeter), each behind a ``sg13g2_buf_4`` at
  its centre, or halfway along the wire for a lone load. The driver of every
  such net gets a larger size, or a buffer beside it where the cell has no
  larger size or is a register and the net was not split. A buffer in front
  of every hold endpoint under 0 follows, and the round routes what it
  changed. The stage ends when nothing is left and stops when a round does
  not lower the count. The split was added after R30, where long nets of
  revision A's repair tree from the middle band to lane 0's bit-mask gates
  (0.3 pF and about 2 kohm of wire) stayed over the target whatever their
  driver, and R31 then ended in three rounds (84, 5 and no pins over).
* Only the nets of new, resized or moved cells are routed again, with the
  kept nets whose wires pass over those cells. Every other net keeps its
  wire, so a round moves only what it routes and what the router rips up
  beside it (R20 to R22, when every net was routed again, moved some
  untouched nets by up to 258 ps of transition). Before each route, path
  ends that the router wrote with a zero extension at an SRAM pin or a port
  are written as ordinary ends half a width inside, which draws the same
  metal and lets the router read the wire back (DRT-1010). Extraction runs
  in a session of its own, because the extractor reorders the wires in the
  database, which the router then misreads.
* Each route is judged by the router's rule check of the whole block, run in
  a session of its own (``flow/eco_revb_check.tcl``). The router's own
  markers after a second route in one session named shorts that this check
  does not find (R25), so they are reported but do not decide. The nets of
  a violation that the check finds are routed again in a fix session of
  their own (``flow/eco_revb_fix.tcl``), as its first route, with every
  other net held as fixed special wiring, and their new wires are copied
  into the stage's database. Clock nets are not routed there. A stage fails
  if three fixes leave a violation.
* Cells of revision A move at most 8 sites along their row and one row
  across. A resize that does not fit within that is taken back, and in the
  final stage becomes a buffer. New cells go to the nearest free site
  within 130 um of where the repair put them, which the buffers that the
  resizer places on an SRAM need.
* The SRAMs, the pins and pin order, the outline, the clock tree, the power
  grid and the scan chains stay as revision A built them. Sign-off's
  ``[frozen]`` table holds the ports, pins, outline, clock tree, logic and
  TopMetal1, and the own check ``revb-frozen`` holds the Metal5 straps, the
  SRAM places and the order of every scan chain.
* At most 3% of the instances may be added, resized or moved, which
  ``signoff/ssm_revb.toml`` holds as a goal.
* Sign-off's equivalence and RTL checks compare revision B's netlist with
  revision A's RTL, which proves that the ECO changed no function.


Revision C
----------

Revision C adds the corrected flag (result bit 44, section Errors in a
result) and changes nothing else that can be seen at the ports. It is a
functional ECO on revision B's signed-off routed database, because the change
came after both layouts were closed. Revisions A and B, with their RTL,
scripts and databases, stay as released and rebuild byte for byte. The RTL,
model and testbench changes are the patch ``eco/revc.patch``, which
``make revc-sources`` applies to copies under ``build/revc``. Its design file
is ``eco/design_revc.json`` and its sign-off configuration
``signoff/ssm_revc.toml``.

In the RTL the flag follows the track beside the table-error flag. It is set
at P3 from the curvature decoder's single-error flag, ORed at P9 with the
single-error flags of the geometry words read for the track (each ANDed with
its found bit), and loaded into bit 44 of the output register at P12. That is
nine registers a lane, in the gated groups of the table-error flag's stages.

The ECO runs in five stages, each with its checkpoint under
``build/flow_revc``:

* ``make synth-revc`` synthesizes the patched copies with the released
  synthesis script, for the equivalence check and for the new registers'
  names.
* ``make flags-revc`` finds, in revision B's netlist, the net equal to each
  decoder's single-error flag. Candidates from a simulation of the word
  registers are proved against the decoder RTL by a Yosys SAT proof, with the
  cells' Liberty functions. All ten nets found carry the flag inverted.
* ``make eco-revc`` (``flow/eco_revc.tcl``) adds the cells. Each new register
  is a scan flop beside its table-error namesake, on the same gated clock
  leaf where the leaf has fewer than 8 loads, else on the nearest leaf of the
  same gate with room, or behind a new leaf buffer. It follows that namesake
  in its scan chain, and takes the namesake's scan enable net where it has
  room. A geometry flag is gated by its found bit beside its decoder and
  driven to the P9 OR by a buffer sized for its length (``sg13g2_buf_2`` up
  to 150 um, ``sg13g2_buf_4`` up to 600 um, ``sg13g2_buf_8`` beyond). The
  found bit reaches the gate through a buffer of its own beside its register,
  and the curvature flag reaches P3 through an inverter sized the same way,
  since a first run (R33) left the found registers' outputs at up to 1.5 ns
  of transition. At P12 the flag is ORed into the output register's data when
  a result is loaded. That is when ``p11_valid`` is 1 and the next state of
  ``res_valid`` is 1, which holds the registered reset low without a branch of
  the reset tree. Bit 44 of a result is 0 in revision B, so nothing else
  changes there. Every cell of revision B stays locked where it is. The new
  cells go to the nearest free sites, and only their nets, with the kept
  nets that pass over them, are routed again. The stage writes revision C's
  chain report, which is revision A's with each new register after its
  namesake.
* ``make eco-revc-hold`` (``flow/eco_revc_hold.tcl``) reads the ECO
  stage's extraction and gives every hold endpoint under 20 ps at either
  corner its whole chain of ``sg13g2_buf_1``, one for each 25 ps that it
  lacks, then routes what changed. Revision B's final stage adds one buffer
  a round and stops when a round leaves as many misses as the one before,
  and the new registers of neighbouring stages can sit on leaves up to
  250 ps apart (R35: lane 1's p4 to p5 link at -41 ps, three buffers).
* ``make eco-revc-final`` runs revision B's final stage
  (``flow/eco_revb_final.tcl``) unchanged on revision C's database, in rounds
  of extraction, split of far loads, resizes, hold buffers and the route of
  what changed, until no pin is over 0.58 ns.

Released scripts and their folders are not touched. Revision C's sessions run
in ``build/flow_revc/work``, in which ``flow/``, ``constraints/`` and
``scripts/`` are the project's, ``build/flow`` leads to revision C's
synthesis folder and ``build/flow_revb`` to ``build/flow_revc``. Revision B's
scripts, read unchanged, then write their checkpoints and reports into
revision C's folder, and so do the sessions that they start (extraction, rule
check and fixes).

Sign-off holds revision C to every target of revision B (60 ps of hold
uncertainty, 0.6 ns maximum transition) and to its own goals: at most 0.5% of
the instances added, resized or moved, and no cell of revision B moved or
removed. Its ``[frozen]`` table holds the ports, pins and pin order, the
outline, the placement of every cell of revision B and TopMetal1 against
revision B's final database. The logic and the netlist cannot be held,
because the change is functional. The own check ``revc-frozen`` holds the
Metal5 straps and SRAM places to revision B's, and every scan chain to
revision B's order with only the new registers inserted. Sign-off's
equivalence check compares revision C's netlist with the patched RTL's
synthesis, and its RTL check with the patched RTL.

Spare cells (revision D)
------------------------

Revision D is revision C with groups of spare cells in its free sites, so
that later fixes can be made in the metal layers alone. Its function and RTL
are revision C's, and it is held to every target of revision B (60 ps of hold
uncertainty, 0.6 ns maximum transition). Revisions A, B and C stay as
released.

A group holds 14 spare cells and the four tie cells of their inputs:

=========================  =====  ======  ===============================
Cell                       Count  Inputs  Tied to
=========================  =====  ======  ===============================
``sg13g2_inv_1``           2      1       low
``sg13g2_nand2_1``         2      2       high
``sg13g2_nor2_1``          2      2       low
``sg13g2_and2_1``          1      2       high
``sg13g2_or2_1``           1      2       low
``sg13g2_a21oi_1``         1      3       low
``sg13g2_o21ai_1``         1      3       low
``sg13g2_mux2_1``          1      3       ``S`` high, data low
``sg13g2_buf_4``           1      1       low
``sg13g2_dlygate4sd3_1``   1      1       low
``sg13g2_sdfrbpq_1``       1      5       ``RESET_B`` high, others low
``sg13g2_tiehi``           1              8 loads
``sg13g2_tielo``           3              8, 8 and 6 loads
=========================  =====  ======  ===============================

Outputs are left open. The register's clock, data, scan data and scan enable
are tied low and its reset high, so it adds no clock load and lies in no scan
chain. A tie cell serves at most eight inputs (Liberty's fanout limit). The
register's ``RESET_B`` alone would need a tie-high cell of its own, so the
NAND and AND inputs and the mux select share it, which makes four tie cells
a group instead of five. A group is 18 cells, 120 sites and 217.7 um2.

Cells are named ``spare_<group>_<cell>_<n>``, with the group number in three
digits from the south-west, row by row, the cell without its ``sg13g2_``
prefix and ``n`` counting cells of one kind from 0 (``spare_017_nand2_1_1``,
``spare_017_tielo_2``). A tie net is named ``spare_<group>_high_<n>`` or
``spare_<group>_low_<n>``.

Grid
~~~~

Every cell of revision C should have a group within 150 um (Manhattan, cell
centre to group centre), the reach beyond which revision B's final stage
splits a net's loads off behind buffers. A wire that a metal fix draws to a
spare then stays within what revision B found safe for transition.

Groups stand on a square grid. A grid point must lie inside the core and
10 um clear of every keep-out, so that the group finds free sites on every
side. Points that fall inside a keep-out are dropped. ``make spare-grid``
reads revision C's final database (``scripts/cell_places.tcl``) and, for
every pitch from 100 to 200 um, searches the phase of rows and columns in
10 um steps and then 1 um steps for the least reach over the 49,730 cells of
revision C (``scripts/spare_grid.py``). It keeps the widest pitch that meets
150 um:

=====  ====  ======  =====  ========  =========  ========
Pitch  Rows  Groups  Cells  Area      Share of   Reach
(um)                        (um2)     cell area  (um)
=====  ====  ======  =====  ========  =========  ========
100    13    157     2,826  34,183    3.95%      127.9
110    11    134     2,412  29,176    3.37%      147.1
120    10    116     2,088  25,256    2.92%      145.5
130    10    102     1,836  22,208    2.57%      153.5
140    9     88      1,584  19,160    2.22%      145.5
150    9     83      1,494  18,071    2.09%      158.5
160    8     64      1,152  13,935    1.61%      204.6
=====  ====  ======  =====  ========  =========  ========

The pitch is therefore 140 um, with columns from x = 20.08 um and rows at
y = 67.34, 207.34, 347.34, 487.34, 627.34, 767.34, 907.34, 1,047.34 and
1,187.34 um. That is 88 groups, 1,584 cells and 19,160 um2, 2.2% of revision
C's 864,839 um2 of cell area. The rows at 207.34 and 1,047.34 um lie in lane
0's channel (150.12 to 271.40 um) and lane 1's (991.04 to 1,112.32 um), whose
centres are 840.92 um apart, six pitches. The two rows at 67.34 and
1,187.34 um hold a group only east of the SRAM strips. The reach is set by
the north-east corner east of lane 1's strip (145.5 um from a cell at
1,756.6, 1,249.3 um to group 087). Wider pitches lose it in the channels
and at the mouths of the curvature tables. At 150 um rows can still fall in
both channels (181.3 and 1,081.3 um), but no phase brings the reach under
158.5 um.

ECO
~~~

Revision D is an ECO on revision C's final database, in two stages with
their checkpoints under ``build/flow_revd``, at a pinned 4 threads. Like
revision C's, its sessions run in a work folder (``build/flow_revd/work``)
where ``build/flow`` and ``build/flow_revb`` lead to revision D's folder, and
they source revision B's procs unchanged. ``flow/eco_revd_common.tcl`` sets
back the thread count that revision B's scripts pin, and drops check_setup's
warning about unclocked registers when it names only the spare registers'
clock pins.

* ``make eco-revd`` (``flow/eco_revd.tcl``) takes the fill out of a square
  of 80 um around each grid point and locks every other cell, fill included,
  so that no cell of revision C moves. It places the spares itself rather
  than with the legalizer, because every other wire is kept and a pin under
  a kept wire cannot be reached. Each spare, largest first, takes the free
  site nearest its grid point where no kept Metal1 or Via1 lies on the cell
  and each input (and a tie's output) has a Metal2 track that no pin of
  another net takes, clear of kept Metal2 and vias for a via's pad and its
  spacing over the whole row, with room for a Via2 within the row. A square grows to 120 and then
  160 um where a spare finds no such site, and in the widest square the
  conditions are eased step by step. Fill is then put back in the squares
  and nowhere else.
* The tie nets get their guides from an incremental global route and are
  routed in a session of their own, with every other net held as fixed
  special wiring, as revision B's fixes are. The router's rule check of the
  whole block follows. A violation must name a tie net, and the spare whose
  pin lies nearest to it moves to its next site and its tie nets are routed
  again, at most three times.
* ``scripts/revd_kept.py`` then compares the stage's DEF with revision C's:
  every net of revision C keeps its connections and wire, every cell its
  master, place and status, the pins and the supply wiring are the same, and
  the only new nets are tie nets. Fill may differ inside the squares.
* ``make eco-revd-final`` runs revision B's final stage unchanged on
  revision D's database. It must find no pin over 0.58 ns and no hold
  endpoint under 0, so that it repairs nothing, and the target fails if the
  stage reports a repair round or a resized or moved cell. The ECO stage
  already stops when its own extraction shows either.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ssm_revd.toml`` holds revision D to every target of revision B and
compares its netlist with revision C's patched synthesis. Its ``[frozen]``
table holds the ports, pins and pin order, the outline, the placement of
every cell of revision C, the clock tree and TopMetal1 against revision C's
final database. The spare registers are named as exceptions of the clock
tree, because the frozen check counts every cell with a clock pin as a sink
whatever drives it. Its goals are exactly 1,584 cells added and none of
revision C moved, resized or removed.

``make own-checks-revd`` runs revision C's own checks on revision D (scan
shift with revision C's chain report, clock slew, hold-buffer area, an empty
TopMetal2, the views read back and ``revd-frozen``, which holds the Metal5
straps, SRAM places and chain order to revision C's), each with its fault
target, and two of its own:

* ``spare-count`` reads the database and fails unless every grid point has
  its group with exactly the group's cells, every spare input is on a tie
  net of its own group with at most eight loads, every spare output is open,
  and the register's clock, data and scan pins are tied low and its reset
  high. It reports the area by kind and the largest reach from a cell of
  revision C to its nearest group, which must be within 150 um.
  ``spare-count-fault`` takes out the group nearest the core's centre, which
  must be named as missing. That gap alone does not break 150 um, since a
  cell on a removed grid point is one pitch from four others.
* ``revd-kept`` is the comparison above on the final DEF, and
  ``revd-kept-fault`` moves one point of one net's wire by a track.

``scripts/clock_slew.tcl`` counts a register whose clock pin is on a tie net
apart, so that the spare registers do not break its count of sinks on the
tree.

Revision D1
-----------

Revision D is revision C with spare cells in its free sites, and has revision
C's function. Revision D1 is a metal-only change on revision D's database. It
gives the block a stepping code that software can read:

* A status read of counter 7 replies with the stepping code 0x00D1 in data
  bits 15:0, with bits 31:16 at 0, and counts no protocol error. Bits 7:4 of
  the code name the base stepping (D) and bits 3:0 the metal revision (1).
  The reply leaves 12 clocks after its command, as every reply does, and
  follows the reset rules of any status read.
* A status read or a status clear of counter 6 stays malformed, and a status
  clear of counter 7 still clears all six counters.

Revisions A to D treat a status read of counter 7 as malformed. Everything
else is revision C's, including the corrected flag, the counts and the
latency. The interface notes (Operations, Reply word, Stepping code) give the
rules by revision.

In the RTL, the configuration engine ORs the code, ANDed with a decode of
counter 7 in the command's address field, into the status register at stage 1
of its command line, and the malformed rule names counter 6 alone for a status
read. The decode leaves out the opcode, because the status register reaches a
reply only in a status read. In the netlist each of bits 3:0 leaves through a
spare AND of the decode with a tie input, so that a later metal revision
changes only ties. Bits 7, 6 and 4 are ORed with the decode, and bit 5 stays 0.

The RTL, model and testbench changes are the patch ``eco/revd1.patch``, which
``make revd1-sources`` applies after revision C's patch to copies under
``build/revd1``. Its design file is ``eco/design_revd1.json`` and its sign-off
configuration ``signoff/ssm_revd1.toml``. Sign-off's equivalence check compares
revision D1's netlist with the patched RTL's synthesis. Its ``[frozen]`` table
holds the base layers, the ports, pins and pin order, the outline, the clock
tree and TopMetal1 against revision D's final database, and a goal of its own
allows no cell to be added, removed, moved or resized.
