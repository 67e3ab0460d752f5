R39: error counts by the status counters, a bench probe
=======================================================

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

Not run: the four outcomes that the interface notes now state for requests
that meet (an entry leaving in the request's clock, a request in its own
word's write-back clock, the end of a read's flight, a write-back queued at
reset) were read from ``rtl/ssm_table_port.sv`` and not simulated.

Probe task
----------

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
