// Release 1.1 table port against the bit-mask write-back port, each with its own table, capture and decoder.
module ssm_port_r11_miter #(
  parameter int WIDTH = 32,                   // codeword bits
  parameter bit LEMMAS = 1'b1,                // internal properties that make the induction close
  parameter bit COVER = 1'b0
) (
  input logic             rst,
  input logic             track_read,
  input logic [7:0]       track_address,
  input logic             config_read,
  input logic             config_write,
  input logic [7:0]       config_address,
  input logic [WIDTH-1:0] config_data
);

  localparam int K = (WIDTH == 64) ? 57 : 26;
  localparam int WORDS = 4;

  // CLOCK
  logic clk;
  logic first = 1'b1;                         // clock before the first edge

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // ENVIRONMENT
  // Both ports see the same commands under the lane's rules, and the
  // addresses stay within the table model. The port starts in reset.
  //
  // A single event upset in a stored word between its read and its
  // write-back is not an input of the port and is left out. Release 1.1
  // wrote the whole corrected word back and so also erased a second upset in
  // that word, while the new port writes the one bit in error.
  always_comb begin
    assume (!(track_read && (config_read || config_write)));
    assume (track_address < 8'(WORDS));
    assume (config_address < 8'(WORDS));
    if (first) begin
      assume (rst);
    end
  end

  // RELEASE 1.1
  logic             release_write;
  logic [7:0]       release_address;
  logic [WIDTH-1:0] release_write_data;
  logic             release_read_done;
  logic             release_corrected;
  logic             release_uncorrectable;
  logic             release_dropped;
  logic [WIDTH-1:0] release_word;
  logic [WIDTH-1:0] release_fixed;
  logic             release_single;
  logic             release_double;

  ssm_table_port_r11 #(
    .WIDTH (WIDTH),
    .LIMIT (WORDS)
  ) u_release (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .track_read          (track_read),
    .track_address       (track_address),
    .config_read         (config_read),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .check_single        (release_single),
    .check_double        (release_double),
    .check_corrected     (release_fixed),
    .macro_write         (release_write),
    .macro_address       (release_address),
    .macro_write_data    (release_write_data),
    .read_done           (release_read_done),
    .corrected_event     (release_corrected),
    .uncorrectable_event (release_uncorrectable),
    .dropped_event       (release_dropped)
  );

  // BIT MASK PORT
  logic             port_write;
  logic [7:0]       port_address;
  logic [WIDTH-1:0] port_write_data;
  logic [WIDTH-1:0] port_write_mask;
  logic [$clog2(WIDTH)-1:0] port_position;
  logic             port_read_done;
  logic             port_corrected;
  logic             port_uncorrectable;
  logic             port_dropped;
  logic [WIDTH-1:0] port_word;
  logic [WIDTH-1:0] port_fixed;
  logic             port_single;
  logic             port_double;

  ssm_table_port #(
    .WIDTH (WIDTH),
    .LIMIT (WORDS)
  ) u_port (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .track_read          (track_read),
    .track_address       (track_address),
    .config_read         (config_read),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .check_single        (port_single),
    .check_double        (port_double),
    .check_corrected     (port_fixed),
    .check_position      (port_position),
    .macro_write         (port_write),
    .macro_address       (port_address),
    .macro_write_data    (port_write_data),
    .macro_write_mask    (port_write_mask),
    .read_done           (port_read_done),
    .corrected_event     (port_corrected),
    .uncorrectable_event (port_uncorrectable),
    .dropped_event       (port_dropped)
  );

  // TABLES
  // Each port has a table of WORDS words that behaves as the kit macro behind
  // the wrapper: a write merges the masked bits and keeps the read data,
  // because read enable is held low. Release 1.1 drove every mask bit. The
  // words start free and equal. Left out are the other 252 words, the scrub
  // range of a full bank, the memory enable (always asserted) and the BIST
  // port.
  logic [WIDTH-1:0] release_table [WORDS];
  logic [WIDTH-1:0] release_read_data;
  logic [WIDTH-1:0] port_table [WORDS];
  logic [WIDTH-1:0] port_read_data;

  always_ff @(posedge clk) begin
    if (release_write) begin
      release_table[release_address[1:0]] <= release_write_data;
    end else begin
      release_read_data <= release_table[release_address[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      port_table[port_address[1:0]] <= port_table[port_address[1:0]] & ~port_write_mask
                                       | port_write_data & port_write_mask;
    end else begin
      port_read_data <= port_table[port_address[1:0]];
    end
  end

  always_comb begin
    if (first) begin
      for (int word = 0; word < WORDS; word++) begin
        assume (release_table[word] == port_table[word]);
      end
    end
  end

  // CAPTURE AND DECODE
  logic clk_release_capture;
  logic clk_port_capture;

  ssm_clock_gate u_gate_release (
    .clk       (clk),
    .enable    (release_read_done),
    .scan_en   (1'b0),
    .gated_clk (clk_release_capture)
  );

  ssm_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (port_read_done),
    .scan_en   (1'b0),
    .gated_clk (clk_port_capture)
  );

  always_ff @(posedge clk_release_capture) begin
    release_word <= release_read_data;
  end

  always_ff @(posedge clk_port_capture) begin
    port_word <= port_read_data;
  end

  ssm_secded_decode #(
    .N (WIDTH),
    .K (K)
  ) u_release_decode (
    .codeword       (release_word),
    .data           (),
    .corrected      (release_fixed),
    .error_position (),
    .single_error   (release_single),
    .double_error   (release_double)
  );

  ssm_secded_decode #(
    .N (WIDTH),
    .K (K)
  ) u_port_decode (
    .codeword       (port_word),
    .data           (),
    .corrected      (port_fixed),
    .error_position (port_position),
    .single_error   (port_single),
    .double_error   (port_double)
  );

  // OUTPUTS
  logic tables_equal;

  always_comb begin
    tables_equal = 1'b1;
    for (int word = 0; word < WORDS; word++) begin
      tables_equal &= port_table[word] == release_table[word];
    end
  end

  always_comb begin
    output_table: assert (tables_equal);
    output_events: assert (port_corrected == release_corrected
                           && port_uncorrectable == release_uncorrectable
                           && port_dropped == release_dropped);
    output_read_done: assert (port_read_done == release_read_done);
    output_word: assert (port_word == release_word);
  end

  // LEMMAS
  // The two ports differ only in what a queue entry holds. An entry of
  // release 1.1 holds the word that the new port makes when it writes its
  // bit into the table. The two entries name different words in the table.
  // A word read for a check is in the read data and then in the captured
  // word until its check, unless a write at the edge after the read changed
  // it, which cancels the check or matches the newest history entry.
  if (LEMMAS) begin : g_lemmas
    logic [WIDTH-1:0] checked_word;
    logic [WIDTH-1:0] read_word;

    assign checked_word = port_table[u_port.check_address[1:0]];
    assign read_word = port_table[u_port.read_address[1:0]];

    always_comb begin
      assert (u_port.slot_valid == u_release.slot_valid);
      assert (u_port.head == u_release.head);
      assert (u_port.g_slot[0].address == u_release.g_slot[0].address);
      assert (u_port.g_slot[1].address == u_release.g_slot[1].address);
      assert (u_port.scrub_pointer == u_release.scrub_pointer);
      assert (u_port.read_checked == u_release.read_checked);
      assert (u_port.check_valid == u_release.check_valid);
      assert (u_port.read_address == u_release.read_address);
      assert (u_port.check_address == u_release.check_address);
      assert (u_port.check_cancel == u_release.check_cancel);
      assert (u_port.history_valid == u_release.history_valid);
      assert (u_port.history_address == u_release.history_address);
      assert (port_read_data == release_read_data);
      assert (u_port.scrub_pointer < 8'(WORDS));
      assert (u_port.read_address < 8'(WORDS));
      assert (u_port.check_address < 8'(WORDS));
      assert (u_port.g_slot[0].address < 8'(WORDS));
      assert (u_port.g_slot[1].address < 8'(WORDS));
      assert (!(&u_port.slot_valid) || u_port.g_slot[0].address != u_port.g_slot[1].address);
      assert (!u_port.read_checked || port_read_data == read_word);
      assert (!u_port.check_valid || u_port.check_cancel || u_port.history_match[0]
              || port_word == checked_word);
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_queued
      logic [WIDTH-1:0] bit_mask;
      logic [WIDTH-1:0] queued_word;

      assign bit_mask = WIDTH'(1) << u_port.g_slot[slot].position;
      assign queued_word = port_table[u_port.g_slot[slot].address[1:0]] & ~bit_mask
                         | {WIDTH{u_port.g_slot[slot].value}} & bit_mask;

      always_comb begin
        assert (!u_port.slot_valid[slot] || queued_word == u_release.g_slot[slot].data);
      end
    end
  end

  // COVERS
  // A bit is written back, and a request finds both entries taken.
  if (COVER) begin : g_covers
    always_comb begin
      bit_written: cover (port_write && !config_write);
      request_dropped: cover (port_dropped);
    end
  end

endmodule
