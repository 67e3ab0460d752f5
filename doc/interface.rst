Urson-SSM interface
===================

The block has one clock, one synchronous reset, four segment streams on the
west edge, two track lanes on the south edge, two result lanes on the east
edge and the scan ports on the north edge. Every input is sampled at the rising
edge of ``clk`` and every output comes from a register clocked by it.

Ports
-----

==============  =====  ======  =====  =============================================
Port            Dir    Width   Edge   Function
==============  =====  ======  =====  =============================================
clk             in     1       west   core clock, 7.5 ns (40 ns in scan shift)
rst_n           in     1       south  synchronous reset, active low
seg_sl0         in     36      west   superlayer 0 hits, four slots of 9 bits
seg_sl1         in     36      west   superlayer 1 hits
seg_sl2         in     36      west   superlayer 2 hits
seg_sl3         in     36      west   superlayer 3 hits
seg_frame       in     1       west   first clock of an event frame
seg_tag         in     4       west   frame number modulo 16, read with seg_frame
trk0_valid      in     1       south  lane 0 word present
trk0_data       in     32      south  lane 0 track or configuration word
trk1_valid      in     1       south  lane 1 word present
trk1_data       in     32      south  lane 1 track word
res0_valid      out    1       east   lane 0 result or reply present
res0_data       out    56      east   lane 0 result or reply word
res1_valid      out    1       east   lane 1 result or reply present
res1_data       out    56      east   lane 1 result or reply word
scan_en         in     1       north  scan shift enable
scan_in         in     8       north  scan chain inputs
scan_out        out    8       north  scan chain outputs
==============  =====  ======  =====  =============================================

Input budgets are 3.75 ns for the segment streams and 3.0 ns for the south
edge, and the output budget is 3.4 ns, counted from the mean clock arrival at
the registers. The lanes are valid-only: there is no ready signal, and a word
whose valid bit is high is always taken (or dropped by the rules below).

``res0_data`` and ``res1_data`` are zero whenever their valid bit is low.

Segment hit slot
----------------

Slot j (0 to 3) of ``seg_slS`` is bits 9j+8 to 9j.

=====  ========  ======================================
Bits   Field     Meaning
=====  ========  ======================================
8      valid     slot holds a hit
7:0    position  position index in the superlayer
=====  ========  ======================================

Track word
----------

=====  ==========  ==================================================
Bits   Field       Meaning
=====  ==========  ==================================================
31     kind        0 for a track, 1 for a configuration word
30:27  tag         frame tag of the track (frame number modulo 16)
26:23  id          track ID, returned in the result
22:15  curvature   signed curvature code, also the curvature table address
14     reserved    ignored
13:0   phi0        phi at the origin, 16384 steps a turn
=====  ==========  ==================================================

Result word
-----------

=====  ===========  ==================================================
Bits   Field        Meaning
=====  ===========  ==================================================
55     kind         0 for a track result
54     table_error  a double error in a table word that the track used
53     frame_error  the frame check failed, all found flags are 0
52:49  tag          the track's tag
48:45  id           the track's ID
44     corrected    revision C: a single error was corrected in the
                    curvature word or in a geometry word that was read for
                    the track (specification, the corrected flag);
                    revisions A and B: 0
43     found3       superlayer 3 hit found
42:33  z3           superlayer 3 z, signed
32     found2
31:22  z2
21     found1
20:11  z1
10     found0
9:0    z0
=====  ===========  ==================================================

A superlayer with found = 0 has z = 0.

Configuration words
-------------------

Configuration words are track-lane words with the kind bit set, on lane 0 only.

Data word:

=====  ========  ======================================
Bits   Field     Meaning
=====  ========  ======================================
31     kind      1
30     command   0
29:16  reserved  ignored
15:0   payload   16 data bits
=====  ========  ======================================

Command word:

=====  ========  ======================================
Bits   Field     Meaning
=====  ========  ======================================
31     kind      1
30     command   1
29:27  opcode    operation, see below
26:24  table     0 curvature table, 1 to 4 geometry bank 0 to 3
23     lane      lane of a raw write, a read or a reply
22     half      word half of a read: 0 bits 31:0, 1 bits 63:32
21:8   reserved  ignored
7:0    address   table address, or counter number
=====  ========  ======================================

The data words of a packet are shifted into a 64-bit data register, 16 bits at
a time, first word most significant: after four words the first word's payload
is in bits 63:48 and the last word's in bits 15:0. After two words the first is
in bits 31:16 and the second in bits 15:0.

Operations
----------

======  ============  ==========  ==============================================
Opcode  Operation     Data words  Action
======  ============  ==========  ==============================================
0       write         4 or 2      encode data bits 56:0 (curvature, 4 words) or
                                  25:0 (geometry, 2 words) and write the word in
                                  both lanes' copies; no reply
1       raw write     4 or 2      store the 64 or 32 data bits as the codeword,
                                  check bits included, in the named lane's copy
                                  only; no reply
2       read          0           read the named lane's word and reply with the
                                  named half of the stored bits and the flags
3       status read   0           reply with counter ``address[2:0]`` (0 to 5),
                                  or for 7 with the stepping code (revision D1)
4       status clear  0           clear counter ``address[2:0]`` (0 to 5), or
                                  all six for 7
5 to 7  none                      malformed
======  ============  ==========  ==============================================

