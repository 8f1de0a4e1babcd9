// Newtown-CHK testbench reference and traffic

`timescale 1ns/1ps

package chk_tb_pkg;

  localparam int STREAMS = 4;
  localparam int ENTRIES = 256;

  // Lane register reset values
  localparam int RESET_MIN = 2048;
  localparam int RESET_NORMAL = 8192;
  localparam int RESET_MAX = 65536;
  localparam logic [63:0] RESET_STRICT = 64'h0000_FFFE_0000_0000;
  localparam logic [63:0] RESET_LOOSE = 64'h0000_FFE0_0000_0000;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [63:0] descriptor;
    int accepted_edge;
  } expected_t;

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int expect_result;
    bit check_data;
    logic [31:0] expected;
    logic [31:0] mask;
    string label;
  } ring_op_t;

  // Register accesses waiting for the ring master
  class ring_script;
    ring_op_t queue [$];

    function void post(bit write, logic [15:0] addr, logic [31:0] wdata, int expect_result,
                       bit check_data, logic [31:0] expected, logic [31:0] mask, string label);
      ring_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.expect_result = expect_result;
      op.check_data = check_data;
      op.expected = expected;
      op.mask = mask;
      op.label = label;
      queue.push_back(op);
    endfunction
  endclass

  function automatic logic [63:0] descriptor(int stream, bit last, bit forced, int length, logic [39:0] end_offset);
    return {3'b000, last, forced, 17'(length), end_offset, 2'(stream)};
  endfunction

  function automatic string describe(logic [63:0] value);
    string text;
    text = $sformatf("{stream %0d, last %0d, forced %0d, length %0d, end %0d", value[1:0], value[60], value[59], value[58:42], value[41:2]);
    if (value[63:61] != 3'b000)
      text = {text, ", reserved bits set"};
    return {text, "}"};
  endfunction

  // Xorshift generator, so runs repeat whatever the simulator's own seed
  class random_source;
    logic [63:0] state;

    function new(int seed, int source);
      state = (64'(seed) + 64'(source + 1)) * 64'h9E37_79B9_7F4A_7C15;
      state = state ^ (state >> 29);
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] x;
      if (high <= low)
        return low;
      x = next();
      return low + int'(x % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Beats for the four ingress streams
  class traffic_source;
    random_source random;
    beat_t queue [STREAMS][$];
    bit enabled [STREAMS];
    bit finish_files;
    int size_low;
    int size_high;
    int short_percent;
    int short_high;
    int size_choices [$];
    int idle_percent;
    int idle_high;
    int keep_error_percent;
    int empty_end_percent;
    logic [7:0] alphabet [$];
    bit avoid_on;
    logic [7:0] avoid_value;
    int file_left [STREAMS];
    bit file_empty_end [STREAMS];
    int gap_left [STREAMS];

    function new(int seed);
      random = new(seed, 1);
      avoid_on = 1'b0;
      avoid_value = '0;
      defaults();
    endfunction

    function void defaults();
      size_choices.delete();
      size_low = 65;
      size_high = 512;
      short_percent = 0;
      short_high = 8;
      idle_percent = 0;
      idle_high = 4;
      keep_error_percent = 0;
      empty_end_percent = 0;
      finish_files = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        enabled[stream] = 1'b0;
        file_left[stream] = -1;
        file_empty_end[stream] = 1'b0;
        gap_left[stream] = 0;
      end
    endfunction

    // Take a byte of the alphabet, stepping past the avoided value
    function logic [7:0] random_byte();
      logic [63:0] x;
      int index;
      logic [7:0] value;
      x = random.next();
      if (alphabet.size() == 0) begin
        value = x[7:0];
        return avoid_on && value == avoid_value ? value ^ 8'h01 : value;
      end
      index = int'(x[31:0] % 32'(alphabet.size()));
      value = alphabet[index];
      if (avoid_on && value == avoid_value && alphabet.size() > 1)
        value = alphabet[(index + 1) % alphabet.size()];
      return value;
    endfunction

    function logic [63:0] random_data();
      logic [63:0] data;
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = random_byte();
      return data;
    endfunction

    function int pick_file_size();
      if (size_choices.size() > 0)
        return size_choices[random.range(0, size_choices.size() - 1)];
      if (random.chance(short_percent))
        return random.range(0, short_high);
      return random.range(size_low, size_high);
    endfunction

    function beat_t make_beat(int stream);
      beat_t beat;
      int bytes;
      logic [7:0] extra;

      if (file_left[stream] < 0) begin
        file_left[stream] = pick_file_size();
        file_empty_end[stream] = file_left[stream] > 0 && file_left[stream] % 8 == 0 && random.chance(empty_end_percent);
      end
      if (file_left[stream] > 8 || (file_left[stream] == 8 && file_empty_end[stream])) begin
        bytes = 8;
        beat.last = 1'b0;
        file_left[stream] = file_left[stream] - 8;
      end else begin
        bytes = file_left[stream];
        beat.last = 1'b1;
        file_left[stream] = -1;
      end
      beat.data = random_data();
      beat.keep = 8'hFF >> (8 - bytes);

      // Break tkeep now and then
      if (keep_error_percent > 0 && random.chance(keep_error_percent)) begin
        if (!beat.last) begin
          beat.keep = 8'(random.range(0, 254));
        end else if (bytes <= 6) begin
          extra = 8'(random.next()) & (8'hFF << (bytes + 1));
          if (extra == 8'h00)
            extra = 8'h80;
          beat.keep = beat.keep | extra;
        end
      end
      return beat;
    endfunction

    function bit next_beat(int stream, output beat_t beat);
      beat = '0;
      if (queue[stream].size() > 0) begin
        beat = queue[stream].pop_front();
        return 1'b1;
      end
      if (!enabled[stream] || (finish_files && file_left[stream] < 0))
        return 1'b0;
      beat = make_beat(stream);
      return 1'b1;
    endfunction

    // Idle cycles after an accepted beat
    function void after_beat(int stream);
      if (idle_percent > 0 && random.chance(idle_percent))
        gap_left[stream] = random.range(1, idle_high);
    endfunction

    function bit in_gap(int stream);
      if (gap_left[stream] == 0)
        return 1'b0;
      gap_left[stream] = gap_left[stream] - 1;
      return 1'b1;
    endfunction

    function void queue_file(int stream, int bytes);
      beat_t beat;
      int left;
      left = bytes;
      do begin
        beat.data = random_data();
        beat.last = left <= 8;
        beat.keep = beat.last ? 8'hFF >> (8 - left) : 8'hFF;
        queue[stream].push_back(beat);
        left = left - 8;
      end while (left > 0);
    endfunction

    function bit pending(int stream);
      return queue[stream].size() > 0 || (enabled[stream] && file_left[stream] >= 0);
    endfunction
  endclass

  // Hash, cut rules and descriptors of the four lanes
  class chunk_reference;
    int hash_width;
    logic [63:0] width_mask;
    int min_size [STREAMS];
    int normal_size [STREAMS];
    int max_size [STREAMS];
    logic [63:0] strict [STREAMS];
    logic [63:0] loose [STREAMS];
    logic [63:0] gear [STREAMS][ENTRIES];
    bit gear_known [STREAMS][ENTRIES];
    logic [31:0] stage_value [STREAMS];
    bit stage_known [STREAMS];
    logic [63:0] hash [STREAMS];
    int count [STREAMS];
    logic [39:0] offset [STREAMS];
    bit protocol_error [STREAMS];
    logic [47:0] bytes [STREAMS];
    logic [31:0] chunks [STREAMS];
    logic [31:0] forced [STREAMS];
    logic [31:0] files [STREAMS];
    expected_t expected [STREAMS][$];

    function new();
      set_width(64);
      for (int lane = 0; lane < STREAMS; lane++) begin
        reset_lane(lane);
        stage_known[lane] = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          gear[lane][i] = '0;
          gear_known[lane][i] = 1'b0;
        end
      end
    endfunction

    function void set_width(int width);
      hash_width = width;
      width_mask = width >= 64 ? '1 : (64'd1 << width) - 64'd1;
      for (int lane = 0; lane < STREAMS; lane++) begin
        strict[lane] = strict[lane] & width_mask;
        loose[lane] = loose[lane] & width_mask;
      end
    endfunction

    // Clear what a core reset clears, gear tables aside
    function void reset_lane(int lane);
      min_size[lane] = RESET_MIN;
      normal_size[lane] = RESET_NORMAL;
      max_size[lane] = RESET_MAX;
      strict[lane] = RESET_STRICT & width_mask;
      loose[lane] = RESET_LOOSE & width_mask;
      stage_value[lane] = '0;
      stage_known[lane] = 1'b1;
      hash[lane] = '0;
      count[lane] = 0;
      offset[lane] = '0;
      protocol_error[lane] = 1'b0;
      clear_counters(lane);
      expected[lane].delete();
    endfunction

    function void clear_counters(int lane);
      bytes[lane] = '0;
      chunks[lane] = '0;
      forced[lane] = '0;
      files[lane] = '0;
    endfunction

    function void set_sizes(int lane, int min_value, int normal_value, int max_value, logic [63:0] strict_mask, logic [63:0] loose_mask);
      min_size[lane] = min_value & 32'h1_FFFF;
      normal_size[lane] = normal_value & 32'h1_FFFF;
      max_size[lane] = max_value & 32'h1_FFFF;
      strict[lane] = strict_mask & width_mask;
      loose[lane] = loose_mask & width_mask;
    endfunction

    function void push(int stream, logic [63:0] value, int accepted_edge);
      expected_t entry;
      entry.descriptor = value;
      entry.accepted_edge = accepted_edge;
      expected[stream].push_back(entry);
    endfunction

    // Predict the descriptors of one accepted beat
    function void predict(int stream, logic [63:0] data, logic [7:0] keep, bit last, int accepted_edge);
      int taken;
      int cut;
      bit cut_forced;
      int length;
      logic [63:0] h;
      logic [63:0] mask;

      taken = 8;
      if (last) begin
        taken = 0;
        while (taken < 8 && keep[taken])
          taken = taken + 1;
        if ((keep >> taken) != 8'h00)
          protocol_error[stream] = 1'b1;
      end else if (keep != 8'hFF) begin
        protocol_error[stream] = 1'b1;
      end
      bytes[stream] = bytes[stream] + 48'(taken);

      h = hash[stream];
      cut = 0;
      cut_forced = 1'b0;
      for (int k = 1; k <= taken; k++) begin
        h = ((h << 1) + gear[stream][data[8*k-1 -: 8]]) & width_mask;
        length = count[stream] + k;
        mask = length < normal_size[stream] ? strict[stream] : loose[stream];
        if (cut == 0) begin
          if (length >= max_size[stream]) begin
            cut = k;
            cut_forced = 1'b1;
          end else if (length >= min_size[stream] && (h & mask) == 64'd0) begin
            cut = k;
          end
        end
      end

      if (!last) begin
        if (cut != 0) begin
          push(stream, descriptor(stream, 1'b0, cut_forced, count[stream] + cut, offset[stream] + 40'(cut)), accepted_edge);
          count[stream] = 8 - cut;
        end else begin
          count[stream] = count[stream] + 8;
        end
        offset[stream] = offset[stream] + 40'd8;
        hash[stream] = h;
        return;
      end

      if (cut == 0) begin
        push(stream, descriptor(stream, 1'b1, 1'b0, count[stream] + taken, offset[stream] + 40'(taken)), accepted_edge);
      end else if (cut == taken) begin
        push(stream, descriptor(stream, 1'b1, cut_forced, count[stream] + taken, offset[stream] + 40'(taken)), accepted_edge);
      end else begin
        push(stream, descriptor(stream, 1'b0, cut_forced, count[stream] + cut, offset[stream] + 40'(cut)), accepted_edge);
        push(stream, descriptor(stream, 1'b1, 1'b0, taken - cut, offset[stream] + 40'(taken)), accepted_edge);
      end
      hash[stream] = '0;
      count[stream] = 0;
      offset[stream] = '0;
    endfunction

    function void count_descriptor(logic [63:0] value);
      int stream;
      stream = int'(value[1:0]);
      chunks[stream] = chunks[stream] + 1;
      if (value[59])
        forced[stream] = forced[stream] + 1;
      if (value[60])
        files[stream] = files[stream] + 1;
    endfunction
  endclass

  // One lane's cut state, as one guess at the edge where a register write took effect
  localparam int SWITCH_CHANGES = 128;

  class lane_view;
    int min_size;
    int normal_size;
    int max_size;
    logic [63:0] strict;
    logic [63:0] loose;
    logic [63:0] hash;
    int count;
    logic [39:0] offset;
    expected_t expected [$];
    bit switched;
    // Edges at which each change of the run may have taken effect in this view
    int earliest [SWITCH_CHANGES];
    int latest [SWITCH_CHANGES];

    function void take(chunk_reference model, int lane);
      min_size = model.min_size[lane];
      normal_size = model.normal_size[lane];
      max_size = model.max_size[lane];
      strict = model.strict[lane];
      loose = model.loose[lane];
      hash = model.hash[lane];
      count = model.count[lane];
      offset = model.offset[lane];
      expected = model.expected[lane];
    endfunction

    function void give(chunk_reference model, int lane);
      model.min_size[lane] = min_size;
      model.normal_size[lane] = normal_size;
      model.max_size[lane] = max_size;
      model.strict[lane] = strict;
      model.loose[lane] = loose;
      model.hash[lane] = hash;
      model.count[lane] = count;
      model.offset[lane] = offset;
      model.expected[lane] = expected;
    endfunction

    function lane_view copy();
      lane_view twin;
      twin = new();
      twin.min_size = min_size;
      twin.normal_size = normal_size;
      twin.max_size = max_size;
      twin.strict = strict;
      twin.loose = loose;
      twin.hash = hash;
      twin.count = count;
      twin.offset = offset;
      twin.expected = expected;
      twin.switched = switched;
      twin.earliest = earliest;
      twin.latest = latest;
      return twin;
    endfunction

    // Same state and same descriptors to come, so the two views behave alike from here on
    function bit same(lane_view other);
      if (min_size != other.min_size || normal_size != other.normal_size || max_size != other.max_size ||
          strict !== other.strict || loose !== other.loose || hash !== other.hash ||
          count != other.count || offset !== other.offset || switched != other.switched ||
          expected.size() != other.expected.size())
        return 1'b0;
      foreach (expected[i])
        if (expected[i] !== other.expected[i])
          return 1'b0;
      return 1'b1;
    endfunction

    // Take over the edges of a view that behaves alike
    function void merge(lane_view other);
      for (int change = 0; change < SWITCH_CHANGES; change++) begin
        if (other.earliest[change] < earliest[change])
          earliest[change] = other.earliest[change];
        if (other.latest[change] > latest[change])
          latest[change] = other.latest[change];
      end
    endfunction
  endclass

endpackage
