// Table port against one of its mutants on a shared table, each with its own capture and decoder.
module ssm_port_miter #(
  parameter int WIDTH = 32,                   // codeword bits
  parameter int LIMIT = 4,                    // scrubbed words, at most WORDS
  parameter bit LEMMAS = 1'b1,                // internal properties that make the induction close
  parameter int COVER = 0                     // 1 kept history, 2 extra capture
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

  // CLOCK
  logic clk;
  logic rst_last;                             // registered reset at the previous edge

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  // ENVIRONMENT
  // A configuration command takes the pipeline slot of its own clock, so it
  // never meets a track read in a macro. A command whose table access would
  // fall while the registered reset is high, or in the clock after it, is lost.
  always_comb begin
    assume (!(track_read && (config_read || config_write)));
    assume (!(config_write && (rst || rst_last)));
  end

  // ORIGINAL
  logic             original_write;
  logic [7:0]       original_address;
  logic [WIDTH-1:0] original_write_data;
  logic [WIDTH-1:0] original_write_mask;
  logic [$clog2(WIDTH)-1:0] original_position;
  logic             original_read_done;
  logic             original_corrected;
  logic             original_uncorrectable;
  logic             original_dropped;
  logic [WIDTH-1:0] original_word;
  logic [WIDTH-1:0] original_fixed;
  logic             original_single;
  logic             original_double;

  ssm_table_port #(
    .WIDTH (WIDTH),
    .LIMIT (LIMIT)
  ) u_original (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .track_read          (track_read),
    .track_address       (track_address),
    .config_read         (config_read),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .check_single        (original_single),
    .check_double        (original_double),
    .check_corrected     (original_fixed),
    .check_position      (original_position),
    .macro_write         (original_write),
    .macro_address       (original_address),
    .macro_write_data    (original_write_data),
    .macro_write_mask    (original_write_mask),
    .read_done           (original_read_done),
    .corrected_event     (original_corrected),
    .uncorrectable_event (original_uncorrectable),
    .dropped_event       (original_dropped)
  );

  // MUTANT
  logic             mutant_write;
  logic [7:0]       mutant_address;
  logic [WIDTH-1:0] mutant_write_data;
  logic [WIDTH-1:0] mutant_write_mask;
  logic [$clog2(WIDTH)-1:0] mutant_position;
  logic             mutant_read_done;
  logic             mutant_corrected;
  logic             mutant_uncorrectable;
  logic             mutant_dropped;
  logic [WIDTH-1:0] mutant_word;
  logic [WIDTH-1:0] mutant_fixed;
  logic             mutant_single;
  logic             mutant_double;

  ssm_table_port_mutant #(
    .WIDTH (WIDTH),
    .LIMIT (LIMIT)
  ) u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .track_read          (track_read),
    .track_address       (track_address),
    .config_read         (config_read),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .check_single        (mutant_single),
    .check_double        (mutant_double),
    .check_corrected     (mutant_fixed),
    .check_position      (mutant_position),
    .macro_write         (mutant_write),
    .macro_address       (mutant_address),
    .macro_write_data    (mutant_write_data),
    .macro_write_mask    (mutant_write_mask),
    .read_done           (mutant_read_done),
    .corrected_event     (mutant_corrected),
    .uncorrectable_event (mutant_uncorrectable),
    .dropped_event       (mutant_dropped)
  );

  // SHARED TABLE
  // Only the original drives the table. The mutant's pins are asserted equal
  // to the original's in every clock, so up to the first difference the
  // mutant reads exactly what its own table would hold.
  //
  // The kit macro of 256 words with a variable bit mask takes the solver far
  // too long, so a table of WORDS words stands in for it. It behaves as the
  // kit model behind the wrapper does: a write merges the masked bits and
  // keeps the read data, because the wrapper holds read enable low. The
  // addresses are kept below WORDS and the scrubber wraps within them. Left
  // out are the other 252 words, the scrub range of a full bank, the memory
  // enable (always asserted here) and the BIST port.
  localparam int WORDS = 4;

  logic [WIDTH-1:0] table_word [WORDS];
  logic [1:0]       table_address;
  logic [WIDTH-1:0] read_data;

  if (LIMIT > WORDS) begin : g_limit
    $error("LIMIT must not exceed the %0d table words", WORDS);
  end

  assign table_address = original_address[1:0];

  always_comb begin
    assume (track_address < 8'(WORDS));
    assume (config_address < 8'(WORDS));
  end

  always_ff @(posedge clk) begin
    if (original_write) begin
      table_word[table_address] <= table_word[table_address] & ~original_write_mask
                                   | original_write_data & original_write_mask;
    end else begin
      read_data <= table_word[table_address];
    end
  end

  // CAPTURE AND DECODE
  logic clk_original_capture;
  logic clk_mutant_capture;

  ssm_clock_gate u_gate_original (
    .clk       (clk),
    .enable    (original_read_done),
    .scan_en   (1'b0),
    .gated_clk (clk_original_capture)
  );

  ssm_clock_gate u_gate_mutant (
    .clk       (clk),
    .enable    (mutant_read_done),
    .scan_en   (1'b0),
    .gated_clk (clk_mutant_capture)
  );

  always_ff @(posedge clk_original_capture) begin
    original_word <= read_data;
  end

  always_ff @(posedge clk_mutant_capture) begin
    mutant_word <= read_data;
  end

  ssm_secded_decode #(
    .N (WIDTH),
    .K (K)
  ) u_original_decode (
    .codeword     (original_word),
    .data         (),
    .corrected    (original_fixed),
    .error_position (original_position),
    .single_error (original_single),
    .double_error (original_double)
  );

  ssm_secded_decode #(
    .N (WIDTH),
    .K (K)
  ) u_mutant_decode (
    .codeword     (mutant_word),
    .data         (),
    .corrected    (mutant_fixed),
    .error_position (mutant_position),
    .single_error (mutant_single),
    .double_error (mutant_double)
  );

  // OUTPUTS
  // Macro pins decide the table contents, the events feed the status
  // counters, and the captured word carries every read into results, replies
  // and the decoder flags.
  always_comb begin
    output_pins: assert (mutant_write == original_write && mutant_address == original_address
                         && (!original_write || mutant_write_mask == original_write_mask
                             && (mutant_write_data & mutant_write_mask) == (original_write_data & original_write_mask)));
    output_events: assert (mutant_corrected == original_corrected
                           && mutant_uncorrectable == original_uncorrectable
                           && mutant_dropped == original_dropped);
    output_word: assert (mutant_word == original_word);
  end

  // LEMMAS
  // Every register but the write-back history and the read-done flag matches.
  // The mutant's history holds the original's and at most the write-backs
  // that the original's reset cleared. While no read is pending, the captured
  // word is the word that the table holds. The scrubber and the queued
  // addresses stay within the table, because an address beyond it would
  // alias a word here.
  //
  // A word read for a check stays in the read data and then in the captured
  // word until its check, unless a write at the edge after the read changed
  // it, which cancels the check or matches the newest history entry. The two
  // queue entries name different words. An entry's word still has odd parity
  // and differs from the entry in its bit, because the word can change only
  // through a configuration write, which cancels the entry.
  if (LEMMAS) begin : g_lemmas
    always_comb begin
      assert (u_mutant.slot_valid == u_original.slot_valid);
      assert (u_mutant.head == u_original.head);
      assert (u_mutant.g_slot[0].address == u_original.g_slot[0].address);
      assert (u_mutant.g_slot[1].address == u_original.g_slot[1].address);
      assert (u_mutant.g_slot[0].position == u_original.g_slot[0].position);
      assert (u_mutant.g_slot[1].position == u_original.g_slot[1].position);
      assert (u_mutant.g_slot[0].value == u_original.g_slot[0].value);
      assert (u_mutant.g_slot[1].value == u_original.g_slot[1].value);
      assert (u_mutant.scrub_pointer == u_original.scrub_pointer);
      assert (u_mutant.read_checked == u_original.read_checked);
      assert (u_mutant.check_valid == u_original.check_valid);
      assert (u_mutant.read_address == u_original.read_address);
      assert (u_mutant.check_address == u_original.check_address);
      assert (u_mutant.check_cancel == u_original.check_cancel);
      assert (u_mutant.history_address == u_original.history_address);
      assert ((u_original.history_valid & ~u_mutant.history_valid) == '0);
      assert (original_read_done || original_word == read_data);
      assert (u_original.scrub_pointer < 8'(LIMIT));
      assert (u_original.g_slot[0].address < 8'(WORDS));
      assert (u_original.g_slot[1].address < 8'(WORDS));
      assert (!(&u_original.slot_valid) || u_original.g_slot[0].address != u_original.g_slot[1].address);
      assert (u_original.read_address < 8'(WORDS));
      assert (u_original.check_address < 8'(WORDS));
      assert (!u_original.read_checked || read_data == table_word[u_original.read_address[1:0]]);
      assert (!u_original.check_valid || u_original.check_cancel || u_original.history_match[0]
              || original_word == table_word[u_original.check_address[1:0]]);
    end

    // word of each queue entry
    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic [WIDTH-1:0] entry_word;

      assign entry_word = table_word[u_original.g_slot[slot].address[1:0]];

      always_comb begin
        assert (!u_original.slot_valid[slot] || ^entry_word);
        assert (!u_original.slot_valid[slot]
                || entry_word[u_original.g_slot[slot].position] != u_original.g_slot[slot].value);
      end
    end
  end

  // COVERS
  // The mutant's history matches a checked word that the original's reset
  // cleared, or the mutant captures a word after a write-back.
  if (COVER == 1) begin : g_history_cover
    always_comb begin
      history_kept: cover (u_original.check_valid && |(u_mutant.history_match & ~u_original.history_match));
    end
  end

  if (COVER == 2) begin : g_capture_cover
    always_comb begin
      extra_capture: cover (mutant_read_done && !original_read_done && u_original.history_valid[0]);
    end
  end

endmodule