Write and raw write need 4 data words for the curvature table and 2 for a
geometry bank. The write ignores data bits 63:57 (curvature) and 31:26
(geometry). A read of a geometry word must name half 0. Status operations
ignore the table field.

A command is malformed, dropped, and counted as one protocol error when its
opcode is 5 to 7, its table field is 5 to 7 (write, raw write, read), a read
names half 1 of a geometry word, a status read or a status clear names counter
6, or the number of data words since the last command differs from what the
operation needs. In revisions A to D a status read of counter 7 is malformed
as well. Revision D1 replies to it with the stepping code. Every command,
malformed or not, ends the packet and clears the data words.

A configuration word is also dropped and counted as one protocol error when:

* it arrives on lane 1 (that lane word is not taken as a track), or
* it arrives on lane 0 while ``trk1_valid`` is high in the same clock (the lane
  1 track is processed normally).

A dropped configuration word clears the data words collected so far.

Reply word
----------

Only the read and the status read reply. The reply leaves on the port of the
named lane, 12 clocks after the command was sampled.

=====  =========  ==================================================
Bits   Field      Meaning
=====  =========  ==================================================
55     kind       1 for a reply
54     single     decoder single-error flag of the word read (read only)
53     double     decoder double-error flag of the word read (read only)
52:50  opcode     the command's opcode
49:47  table      the command's table field
46     lane       the command's lane field
45     half       the command's half field
44:37  address    the command's address field
36:32  reserved   0
31:0   data       read: the named half of the stored codeword, uncorrected;
                  status read: the counter in bits 15:0, 0 above, or for
                  counter 7 the stepping code (revision D1)
=====  =========  ==================================================

Status counters
---------------

Six counters of 16 bits, shared by both lanes. Each saturates at 65535 and is
cleared by reset and by a status clear.

=======  ================  ===========================================================
Counter  Name              Counts, per event
=======  ================  ===========================================================
0        corrected         single errors found by a track or the scrubber, once for
                           each write-back request that is not a duplicate, dropped
                           requests included
1        uncorrectable     double errors found by a track or the scrubber, every read
2        frame_errors      tracks given the frame-error flag
3        dropped_hits      valid hits with a position at or above the superlayer's size
4        protocol_errors   dropped or malformed configuration words, early and lost
                           frame markers
5        dropped_writes    write-back requests dropped on a full queue
=======  ================  ===========================================================

Several events can land in one clock, and each counts. A status read returns a
value that includes every event caused by inputs sampled 16 or more clocks
before the command, and none caused by inputs sampled after it. The same holds
for what a status clear removes. Scrubber events have no such bound.

Stepping code
-------------

Revision D1 replies to a status read of counter 7 with the stepping code
0x00D1 in data bits 15:0 and counts no protocol error. The code names the
layout that the block was built on.

=====  =============  =====  ============================================
Bits   Field          Value  Meaning
=====  =============  =====  ============================================
15:8   reserved       0
7:4    base stepping  0xD    revision of the base layers (D)
3:0    metal          1      metal revision on that base (1)
=====  =============  =====  ============================================

Requests that meet
------------------

=================================================  ==========================================================
Case                                               Outcome
=================================================  ==========================================================
Two tracks in one clock                            Independent. Each lane reads its own tables and both read
                                                   the same hitmaps. Both results leave in the same clock.
Configuration write and a track read of one word   Cannot share a clock, because a configuration word needs
                                                   lane 1 idle and occupies lane 0. Tracks sampled before
                                                   the command read the old word, tracks after it the new.
Configuration read and write of one word           Ordered by their commands. A read sees every earlier write.
Write-back and configuration write of one word     The configuration write wins. A queued or in-flight
                                                   write-back of that word in that lane is cancelled. A read
                                                   is in flight up to and including its request clock, two
                                                   clocks after the read.
Scrub read and write-back in one macro             The write-back goes first and the scrubber waits. A scrub
                                                   read of a word already queued is not queued or counted
                                                   again.
Track read and write-back in one macro             The track goes first. The write-back waits for a free clock.
Two requests for one corrupted word                The first is queued and counted. Later ones, while it is
                                                   queued or within four clocks of its write-back, are
                                                   ignored. Each request dropped on a full queue counts.
Request in the clock of its word's write-back      Already queued, so ignored. Entries are written back in
                                                   request order.
Request in the clock in which an entry leaves      An entry written back or cancelled in that clock frees its
                                                   place, so the request is queued.
Write-back queue full                              The request is dropped and counted in dropped_writes.
Status clear and an increment in one clock         The clear wins and the event is lost.
Track in the marker clock of frame f+1             Matched against all of frame f, its last clock included.
Track in the last clock of frame f+1               Still matched against frame f.
Track one clock after frame f+1 ends               Matched against frame f+1 (when that is valid).
Configuration word with a lane 1 word              The configuration word is dropped and counted. A lane 1
                                                   track is processed normally.
Configuration word on lane 1                       Dropped and counted.
First clock after reset                            An input sampled at b+1 (the first clock with rst_n high)
                                                   is ignored. An input at b+2 is accepted. The frame logic
                                                   is out of step until a marker, so tracks of the first
                                                   frame after reset get the frame-error flag.
Marker while out of step                           Starts a frame. Nothing is counted.
=================================================  ==========================================================
