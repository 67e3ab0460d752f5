R39: probes of the error counts, the write-back outcomes and the frames run
===========================================================================

Two statements of the specification (section Error correction, write-back and
scrubbing) were checked against the RTL with a bench probe at ``f9f975a``: the
rate at which one uncorrectable word is counted with the bus idle, and the
counts of write-back requests dropped on a full queue. The probe is the task
below, added with a case entry (``"probe": run_probe();``) to a copy of
``tb/ssm_tb.sv`` in a build folder. The copy's ``design.json`` listed
``+test=probe`` alone, and ``signoff run signoff/ssm.toml --only bench`` ran it
on revision A's RTL (bench PASS, 167 s). It is not part of the project. It
reads the status counters through the hierarchy (``dut.u_status.count``), and
the bench's model checked every reply and result on the way.

Cases
-----

* One curvature word of lane 0 is raw-written with two bits flipped, counter
  1 is cleared, and the bus stays idle for 2,560 clocks. The same is then done
  for a word of lane 0's geometry bank 0 (160 words scrubbed).
* Three curvature words of lane 0 are raw-written with one bit flipped. With
  counters cleared, lane 0 gets a track in every clock: one on each of the
  first two words, which fill the port's two-entry queue, then four on the
  third word, then ten on a clean word so that the port stays busy.

Results
-------

The bench's own lines::

   PROBE case1 curvature uncorrectable 0 -> 10 in 2560 clocks
   PROBE case1 geometry bank 0 uncorrectable 0 -> 16 in 2560 clocks
   PROBE case2 corrected 0 -> 6, dropped_writes 0 -> 4
   BENCH PASS

================================================  ==============  =================
Figure                                            Old statement   Probe
================================================  ==============  =================
Uncorrectable counts, curvature word, 2,560 clks  about 0.04      10 (one a pass)
Uncorrectable counts, bank 0 word, 2,560 clks     not stated      16 (one a pass)
Corrected counts for four dropped requests        1               4 (6 with the
                                                                  two queued)
Dropped write-backs for those requests            not stated      4
================================================  ==============  =================

One pass takes 256 clocks in a curvature table and 160 in bank 0, so one bad
word is counted about 521,000 and 833,000 times a second at 133.3 MHz and the
16-bit counter saturates in about 0.13 s and 0.08 s. The specification and the
interface notes now say so (``f9f975a``). No RTL changed.

Port harness
------------

