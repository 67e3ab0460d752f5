// Table port of release 1.1, the reference of the write-back miter.
module ssm_table_port_r11 #(
  parameter int WIDTH = 64,                   // codeword bits
  parameter int LIMIT = 256                   // scrubbed words
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             track_read,
  input  logic [7:0]       track_address,
  input  logic             config_read,
  input  logic             config_write,
  input  logic [7:0]       config_address,
  input  logic [WIDTH-1:0] config_data,

  input  logic             check_single,      // decoder flags of the captured word
  input  logic             check_double,
  input  logic [WIDTH-1:0] check_corrected,

  output logic             macro_write,
  output logic [7:0]       macro_address,
  output logic [WIDTH-1:0] macro_write_data,
  output logic             read_done,         // macro output holds a new word

  output logic             corrected_event,
  output logic             uncorrectable_event,
  output logic             dropped_event
);

  // QUEUE STATE
  logic [1:0]            slot_valid;
  logic [1:0][7:0]       slot_address;
  logic [1:0][WIDTH-1:0] slot_data;
  logic                  head;                // slot written back next
  logic [7:0]            head_address;
  logic [WIDTH-1:0]      head_data;
  logic                  queue_busy;

  assign head_address = slot_address[head];
  assign head_data = slot_data[head];
  assign queue_busy = |slot_valid;

  // ARBITRATION
  // A track read and a configuration access never meet, because a
  // configuration command keeps both lanes free in its own slot.
  logic config_access;
  logic fixed_access;
  logic write_back;
  logic scrub;
  logic [7:0] scrub_pointer;

  assign config_access = config_read | config_write;
  assign fixed_access = track_read | config_access;
  assign write_back = queue_busy & ~fixed_access;
  assign scrub = ~queue_busy & ~fixed_access;

  always_comb begin
    if (track_read) begin
      macro_address = track_address;
    end else if (config_access) begin
      macro_address = config_address;
    end else if (queue_busy) begin
      macro_address = head_address;
    end else begin
      macro_address = scrub_pointer;
    end
  end

  assign macro_write = config_write | write_back;
  assign macro_write_data = config_write ? config_data : head_data;

  // SCRUBBER
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
    end else if (scrub) begin
      scrub_pointer <= (scrub_pointer == 8'(LIMIT - 1)) ? '0 : scrub_pointer + 8'd1;
    end
  end

  // READS IN FLIGHT
  // A configuration write cancels the write-back of any read of the same word
  // that is still on its way to the decoder, and the read is not counted.
  logic       read_checked;                   // track or scrub read at the last edge
  logic [7:0] read_address;
  logic       check_valid;                    // captured word came from a track or scrub read
  logic [7:0] check_address;
  logic       check_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_checked <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_checked <= track_read | scrub;
      check_valid <= read_checked;
    end
  end

  always_ff @(posedge clk) begin
    read_done <= ~macro_write;
    read_address <= macro_address;
    check_address <= read_address;
    check_cancel <= config_write & (config_address == read_address);
  end

  // WRITE-BACK REQUEST
  logic [3:0]      history_valid;             // write-backs at the last four edges
  logic [3:0][7:0] history_address;
  logic [1:0]      slot_match;
  logic [3:0]      history_match;
  logic            request;
  logic            cancelled;
  logic            accepted;
  logic [1:0]      slot_keep;
  logic            room;
  logic            target;
  logic            push;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_match
    assign slot_match[slot] = slot_valid[slot] & (slot_address[slot] == check_address);
  end

  for (genvar age = 0; age < 4; age++) begin : g_history_match
    assign history_match[age] = history_valid[age] & (history_address[age] == check_address);
  end

  assign request = check_valid & check_single;
  assign cancelled = check_cancel | config_write & (config_address == check_address);
  assign accepted = request & ~cancelled & ~(|slot_match) & ~(|history_match);

  assign corrected_event = accepted;
  assign uncorrectable_event = check_valid & check_double;
  assign dropped_event = accepted & ~room;

  // QUEUE UPDATE
  // The oldest entry is written back first. A free slot is refilled in the
  // same edge that empties it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_keep
    assign slot_keep[slot] = slot_valid[slot]
                           & ~(write_back & (head == 1'(slot)))
                           & ~(config_write & (slot_address[slot] == config_address));
  end

  assign room = ~&slot_keep;
  assign target = slot_keep[0];
  assign push = accepted & room;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= 1'b0;
    end else begin
      slot_valid[0] <= slot_keep[0] | push & ~target;
      slot_valid[1] <= slot_keep[1] | push & target;
      head <= (&slot_keep) ? head : slot_keep[1];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             clk_slot;
    logic [7:0]       address;
    logic [WIDTH-1:0] data;

    ssm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (target == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      address <= check_address;
      data <= check_corrected;
    end

    assign slot_address[slot] = address;
    assign slot_data[slot] = data;
  end

  // WRITE-BACK HISTORY
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[2:0], write_back};
    end
  end

  always_ff @(posedge clk) begin
    history_address <= {history_address[2:0], head_address};
  end

endmodule
