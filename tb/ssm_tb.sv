`timescale 1ns/1ps

module ssm_tb;
  import ssm_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int FAILURE_LIMIT = 5;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0][35:0] segment = '0;
  logic seg_frame = 1'b0;
  logic [3:0] seg_tag = '0;
  logic trk0_valid = 1'b0;
  logic [31:0] trk0_data = '0;
  logic trk1_valid = 1'b0;
  logic [31:0] trk1_data = '0;
  logic res0_valid;
  logic [55:0] res0_data;
  logic res1_valid;
  logic [55:0] res1_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ssm dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_sl0(segment[0]),
    .seg_sl1(segment[1]),
    .seg_sl2(segment[2]),
    .seg_sl3(segment[3]),
    .seg_frame(seg_frame),
    .seg_tag(seg_tag),
    .trk0_valid(trk0_valid),
    .trk0_data(trk0_data),
    .trk1_valid(trk1_valid),
    .trk1_data(trk1_data),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ssm_model model;
  real period_ns = 7.5;
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int failures = 0;
  bit [31:0] random_state = 32'h2545f491;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  // FAILURES
  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d %s", cycle, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL %0d mismatches in test %s", failures, test_name);
      $finish;
    end
  endtask

  task automatic require(bit condition, string text);
    if (!condition) fail({"stimulus did not reach its case: ", text});
  endtask

  // MODEL STEP
  always @(posedge clk) begin
    port_inputs sampled;
    cycle++;
    sampled.rst_n = rst_n;
    sampled.segment = segment;
    sampled.frame = seg_frame;
    sampled.tag = seg_tag;
    sampled.valid = {trk1_valid, trk0_valid};
    sampled.data = {trk1_data, trk0_data};
    if (model != null) begin
      model.step(sampled);
      note_samples(sampled);
    end
  end

  // OUTPUT CHECK
  always @(negedge clk)
    if (model != null && model.armed) begin
      if (!ssm_model::accepts(model.result[0], res0_valid, res0_data))
        fail($sformatf("res0 expected %s actual valid=%0b data=%014h",
                       ssm_model::describe(model.result[0]), res0_valid, res0_data));
      if (!ssm_model::accepts(model.result[1], res1_valid, res1_data))
        fail($sformatf("res1 expected %s actual valid=%0b data=%014h",
                       ssm_model::describe(model.result[1]), res1_valid, res1_data));
      note_results();
    end

  // LATENCY AND FRAME CLEAR FIGURES
  bit measuring = 0;
  int sampled_at [2][$];
  int worst_latency = 0;
  int worst_clear = 0;
  int group_tag = -1;
  int group_first = 0;
  int group_last = 0;
  int group_size = 0;

  function automatic void note_samples(port_inputs sampled);
    if (!measuring || !sampled.rst_n) return;
    for (int l = 0; l < 2; l++)
      if (sampled.valid[l] && !sampled.data[l][31]) sampled_at[l].push_back(cycle);
  endfunction

  function automatic void close_group();
    if (group_size == 16 && group_last - group_first + 1 > worst_clear)
      worst_clear = group_last - group_first + 1;
    group_size = 0;
    group_tag = -1;
  endfunction

  function automatic void note_result(int lane, logic valid, logic [55:0] data);
    if (!valid || data[55] || sampled_at[lane].size() == 0) return;
    if (cycle - sampled_at[lane][0] > worst_latency) worst_latency = cycle - sampled_at[lane][0];
    void'(sampled_at[lane].pop_front());
    if (int'(data[52:49]) != group_tag) begin
      close_group();
      group_tag = data[52:49];
      group_first = cycle;
    end
    group_last = cycle;
    group_size++;
  endfunction

  function automatic void note_results();
    note_result(0, res0_valid, res0_data);
    note_result(1, res1_valid, res1_data);
  endfunction

  // SEGMENT GENERATOR
  bit frames_on = 0;
  bit hits_on = 0;
  bit junk_on = 0;
  int phase = 0;                              // clock of the next edge within its frame
  bit [3:0] frame_tag = '0;                   // tag of the frame that holds the next edge
  int marker_override = 0;                    // 1 forces a marker, 2 suppresses one
  int hit_rate = 0;                           // per mille of slots holding a hit
  int oversize_rate = 0;                      // per mille of hits placed above the size
  bit [3:0] superlayer_on = 4'hf;
  int planted [$];                            // superlayer * 256 + position, for the next edges
  bit flood_on = 0;                           // every slot of superlayers 0 to 2 above the size

  function automatic void plant(int s, int position);
    planted.push_back(s * 256 + position);
  endfunction

  function automatic void build_segments();
    int used [4] = '{0, 0, 0, 0};
    int later [$];
    bit marker;
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 4; j++) begin
        bit [31:0] r = random32();
        segment[s][9 * j +: 9] = junk_on ? {1'b0, r[7:0]} : 9'd0;
      end
    foreach (planted[i]) begin
      int s = planted[i] / 256;
      if (used[s] < 4) begin
        segment[s][9 * used[s] +: 9] = {1'b1, 8'(planted[i] % 256)};
        used[s]++;
      end else
        later.push_back(planted[i]);
    end
    planted = later;
    if (hits_on)
      for (int s = 0; s < 4; s++)
        for (int j = used[s]; j < 4; j++)
          if (superlayer_on[s] && chance(hit_rate)) begin
            int position = below(SIZE[s]);
            if (s < 3 && chance(oversize_rate)) position = SIZE[s] + below(256 - SIZE[s]);
            segment[s][9 * j +: 9] = {1'b1, 8'(position)};
          end
    if (flood_on)
      for (int s = 0; s < 3; s++)
        for (int j = 0; j < 4; j++) segment[s][9 * j +: 9] = {1'b1, 8'(SIZE[s] + j)};
    marker = frames_on && phase == 0;
    if (marker_override == 1) marker = 1;
    if (marker_override == 2) marker = 0;
    seg_frame = marker;
    seg_tag = (marker || !junk_on) ? frame_tag : 4'(random32());
  endfunction

  // ONE CLOCK
  task automatic step();
    build_segments();
    @(posedge clk);
    @(negedge clk);
    trk0_valid = 0;
    trk1_valid = 0;
    trk0_data = junk_on ? random32() : '0;
    trk1_data = junk_on ? random32() : '0;
    scan_in = 8'(random32());
    marker_override = 0;
    if (frames_on) begin
      phase = (phase + 1) % 16;
      if (phase == 0) frame_tag++;
    end
  endtask

  task automatic idle(int clocks);
    repeat (clocks) step();
  endtask

  task automatic wait_phase(int target);
    while (phase != target) step();
  endtask

  // TRACKS
  int track_id = 0;

  function automatic bit [31:0] track_word(bit [3:0] tag, bit [7:0] curvature, bit [13:0] phi0);
    bit [31:0] r = random32();
    track_id++;
    return {1'b0, tag, 4'(track_id), curvature, r[0], phi0};
  endfunction

  function automatic bit [3:0] previous_tag();
    return frame_tag - 4'd1;
  endfunction

  function automatic void shoot(int lane, bit [7:0] curvature, bit [13:0] phi0);
    if (lane == 0) begin
      trk0_valid = 1;
      trk0_data = track_word(previous_tag(), curvature, phi0);
    end else begin
      trk1_valid = 1;
      trk1_data = track_word(previous_tag(), curvature, phi0);
    end
  endfunction

  function automatic void shoot_tagged(int lane, bit [3:0] tag, bit [7:0] curvature, bit [13:0] phi0);
    shoot(lane, curvature, phi0);
    if (lane == 0) trk0_data[30:27] = tag;
    else trk1_data[30:27] = tag;
  endfunction

  // Phi at the origin that puts the prediction of superlayer s at the given
  // position and fraction.
  function automatic bit [13:0] aim(int lane, int curvature, int s, int position, int fraction = 32);
    int u = 64 * position + fraction;
    int phi = (u * 256 + SIZE[s] - 1) / SIZE[s];
    return 14'(phi - int'(model.shift_of(lane, curvature, s)));
  endfunction

  function automatic int index_of(int lane, int curvature, bit [13:0] phi0, int s);
    return ssm_model::predicted(phi0, model.shift_of(lane, curvature, s), s) >>> 6;
  endfunction

  function automatic void plant_track(int lane, int curvature, bit [13:0] phi0, bit [3:0] layers = 4'hf);
    for (int s = 0; s < 4; s++)
      if (layers[s]) plant(s, index_of(lane, curvature, phi0, s));
  endfunction

  function automatic bit [55:0] expected(int lane);
    expected_word e = model.placed(lane);
    return e.data;
  endfunction

  function automatic bit table_flag(int lane);
    return expected(lane) >> 54;
  endfunction

  function automatic bit frame_flag(int lane);
    return expected(lane) >> 53;
  endfunction

  function automatic bit [3:0] found_of(bit [55:0] data);
    return {data[43], data[32], data[21], data[10]};
  endfunction

  function automatic int z_of(bit [55:0] data, int s);
    bit [9:0] z = data[11 * s +: 10];
    return $signed(z);
  endfunction

  // CONFIGURATION WORDS
  function automatic bit [31:0] data_word(bit [15:0] payload);
    bit [31:0] r = random32();
    return {2'b10, r[13:0], payload};
  endfunction

  function automatic bit [31:0] command_word(bit [2:0] opcode, bit [2:0] table_field, bit lane,
                                             bit half, bit [7:0] address);
    bit [31:0] r = random32();
    return {2'b11, opcode, table_field, lane, half, r[13:0], address};
  endfunction

  task automatic send_config(bit [31:0] word);
    trk0_valid = 1;
    trk0_data = word;
    step();
  endtask

  task automatic send_data(bit [63:0] value, int words);
    for (int i = words - 1; i >= 0; i--) send_config(data_word(value[16 * i +: 16]));
  endtask

  task automatic write_curvature(int address, bit [56:0] value);
    bit [31:0] r = random32();
    send_data({r[6:0], value}, 4);
    send_config(command_word(3'd0, 3'd0, r[7], r[8], 8'(address)));
  endtask

  task automatic write_geometry(int bank, int address, bit [25:0] value);
    bit [31:0] r = random32();
    send_data({32'b0, r[5:0], value}, 2);
    send_config(command_word(3'd0, 3'(bank + 1), r[7], r[8], 8'(address)));
  endtask

  task automatic raw_curvature(int lane, int address, bit [63:0] word);
    bit [31:0] r = random32();
    send_data(word, 4);
    send_config(command_word(3'd1, 3'd0, 1'(lane), r[8], 8'(address)));
  endtask

  task automatic raw_geometry(int lane, int bank, int address, bit [31:0] word);
    bit [31:0] r = random32();
    send_data({32'b0, word}, 2);
    send_config(command_word(3'd1, 3'(bank + 1), 1'(lane), r[8], 8'(address)));
  endtask

  task automatic read_word(int lane, int table_field, int address, bit half);
    send_config(command_word(3'd2, 3'(table_field), 1'(lane), half, 8'(address)));
  endtask

  task automatic status_read(int lane, int counter);
    bit [31:0] r = random32();
    send_config(command_word(3'd3, r[2:0], 1'(lane), r[3], {r[8:4], 3'(counter)}));
  endtask

  task automatic status_clear(int counter);
    bit [31:0] r = random32();
    send_config(command_word(3'd4, r[2:0], r[9], r[3], {r[8:4], 3'(counter)}));
  endtask

  task automatic status_all(int lane);
    for (int c = 0; c < 6; c++) status_read(lane, c);
  endtask

  // Checks a counter reply against a bound of its own, on top of the model.
  task automatic require_counter(int counter, int low, int high, string text);
    int model_low, model_high;
    model.counter_range(counter, model_low, model_high);
    require(model_low >= low && model_high <= high,
            $sformatf("%s (counter %0d bounded %0d..%0d)", text, counter, model_low, model_high));
    status_read(below(2), counter);
  endtask

  // Reads a counter whose value the test itself pins from the specification,
  // where the model alone would accept a wider range.
  task automatic expect_counter(int counter, int low, int high, string text);
    int model_low, model_high;
    int lane = below(2);
    model.counter_range(counter, model_low, model_high);
    require(model_low <= high && model_high >= low,
            $sformatf("%s (counter %0d bounded %0d..%0d)", text, counter, model_low, model_high));
    status_read(lane, counter);
    model.bound_reply(lane, low, high);
  endtask

  // TABLE CONTENTS
  function automatic bit [56:0] curvature_data();
    return {random32(), random32()};
  endfunction

  function automatic bit [25:0] geometry_data();
    bit [12:0] offset = 13'(below(401) - 200);
    bit [12:0] scale = 13'(below(1401) - 700);
    if (chance(150)) offset = 13'(random32());
    if (chance(200)) scale = 13'(random32());
    return {scale, offset};
  endfunction

  function automatic bit [25:0] geometry_fields(int offset, int scale);
    return {13'(scale), 13'(offset)};
  endfunction

  function automatic bit [63:0] codeword(int m, bit [63:0] value);
    return ssm_model::encode(value, ssm_model::width_of(m));
  endfunction

  function automatic bit [63:0] flipped(int m, bit [63:0] word, int bits);
    int width = ssm_model::width_of(m);
    int first = below(width);
    int second = (first + 1 + below(width - 1)) % width;
    word[first] = !word[first];
    if (bits == 2) word[second] = !word[second];
    return word;
  endfunction

  function automatic bit [63:0] flipped_at(bit [63:0] word, int position);
    word[position] = !word[position];
    return word;
  endfunction

  task automatic restore_tables();
    for (int m = 0; m < MACROS; m++)
      for (int a = 0; a < ssm_model::scrubbed_words(m); a++)
        if (!model.clean(m, a)) begin
          if (m % 5 == 0) write_curvature(a, curvature_data());
          else write_geometry(m % 5 - 1, a, geometry_data());
        end
  endtask

  // PREAMBLE
  task automatic preamble();
    rst_n = 0;
    idle(3);
    rst_n = 1;
    idle(2);
    frames_on = 1;
    hits_on = 1;
    hit_rate = 300;
    for (int a = 0; a < 256; a++) write_curvature(a, curvature_data());
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < SIZE[s]; a++) write_geometry(s, a, geometry_data());
    idle(SCRUB_MARGIN + 6);
    status_clear(7);
    idle(STATUS_DELAY);
  endtask

  // WORKLOAD
  task automatic run_workload();
    realtime start_ns;
    hits_on = 1;
    hit_rate = 700;
    wait_phase(0);
    measuring = 1;
    start_ns = $realtime;
    repeat (200)
      for (int c = 0; c < 16; c++) begin
        if (c < 8) begin
          shoot(0, 8'(random32()), 14'(random32()));
          shoot(1, 8'(random32()), 14'(random32()));
          trk0_data[26:23] = 4'(2 * c);
          trk1_data[26:23] = 4'(2 * c + 1);
        end
        step();
      end
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    idle(LATENCY + 2);
    close_group();
    status_all(0);
    idle(LATENCY + 2);
    measuring = 0;
    require(sampled_at[0].size() == 0 && sampled_at[1].size() == 0, "every workload track returned");
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE frame_clear_cycles %0d", worst_clear);
  endtask

  // CONFIGURATION
  task automatic run_config();
    bit [56:0] value;
    bit [13:0] phi0;
    int old_z, new_z;
    hits_on = 0;

    // write and read back, curvature
    value = curvature_data();
    write_curvature(17, value);
    for (int l = 0; l < 2; l++) begin
      read_word(l, 0, 17, 0);
      read_word(l, 0, 17, 1);
    end
    require(model.stored(0, 17) == codeword(0, value) && model.stored(5, 17) == codeword(0, value),
            "curvature write reaches both lanes");

    // raw write to one lane
    raw_curvature(1, 17, codeword(0, curvature_data()));
    for (int l = 0; l < 2; l++) begin
      read_word(l, 0, 17, 0);
      read_word(l, 0, 17, 1);
    end
    require(model.stored(0, 17) != model.stored(5, 17), "raw write reaches one lane");
    write_curvature(17, curvature_data());

    // geometry words, used and unused
    for (int s = 0; s < 4; s++) begin
      int address = below(SIZE[s]);
      write_geometry(s, address, geometry_data());
      read_word(0, s + 1, address, 0);
      read_word(1, s + 1, address, 0);
      raw_geometry(s % 2, s, address, codeword(1, geometry_data()));
      read_word(0, s + 1, address, 0);
      read_word(1, s + 1, address, 0);
      write_geometry(s, address, geometry_data());
    end
    for (int s = 0; s < 3; s++) begin
      write_geometry(s, SIZE[s] + below(256 - SIZE[s]), geometry_data());
      write_geometry(s, 255, geometry_data());
      raw_geometry(1, s, 255, flipped(1, codeword(1, geometry_data()), 1));
      read_word(0, s + 1, 255, 0);
      read_word(1, s + 1, 255, 0);
    end

    // malformed commands
    send_config(command_word(3'd5, 3'd0, 0, 0, 8'd3));
    send_config(command_word(3'd6, 3'd1, 1, 0, 8'd3));
    send_data(64'h1234_5678_9abc_def0, 4);
    send_config(command_word(3'd7, 3'd0, 0, 0, 8'd3));
    for (int t = 5; t < 8; t++) begin
      send_data(64'hffff_0000_ffff_0000, 4);
      send_config(command_word(3'd0, 3'(t), 0, 0, 8'd9));
      send_data(64'h0f0f_0f0f, 2);
      send_config(command_word(3'd1, 3'(t), 1, 0, 8'd9));
      send_config(command_word(3'd2, 3'(t), 0, 0, 8'd9));
    end
    for (int t = 1; t < 5; t++) send_config(command_word(3'd2, 3'(t), 1, 1, 8'd9));
    send_config(command_word(3'd3, 3'd0, 0, 0, 8'd6));
    send_config(command_word(3'd3, 3'd0, 1, 0, 8'd7));
    send_config(command_word(3'd3, 3'd0, 0, 0, 8'hff));
    send_config(command_word(3'd4, 3'd0, 0, 0, 8'd6));
    send_config(command_word(3'd4, 3'd0, 0, 0, 8'hfe));

    // wrong data-word counts
    value = curvature_data();
    send_data({7'b0, value}, 2);
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd40));
    send_data({7'b0, value}, 3);
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd40));
    send_data({7'b0, value}, 4);
    send_config(data_word(16'h5a5a));
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd40));
    send_data({7'b0, value}, 4);
    send_config(command_word(3'd0, 3'd1, 0, 0, 8'd40));
    send_data(64'h3, 1);
    send_config(command_word(3'd0, 3'd2, 0, 0, 8'd40));
    send_data(64'h3, 3);
    send_config(command_word(3'd1, 3'd2, 1, 0, 8'd40));
    send_data(64'h3, 1);
    send_config(command_word(3'd2, 3'd0, 0, 0, 8'd40));
    send_data(64'h3, 1);
    send_config(command_word(3'd3, 3'd0, 0, 0, 8'd4));
    send_data(64'h3, 2);
    send_config(command_word(3'd4, 3'd0, 0, 0, 8'd7));
    send_data(64'h3, 4);
    send_data(64'h3, 4);
    send_config(command_word(3'd2, 3'd0, 0, 0, 8'd40));
    read_word(0, 0, 40, 0);
    read_word(1, 2, 40, 0);
    read_word(0, 3, 40, 0);

    // configuration words dropped by the lane rules
    send_data(64'h1111_2222, 2);
    trk1_valid = 1;
    trk1_data = data_word(16'h7777);
    trk1_data[31] = 1;
    step();
    send_config(command_word(3'd0, 3'd1, 0, 0, 8'd41));
    trk1_valid = 1;
    trk1_data = command_word(3'd2, 3'd0, 1, 0, 8'd41);
    step();
    trk0_valid = 1;
    trk0_data = command_word(3'd2, 3'd0, 0, 0, 8'd41);
    shoot(1, 8'd41, 14'(random32()));
    step();
    trk0_valid = 1;
    trk0_data = command_word(3'd3, 3'd0, 0, 0, 8'd4);
    trk1_valid = 1;
    trk1_data = command_word(3'd3, 3'd0, 1, 0, 8'd4);
    step();
    read_word(0, 0, 41, 1);

    // dropped word in mid-packet, then good packets
    value = curvature_data();
    send_data({7'b0, value}, 2);
    trk0_valid = 1;
    trk0_data = data_word(value[31:16]);
    shoot(1, 8'd3, 14'(random32()));
    step();
    send_data({7'b0, value}, 2);
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd42));
    read_word(1, 0, 42, 0);
    write_curvature(42, value);
    read_word(1, 0, 42, 0);
    read_word(0, 0, 42, 1);
    require(model.stored(5, 42) == codeword(0, value), "good packet after a dropped word");

    // tracks on both sides of a write
    wait_phase(3);
    plant_track(0, 50, 14'h1234);
    wait_phase(0);
    value = curvature_data();
    send_data({7'b0, value}, 4);
    shoot(0, 50, 14'h1234);
    step();
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd50));
    shoot(0, 50, 14'h1234);
    shoot(1, 50, 14'h1234);
    step();
    require(model.stored(0, 50) == codeword(0, value), "write of curvature word 50");

    // tracks on both sides of a geometry write
    write_geometry(2, 100, geometry_fields(0, 64));
    wait_phase(2);
    phi0 = aim(0, 60, 2, 100);
    plant(2, 100);
    wait_phase(0);
    send_data({38'b0, geometry_fields(-300, 900)}, 2);
    shoot(0, 60, phi0);
    shoot(1, 60, phi0);
    step();
    old_z = z_of(expected(0), 2);
    send_config(command_word(3'd0, 3'd3, 0, 0, 8'd100));
    shoot(0, 60, phi0);
    shoot(1, 60, phi0);
    step();
    new_z = z_of(expected(1), 2);
    require((found_of(expected(1)) & 4'b0100) != 0 && old_z == 0 && new_z == 264,
            "geometry write changes z");
    idle(4);

    // counters: frame errors, dropped hits, corrected and uncorrectable
    for (int i = 0; i < 3; i++) begin
      shoot_tagged(0, frame_tag, 8'(random32()), 14'(random32()));
      shoot_tagged(1, frame_tag + 4'd5, 8'(random32()), 14'(random32()));
      step();
    end
    for (int s = 0; s < 3; s++) plant(s, SIZE[s] + s);
    plant(0, 255);
    step();
    require(model.may_plant_single(0, 70), "word 70 free for an upset");
    raw_curvature(0, 70, flipped(0, model.stored(0, 70), 1));
    raw_curvature(1, 71, flipped(0, model.stored(5, 71), 2));
    shoot(0, 70, 14'(random32()));
    shoot(1, 71, 14'(random32()));
    step();
    idle(WRITEBACK_IDLE + 4);
    for (int c = 0; c < 6; c++) status_read(c % 2, c);
    for (int c = 0; c < 6; c++) begin
      status_clear(c);
      idle(STATUS_DELAY);
      status_read(c % 2, c);
      status_read(1 - c % 2, (c + 1) % 6);
    end
    write_curvature(71, curvature_data());
    idle(SCRUB_MARGIN);
    status_clear(7);
    idle(STATUS_DELAY);
    status_all(1);
    require_counter(UNCORRECTABLE, 0, 0, "counters exact after clear");
    idle(LATENCY + 2);
  endtask

  // ERRORS
  task automatic run_errors();
    bit [13:0] phi0;
    bit [56:0] value;
    hits_on = 0;

    // single error in a curvature word
    require(model.may_plant_single(0, 10), "curvature word 10 free");
    raw_curvature(0, 10, flipped(0, model.stored(0, 10), 1));
    read_word(0, 0, 10, 0);
    read_word(0, 0, 10, 1);
    phi0 = 14'(random32());
    wait_phase(4);
    plant_track(0, 10, phi0);
    wait_phase(1);
    shoot(0, 10, phi0);
    step();
    require(found_of(expected(0)) == 4'hf && !table_flag(0), "single curvature error corrected");
    idle(WRITEBACK_IDLE + 4);
    read_word(0, 0, 10, 0);
    read_word(0, 0, 10, 1);
    require(model.clean(0, 10), "write-back of curvature word 10 credited");
    require_counter(CORRECTED, 1, 1, "one corrected error");

    // double error in a curvature word
    raw_curvature(1, 11, flipped(0, model.stored(5, 11), 2));
    read_word(1, 0, 11, 0);
    read_word(1, 0, 11, 1);
    phi0 = 14'(random32());
    wait_phase(4);
    plant_track(0, 11, phi0);
    wait_phase(1);
    shoot(1, 11, phi0);
    shoot(0, 11, phi0);
    step();
    require(table_flag(1) && found_of(expected(1)) == 0, "double curvature error flagged");
    require(!table_flag(0) && found_of(expected(0)) == 4'hf, "lane 0 copy unaffected");
    shoot_tagged(1, frame_tag, 11, phi0);
    step();
    require(table_flag(1) && frame_flag(1), "frame error with table error");
    idle(STATUS_DELAY);
    require_counter(UNCORRECTABLE, 2, COUNTER_MAX, "two uncorrectable reads");
    status_read(0, FRAME_ERRORS);

    // single and double errors in geometry words
    require(model.may_plant_single(1 + 1, 90), "geometry word 90 free");
    raw_geometry(0, 1, 90, flipped(1, model.stored(2, 90), 1));
    raw_geometry(1, 2, 91, flipped(1, model.stored(8, 91), 2));
    phi0 = aim(0, 20, 1, 90);
    wait_phase(5);
    plant_track(0, 20, phi0);
    wait_phase(2);
    shoot(0, 20, phi0);
    step();
    require(found_of(expected(0)) == 4'hf && !table_flag(0), "single geometry error corrected");
    phi0 = aim(1, 21, 2, 91);
    wait_phase(5);
    plant_track(1, 21, phi0);
    wait_phase(2);
    shoot(1, 21, phi0);
    step();
    require(found_of(expected(1)) == 4'b1011 && table_flag(1) && z_of(expected(1), 2) == 0,
            "double geometry error clears one superlayer");
    idle(WRITEBACK_IDLE + 4);
    read_word(0, 2, 90, 0);
    read_word(1, 3, 91, 0);
    require(model.clean(2, 90), "write-back of geometry word 90 credited");
    require_counter(CORRECTED, 2, 2, "two corrected errors");
    write_geometry(2, 91, geometry_data());

    // a burst of tracks on one upset
    idle(SCRUB_MARGIN);
    status_clear(7);
    idle(STATUS_DELAY);
    require(model.may_plant_single(0, 12), "curvature word 12 free");
    raw_curvature(0, 12, flipped(0, model.stored(0, 12), 1));
    phi0 = 14'(random32());
    wait_phase(4);
    plant_track(0, 12, phi0);
    wait_phase(0);
    for (int i = 0; i < 8; i++) begin
      shoot(0, 12, phi0 + 14'(i));
      shoot(1, 12, phi0 + 14'(i));
      step();
    end
    idle(WRITEBACK_IDLE + 4);
    require_counter(CORRECTED, 1, 1, "burst counted once");
    read_word(0, 0, 12, 1);

    // a write cancels a write-back held by a busy port
    require(model.may_plant_single(5, 13), "curvature word 13 free");
    raw_curvature(1, 13, flipped(0, model.stored(5, 13), 1));
    value = curvature_data();
    send_data({7'b0, value}, 4);
    for (int i = 0; i < 12; i++) begin
      shoot(1, 13, 14'(random32()));
      step();
    end
    send_config(command_word(3'd0, 3'd0, 1, 0, 8'd13));
    for (int i = 0; i < 4; i++) begin
      shoot(1, 13, 14'(random32()));
      step();
    end
    idle(WRITEBACK_IDLE + 4);
    read_word(1, 0, 13, 0);
    read_word(1, 0, 13, 1);
    require(model.stored(5, 13) == codeword(0, value), "write survives the cancelled write-back");
    require_counter(CORRECTED, 2, 2, "upset of word 13 counted once");

    // a write to another word leaves a held write-back alone
    require(model.may_plant_single(0, 14) && model.may_plant_single(0, 15), "curvature words 14 and 15 free");
    raw_curvature(0, 14, flipped(0, model.stored(0, 14), 1));
    value = curvature_data();
    send_data({7'b0, value}, 4);
    for (int i = 0; i < 12; i++) begin
      shoot(0, 14, 14'(random32()));
      step();
    end
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd15));
    idle(WRITEBACK_IDLE + 4);
    read_word(0, 0, 14, 0);
    read_word(0, 0, 14, 1);
    require(model.clean(0, 14), "write-back of word 14 survives the write to word 15");

    // scrubbing with the bus idle
    require(model.may_plant_single(0, 200) && model.may_plant_single(9, 250), "scrub words free");
    raw_curvature(0, 200, flipped(0, model.stored(0, 200), 1));
    raw_geometry(1, 3, 250, flipped(1, model.stored(9, 250), 1));
    raw_curvature(1, 201, flipped(0, model.stored(5, 201), 2));
    read_word(0, 0, 200, 0);
    idle(SCRUB_IDLE + 10);
    read_word(0, 0, 200, 0);
    read_word(0, 0, 200, 1);
    read_word(1, 4, 250, 0);
    read_word(1, 0, 201, 1);
    require(model.clean(0, 200) && model.clean(9, 250), "scrubber credited");
    require_counter(CORRECTED, 5, 5, "scrubber counts both upsets");
    require_counter(UNCORRECTABLE, 1, COUNTER_MAX, "scrubber counts the double error");
    write_curvature(201, curvature_data());
    idle(SCRUB_MARGIN);

    // every scrubber reaches its last word
    for (int m = 0; m < MACROS; m++) begin
      int last = ssm_model::scrubbed_words(m) - 1;
      require(model.may_plant_single(m, last), "last words free");
      if (m % 5 == 0) raw_curvature(m / 5, last, flipped(m, model.stored(m, last), 1));
      else raw_geometry(m / 5, m % 5 - 1, last, flipped(m, model.stored(m, last), 1));
    end
    idle(SCRUB_IDLE + 10);
    for (int m = 0; m < MACROS; m++) begin
      int last = ssm_model::scrubbed_words(m) - 1;
      read_word(m / 5, m % 5, last, 0);
      require(model.clean(m, last), "last word scrubbed");
    end
    require_counter(CORRECTED, 15, 15, "every scrubber counts its upset");
    idle(SCRUB_MARGIN);
    status_clear(7);
    idle(STATUS_DELAY);
    write_back_after_reset();
    status_clear(7);
    idle(STATUS_DELAY);
    status_all(0);
    idle(LATENCY + 2);
  endtask

  // WRITE-BACK AFTER RESET
  // Reset puts every scrubber at word 0, so for the next hundred clocks or so
  // the upsets planted at high words are read by tracks alone and every count
  // below is exact.
  task automatic write_back_after_reset();
    bit [13:0] phi0;
    bit [56:0] value;
    bit [25:0] fields;
    bit [63:0] word;

    // writes one and two clocks behind the read of an upset, curvature
    pulse_reset(1);
    idle(1);
    require(model.may_plant_single(0, 240) && model.may_plant_single(5, 241),
            "curvature words 240 and 241 free");
    raw_curvature(0, 240, flipped(0, model.stored(0, 240), 1));
    raw_curvature(1, 241, flipped(5, model.stored(5, 241), 1));
    value = curvature_data();
    send_data({7'b0, value}, 4);
    shoot(0, 240, 14'(random32()));
    step();
    step();
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd240));
    send_data(codeword(5, value), 4);
    shoot(1, 241, 14'(random32()));
    step();
    send_config(command_word(3'd1, 3'd0, 1, 0, 8'd241));
    idle(WRITEBACK_IDLE);
    read_word(0, 0, 240, 0);
    read_word(0, 0, 240, 1);
    read_word(1, 0, 241, 0);
    read_word(1, 0, 241, 1);
    require(model.stored(0, 240) == codeword(0, value) && model.stored(5, 241) == codeword(5, value),
            "writes behind the reads stand");
    expect_counter(CORRECTED, 0, 0, "reads with cancelled write-backs not counted");
    idle(LATENCY + 2);

    // the same in lane 1 geometry bank 2
    pulse_reset(1);
    idle(1);
    require(model.may_plant_single(8, 200), "geometry word 200 free");
    raw_geometry(1, 2, 200, flipped(8, model.stored(8, 200), 1));
    phi0 = aim(1, 25, 2, 200);
    wait_phase(0);
    step();
    wait_phase(4);
    plant_track(1, 25, phi0, 4'b0100);
    wait_phase(2);
    fields = geometry_data();
    send_data({38'b0, fields}, 2);
    shoot(1, 25, phi0);
    step();
    require(found_of(expected(1)) == 4'b0100 && !frame_flag(1), "geometry word 200 read by the track");
    step();
    send_config(command_word(3'd0, 3'd3, 0, 0, 8'd200));
    idle(WRITEBACK_IDLE);
    read_word(1, 3, 200, 0);
    read_word(0, 3, 200, 0);
    require(model.stored(8, 200) == codeword(8, fields), "geometry write behind the read stands");
    expect_counter(CORRECTED, 0, 0, "geometry read with a cancelled write-back not counted");
    idle(LATENCY + 2);

    // queue of two overflows
    pulse_reset(1);
    idle(1);
    for (int a = 230; a < 233; a++) begin
      require(model.clean(0, a), "curvature words 230 to 232 clean");
      raw_curvature(0, a, flipped(0, model.stored(0, a), 1));
    end
    for (int i = 0; i < 16; i++) begin
      int address = i < 3 ? 230 + i : 160 + i;
      require(i < 3 || model.clean(0, address), "filler words clean");
      shoot(0, 8'(address), 14'(random32()));
      step();
    end
    idle(STATUS_DELAY);
    expect_counter(DROPPED_WRITES, 1, 1, "third upset dropped on the full queue");
    expect_counter(CORRECTED, 3, 3, "dropped request still counted as corrected");
    idle(SCRUB_IDLE);
    read_word(0, 0, 232, 0);
    read_word(0, 0, 232, 1);
    require(model.clean(0, 232), "scrubber cleans the dropped upset");
    expect_counter(CORRECTED, 4, 4, "scrubber counts the dropped upset");
    expect_counter(DROPPED_WRITES, 1, 1, "scrubber drops nothing");
    idle(LATENCY + 2);

    // two queued write-backs, lane 1
    // Tracks keep the port busy until both requests are queued, so the second
    // entry is written back from the other slot. Both upsets lie at bit
    // positions with bit 3 set, so that bit of the entry's position is used.
    pulse_reset(1);
    idle(1);
    for (int a = 234; a < 236; a++) begin
      require(model.may_plant_single(5, a), "curvature words 234 and 235 free");
      raw_curvature(1, a, flipped_at(model.stored(5, a), 8 + 16 * below(4) + below(8)));
    end
    for (int i = 0; i < 12; i++) begin
      int address = i < 2 ? 234 + i : 170 + i;
      require(i < 2 || model.clean(5, address), "filler words clean");
      shoot(1, 8'(address), 14'(random32()));
      step();
    end
    idle(STATUS_DELAY);
    expect_counter(CORRECTED, 2, 2, "both upsets queued and counted");
    expect_counter(DROPPED_WRITES, 0, 0, "a queue of two takes both");
    idle(WRITEBACK_IDLE);
    for (int a = 234; a < 236; a++) begin
      read_word(1, 0, a, 0);
      read_word(1, 0, a, 1);
      require(model.clean(5, a), "queued write-back credited");
    end
    idle(LATENCY + 2);

    // four-clock duplicate window
    // The track read of the first upset is decoded three clocks after it is
    // sampled and written back in the next clock. The raw write lands one
    // clock after that, and the second track reads the new upset, so its
    // request comes four clocks after the write-back, or five when late.
    for (int late = 0; late < 2; late++) begin
      int address = 220 + late;
      pulse_reset(1);
      idle(1);
      require(model.may_plant_single(0, address), "curvature words 220 and 221 free");
      raw_curvature(0, address, flipped(0, model.stored(0, address), 1));
      word = flipped(0, codeword(0, {7'b0, curvature_data()}), 1);
      send_config(data_word(word[63:48]));
      shoot(0, 8'(address), 14'(random32()));
      step();
      send_config(data_word(word[47:32]));
      send_config(data_word(word[31:16]));
      send_config(data_word(word[15:0]));
      send_config(command_word(3'd1, 3'd0, 0, 0, 8'(address)));
      if (late) step();
      shoot(0, 8'(address), 14'(random32()));
      step();
      idle(STATUS_DELAY);
      if (late) expect_counter(CORRECTED, 2, 2, "request five clocks after a write-back counted");
      else expect_counter(CORRECTED, 1, 1, "request four clocks after a write-back not counted");
      read_word(0, 0, address, 0);
      write_curvature(address, curvature_data());
      idle(LATENCY + 2);
    end
    idle(SCRUB_MARGIN);
  endtask

  // FRAMES
  task automatic run_frames();
    bit [13:0] first_phi, second_phi, phi0;
    hits_on = 0;

    // first and last clock of the read window
    first_phi = 14'(random32());
    second_phi = first_phi + 14'h2000;
    wait_phase(15);
    plant_track(0, 30, first_phi);
    step();
    shoot(0, 30, first_phi);
    plant_track(1, 30, second_phi);
    step();
    require(found_of(expected(0)) == 4'hf, "marker clock sees the last clock of the frame before");
    wait_phase(15);
    shoot(0, 30, first_phi);
    shoot(1, 30, second_phi);
    step();
    require(found_of(expected(0)) == 4'hf && found_of(expected(1)) == 0,
            "last clock of a frame still reads the frame before");
    shoot(0, 30, first_phi);
    shoot(1, 30, second_phi);
    step();
    require(found_of(expected(0)) == 0 && found_of(expected(1)) == 4'hf,
            "next marker clock reads the frame just finished");

    // empty superlayer in a frame after a full one
    phi0 = 14'(random32());
    wait_phase(0);
    repeat (16) begin
      plant_track(0, 32, phi0);
      for (int i = 0; i < 3; i++) plant(1, below(SIZE[1]));
      step();
    end
    repeat (16) begin
      if (phase < 8) shoot(0, 32, phi0);
      if (phase == 3) plant_track(0, 32, phi0, 4'b1101);
      step();
      if (phase == 8) require(found_of(expected(0)) == 4'hf, "full superlayer found");
    end
    shoot(0, 32, phi0);
    step();
    require(found_of(expected(0)) == 4'b1101, "empty superlayer after a full one");
    idle(20);

    // lost marker
    wait_phase(0);
    marker_override = 2;
    phi0 = 14'(random32());
    repeat (16) begin
      shoot(0, 33, phi0);
      shoot(1, 33, phi0);
      plant_track(0, 33, phi0);
      plant(0, 200);
      step();
    end
    repeat (32) begin
      if (phase == 9) plant_track(1, 33, phi0 + 14'h2000);
      shoot(0, 33, phi0);
      shoot(1, 33, phi0 + 14'h2000);
      step();
    end
    require(found_of(expected(0)) == 0 && found_of(expected(1)) == 4'hf,
            "hits out of step ignored, frames resume");
    idle(STATUS_DELAY);
    status_read(0, PROTOCOL_ERRORS);
    status_read(1, FRAME_ERRORS);
    status_read(0, DROPPED_HITS);

    // early marker
    wait_phase(6);
    phase = 0;
    frame_tag++;
    repeat (32) begin
      if (phase % 4 == 0) begin
        shoot(0, 35, 14'(random32()));
        shoot(1, 35, 14'(random32()));
      end
      step();
    end
    idle(STATUS_DELAY);
    status_read(1, PROTOCOL_ERRORS);
    status_read(0, FRAME_ERRORS);

    // marker one clock late
    wait_phase(0);
    marker_override = 2;
    step();
    phase = 0;
    repeat (40) begin
      shoot(phase % 2, 36, 14'(random32()));
      step();
    end
    idle(STATUS_DELAY);
    status_read(0, PROTOCOL_ERRORS);
    status_read(1, FRAME_ERRORS);

    // tag mismatch
    repeat (8) begin
      shoot_tagged(0, frame_tag, 37, 14'(random32()));
      shoot_tagged(1, previous_tag() + 4'(1 + below(14)), 37, 14'(random32()));
      step();
    end
    shoot(0, 37, 14'(random32()));
    step();
    require(!frame_flag(0), "matching tag accepted");

    // hits at or above the size, and four hits on one position
    phi0 = aim(0, 38, 0, 4);
    wait_phase(2);
    for (int s = 0; s < 3; s++)
      for (int p = SIZE[s]; p < 256; p += 7) plant(s, p);
    plant(0, 164);
    plant(0, 165);
    repeat (12) step();
    plant_track(0, 38, phi0, 4'b1110);
    for (int i = 0; i < 3; i++) plant(2, index_of(0, 38, phi0, 2));
    step();
    wait_phase(1);
    shoot(0, 38, phi0);
    step();
    require(found_of(expected(0)) == 4'b1110, "hits above the size set no position");
    idle(STATUS_DELAY);
    status_all(1);

    // dropped-hit counter up to saturation, twelve a clock
    status_clear(DROPPED_HITS);
    flood_on = 1;
    idle(5400);
    flood_on = 0;
    idle(STATUS_DELAY);
    expect_counter(DROPPED_HITS, 64800, 64800, "twelve dropped hits a clock");
    flood_on = 1;
    idle(61);
    flood_on = 0;
    idle(STATUS_DELAY);
    expect_counter(DROPPED_HITS, 65532, 65532, "three below saturation");
    flood_on = 1;
    step();
    flood_on = 0;
    idle(STATUS_DELAY);
    expect_counter(DROPPED_HITS, COUNTER_MAX, COUNTER_MAX, "saturated, not wrapped");
    flood_on = 1;
    idle(20);
    flood_on = 0;
    idle(STATUS_DELAY);
    expect_counter(DROPPED_HITS, COUNTER_MAX, COUNTER_MAX, "held at saturation");
    status_read(0, FRAME_ERRORS);
    status_clear(DROPPED_HITS);
    idle(STATUS_DELAY);
    expect_counter(DROPPED_HITS, 0, 0, "cleared after saturation");
    idle(LATENCY + 2);
  endtask

  // RESET
  task automatic traffic(int clocks);
    repeat (clocks) begin
      if (chance(700)) shoot(0, 8'(below(16)), 14'(random32()));
      if (chance(700)) shoot(1, 8'(below(16)), 14'(random32()));
      step();
    end
  endtask

  task automatic pulse_reset(int clocks);
    rst_n = 0;
    repeat (clocks) begin
      if (chance(500)) shoot(0, 8'(below(16)), 14'(random32()));
      if (chance(500)) shoot(1, 8'(below(16)), 14'(random32()));
      step();
    end
    rst_n = 1;
  endtask

  task automatic run_reset();
    bit [56:0] value;
    bit [13:0] phi0;
    hits_on = 1;
    hit_rate = 400;

    // reset alone in mid-traffic, then the minimum reset
    traffic(60);
    pulse_reset(3);
    traffic(60);
    status_all(0);
    traffic(30);
    pulse_reset(1);
    traffic(40);
    require(model.in_step && model.read_valid, "frames resume after reset");
    status_all(1);

    // reset in mid-packet
    value = curvature_data();
    send_data({7'b0, value}, 2);
    pulse_reset(1);
    send_data({7'b0, value}, 2);
    send_config(command_word(3'd0, 3'd0, 0, 0, 8'd80));
    read_word(0, 0, 80, 0);
    write_curvature(80, value);
    read_word(1, 0, 80, 0);
    read_word(0, 0, 80, 1);
    require(model.stored(0, 80) == codeword(0, value), "packet after reset");

    // accesses in the first clocks after reset
    pulse_reset(1);
    read_word(0, 0, 81, 0);
    read_word(1, 0, 81, 1);
    shoot(0, 82, 14'(random32()));
    shoot(1, 82, 14'(random32()));
    step();
    require(frame_flag(0) && frame_flag(1), "first tracks after reset get the frame error");
    pulse_reset(1);
    shoot(0, 83, 14'(random32()));
    shoot(1, 83, 14'(random32()));
    step();
    shoot(0, 84, 14'(random32()));
    shoot(1, 84, 14'(random32()));
    step();
    idle(LATENCY);

    // table writes in flight when reset acts
    for (int k = 1; k <= 8; k++) begin
      int bank = k % 4;
      int address = 100 + k;
      bit [63:0] original = model.stored(1 + bank, address);
      bit [25:0] written = geometry_data();
      write_geometry(bank, address, written);
      idle(k - 1);
      pulse_reset(1);
      idle(2);
      read_word(0, bank + 1, address, 0);
      read_word(1, bank + 1, address, 0);
      idle(LATENCY);
      require(model.stored(1 + bank, address) == (k < GEOMETRY_WRITE_DELAY ? original : codeword(1, written)),
              $sformatf("geometry write %0d clocks before reset", k));
    end
    value = curvature_data();
    write_curvature(85, value);
    pulse_reset(1);
    idle(2);
    read_word(0, 0, 85, 0);
    read_word(1, 0, 85, 1);
    idle(LATENCY);
    require(model.stored(5, 85) == codeword(0, value), "curvature write one clock before reset lands");
    begin
      bit [63:0] original = model.stored(8, 130);
      raw_geometry(1, 2, 130, codeword(1, geometry_data()));
      idle(3);
      pulse_reset(2);
      idle(2);
      read_word(1, 3, 130, 0);
      idle(LATENCY);
      require(model.stored(8, 130) == original, "raw geometry write cut by reset");
    end

    // marker in the ignored clock after reset
    wait_phase(15);
    pulse_reset(1);
    traffic(40);

    // empty superlayer after reset
    hits_on = 0;
    phi0 = aim(0, 83, 2, 120);
    wait_phase(4);
    plant_track(0, 83, phi0);
    wait_phase(1);
    shoot(0, 83, phi0);
    step();
    require(found_of(expected(0)) == 4'hf, "hits before reset found");
    wait_phase(3);
    pulse_reset(2);
    repeat (48) begin
      if (phase == 5) plant_track(0, 83, phi0, 4'b1011);
      shoot(0, 83, phi0);
      step();
    end
    require(found_of(expected(0)) == 4'b1011, "empty superlayer after reset");

    // reset from a random state
    hits_on = 1;
    random_traffic(200 + below(400), 0);
    pulse_reset(1 + below(3));
    traffic(50);
    status_all(0);
    idle(SCRUB_MARGIN);
    restore_tables();
    idle(SCRUB_MARGIN);
    status_clear(7);
    idle(STATUS_DELAY);
    status_all(1);
    traffic(60);
    idle(LATENCY + 2);
  endtask

  // MATCHING
  task automatic run_matching();
    bit [13:0] phi0;
    int z;
    hits_on = 0;
    write_curvature(90, '0);
    write_curvature(91, {1'b1, 14'h3fff, 14'h2000, 14'h1fff, 14'h0001});
    read_word(0, 0, 90, 1);
    read_word(1, 0, 91, 1);

    // ties go to the lower slot
    write_geometry(0, 49, geometry_fields(0, 64));
    write_geometry(0, 50, geometry_fields(0, 128));
    write_geometry(0, 51, geometry_fields(0, 256));
    wait_phase(2);
    plant(0, 49);
    plant(0, 50);
    plant(1, 60);
    plant(1, 62);
    wait_phase(0);
    shoot(0, 90, aim(0, 90, 0, 50, 0));
    shoot(1, 90, aim(1, 90, 1, 61, 32));
    step();
    require((found_of(expected(0)) & 4'b0001) != 0 && z_of(expected(0), 0) == -2,
            "tie at fraction 0 goes to slot 7");
    require((found_of(expected(1)) & 4'b0010) != 0, "tie at fraction 32 found");
    shoot(0, 90, aim(0, 90, 0, 50, 1));
    shoot(1, 90, aim(1, 90, 0, 49, 63));
    step();
    require(z_of(expected(0), 0) == 4, "fraction 1 picks the centre slot");

    // window edges and wrap-around
    wait_phase(3);
    plant(0, SIZE[0] - WINDOW / 2);
    plant(1, WINDOW / 2 - 2);
    plant(2, 30);
    plant(3, 41);
    wait_phase(0);
    for (int f = 0; f < 64; f += 21) begin
      shoot(0, 90, aim(0, 90, 0, 0, f));
      shoot(1, 90, aim(1, 90, 1, SIZE[1] - 1, f));
      step();
      require((found_of(expected(0)) & 4'b0001) != 0 && (found_of(expected(1)) & 4'b0010) != 0,
              "window wraps");
    end
    for (int k = 0; k < 2; k++) begin
      int near [2] = '{30 + WINDOW / 2, 31 - WINDOW / 2};
      int beyond [2] = '{31 + WINDOW / 2, 30 - WINDOW / 2};
      shoot(0, 90, aim(0, 90, 2, near[k]));
      shoot(1, 90, aim(1, 90, 3, near[k] + 11));
      step();
      require((found_of(expected(0)) & 4'b0100) != 0 && (found_of(expected(1)) & 4'b1000) != 0,
              "outermost window slots");
      shoot(0, 90, aim(0, 90, 2, beyond[k]));
      shoot(1, 90, aim(1, 90, 3, beyond[k] + 11));
      step();
      require((found_of(expected(0)) & 4'b0100) == 0 && (found_of(expected(1)) & 4'b1000) == 0,
              "hits just outside the window");
    end

    // rounding and saturation of z
    for (int i = 0; i < 8; i++) begin
      int offsets [8] = '{512, 513, -512, -511, -4096, 4095, -4096, 4095};
      int scales [8] = '{1, 1, 1, 1, 4095, 4095, -4096, -4096};
      write_geometry(3, 200 + i, geometry_fields(offsets[i], scales[i]));
    end
    wait_phase(4);
    for (int i = 0; i < 8; i++) plant(3, 200 + i);
    wait_phase(0);
    for (int i = 0; i < 8; i++) begin
      int wanted [8] = '{0, -1, 1, 0, 511, -512, -512, 511};
      phi0 = aim(0, 90, 3, 200 + i);
      shoot(0, 90, phi0);
      shoot(1, 90, phi0);
      step();
      z = z_of(expected(0), 3);
      require((found_of(expected(0)) & 4'b1000) != 0 && z == wanted[i],
              $sformatf("z rounding case %0d gives %0d", i, z));
    end

    // large products of both signs
    begin
      int offsets [24];
      int scales [24];
      int fractions [24];
      for (int i = 0; i < 24; i++) begin
        offsets[i] = below(8192) - 4096;
        scales[i] = below(8192) - 4096;
        fractions[i] = 1 + below(63);
        write_geometry(0, 100 + i, geometry_fields(offsets[i], scales[i]));
      end
      wait_phase(2);
      for (int i = 0; i < 24; i++) plant(0, 100 + i);
      wait_phase(0);
      for (int i = 0; i < 24; i += 2) begin
        shoot(0, 90, aim(0, 90, 0, 100 + i, fractions[i]));
        shoot(1, 90, aim(1, 90, 0, 101 + i, fractions[i + 1]));
        step();
        for (int l = 0; l < 2; l++) begin
          longint product = longint'(32 - fractions[i + l] - offsets[i + l]) * scales[i + l];
          longint wanted = (product + 512) >>> 10;
          if (wanted > 511) wanted = 511;
          if (wanted < -512) wanted = -512;
          require(z_of(expected(l), 0) == wanted, $sformatf("z of offset %0d scale %0d fraction %0d",
                  offsets[i + l], scales[i + l], fractions[i + l]));
        end
      end
    end

    // phi wrap-around through the shifts, random tracks on dense hits
    hits_on = 1;
    hit_rate = 500;
    repeat (40) begin
      shoot(0, 91, 14'(16384 - below(64)));
      shoot(1, 8'(random32()), 14'(random32()));
      step();
    end
    idle(LATENCY + 2);
  endtask

  // RANDOM MIXES
  function automatic void random_packet(ref bit [31:0] packet [$], input bit [7:0] hot [8]);
    int choice = below(100);
    int lane = below(2);
    int bank = below(4);
    int address = chance(600) ? hot[below(8)] : below(256);
    int bits = 0;
    bit [63:0] word;
    if (choice < 50) begin
      int m = choice < 30 ? lane * 5 : lane * 5 + 1 + bank;
      if (m % 5 != 0) address = chance(900) ? below(SIZE[bank]) : below(256);
      if (chance(300) && model.may_plant_single(m, address)) bits = 1;
      else if (chance(100) && model.doubles() < 2 && model.clean(m, address)) bits = 2;
      word = m % 5 == 0 ? {random32(), random32()} : random32();
      if (choice < 15 || (choice >= 30 && choice < 38)) begin
        for (int i = (m % 5 == 0 ? 3 : 1); i >= 0; i--) packet.push_back(data_word(word[16 * i +: 16]));
        packet.push_back(command_word(3'd0, 3'(m % 5), 1'(lane), word[63], 8'(address)));
      end else begin
        word = codeword(m, word);
        if (bits > 0) word = flipped(m, word, bits);
        for (int i = (m % 5 == 0 ? 3 : 1); i >= 0; i--) packet.push_back(data_word(word[16 * i +: 16]));
        packet.push_back(command_word(3'd1, 3'(m % 5), 1'(lane), word[0], 8'(address)));
      end
    end else if (choice < 70)
      packet.push_back(command_word(3'd2, 3'(below(5)), 1'(lane), chance(30) ? 1'b1 : 1'b0, 8'(address)));
    else if (choice < 85)
      packet.push_back(command_word(3'd3, 3'(random32()), 1'(lane), 1'(random32()),
                                    {5'(random32()), 3'(chance(50) ? 6 + below(2) : below(6))}));
    else if (choice < 90)
      packet.push_back(command_word(3'd4, 3'(random32()), 1'(lane), 1'(random32()),
                                    {5'(random32()), 3'(chance(700) ? below(6) : 6 + below(2))}));
    else begin
      repeat (below(6)) packet.push_back(data_word(16'(random32())));
      packet.push_back(command_word(3'(below(8)), 3'(below(8)), 1'(lane), 1'(random32()), 8'(address)));
    end
  endfunction

  task automatic random_traffic(int clocks, bit with_reset);
    bit [31:0] packet [$];
    bit [7:0] hot [8];
    bit late = 0;
    int reset_left = 0;
    for (int i = 0; i < 8; i++) hot[i] = 8'(random32());
    junk_on = 1;
    hits_on = 1;
    repeat (clocks) begin
      if (phase == 0 && chance(100)) hit_rate = below(700);
      oversize_rate = chance(5) ? 300 : 10;

      // frame anomalies
      if (late) begin
        phase = 0;
        late = 0;
      end else if (phase == 0 && chance(12)) marker_override = 2;
      else if (phase == 0 && chance(8)) begin
        marker_override = 2;
        late = 1;
      end else if (phase != 0 && chance(3)) begin
        phase = 0;
        frame_tag++;
      end

      // lanes
      if (packet.size() > 0 && chance(750)) begin
        trk0_valid = 1;
        trk0_data = packet.pop_front();
        if (chance(25)) shoot(1, hot[below(8)], 14'(random32()));
      end else begin
        if (packet.size() == 0 && chance(60)) random_packet(packet, hot);
        if (chance(450)) shoot(0, chance(600) ? hot[below(8)] : 8'(random32()), 14'(random32()));
        if (chance(450)) shoot(1, chance(600) ? hot[below(8)] : 8'(random32()), 14'(random32()));
      end
      if (trk0_valid && !trk0_data[31] && chance(60)) trk0_data[30:27] = 4'(random32());
      if (trk1_valid && !trk1_data[31] && chance(60)) trk1_data[30:27] = 4'(random32());
      if (chance(4)) begin
        trk1_valid = 1;
        trk1_data = chance(500) ? data_word(16'(random32())) : command_word(3'(random32()), 3'd0, 1, 0, 8'd0);
      end

      // reset
      if (reset_left > 0) reset_left--;
      else if (with_reset && chance(2)) reset_left = 1 + below(4);
      rst_n = reset_left == 0;

      if (reset_left == 0 && chance(2)) idle(WRITEBACK_IDLE + below(20));
      else if (reset_left == 0 && chance(1)) idle(SCRUB_IDLE + below(20));
      else step();
    end
    rst_n = 1;
    while (packet.size() > 0) send_config(packet.pop_front());
    junk_on = 0;
  endtask

  task automatic run_random();
    random_traffic(4000, 1);
    idle(WRITEBACK_IDLE);
    status_all(0);
    status_all(1);
    idle(LATENCY + 2);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    model = new();
    preamble();
    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "errors": run_errors();
      "frames": run_frames();
      "reset": run_reset();
      "matching": run_matching();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    if (model.bench_errors != 0) fail("model reports a bench error");
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in test %s", failures, test_name);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL cycle %0d watchdog in test %s", cycle, test_name);
    $finish;
  end

endmodule