The four outcomes that the interface notes now state for requests that meet
were run on ``rtl/ssm_table_port.sv`` alone, with Icarus Verilog 13, in a
harness of the same build folder (below). A behavioural latch-and-AND model
stood in for ``sg13g2_slgcp_1``, because the kit's cell model does not compile
in Icarus. The harness marks words 200 to 207 as holding a single error, so
that a track read of one of them makes a request two clocks later, and word 20
as clean. Each line is one clock, sampled before its rising edge (``mw`` is the
macro write, ``corr`` and ``drop`` the port's count events)::

   leave      c2 track=1@200 cw=0@0 | mw=0 addr=200 corr=0 drop=0 slots=00 x,x
   leave      c3 track=1@201 cw=0@0 | mw=0 addr=201 corr=0 drop=0 slots=00 x,x
   leave      c4 track=1@20 cw=0@0 | mw=0 addr=20 corr=1 drop=0 slots=00 x,x
   leave      c5 track=1@20 cw=0@0 | mw=0 addr=20 corr=1 drop=0 slots=01 200,x
   leave      c6 track=1@202 cw=0@0 | mw=0 addr=202 corr=0 drop=0 slots=11 200,201
   leave      c7 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=11 200,201
   leave      c8 track=0@0 cw=0@0 | mw=1 addr=200 corr=1 drop=0 slots=11 200,201
   drain      c9 track=0@0 cw=0@0 | mw=1 addr=201 corr=0 drop=0 slots=11 202,201
   drain      c10 track=0@0 cw=0@0 | mw=1 addr=202 corr=0 drop=0 slots=01 202,201
   drain      c11 track=0@0 cw=0@0 | mw=0 addr=0 corr=0 drop=0 slots=00 202,201
   drain      c12 track=0@0 cw=0@0 | mw=0 addr=1 corr=0 drop=0 slots=00 202,201
   own        c13 track=1@203 cw=0@0 | mw=0 addr=203 corr=0 drop=0 slots=00 202,201
   own        c14 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=00 202,201
   own        c15 track=1@20 cw=0@0 | mw=0 addr=20 corr=1 drop=0 slots=00 202,201
   own        c16 track=1@203 cw=0@0 | mw=0 addr=203 corr=0 drop=0 slots=01 203,201
   own        c17 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=01 203,201
   own        c18 track=0@0 cw=0@0 | mw=1 addr=203 corr=0 drop=0 slots=01 203,201
   drain      c19 track=0@0 cw=0@0 | mw=0 addr=2 corr=0 drop=0 slots=00 203,201
   drain      c20 track=0@0 cw=0@0 | mw=0 addr=3 corr=0 drop=0 slots=00 203,201
   drain      c21 track=0@0 cw=0@0 | mw=0 addr=4 corr=0 drop=0 slots=00 203,201
   drain      c22 track=0@0 cw=0@0 | mw=0 addr=5 corr=0 drop=0 slots=00 203,201
   drain      c23 track=0@0 cw=0@0 | mw=0 addr=6 corr=0 drop=0 slots=00 203,201
   drain      c24 track=0@0 cw=0@0 | mw=0 addr=7 corr=0 drop=0 slots=00 203,201
   flight+1   c25 track=1@204 cw=0@0 | mw=0 addr=204 corr=0 drop=0 slots=00 203,201
   flight+1   c26 track=0@0 cw=1@204 | mw=1 addr=204 corr=0 drop=0 slots=00 203,201
   flight+1   c27 track=0@0 cw=0@0 | mw=0 addr=8 corr=0 drop=0 slots=00 203,201
   flight+1   c28 track=0@0 cw=0@0 | mw=0 addr=9 corr=0 drop=0 slots=00 203,201
   flight+1   c29 track=0@0 cw=0@0 | mw=0 addr=10 corr=0 drop=0 slots=00 203,201
   flight+2   c30 track=1@205 cw=0@0 | mw=0 addr=205 corr=0 drop=0 slots=00 203,201
   flight+2   c31 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=00 203,201
   flight+2   c32 track=0@0 cw=1@205 | mw=1 addr=205 corr=0 drop=0 slots=00 203,201
   flight+2   c33 track=0@0 cw=0@0 | mw=0 addr=11 corr=0 drop=0 slots=00 203,201
   flight+2   c34 track=0@0 cw=0@0 | mw=0 addr=12 corr=0 drop=0 slots=00 203,201
   flight+2   c35 track=0@0 cw=0@0 | mw=0 addr=13 corr=0 drop=0 slots=00 203,201
   flight+3   c36 track=1@206 cw=0@0 | mw=0 addr=206 corr=0 drop=0 slots=00 203,201
   flight+3   c37 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=00 203,201
   flight+3   c38 track=1@20 cw=0@0 | mw=0 addr=20 corr=1 drop=0 slots=00 203,201
   flight+3   c39 track=0@0 cw=1@206 | mw=1 addr=206 corr=0 drop=0 slots=01 206,201
   flight+3   c40 track=0@0 cw=0@0 | mw=0 addr=14 corr=0 drop=0 slots=00 206,201
   flight+3   c41 track=0@0 cw=0@0 | mw=0 addr=15 corr=0 drop=0 slots=00 206,201
   flight+3   c42 track=0@0 cw=0@0 | mw=0 addr=16 corr=0 drop=0 slots=00 206,201
   queued     c43 track=1@207 cw=0@0 | mw=0 addr=207 corr=0 drop=0 slots=00 206,201
   queued     c44 track=1@20 cw=0@0 | mw=0 addr=20 corr=0 drop=0 slots=00 206,201
   queued     c45 track=1@20 cw=0@0 | mw=0 addr=20 corr=1 drop=0 slots=00 206,201
   reset a+1  c46 track=0@0 cw=0@0 | mw=1 addr=207 corr=0 drop=0 slots=01 207,201
   reset a+2  c47 track=0@0 cw=0@0 | mw=0 addr=0 corr=0 drop=0 slots=00 207,201

* An entry leaving in the request's clock: at c8 entry 200 is written back
  while the request for 202 arrives with both entries taken. It is counted and
  not dropped, and 202 takes the freed slot. The entries leave in request
  order (200, 201, 202).
* A request in its own word's write-back clock: at c18 word 203 is written
  back while the second read's request for it arrives. Nothing is counted.
* The end of a read's flight: writes at one clock (c26) and two clocks (c32)
  after the read leave no request and no count. A write three clocks after
  (c39) finds the request counted at c38 and cancels the queued entry, which
  is never written back.
* A write-back queued at reset: with the registered reset high at c46 (clock
  a+1) and the port free, entry 207 is written. At c47 the queue is empty.

Not run:

* The probe and the harness cover revision A's RTL only. No patch of
  revisions C and D1 changes the table port.
* The lane 1 configuration word and the first input after reset were read
  from ``rtl/ssm_config.sv`` and the specification's Reset section, not
  simulated for this record. A dropped word resets the data word count, so a
  lane 1 configuration word between the data words of a lane 0 write makes
  the command short. The bench's config run sends two lane 0 data words, a
  lane 1 configuration word and a geometry write, and passes with the model.

Frames run on other seeds
-------------------------

The release notes listed, without a cause, that the frames run of the patched
bench fails its own stimulus check on most seeds other than 1. The same copy
ran revision A's bench on ``+test=frames`` with seeds 2 to 9 (5 of 8 failed)::

   BENCH FAIL cycle 3893 stimulus did not reach its case: last clock of a frame still reads the frame before

A print of the model's expected words at that point (seed 6) gave found bits
1111 for lane 0 and 0101 for lane 1, whose planted hits lie half a turn away
in the next frame (indices 64, 57, 62, 34 against 144, 153, 174, 162). Lane 1
found hits in the frame that it reads, which held no planted hit of its own.
The run sets ``hits_on = 0`` and waits only for phase 15 of the frame in
progress, whose earlier clocks still carried the preamble's random hits (rate
300). One line, ``wait_phase(0);`` before that wait, starts the case in a frame
without random hits, and with it seeds 1 to 12 passed (116 s, 6 jobs).

