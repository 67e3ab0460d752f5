package ssm_model_pkg;

  // SIZES
  localparam int WINDOW = 12;
  localparam int LATENCY = 12;
  localparam int SUPERLAYERS = 4;
  localparam int MACROS = 10;                 // lane * 5 + table
  localparam int COUNTERS = 6;
  localparam int COUNTER_MAX = 65535;
  localparam int STATUS_DELAY = 16;
  localparam int SIZE [SUPERLAYERS] = '{160, 192, 224, 256};

  // The write-back and scrubber clocks are left free by the specification, so
  // the model credits them only after long idle stretches of the track bus.
  localparam int WRITEBACK_IDLE = 32;         // drains every requested write-back
  localparam int SCRUB_IDLE = 300;            // holds a full pass of every macro
  localparam int SCRUB_MARGIN = 64;           // lets a late scrub event reach its counter
  localparam int SHADOW_CLOCKS = 24;
  localparam int GEOMETRY_WRITE_DELAY = 7;    // command to bank, in clocks

  // COUNTERS
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int FRAME_ERRORS = 2;
  localparam int DROPPED_HITS = 3;
  localparam int PROTOCOL_ERRORS = 4;
  localparam int DROPPED_WRITES = 5;

  typedef struct packed {
    logic rst_n;
    logic [3:0][35:0] segment;
    logic frame;
    logic [3:0] tag;
    logic [1:0] valid;
    logic [1:0][31:0] data;
  } port_inputs;

  typedef struct {
    bit valid;
    bit [55:0] data;
    bit [55:0] mask;                          // bits compared exactly
    bit either;                               // other is accepted as well
    bit [55:0] other;
    bit ranged;                               // data[31:0] lies in low..high
    int low;
    int high;
  } expected_word;

  // A single-error word goes through these states for the corrected counter.
  // Its count can come from a track or from the scrubber at a clock the
  // model does not know, so most states only bound it.
  typedef enum int {
    UPSET_FRESH,                              // not surely counted yet, no clear since
    UPSET_CONFIRMED,                          // surely counted by settle
    UPSET_PAST,                               // counted by settle, a clear may have removed it
    UPSET_UNSURE,                             // may be counted, may still come
    UPSET_DONE                                // counted and cleared
  } upset_state;

  // Contents of a geometry word before a write that may still be in flight
  typedef struct {
    int stored_at;
    int macro;
    int address;
    bit [63:0] code;
    bit known;
  } geometry_store;

  typedef struct {
    upset_state state;
    bit attached;                             // the word still holds the error
    bit shadowed;                             // placed close to an earlier write-back
    int settle;
    int read_at;                              // track read that made the request
  } upset_record;

  class ssm_model;

    // TABLES
    bit [63:0] code [MACROS][256];
    bit known [MACROS][256];
    bit requested [MACROS][256];
    int upset [MACROS][256];
    int single_until [MACROS][256];
    int unknown_count [MACROS];
    int double_count [MACROS];
    int single_count [MACROS];
    upset_record upsets [int];
    int next_upset;
    geometry_store in_flight [$];

    // FRAMES
    bit in_step;
    int last_marker;
    bit [3:0] frame_tag;
    bit read_valid;
    bit [3:0] read_tag;
    bit [255:0] write_map [SUPERLAYERS];
    bit [255:0] read_map [SUPERLAYERS];

    // CONFIGURATION
    bit [63:0] data_register;
    int data_words;

    // STATUS
    int settled_certain [COUNTERS];
    int settled_uncertain [COUNTERS];
    int ring_certain [COUNTERS][STATUS_DELAY];
    int ring_uncertain [COUNTERS][STATUS_DELAY];
    bit wild [COUNTERS];
    int wild_source_time [COUNTERS];

    // PIPELINE
    expected_word line [2][16];
    bit line_valid [2][16];
    expected_word result [2];
    int now;
    bit reset_registered;
    bit reset_before;
    bit armed;
    int idle_clocks;
    int bench_errors;

    function new();
      for (int m = 0; m < MACROS; m++) begin
        for (int a = 0; a < 256; a++) begin
          code[m][a] = '0;
          known[m][a] = 0;
          requested[m][a] = 0;
          upset[m][a] = 0;
          single_until[m][a] = -1000000;
        end
        unknown_count[m] = scrubbed_words(m);
        double_count[m] = 0;
        single_count[m] = 0;
      end
      next_upset = 1;
      in_step = 0;
      last_marker = 0;
      frame_tag = '0;
      read_valid = 0;
      read_tag = '0;
      for (int s = 0; s < SUPERLAYERS; s++) begin
        write_map[s] = '0;
        read_map[s] = '0;
      end
      data_register = '0;
      data_words = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        settled_certain[c] = 0;
        settled_uncertain[c] = 0;
        for (int i = 0; i < STATUS_DELAY; i++) begin
          ring_certain[c][i] = 0;
          ring_uncertain[c][i] = 0;
        end
        wild[c] = 1;
        wild_source_time[c] = 0;
      end
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < 16; i++) line_valid[l][i] = 0;
        result[l] = idle_word();
      end
      now = 0;
      reset_registered = 0;
      reset_before = 0;
      armed = 0;
      idle_clocks = 0;
      bench_errors = 0;
    endfunction

    // SEC-DED (64,57) AND (32,26)
    static function bit [63:0] encode(bit [63:0] data, int width);
      bit [63:0] word = '0;
      int j = 0;
      for (int i = 1; i < width; i++)
        if ((i & (i - 1)) != 0) begin
          word[i] = data[j];
          j++;
        end
      for (int b = 0; (1 << b) < width; b++) begin
        bit parity = 0;
        for (int i = 1; i < width; i++)
          if (((i >> b) & 1) != 0 && i != (1 << b)) parity ^= word[i];
        word[1 << b] = parity;
      end
      for (int i = 1; i < width; i++) word[0] ^= word[i];
      return word;
    endfunction

    static function void decode(input bit [63:0] word, input int width,
                                output bit [63:0] fixed, output bit single, output bit double);
      int syndrome = 0;
      bit parity = 0;
      for (int i = 0; i < width; i++)
        if (word[i]) begin
          parity ^= 1;
          if (i != 0) syndrome ^= i;
        end
      fixed = word;
      single = parity;
      double = !parity && syndrome != 0;
      if (parity) fixed[syndrome] = !fixed[syndrome];
    endfunction

    static function bit [63:0] extract(bit [63:0] word, int width);
      bit [63:0] data = '0;
      int j = 0;
      for (int i = 1; i < width; i++)
        if ((i & (i - 1)) != 0) begin
          data[j] = word[i];
          j++;
        end
      return data;
    endfunction

    // WORD BOOKKEEPING
    static function int width_of(int m);
      return (m % 5 == 0) ? 64 : 32;
    endfunction

    static function int scrubbed_words(int m);
      return (m % 5 == 0) ? 256 : SIZE[m % 5 - 1];
    endfunction

    static function bit scrubbed(int m, int a);
      return a < scrubbed_words(m);
    endfunction

    // 0 unknown, 1 clean, 2 single, 3 double
    function int classify(int m, int a);
      bit [63:0] fixed;
      bit single, double;
      if (!known[m][a]) return 0;
      decode(code[m][a], width_of(m), fixed, single, double);
      return single ? 2 : (double ? 3 : 1);
    endfunction

    function void tally(int m, int a, int sign);
      if (!scrubbed(m, a)) return;
      case (classify(m, a))
        0: unknown_count[m] += sign;
        2: single_count[m] += sign;
        3: double_count[m] += sign;
        default: ;
      endcase
    endfunction

    function bit uncertain(int m, int a);
      return scrubbed(m, a) && classify(m, a) == 2;
    endfunction

    // UPSET STATES
    function void upset_detach(int m, int a, bit fixed);
      int id = upset[m][a];
      upset[m][a] = 0;
      if (id == 0 || !upsets.exists(id)) return;
      upsets[id].attached = 0;
      case (upsets[id].state)
        UPSET_FRESH:
          if (fixed) begin
            upsets[id].state = UPSET_CONFIRMED;
            upsets[id].settle = now;
          end else begin
            upsets[id].state = UPSET_UNSURE;
            upsets[id].settle = now + SCRUB_MARGIN;
          end
        UPSET_UNSURE: upsets[id].settle = now + SCRUB_MARGIN;
        UPSET_DONE: upsets.delete(id);
        default: ;
      endcase
    endfunction

    function void upset_clear(bit by_reset);
      int ids [$];
      foreach (upsets[id]) ids.push_back(id);
      foreach (ids[i]) begin
        int id = ids[i];
        case (upsets[id].state)
          UPSET_FRESH: upsets[id].state = UPSET_UNSURE;
          UPSET_CONFIRMED, UPSET_PAST:
            if (upsets[id].settle <= now) upsets[id].state = UPSET_DONE;
            else upsets[id].state = UPSET_PAST;
          UPSET_UNSURE:
            if (!upsets[id].attached && upsets[id].settle <= now) upsets[id].state = UPSET_DONE;
          default: ;
        endcase
        // Reset also flushes the write-back queues, so a counted word that is
        // still held can be found and counted again.
        if (by_reset && upsets[id].attached) upsets[id].state = UPSET_UNSURE;
        if (upsets[id].state == UPSET_DONE && !upsets[id].attached) upsets.delete(id);
      end
    endfunction

    function void store(int m, int a, bit [63:0] word);
      if (width_of(m) == 32) word[63:32] = '0;
      tally(m, a, -1);
      if (known[m][a] && classify(m, a) == 2) single_until[m][a] = now;
      withdraw(m, a);
      upset_detach(m, a, 0);
      code[m][a] = word;
      known[m][a] = 1;
      requested[m][a] = 0;
      tally(m, a, 1);
      if (uncertain(m, a)) begin
        upset_record record;
        record.shadowed = now - single_until[m][a] <= SHADOW_CLOCKS;
        record.state = record.shadowed ? UPSET_UNSURE : UPSET_FRESH;
        record.attached = 1;
        record.settle = 0;
        record.read_at = 0;
        upsets[next_upset] = record;
        upset[m][a] = next_upset;
        next_upset++;
      end
    endfunction

    function void fix(int m, int a);
      bit [63:0] fixed;
      bit single, double;
      decode(code[m][a], width_of(m), fixed, single, double);
      tally(m, a, -1);
      single_until[m][a] = now;
      upset_detach(m, a, 1);
      code[m][a] = fixed;
      requested[m][a] = 0;
      tally(m, a, 1);
    endfunction

    // A write one or two clocks after the counting track read cancels that
    // read's request before it is queued, so only the scrubber can have
    // counted the upset.
    function void withdraw(int m, int a);
      int id = upset[m][a];
      if (id == 0 || !upsets.exists(id)) return;
      if (upsets[id].state == UPSET_CONFIRMED && now - upsets[id].read_at <= 2)
        upsets[id].state = UPSET_FRESH;
    endfunction

    function bit shadowed(int m, int a);
      int id = upset[m][a];
      return id != 0 && upsets.exists(id) && upsets[id].shadowed;
    endfunction

    // STATUS COUNTERS
    function void count(int c, int amount = 1);
      ring_certain[c][now % STATUS_DELAY] += amount;
    endfunction

    function void advance_counters();
      int slot = now % STATUS_DELAY;
      for (int c = 0; c < COUNTERS; c++) begin
        settled_certain[c] += ring_certain[c][slot];
        settled_uncertain[c] += ring_uncertain[c][slot];
        ring_certain[c][slot] = 0;
        ring_uncertain[c][slot] = 0;
      end
    endfunction

    function bit wild_source(int c);
      for (int m = 0; m < MACROS; m++) begin
        if (unknown_count[m] > 0 && (c == CORRECTED || c == UNCORRECTABLE || c == DROPPED_WRITES))
          return 1;
        if (double_count[m] > 0 && c == UNCORRECTABLE) return 1;
        if (single_count[m] > 2 && (c == CORRECTED || c == DROPPED_WRITES)) return 1;
      end
      return 0;
    endfunction

    function void clear_counter(int c);
      settled_certain[c] = 0;
      settled_uncertain[c] = 0;
      for (int i = 0; i < STATUS_DELAY; i++) begin
        ring_uncertain[c][i] += ring_certain[c][i];
        ring_certain[c][i] = 0;
      end
      wild[c] = wild_source(c) || now < wild_source_time[c] + SCRUB_MARGIN;
    endfunction

    function void counter_range(int c, output int low, output int high);
      low = settled_certain[c];
      high = settled_certain[c] + settled_uncertain[c];
      for (int i = 0; i < STATUS_DELAY; i++) high += ring_certain[c][i] + ring_uncertain[c][i];
      if (c == CORRECTED)
        foreach (upsets[id])
          case (upsets[id].state)
            UPSET_CONFIRMED: begin
              high++;
              if (upsets[id].settle <= now) low++;
            end
            UPSET_DONE: ;
            default: high++;
          endcase
      if (wild[c]) high = COUNTER_MAX;
      if (low > COUNTER_MAX) low = COUNTER_MAX;
      if (high > COUNTER_MAX) high = COUNTER_MAX;
    endfunction

    // TABLE READS BY TRACKS
    function bit [63:0] track_read(int m, int a);
      bit [63:0] fixed;
      bit single, double;
      if (!known[m][a]) begin
        $display("MODEL: track reads table word %0d of macro %0d before it was written", a, m);
        bench_errors++;
      end
      decode(code[m][a], width_of(m), fixed, single, double);
      if (double) count(UNCORRECTABLE);
      if (single && !shadowed(m, a) && single_count[m] <= 2) begin
        int id = upset[m][a];
        requested[m][a] = 1;
        if (id != 0 && upsets.exists(id) && upsets[id].state == UPSET_FRESH) begin
          upsets[id].state = UPSET_CONFIRMED;
          upsets[id].settle = now + STATUS_DELAY;
          upsets[id].read_at = now;
        end
      end
      return double ? '1 : extract(fixed, width_of(m));
    endfunction

    function bit table_double(int m, int a);
      return classify(m, a) == 3;
    endfunction

    // MATCHING
    static function int modulo(int value, int size);
      int r = value % size;
      return r < 0 ? r + size : r;
    endfunction

    static function int predicted(bit [13:0] phi0, bit [13:0] shift, int s);
      int phi = (int'(phi0) + int'(shift)) % 16384;
      return (phi * SIZE[s]) >>> 8;
    endfunction

    function bit [55:0] run_track(int lane, bit [31:0] word);
      bit [3:0] tag = word[30:27];
      bit [3:0] id = word[26:23];
      bit [7:0] curvature = word[22:15];
      bit [13:0] phi0 = word[13:0];
      bit frame_error, table_error;
      bit [3:0] found = '0;
      bit [9:0] z [SUPERLAYERS];
      bit [63:0] shifts;
      int m = lane * 5;

      for (int s = 0; s < SUPERLAYERS; s++) z[s] = '0;
      frame_error = !in_step || !read_valid || tag != read_tag;
      if (frame_error) count(FRAME_ERRORS);
      table_error = table_double(m, curvature);
      shifts = track_read(m, curvature);

      if (!frame_error && !table_error)
        for (int s = 0; s < SUPERLAYERS; s++) begin
          int u = predicted(phi0, shifts[14 * s +: 14], s);
          int index = u >>> 6;
          int fraction = u % 64;
          int best = -1;
          int best_size = 1 << 20;
          int residual = 0;
          int position = 0;
          for (int k = 0; k < WINDOW; k++) begin
            int p = modulo(index + k - WINDOW / 2, SIZE[s]);
            int r = 64 * (k - WINDOW / 2) + 32 - fraction;
            int size = r < 0 ? -r : r;
            if (read_map[s][p] && size < best_size) begin
              best = k;
              best_size = size;
              residual = r;
              position = p;
            end
          end
          if (best >= 0) begin
            int g = m + 1 + s;
            if (table_double(g, position)) begin
              void'(track_read(g, position));
              table_error = 1;
            end else begin
              bit [63:0] geometry = track_read(g, position);
              int offset = $signed(geometry[12:0]);
              int scale = $signed(geometry[25:13]);
              longint product = longint'(residual - offset) * longint'(scale);
              longint value = (product + 512) >>> 10;
              if (value > 511) value = 511;
              if (value < -512) value = -512;
              found[s] = 1;
              z[s] = value[9:0];
            end
          end
        end

      return {1'b0, table_error, frame_error, tag, id, 1'b0,
              found[3], z[3], found[2], z[2], found[1], z[1], found[0], z[0]};
    endfunction

    // CONFIGURATION
    function expected_word reply_word(bit [31:0] command);
      expected_word e = idle_word();
      e.valid = 1;
      e.mask = '1;
      e.data = {1'b1, 2'b00, command[29:27], command[26:24], command[23], command[22],
                command[7:0], 5'b0, 32'b0};
      return e;
    endfunction

    function void run_command(bit [31:0] command);
      bit [2:0] opcode = command[29:27];
      bit [2:0] table_field = command[26:24];
      bit lane = command[23];
      bit half = command[22];
      bit [7:0] address = command[7:0];
      int needed = 0;
      bit malformed = 0;
      expected_word e;

      if (opcode <= 1) needed = (table_field == 0) ? 4 : 2;
      if (opcode >= 5) malformed = 1;
      if (opcode <= 2 && table_field >= 5) malformed = 1;
      if (opcode == 2 && table_field != 0 && half) malformed = 1;
      if (opcode == 3 && address[2:0] >= 6) malformed = 1;
      if (opcode == 4 && address[2:0] == 6) malformed = 1;
      if (data_words != needed) malformed = 1;
      data_words = 0;
      if (malformed) begin
        count(PROTOCOL_ERRORS);
        return;
      end

      case (opcode)
        0: begin
          bit [63:0] word = (table_field == 0) ? encode({7'b0, data_register[56:0]}, 64)
                                               : encode({38'b0, data_register[25:0]}, 32);
          note_store(table_field, address);
          note_store(5 + table_field, address);
          store(table_field, address, word);
          store(5 + table_field, address, word);
        end
        1: begin
          note_store(lane * 5 + table_field, address);
          store(lane * 5 + table_field, address, data_register);
        end
        2: begin
          int m = lane * 5 + table_field;
          bit [63:0] fixed;
          bit single, double;
          decode(code[m][address], width_of(m), fixed, single, double);
          e = reply_word(command);
          e.data[54] = single;
          e.data[53] = double;
          e.data[31:0] = half ? code[m][address][63:32] : code[m][address][31:0];
          if (!known[m][address]) begin
            e.mask[54:53] = '0;
            e.mask[31:0] = '0;
          end else if (uncertain(m, address)) begin
            // A write-back may or may not have landed, so both words are right.
            e.either = 1;
            e.other = e.data;
            e.other[54] = 0;
            e.other[31:0] = half ? fixed[63:32] : fixed[31:0];
          end
          place(lane, e);
        end
        3: begin
          e = reply_word(command);
          e.ranged = 1;
          e.mask[31:0] = '0;
          counter_range(address[2:0], e.low, e.high);
          place(lane, e);
        end
        4:
          if (address[2:0] == 7) begin
            for (int c = 0; c < COUNTERS; c++) clear_counter(c);
            upset_clear(0);
          end else begin
            clear_counter(address[2:0]);
            if (address[2:0] == CORRECTED) upset_clear(0);
          end
        default: ;
      endcase
    endfunction

    function void run_configuration(bit [31:0] word);
      if (!word[30]) begin
        data_register = {data_register[47:0], word[15:0]};
        if (data_words < 1000) data_words++;
      end else
        run_command(word);
    endfunction

    // FRAMES AND HITS
    function void run_frame(bit marker, bit [3:0] tag);
      if (marker) begin
        if (!in_step) begin
          in_step = 1;
          read_valid = 0;
        end else begin
          if (now - last_marker != 16) count(PROTOCOL_ERRORS);
          read_valid = now - last_marker == 16;
          read_tag = frame_tag;
          for (int s = 0; s < SUPERLAYERS; s++) read_map[s] = write_map[s];
        end
        for (int s = 0; s < SUPERLAYERS; s++) write_map[s] = '0;
        frame_tag = tag;
        last_marker = now;
      end else if (in_step && now - last_marker == 16) begin
        count(PROTOCOL_ERRORS);
        in_step = 0;
        read_valid = 0;
      end
    endfunction

    function void run_hits(bit [3:0][35:0] segment);
      for (int s = 0; s < SUPERLAYERS; s++)
        for (int j = 0; j < 4; j++) begin
          bit [8:0] slot = segment[s][9 * j +: 9];
          if (slot[8]) begin
            if (slot[7:0] >= SIZE[s]) count(DROPPED_HITS);
            else if (in_step) write_map[s][slot[7:0]] = 1;
          end
        end
    endfunction

    // PIPELINE
    static function expected_word idle_word();
      expected_word e;
      e.valid = 0;
      e.data = '0;
      e.mask = '1;
      e.either = 0;
      e.other = '0;
      e.ranged = 0;
      e.low = 0;
      e.high = 0;
      return e;
    endfunction

    function void place(int lane, expected_word e);
      line[lane][now % 16] = e;
      line_valid[lane][now % 16] = 1;
    endfunction

    function void place_result(int lane, bit [55:0] data);
      expected_word e = idle_word();
      e.valid = 1;
      e.data = data;
      place(lane, e);
    endfunction

    // SETTLING AFTER IDLE STRETCHES
    // A macro with more than two upsets can drop requests on a full queue, so
    // only the scrubber is trusted to clean it.
    function void fix_requested();
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++)
          if (requested[m][a] && single_count[m] <= 2 && classify(m, a) == 2) fix(m, a);
          else requested[m][a] = 0;
    endfunction

    function void scrub_pass();
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < scrubbed_words(m); a++)
          case (classify(m, a))
            2: if (!shadowed(m, a)) fix(m, a);
            3: settled_certain[UNCORRECTABLE]++;
            default: ;
          endcase
    endfunction

    // WRITES CUT BY RESET
    // The model stores a table word at its command, but a geometry write
    // reaches the bank only seven clocks later. Reset drops it if it would land
    // at the first clock of the registered reset or after, so the old word is
    // put back.
    function void note_store(int m, int a);
      geometry_store entry;
      if (m % 5 == 0) return;
      while (in_flight.size() > 0 && in_flight[0].stored_at < now - GEOMETRY_WRITE_DELAY)
        void'(in_flight.pop_front());
      entry.stored_at = now;
      entry.macro = m;
      entry.address = a;
      entry.code = code[m][a];
      entry.known = known[m][a];
      in_flight.push_back(entry);
    endfunction

    function void undo_late_writes();
      while (in_flight.size() > 0) begin
        geometry_store entry = in_flight.pop_back();
        int m = entry.macro;
        int a = entry.address;
        if (entry.stored_at + GEOMETRY_WRITE_DELAY < now) continue;
        if (entry.known) store(m, a, entry.code);
        else begin
          tally(m, a, -1);
          upset_detach(m, a, 0);
          code[m][a] = entry.code;
          known[m][a] = 0;
          requested[m][a] = 0;
          tally(m, a, 1);
        end
      end
    endfunction

    // RESET
    function void run_reset();
      for (int l = 0; l < 2; l++)
        for (int i = 0; i < 16; i++) line_valid[l][i] = 0;
      in_step = 0;
      read_valid = 0;
      data_words = 0;
      for (int c = 0; c < COUNTERS; c++) clear_counter(c);
      upset_clear(1);
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++) requested[m][a] = 0;
    endfunction

    // ONE CLOCK
    function void step(port_inputs in);
      bit ignore;
      int out_slot;
      now++;

      out_slot = modulo(now - LATENCY, 16);
      for (int l = 0; l < 2; l++) begin
        result[l] = idle_word();
        if (!reset_registered && line_valid[l][out_slot]) result[l] = line[l][out_slot];
        line_valid[l][out_slot] = 0;
      end
      if (reset_registered) armed = 1;

      advance_counters();
      if (reset_registered && !reset_before) undo_late_writes();
      if (reset_registered) run_reset();

      ignore = !in.rst_n || reset_registered;
      if (!ignore) begin
        run_frame(in.frame, in.tag);
        run_hits(in.segment);
        if (in.valid[1]) begin
          if (in.data[1][31]) count(PROTOCOL_ERRORS);
          else place_result(1, run_track(1, in.data[1]));
        end
        if (in.valid[0]) begin
          if (!in.data[0][31]) place_result(0, run_track(0, in.data[0]));
          else if (in.valid[1]) begin
            count(PROTOCOL_ERRORS);
            data_words = 0;
          end else
            run_configuration(in.data[0]);
        end
        // A dropped lane 1 word also ends the packet being collected on lane 0.
        if (in.valid[1] && in.data[1][31]) data_words = 0;
      end

      if (!ignore && !in.valid[0] && !in.valid[1]) idle_clocks++;
      else idle_clocks = 0;
      if (idle_clocks == WRITEBACK_IDLE) fix_requested();
      if (idle_clocks > 0 && idle_clocks % SCRUB_IDLE == 0) scrub_pass();

      for (int c = 0; c < COUNTERS; c++)
        if (wild_source(c)) begin
          wild[c] = 1;
          wild_source_time[c] = now;
        end
      reset_before = reset_registered;
      reset_registered = !in.rst_n;
    endfunction

    // CHECKING
    static function bit accepts(expected_word e, bit valid, bit [55:0] data);
      if (valid != e.valid) return 0;
      if (!valid) return data == '0;
      if ((data & e.mask) == (e.data & e.mask)) begin
        if (!e.ranged) return 1;
        return data[31:16] == '0 && int'(data[15:0]) >= e.low && int'(data[15:0]) <= e.high;
      end
      return e.either && (data & e.mask) == (e.other & e.mask);
    endfunction

    // Narrows the counter range of the reply placed in this clock.
    function void bound_reply(int lane, int low, int high);
      int slot = now % 16;
      if (line[lane][slot].low < low) line[lane][slot].low = low;
      if (line[lane][slot].high > high) line[lane][slot].high = high;
    endfunction

    static function string describe(expected_word e);
      string text;
      if (!e.valid) return "valid=0 data=0";
      text = $sformatf("valid=1 data=%014h", e.data);
      if (e.mask != '1) text = {text, $sformatf(" mask=%014h", e.mask)};
      if (e.ranged) text = {text, $sformatf(" counter %0d..%0d", e.low, e.high)};
      if (e.either) text = {text, $sformatf(" or %014h", e.other)};
      return text;
    endfunction

    // QUERIES FOR STIMULUS
    function bit [13:0] shift_of(int lane, int curvature, int s);
      bit [63:0] fixed;
      bit single, double;
      decode(code[lane * 5][curvature], 64, fixed, single, double);
      return extract(fixed, 64) >> (14 * s);
    endfunction

    function bit [63:0] stored(int m, int a);
      return code[m][a];
    endfunction

    function bit clean(int m, int a);
      return classify(m, a) == 1;
    endfunction

    // Raw-writing a single error next to an earlier one would shadow it, so
    // the bench asks before it plants one.
    function bit may_plant_single(int m, int a);
      return scrubbed(m, a) && classify(m, a) == 1 && single_count[m] < 2 &&
             now - single_until[m][a] > 2 * SHADOW_CLOCKS;
    endfunction

    function int singles_in(int m);
      return single_count[m];
    endfunction

    function int doubles();
      int total = 0;
      for (int m = 0; m < MACROS; m++) total += double_count[m];
      return total;
    endfunction

    function expected_word placed(int lane);
      return line_valid[lane][now % 16] ? line[lane][now % 16] : idle_word();
    endfunction

  endclass

endpackage
