// Configuration engine for table access, status commands and replies.
module ssm_config
  import ssm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // LANE INPUT REGISTERS
  input  logic                              word_valid,       // lane 0
  input  logic [31:0]                       word,
  input  logic                              other_valid,      // lane 1
  input  logic                              other_kind,

  // STATUS COUNTERS
  output logic [2:0]                        status_select,
  output logic [COUNTERS-1:0]               status_clear,
  input  logic [15:0]                       status_value,

  // CURVATURE TABLES AT P1
  output logic [LANES-1:0]                  crv_read,
  output logic [LANES-1:0]                  crv_write,
  output logic [7:0]                        crv_address,
  output logic [63:0]                       crv_data,

  // GEOMETRY BANKS AT P7
  output logic [LANES-1:0][SUPERLAYERS-1:0] geo_read,
  output logic [LANES-1:0][SUPERLAYERS-1:0] geo_write,
  output logic [7:0]                        geo_address,
  output logic [31:0]                       geo_data,

  // READ TAPS
  input  logic [LANES-1:0][63:0]                  crv_word,
  input  logic [LANES-1:0]                        crv_single,
  input  logic [LANES-1:0]                        crv_double,
  input  logic [LANES-1:0][SUPERLAYERS-1:0][31:0] geo_word,
  input  logic [LANES-1:0][SUPERLAYERS-1:0]       geo_single,
  input  logic [LANES-1:0][SUPERLAYERS-1:0]       geo_double,

  // REPLIES AT P12
  output logic [LANES-1:0]                  reply_valid,
  output logic [55:0]                       reply_data,

  output logic [1:0]                        protocol_event
);

  // WORD CHECKS
  // A configuration word needs lane 1 idle. A word on lane 1 with the kind bit
  // set is dropped as well, and either drop ends the packet.
  logic config_word;
  logic other_config;
  logic dropped;
  logic data_word;
  logic command_word;

  assign config_word = word_valid & word[TRK_KIND];
  assign other_config = other_valid & other_kind;
  assign dropped = config_word & other_valid | other_config;
  assign data_word = config_word & ~other_valid & ~word[CFG_COMMAND];
  assign command_word = config_word & ~other_valid & word[CFG_COMMAND];

  // DATA REGISTER
  logic        clk_data;
  logic [63:0] data_register;
  logic [2:0]  word_count;                    // 5 stands for more than four

  ssm_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (data_word),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  always_ff @(posedge clk_data) begin
    data_register <= {data_register[47:0], word[15:0]};
  end

  always_ff @(posedge clk) begin
    if (rst | command_word | dropped) begin
      word_count <= '0;
    end else if (data_word & (word_count != 3'd5)) begin
      word_count <= word_count + 3'd1;
    end
  end

  // COMMAND DECODE
  logic [2:0] opcode;
  logic [2:0] table_field;
  logic       lane_field;
  logic       half_field;
  logic [7:0] address_field;
  logic       table_access;
  logic       geometry;
  logic       needs_data;
  logic [2:0] needed_words;
  logic       malformed;
  logic       command;

  assign opcode = word[CFG_OPCODE_MSB:CFG_OPCODE_LSB];
  assign table_field = word[CFG_TABLE_MSB:CFG_TABLE_LSB];
  assign lane_field = word[CFG_LANE];
  assign half_field = word[CFG_HALF];
  assign address_field = word[7:0];

  assign table_access = (opcode == OP_WRITE) | (opcode == OP_RAW_WRITE) | (opcode == OP_READ);
  assign geometry = table_field != 3'd0;
  assign needs_data = (opcode == OP_WRITE) | (opcode == OP_RAW_WRITE);
  assign needed_words = needs_data ? (geometry ? 3'd2 : 3'd4) : 3'd0;

  assign malformed = (opcode > OP_STATUS_CLEAR)
                   | table_access & (table_field > 3'd4)
                   | (opcode == OP_READ) & geometry & half_field
                   | (opcode == OP_STATUS_READ) & (address_field[2:1] == 2'b11)
                   | (opcode == OP_STATUS_CLEAR) & (address_field[2:0] == 3'd6)
                   | (word_count != needed_words);

  // Commands sampled in the clock before reset rises still reach this point
  // while reset is high, so they are blocked here.
  assign command = command_word & ~malformed & ~rst;

  assign protocol_event = {other_config, config_word & other_valid | command_word & malformed};

  // CURVATURE ACCESS AT P1
  logic        curvature;
  logic [63:0] crv_encoded;

  assign curvature = command & table_access & ~geometry;

  ssm_secded_encode u_crv_encode (
    .data     (data_register[56:0]),
    .codeword (crv_encoded)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crv_access
    assign crv_write[lane] = curvature & ((opcode == OP_WRITE)
                           | (opcode == OP_RAW_WRITE) & (lane_field == 1'(lane)));
    assign crv_read[lane] = curvature & (opcode == OP_READ) & (lane_field == 1'(lane));
  end

  assign crv_address = address_field;
  assign crv_data = (opcode == OP_RAW_WRITE) ? data_register : crv_encoded;

  // STATUS ACCESS AT P1
  logic status_clear_all;

  assign status_select = address_field[2:0];
  assign status_clear_all = address_field[2:0] == 3'd7;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_clear
    assign status_clear[counter] = command & (opcode == OP_STATUS_CLEAR)
                                 & (status_clear_all | (address_field[2:0] == 3'(counter)));
  end

  // GEOMETRY WRITE DATA
  // Geometry writes are at least three clocks apart and wait six clocks for
  // their slot, so two entries suffice. An entry is refilled in the same edge
  // in which the macro takes its old contents.
  logic             geo_push;
  logic             geo_pop;
  logic             push_slot;
  logic             pop_slot;
  logic [31:0]      geo_encoded;
  logic [1:0][31:0] geo_pending;

  assign geo_push = command & needs_data & geometry;

  ssm_secded_encode #(
    .N (32),
    .K (26)
  ) u_geo_encode (
    .data     (data_register[25:0]),
    .codeword (geo_encoded)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      push_slot <= 1'b0;
      pop_slot <= 1'b0;
    end else begin
      push_slot <= push_slot ^ geo_push;
      pop_slot <= pop_slot ^ geo_pop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_pending
    logic        clk_slot;
    logic [31:0] codeword;

    ssm_clock_gate u_gate (
      .clk       (clk),
      .enable    (geo_push & (push_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      codeword <= (opcode == OP_RAW_WRITE) ? data_register[31:0] : geo_encoded;
    end

    assign geo_pending[slot] = codeword;
  end

  // COMMAND LINE
  // Stage k holds the command sampled k clocks ago. Stages 1 to 6 carry reads,
  // status reads and geometry writes, and stages 7 to 11 only the replies.
  // Reply data joins at stage 1 (status), 3 (curvature) and 9 (geometry).
  localparam int LAST = 11;

  typedef struct packed {
    logic [1:0] opcode;                       // low bits, the opcode is 0 to 3
    logic [2:0] table_field;
    logic       lane;
    logic       half;
    logic [7:0] address;
  } command_t;

  typedef struct packed {
    logic        single_error;
    logic        double_error;
    logic [31:0] data;
  } reply_t;

  logic [LAST:1] line_valid;
  logic [LAST:1] line_enable;
  command_t      line_command [1:LAST];
  logic [15:0]   line_status [1:2];
  reply_t        line_reply [3:LAST];

  assign line_enable[1] = command & (opcode != OP_STATUS_CLEAR) & (geometry | opcode[1]);

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_line
    logic     clk_stage;
    command_t command_register;

    if (stage > 1) begin : g_enable
      command_t previous;

      assign previous = line_command[stage-1];
      assign line_enable[stage] = line_valid[stage-1] & ((stage <= 6) | previous.opcode[1]);
    end

    ssm_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (clk_stage)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        line_valid[stage] <= 1'b0;
      end else begin
        line_valid[stage] <= line_enable[stage];
      end
    end

    if (stage == 1) begin : g_first
      logic [15:0] status_register;

      always_ff @(posedge clk_stage) begin
        command_register <= '{opcode[1:0], table_field, lane_field, half_field, address_field};
        status_register <= status_value;
      end

      assign line_status[1] = status_register;
    end else begin : g_next
      always_ff @(posedge clk_stage) begin
        command_register <= line_command[stage-1];
      end
    end

    assign line_command[stage] = command_register;

    if (stage == 2) begin : g_status
      logic [15:0] status_register;

      always_ff @(posedge clk_stage) begin
        status_register <= line_status[1];
      end

      assign line_status[2] = status_register;
    end

    if (stage >= 3) begin : g_reply
      reply_t incoming;
      reply_t reply_register;

      if (stage == 3) begin : g_curvature
        command_t    entry;
        logic [63:0] selected;

        assign entry = line_command[2];
        assign selected = crv_word[entry.lane];

        always_comb begin
          if ((entry.opcode == OP_READ[1:0]) & (entry.table_field == 3'd0)) begin
            incoming.single_error = crv_single[entry.lane];
            incoming.double_error = crv_double[entry.lane];
            incoming.data = entry.half ? selected[63:32] : selected[31:0];
          end else begin
            incoming = '{1'b0, 1'b0, {16'd0, line_status[2]}};
          end
        end
      end else if (stage == 9) begin : g_geometry
        command_t         entry;
        logic [2:0]       source;             // lane and bank
        logic [7:0][31:0] words;
        logic [7:0]       single_flags;
        logic [7:0]       double_flags;

        assign entry = line_command[8];
        assign source = {entry.lane, 2'(entry.table_field - 3'd1)};
        assign words = geo_word;
        assign single_flags = geo_single;
        assign double_flags = geo_double;

        always_comb begin
          if ((entry.opcode == OP_READ[1:0]) & (entry.table_field != 3'd0)) begin
            incoming.single_error = single_flags[source];
            incoming.double_error = double_flags[source];
            incoming.data = words[source];
          end else begin
            incoming = line_reply[8];
          end
        end
      end else begin : g_shift
        assign incoming = line_reply[stage-1];
      end

      always_ff @(posedge clk_stage) begin
        reply_register <= incoming;
      end

      assign line_reply[stage] = reply_register;
    end
  end

  // GEOMETRY ACCESS AT P7
  command_t   geo_entry;
  logic       geo_command;
  logic [1:0] geo_bank;

  assign geo_entry = line_command[6];
  assign geo_command = line_valid[6] & ~rst & (geo_entry.opcode != OP_STATUS_READ[1:0])
                     & (geo_entry.table_field != 3'd0);
  assign geo_bank = 2'(geo_entry.table_field - 3'd1);
  assign geo_pop = geo_command & ~geo_entry.opcode[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_geo_lane
    for (genvar bank = 0; bank < SUPERLAYERS; bank++) begin : g_geo_bank
      logic selected;

      assign selected = geo_command & (geo_bank == 2'(bank));
      assign geo_write[lane][bank] = selected & ((geo_entry.opcode == OP_WRITE[1:0])
                                   | (geo_entry.opcode == OP_RAW_WRITE[1:0]) & (geo_entry.lane == 1'(lane)));
      assign geo_read[lane][bank] = selected & (geo_entry.opcode == OP_READ[1:0])
                                  & (geo_entry.lane == 1'(lane));
    end
  end

  assign geo_address = geo_entry.address;
  assign geo_data = geo_pending[pop_slot];

  // REPLY
  command_t last_command;
  reply_t   last_reply;

  assign last_command = line_command[LAST];
  assign last_reply = line_reply[LAST];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reply
    assign reply_valid[lane] = line_valid[LAST] & (last_command.lane == 1'(lane));
  end

  assign reply_data = {1'b1, last_reply.single_error, last_reply.double_error, 1'b0, last_command,
                       5'd0, last_reply.data};

endmodule