The patched bench of revision C, built in the same folder by revision C's
patch, failed seeds 2 and 3 of the frames run in the same way and passed
seeds 29 to 32 of the errors run. The bench itself was not changed.

Bench probe task
----------------

::

     task automatic run_probe();
       int c1_before, c1_after, c0_before, c0_after, c5_before, c5_after;
       hits_on = 0;
       // case 1: one curvature word of lane 0 with a double error, bus idle
       raw_curvature(0, 30, flipped(0, model.stored(0, 30), 2));
       idle(20);
       status_clear(1);
       idle(2);
       c1_before = dut.u_status.count[1];
       idle(2560);
       c1_after = dut.u_status.count[1];
       $display("PROBE case1 curvature uncorrectable %0d -> %0d in 2560 clocks", c1_before, c1_after);
       write_curvature(30, curvature_data());
       idle(300);
       // geometry bank 0 of lane 0, double error
       raw_geometry(0, 0, 30, flipped(1, model.stored(1, 30), 2));
       idle(20);
       status_clear(1);
       idle(2);
       c1_before = dut.u_status.count[1];
       idle(2560);
       c1_after = dut.u_status.count[1];
       $display("PROBE case1 geometry bank 0 uncorrectable %0d -> %0d in 2560 clocks", c1_before, c1_after);
       write_geometry(0, 30, geometry_data());
       idle(300);
       // case 2: queue full, four tracks on one word with a single error
       raw_curvature(0, 40, flipped(0, model.stored(0, 40), 1));
       raw_curvature(0, 41, flipped(0, model.stored(0, 41), 1));
       raw_curvature(0, 42, flipped(0, model.stored(0, 42), 1));
       idle(2);
       status_clear(7);
       idle(STATUS_DELAY);
       c0_before = dut.u_status.count[0];
       c5_before = dut.u_status.count[5];
       shoot(0, 40, 14'(random32())); step();
       shoot(0, 41, 14'(random32())); step();
       for (int i = 0; i < 4; i++) begin shoot(0, 42, 14'(random32())); step(); end
       for (int i = 0; i < 10; i++) begin shoot(0, 50, 14'(random32())); step(); end
       idle(40);
       c0_after = dut.u_status.count[0];
       c5_after = dut.u_status.count[5];
       $display("PROBE case2 corrected %0d -> %0d, dropped_writes %0d -> %0d", c0_before, c0_after, c5_before, c5_after);
       restore_tables();
       idle(LATENCY + 2);
     endtask

Port harness source
-------------------

::

   module harness;
     logic clk = 0, rst = 1, scan_en = 0;
     logic track_read = 0, config_read = 0, config_write = 0;
     logic [7:0] track_address = 0, config_address = 0;
     logic [63:0] config_data = 0;
     logic check_single, check_double;
     logic macro_write, read_done, corrected_event, uncorrectable_event, dropped_event;
     logic [7:0] macro_address;
     logic [63:0] macro_write_data, macro_write_mask;
     logic [255:0] bad = 0;
     int cycle = 0;

     ssm_table_port #(.WIDTH(64), .LIMIT(256)) dut (
       .clk, .rst, .scan_en, .track_read, .track_address, .config_read, .config_write,
       .config_address, .config_data, .check_single, .check_double,
       .check_corrected(64'h0), .check_position(6'd5),
       .macro_write, .macro_address, .macro_write_data, .macro_write_mask, .read_done,
       .corrected_event, .uncorrectable_event, .dropped_event);

     assign check_single = dut.check_valid & bad[dut.check_address];
     assign check_double = 1'b0;

     always #5 clk = ~clk;

     // one clock: set inputs after the falling edge, sample outputs before the rising edge
     task automatic clock(string label, bit t, int a, bit w = 0, int wa = 0);
       track_read = t; track_address = 8'(a); config_write = w; config_address = 8'(wa);
       #4;
       $display("%-10s c%0d track=%0d@%0d cw=%0d@%0d | mw=%0d addr=%0d corr=%0d drop=%0d slots=%b %0d,%0d",
                label, cycle, t, a, w, wa, macro_write, macro_address, corrected_event, dropped_event,
                dut.slot_valid, dut.slot_address[0], dut.slot_address[1]);
       @(posedge clk); #1; cycle++;
     endtask

     initial begin
       @(posedge clk); #1;
       bad[200] = 1; bad[201] = 1; bad[202] = 1; bad[203] = 1; bad[204] = 1; bad[205] = 1; bad[206] = 1;
       repeat (2) clock("start", 0, 0);
       rst = 0;
       // a request in the clock in which an entry leaves is queued
       clock("leave", 1, 200); clock("leave", 1, 201); clock("leave", 1, 20); clock("leave", 1, 20);
       clock("leave", 1, 202); clock("leave", 1, 20); clock("leave", 0, 0);
       repeat (4) clock("drain", 0, 0);
       // a request in the clock of its own word's write-back is ignored
       clock("own", 1, 203); clock("own", 1, 20); clock("own", 1, 20); clock("own", 1, 203);
       clock("own", 1, 20); clock("own", 0, 0);
       repeat (6) clock("drain", 0, 0);
       // a write one, two and three clocks after the read
       clock("flight+1", 1, 204); clock("flight+1", 0, 0, 1, 204); repeat (3) clock("flight+1", 0, 0);
       clock("flight+2", 1, 205); clock("flight+2", 1, 20); clock("flight+2", 0, 0, 1, 205); repeat (3) clock("flight+2", 0, 0);
       clock("flight+3", 1, 206); clock("flight+3", 1, 20); clock("flight+3", 1, 20); clock("flight+3", 0, 0, 1, 206);
       repeat (3) clock("flight+3", 0, 0);
       // a queued write-back at the first reset clock
       bad[207] = 1;
       clock("queued", 1, 207); clock("queued", 1, 20); clock("queued", 1, 20);
       rst = 1;
       clock("reset a+1", 0, 0);
       clock("reset a+2", 0, 0);
       $finish;
     end
   endmodule
