// Sungari-FXM top-level testbench

// Bench types and helpers
package fxm_bench_pkg;

  localparam int PARTITIONS = 4;
  localparam int LANES = 4;
  localparam int SLOTS = 40;
  localparam int CLIENT_SPACE = 32;
  localparam int STREAMS = 2;

  typedef struct {
    logic [511:0] data;
    logic         first;
    logic         last;
    logic         error;
    logic [5:0]   bytes;
  } beat_t;

  typedef struct {
    logic [32:0] key;
    logic [1:0]  group;
    logic [4:0]  client;
    longint      cycle;
  } lookup_t;

  typedef struct {
    logic [1:0]  group;
    logic [4:0]  client;
    logic        hit;
    logic [15:0] subif;
    longint      cycle;
  } meta_t;

  typedef struct {
    logic [1:0]  group;
    logic [4:0]  client;
    logic [1:0]  tags;
    logic [11:0] outer_vid;
    logic [11:0] inner_vid;
    logic [15:0] subif;
  } flow_t;

  typedef enum int {
    KIND_DATA,
    KIND_START,
    KIND_TERMINATE,
    KIND_IDLE,
    KIND_ORDERED,
    KIND_ERROR
  } block_kind_t;

  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED = 8'h4B;
  localparam logic [7:0] TERMINATE_TYPE [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  localparam logic [7:0] POLY_BUCKET = 8'h07;
  localparam logic [7:0] POLY_OVERFLOW = 8'h1D;

  // Block encoding
  function automatic logic [65:0] data_block(input logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] control_block(input logic [7:0] block_type, input logic [55:0] rest);
    return {rest, block_type, 2'b10};
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(TYPE_IDLE, 56'd0);
  endfunction

  function automatic logic [65:0] start_block();
    return control_block(TYPE_START, 56'hD5_5555_5555_5555);
  endfunction

  function automatic logic [65:0] terminate_block(input int count, input logic [55:0] bytes);
    return control_block(TERMINATE_TYPE[count], bytes);
  endfunction

  // Block classes
  function automatic block_kind_t classify(input logic [65:0] block, output int count);
    logic [7:0] block_type;
    block_type = block[9:2];
    count = 0;
    if (block[1:0] == 2'b01) begin
      count = 8;
      return KIND_DATA;
    end
    if (block[1:0] != 2'b10)
      return KIND_ERROR;
    if (block_type == TYPE_IDLE)
      return (block[65:10] == 56'd0) ? KIND_IDLE : KIND_ERROR;
    if (block_type == TYPE_START)
      return KIND_START;
    if (block_type == TYPE_ORDERED)
      return KIND_ORDERED;
    for (int n = 0; n < 8; n++) begin
      if (block_type == TERMINATE_TYPE[n]) begin
        count = n;
        return KIND_TERMINATE;
      end
    end
    return KIND_ERROR;
  endfunction

  // Lookup hashes
  function automatic logic [7:0] crc8(input logic [32:0] key, input logic [7:0] poly);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int i = 32; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? poly : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [32:0] flow_key(input flow_t flow);
    return {flow.tags, flow.group, flow.client, flow.outer_vid, flow.inner_vid};
  endfunction

  function automatic logic [63:0] flow_entry(input flow_t flow, input logic valid);
    return {valid, 14'd0, flow_key(flow), flow.subif};
  endfunction

  // Key of a start beat
  function automatic logic [32:0] beat_key(input logic [1:0] group, input logic [4:0] client,
                                           input logic [511:0] data, input logic [5:0] bytes);
    int          held;
    logic        outer;
    logic        inner;
    logic [15:0] outer_type;
    logic [15:0] inner_type;
    logic [11:0] outer_vid;
    logic [11:0] inner_vid;
    held = (bytes == 6'd0) ? 64 : int'(bytes);
    outer_type = {data[8*12 +: 8], data[8*13 +: 8]};
    inner_type = {data[8*16 +: 8], data[8*17 +: 8]};
    outer = (held >= 16) && (outer_type == 16'h8100 || outer_type == 16'h88A8);
    inner = outer && (held >= 20) && (inner_type == 16'h8100);
    outer_vid = outer ? {data[8*14 +: 4], data[8*15 +: 8]} : 12'd0;
    inner_vid = inner ? {data[8*18 +: 4], data[8*19 +: 8]} : 12'd0;
    return {inner, outer, group, client, outer_vid, inner_vid};
  endfunction

  function automatic string beat_text(input beat_t beat);
    return $sformatf("start %0d end %0d error %0d bytes %0d data[127:0] %h", beat.first, beat.last, beat.error,
                     beat.bytes, beat.data[127:0]);
  endfunction

endpackage

module sungari_fxm_tb;

  import fxm_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MERGE_LATENCY = 3;
  localparam int RESET_GRACE = 4;
  localparam int REGISTER_TIMEOUT = 4000;
  localparam int LOOKUP_SLACK = 12;
  localparam int REPORT_LIMIT = 40;
  localparam int CLEAR_GAP = 256 + 3;
  localparam int READER_HELD = 8;

  localparam int LANE_OFF = 0;
  localparam int LANE_FULL = 1;
  localparam int LANE_LINE = 2;
  localparam int LANE_RANDOM = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int TAG_NONE = 0;
  localparam int TAG_FLOW = 1;
  localparam int TAG_RANDOM = 2;

  localparam logic [11:0] CAL_A = 12'h000;
  localparam logic [11:0] CAL_B = 12'h040;
  localparam logic [11:0] CAL_CTRL = 12'h080;
  localparam logic [11:0] REGION = 12'h100;
  localparam logic [11:0] DROP_COUNT = 12'h200;
  localparam logic [11:0] ERROR_COUNT = 12'h201;
  localparam logic [15:0] TABLE_DATA = 16'h4000;
  localparam logic [15:0] TABLE_WRITE = 16'h4004;
  localparam logic [15:0] TABLE_CLEAR = 16'h4005;
  localparam logic [15:0] SENSOR = 16'h4008;

  // Clocks, resets and scan
  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          sensor_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          sensor_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [75:0]   scan_in = '0;
  wire  [75:0]   scan_out;

  // Lanes
  logic [1055:0] pcs_block = '0;
  logic [15:0]   pcs_valid = '0;
  logic [95:0]   pcs_slot = '0;

  // Streams
  wire           stream0_valid;
  logic          stream0_ready = 1'b0;
  wire  [511:0]  stream0_data;
  wire           stream0_start;
  wire           stream0_end;
  wire  [5:0]    stream0_bytes;
  wire  [1:0]    stream0_group;
  wire  [4:0]    stream0_client;
  wire           stream0_error;
  wire           stream1_valid;
  logic          stream1_ready = 1'b0;
  wire  [511:0]  stream1_data;
  wire           stream1_start;
  wire           stream1_end;
  wire  [5:0]    stream1_bytes;
  wire  [1:0]    stream1_group;
  wire  [4:0]    stream1_client;
  wire           stream1_error;

  // Metadata
  wire           meta0_valid;
  logic          meta0_ready = 1'b0;
  wire  [15:0]   meta0_subif;
  wire           meta0_hit;
  wire  [1:0]    meta0_group;
  wire  [4:0]    meta0_client;
  wire           meta1_valid;
  logic          meta1_ready = 1'b0;
  wire  [15:0]   meta1_subif;
  wire           meta1_hit;
  wire  [1:0]    meta1_group;
  wire  [4:0]    meta1_client;

  // Register port and sensor
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           sensor_alarm;

  sungari_fxm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pcs_block      (pcs_block),
    .pcs_valid      (pcs_valid),
    .pcs_slot       (pcs_slot),
    .stream0_valid  (stream0_valid),
    .stream0_ready  (stream0_ready),
    .stream0_data   (stream0_data),
    .stream0_start  (stream0_start),
    .stream0_end    (stream0_end),
    .stream0_bytes  (stream0_bytes),
    .stream0_group  (stream0_group),
    .stream0_client (stream0_client),
    .stream0_error  (stream0_error),
    .stream1_valid  (stream1_valid),
    .stream1_ready  (stream1_ready),
    .stream1_data   (stream1_data),
    .stream1_start  (stream1_start),
    .stream1_end    (stream1_end),
    .stream1_bytes  (stream1_bytes),
    .stream1_group  (stream1_group),
    .stream1_client (stream1_client),
    .stream1_error  (stream1_error),
    .meta0_valid    (meta0_valid),
    .meta0_ready    (meta0_ready),
    .meta0_subif    (meta0_subif),
    .meta0_hit      (meta0_hit),
    .meta0_group    (meta0_group),
    .meta0_client   (meta0_client),
    .meta1_valid    (meta1_valid),
    .meta1_ready    (meta1_ready),
    .meta1_subif    (meta1_subif),
    .meta1_hit      (meta1_hit),
    .meta1_group    (meta1_group),
    .meta1_client   (meta1_client),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sensor_clk     (sensor_clk),
    .sensor_rst_n   (sensor_rst_n),
    .sensor_alarm   (sensor_alarm)
  );

  // Case replay memories
  localparam int CASE_MAX_REGS = 4096;
  localparam int CASE_MAX_LANES = 16384;
  localparam int CASE_MAX_BEATS = 8192;
  localparam int CASE_MAX_META = 4096;
  logic [47:0]   case_regs [CASE_MAX_REGS];
  logic [1167:0] case_lanes [CASE_MAX_LANES];
  logic [527:0]  case_beats [CASE_MAX_BEATS];
  logic [23:0]   case_metas [CASE_MAX_META];
  logic [31:0]   case_counts [4];

  // Core clock period
  real core_period = 0.8888;

  `include "case_names.svh"

  class FxmBench;

    // Run state
    string  test_name = "";
    longint cycle = 0;
    longint cycle_limit = 60000;
    int     error_total = 0;
    bit     finished = 1'b0;

    // Report a failure
    function void fail(input string message);
      error_total++;
      if (error_total <= REPORT_LIMIT)
        $display("ERROR [cycle %0d] %s", cycle, message);
      else if (error_total == REPORT_LIMIT + 1)
        $display("ERROR further errors not shown");
    endfunction

    function void note(input string message);
      $display("[cycle %0d] %s: %s", cycle, test_name, message);
    endfunction

    // Finish the run
    function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (error_total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_total);
      $finish;
    endfunction

    // Random numbers
    logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(input int limit);
      if (limit <= 1)
        return 0;
      return int'(random32() % limit);
    endfunction

    function logic [65:0] random_block();
      return {2'(random32()), random32(), random32()};
    endfunction

    // Stimulus state
    int          calendar_client [PARTITIONS][2][SLOTS];
    logic [8:0]  calendar_register [PARTITIONS][2][SLOTS];
    int          active_copy [PARTITIONS];
    int          next_slot [PARTITIONS];
    int          lane_mode [PARTITIONS];
    int          lane_percent [PARTITIONS];
    int          line_credit [PARTITIONS];
    bit          switch_requested [PARTITIONS];
    bit          switch_armed [PARTITIONS];
    int          switch_hold_slot [PARTITIONS];
    int          switch_copy [PARTITIONS];
    int          switch_count [PARTITIONS];
    int          switch_closes [PARTITIONS];
    bit          slot_hold_idle [PARTITIONS][SLOTS];
    longint      blocks_presented [PARTITIONS];
    longint      lane_cycles [PARTITIONS];
    int          client_limit = 12;
    bit          junk_enable = 1'b1;
    int          high_slot_percent = 0;
    int          flood_slot [PARTITIONS] = '{-1, -1, -1, -1};
    logic [65:0] flood_block = '0;

    logic [65:0] source_queue [PARTITIONS][CLIENT_SPACE][$];
    bit          source_auto [PARTITIONS][CLIENT_SPACE];
    int          source_gap_eighths [PARTITIONS][CLIENT_SPACE];
    int          source_gap_credit [PARTITIONS][CLIENT_SPACE];
    int          source_tag_percent [PARTITIONS][CLIENT_SPACE];
    int          frame_lengths [PARTITIONS][$];
    int          frame_length_low [PARTITIONS];
    int          frame_length_high [PARTITIONS];
    longint      frames_built = 0;

    // Case replay
    bit            case_written [16384];
    bit            case_active = 1'b0;
    bit            case_checking = 1'b0;
    int            case_line = 0;
    int            case_lane_count = 0;

    // Client model
    bit          model_in_packet [PARTITIONS][CLIENT_SPACE];
    bit          model_dropping [PARTITIONS][CLIENT_SPACE];
    bit          model_row_open [PARTITIONS][CLIENT_SPACE];
    bit          model_first_row [PARTITIONS][CLIENT_SPACE];
    int          model_words [PARTITIONS][CLIENT_SPACE];
    int          model_packet_rows [PARTITIONS][CLIENT_SPACE];
    int          model_region_rows [PARTITIONS][CLIENT_SPACE];
    logic [511:0] model_row [PARTITIONS][CLIENT_SPACE];
    int          model_errors [PARTITIONS];
    int          model_drops [PARTITIONS];

    beat_t       expected_beats [PARTITIONS][CLIENT_SPACE][$];
    longint      expected_total = 0;
    bit          drops_allowed [PARTITIONS];
    bit          discard_rest [PARTITIONS][CLIENT_SPACE];
    int          flushable [PARTITIONS][CLIENT_SPACE];
    int          drops_seen [PARTITIONS];
    longint      beats_checked = 0;
    int          mismatches = 0;
    longint      packets_checked = 0;

    // Lookup model
    logic [127:0] table_now [3][256];
    logic [127:0] table_before [3][256];
    logic [127:0] table_staging = '0;
    logic [3:0]   staging_known = 4'h0;
    longint      table_request_cycle = -1;
    longint      table_ack_cycle = -1;
    bit          table_pending = 1'b0;
    bit          table_new_seen [STREAMS];
    flow_t       flows [$];
    lookup_t     lookup_expected [STREAMS][$];
    meta_t       meta_observed [STREAMS][$];
    meta_t       case_meta [PARTITIONS][CLIENT_SPACE][$];
    longint      lookups_checked = 0;
    longint      lookup_hits = 0;

    // Output handshakes
    int          stream_ready_mode [STREAMS];
    int          stream_ready_percent [STREAMS];
    int          meta_ready_mode [STREAMS];
    int          meta_ready_percent [STREAMS];
    logic        stream_ready_next [STREAMS] = '{1'b0, 1'b0};
    logic [1055:0] lane_block_next = '0;
    logic [15:0] lane_valid_next = '0;
    logic [95:0] lane_slot_next = '0;
    logic        meta_ready_next [STREAMS] = '{1'b0, 1'b0};
    bit          hold_pending [STREAMS];
    logic [527:0] hold_fields [STREAMS];
    longint      last_transfer_cycle = 0;
    logic        core_reset_level = 1'b0;
    logic        register_reset_level = 1'b0;
    logic        sensor_reset_level = 1'b0;
    int          core_reset_cycles = 0;

    // Start beats around a table clear
    bit          start_watch = 1'b0;
    longint      start_cycles [STREAMS][$];

    // Merge order
    bit          alternation_check = 1'b0;
    int          last_group [STREAMS] = '{-1, -1};
    int          alternation_skip [STREAMS] = '{0, 0};
    longint      alternations_checked = 0;

    // Reader order
    bit          reader_check = 1'b0;
    int          reader_beats [PARTITIONS];
    int          reader_last [PARTITIONS];
    longint      reader_orders_checked = 0;

    // Figures
    bit          throughput_measure = 1'b0;
    int          throughput_window = 48;
    longint      stream_first [STREAMS];
    int          stream_count [STREAMS];
    longint      meta_first [STREAMS];
    int          meta_count [STREAMS];
    bit          latency_measure = 1'b0;
    int          latency_max = 0;
    int          latency_samples = 0;

    // Lane valid pattern
    function bit lane_wanted(input int p);
      case (lane_mode[p])
        LANE_FULL: return 1'b1;
        LANE_LINE: begin
          // Grant 25 of 36 lane slots, 206.25 of 297 Gb/s
          line_credit[p] += 25;
          if (line_credit[p] >= 36) begin
            line_credit[p] -= 36;
            return 1'b1;
          end
          return 1'b0;
        end
        LANE_RANDOM: return random_below(100) < lane_percent[p];
        default: return 1'b0;
      endcase
    endfunction

    // Next block of a client
    function logic [65:0] source_block(input int p, input int c);
      if (source_queue[p][c].size() == 0 && source_auto[p][c])
        generate_frame(p, c);
      if (source_queue[p][c].size() == 0)
        return idle_block();
      return source_queue[p][c].pop_front();
    endfunction

    // One cycle of lanes for a partition
    function void generate_partition(input int p, output logic [3:0] valid, output logic [23:0] slots,
                                               output logic [263:0] blocks);
      bit stalled;
      bit switched;
      stalled = 1'b0;
      switched = 1'b0;
      lane_cycles[p]++;

      // Put one slot's client on every lane
      if (flood_slot[p] >= 0) begin
        int client;
        client = calendar_client[p][active_copy[p]][flood_slot[p]];
        for (int l = 0; l < LANES; l++) begin
          valid[l] = 1'b1;
          slots[6*l +: 6] = 6'(flood_slot[p]);
          blocks[66*l +: 66] = flood_block;
          model_block(p, client, flood_block);
        end
        return;
      end

      for (int l = 0; l < LANES; l++) begin
        int          slot;
        int          client;
        logic [65:0] block;
        valid[l] = 1'b0;
        slots[6*l +: 6] = 6'(random_below(64));
        blocks[66*l +: 66] = random_block();
        if (!lane_wanted(p) || stalled)
          continue;

        // Inject a lane beyond the calendar
        if (high_slot_percent > 0 && random_below(100) < high_slot_percent) begin
          valid[l] = 1'b1;
          slots[6*l +: 6] = 6'(SLOTS + random_below(24));
          continue;
        end

        // Hold slot 0 back until a requested switch is pending
        slot = next_slot[p];
        if (switch_requested[p] && !switch_armed[p] && (slot == switch_hold_slot[p] || slot == 0)) begin
          stalled = 1'b1;
          continue;
        end

        // Switch copies from this lane onward
        if (switch_armed[p] && slot == 0 && !switched) begin
          switched = 1'b1;
          active_copy[p] = switch_copy[p];
          switch_armed[p] = 1'b0;
          switch_requested[p] = 1'b0;
          switch_count[p]++;
        end

        client = calendar_client[p][active_copy[p]][slot];
        valid[l] = 1'b1;
        slots[6*l +: 6] = 6'(slot);
        if (slot_hold_idle[p][slot]) begin
          block = idle_block();
        end else if (client >= 0 && client < client_limit) begin
          block = source_block(p, client);
          model_block(p, client, block);
          blocks_presented[p]++;
        end else begin
          block = junk_enable ? random_block() : idle_block();
        end
        blocks[66*l +: 66] = block;
        next_slot[p] = (slot + 1) % SLOTS;
      end
      if (switched)
        presence_close(p);
    endfunction

    // Close packets of clients left without slots
    function void presence_close(input int p);
      for (int c = 0; c < client_limit; c++) begin
        bit present;
        present = 1'b0;
        for (int s = 0; s < SLOTS; s++)
          if (calendar_client[p][active_copy[p]][s] == c)
            present = 1'b1;
        if (present)
          continue;
        if (model_in_packet[p][c] && !model_dropping[p][c]) begin
          model_abnormal_end(p, c);
          switch_closes[p]++;
        end
        model_in_packet[p][c] = 1'b0;
        model_dropping[p][c] = 1'b0;
        source_queue[p][c].delete();
      end
    endfunction

    // Frame builder
    function void push_frame(input int p, input int c, input int length, input int tag_mode,
                                       input flow_t flow);
      logic [7:0]  frame [$];
      logic [63:0] word;
      logic [55:0] rest;
      int          words;
      int          tail;
      bit          outer;
      bit          inner;
      logic [11:0] outer_vid;
      logic [11:0] inner_vid;
      for (int i = 0; i < length; i++)
        frame.push_back(8'(random32()));

      // Choose the tags
      outer = 1'b0;
      inner = 1'b0;
      outer_vid = 12'(random32());
      inner_vid = 12'(random32());
      if (tag_mode == TAG_FLOW) begin
        outer = flow.tags[0];
        inner = flow.tags[1];
        outer_vid = flow.outer_vid;
        inner_vid = flow.inner_vid;
      end else if (tag_mode == TAG_RANDOM) begin
        outer = 1'b1;
        inner = 1'(random32());
      end

      // Write the header bytes
      if (length > 13) begin
        if (!outer) begin
          frame[12] = 8'h08;
          frame[13] = 8'h00;
        end else begin
          frame[12] = 1'(random32()) ? 8'h88 : 8'h81;
          frame[13] = (frame[12] == 8'h88) ? 8'hA8 : 8'h00;
        end
      end
      if (outer && length > 15) begin
        frame[14] = {4'(random32()), outer_vid[11:8]};
        frame[15] = outer_vid[7:0];
      end
      if (outer && length > 17) begin
        frame[16] = inner ? 8'h81 : 8'h08;
        frame[17] = 8'h00;
      end
      if (outer && inner && length > 19) begin
        frame[18] = {4'(random32()), inner_vid[11:8]};
        frame[19] = inner_vid[7:0];
      end

      // Encode the frame
      source_queue[p][c].push_back(start_block());
      words = length / 8;
      tail = length % 8;
      for (int w = 0; w < words; w++) begin
        for (int k = 0; k < 8; k++)
          word[8*k +: 8] = frame[8*w + k];
        source_queue[p][c].push_back(data_block(word));
      end
      rest = {24'(random32()), random32()};
      for (int k = 0; k < tail; k++)
        rest[8*k +: 8] = frame[8*words + k];
      source_queue[p][c].push_back(terminate_block(tail, rest));
      frames_built++;
    endfunction

    // Pick a flow of a client
    function bit pick_flow(input int p, input int c, output flow_t flow);
      int candidates [$];
      for (int i = 0; i < flows.size(); i++)
        if (flows[i].group == 2'(p) && flows[i].client == 5'(c))
          candidates.push_back(i);
      if (candidates.size() == 0)
        return 1'b0;
      flow = flows[candidates[random_below(candidates.size())]];
      return 1'b1;
    endfunction

    // Automatic frame with gap
    function void generate_frame(input int p, input int c);
      int    length;
      int    gap;
      int    tag_mode;
      flow_t flow;
      if (frame_lengths[p].size() > 0)
        length = frame_lengths[p][random_below(frame_lengths[p].size())];
      else
        length = frame_length_low[p] + random_below(frame_length_high[p] - frame_length_low[p] + 1);
      flow = '{default: '0};
      tag_mode = random_below(2) ? TAG_NONE : TAG_RANDOM;
      if (random_below(100) < source_tag_percent[p][c] && pick_flow(p, c, flow))
        tag_mode = TAG_FLOW;
      push_frame(p, c, length, tag_mode, flow);
      source_gap_credit[p][c] += source_gap_eighths[p][c];
      gap = source_gap_credit[p][c] / 8;
      source_gap_credit[p][c] -= 8 * gap;
      for (int i = 0; i < gap; i++)
        source_queue[p][c].push_back(idle_block());
    endfunction

    function void push_blocks(input int p, input int c, input logic [65:0] blocks [$]);
      foreach (blocks[i])
        source_queue[p][c].push_back(blocks[i]);
    endfunction

    function void push_plain_frame(input int p, input int c, input int length);
      flow_t flow;
      flow = '{default: '0};
      push_frame(p, c, length, random_below(2) ? TAG_NONE : TAG_RANDOM, flow);
    endfunction

    function void push_idles(input int p, input int c, input int count);
      for (int i = 0; i < count; i++)
        source_queue[p][c].push_back(idle_block());
    endfunction

    // Complete the open row
    function void model_complete_row(input int p, input int c, input bit last, input bit error,
                                               input int bytes);
      beat_t beat;
      beat.data = model_row[p][c];
      beat.first = model_first_row[p][c];
      beat.last = last;
      beat.error = error;
      beat.bytes = 6'(bytes);
      expected_beats[p][c].push_back(beat);
      expected_total++;
      model_first_row[p][c] = 1'b0;
      model_row_open[p][c] = 1'b0;
      model_words[p][c] = 0;
    endfunction

    function bit model_row_allowed(input int p, input int c);
      int in_use;
      in_use = (model_packet_rows[p][c] > 0) ? 1 : 0;
      return (model_region_rows[p][c] - in_use) >= 4;
    endfunction

    function void model_open_row(input int p, input int c);
      model_row_open[p][c] = 1'b1;
      model_words[p][c] = 0;
      model_row[p][c] = '0;
      model_packet_rows[p][c]++;
    endfunction

    // Refuse a row when the region is full
    function void model_refuse(input int p, input int c);
      if (model_row_open[p][c])
        model_complete_row(p, c, 1'b1, 1'b1, 8 * model_words[p][c]);
      model_dropping[p][c] = 1'b1;
      model_drops[p]++;
    endfunction

    function void model_write_word(input int p, input int c, input logic [63:0] word);
      model_row[p][c][64*model_words[p][c] +: 64] = word;
      model_words[p][c]++;
    endfunction

    function void model_abnormal_end(input int p, input int c);
      if (model_row_open[p][c])
        model_complete_row(p, c, 1'b1, 1'b1, 8 * model_words[p][c]);
      model_errors[p]++;
    endfunction

    // Apply one block of a client
    function void model_block(input int p, input int c, input logic [65:0] block);
      int          count;
      block_kind_t kind;
      logic [63:0] payload;
      logic [63:0] tail_word;
      kind = classify(block, count);
      payload = block[65:2];
      tail_word = (payload >> 8) & ((64'd1 << (8 * count)) - 64'd1);
      case (kind)
        KIND_DATA: begin
          if (!model_in_packet[p][c] || model_dropping[p][c])
            return;
          if (!model_row_open[p][c] || model_words[p][c] == 8) begin
            if (!model_row_allowed(p, c)) begin
              model_refuse(p, c);
              return;
            end
            if (model_row_open[p][c])
              model_complete_row(p, c, 1'b0, 1'b0, 64);
            model_open_row(p, c);
          end
          model_write_word(p, c, payload);
        end

        KIND_TERMINATE: begin
          if (!model_in_packet[p][c])
            return;
          if (model_dropping[p][c]) begin
            model_in_packet[p][c] = 1'b0;
            model_dropping[p][c] = 1'b0;
            return;
          end
          if (model_row_open[p][c] && model_words[p][c] == 8) begin
            if (count == 0) begin
              model_complete_row(p, c, 1'b1, 1'b0, 64);
            end else if (!model_row_allowed(p, c)) begin
              model_refuse(p, c);
            end else begin
              model_complete_row(p, c, 1'b0, 1'b0, 64);
              model_open_row(p, c);
              model_write_word(p, c, tail_word);
              model_complete_row(p, c, 1'b1, 1'b0, count);
            end
          end else if (count > 0) begin
            if (!model_row_open[p][c] && !model_row_allowed(p, c)) begin
              model_refuse(p, c);
            end else begin
              if (!model_row_open[p][c])
                model_open_row(p, c);
              model_write_word(p, c, tail_word);
              model_complete_row(p, c, 1'b1, 1'b0, 8 * (model_words[p][c] - 1) + count);
            end
          end else if (model_row_open[p][c]) begin
            model_complete_row(p, c, 1'b1, 1'b0, 8 * model_words[p][c]);
          end else begin
            model_errors[p]++;
          end
          model_in_packet[p][c] = 1'b0;
          model_dropping[p][c] = 1'b0;
        end

        KIND_START: begin
          if (model_in_packet[p][c] && !model_dropping[p][c])
            model_abnormal_end(p, c);
          model_in_packet[p][c] = 1'b1;
          model_dropping[p][c] = 1'b0;
          model_first_row[p][c] = 1'b1;
          model_row_open[p][c] = 1'b0;
          model_words[p][c] = 0;
          model_packet_rows[p][c] = 0;
        end

        default: begin
          if (model_in_packet[p][c] && !model_dropping[p][c])
            model_abnormal_end(p, c);
          model_in_packet[p][c] = 1'b0;
          model_dropping[p][c] = 1'b0;
        end
      endcase
    endfunction

    // Clear every model after a core reset
    function void reset_models();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int copy = 0; copy < 2; copy++)
          for (int s = 0; s < SLOTS; s++) begin
            calendar_client[p][copy][s] = -1;
            calendar_register[p][copy][s] = 9'd0;
          end
        for (int s = 0; s < SLOTS; s++)
          slot_hold_idle[p][s] = 1'b0;
        active_copy[p] = 0;
        switch_requested[p] = 1'b0;
        switch_armed[p] = 1'b0;
        for (int c = 0; c < CLIENT_SPACE; c++) begin
          model_in_packet[p][c] = 1'b0;
          model_dropping[p][c] = 1'b0;
          model_row_open[p][c] = 1'b0;
          model_first_row[p][c] = 1'b0;
          model_words[p][c] = 0;
          model_packet_rows[p][c] = 0;
          model_region_rows[p][c] = 1000;
          model_row[p][c] = '0;
          expected_beats[p][c].delete();
          discard_rest[p][c] = 1'b0;
          flushable[p][c] = 0;
          source_queue[p][c].delete();
          source_auto[p][c] = 1'b0;
          case_meta[p][c].delete();
        end
        model_errors[p] = 0;
        model_drops[p] = 0;
        drops_seen[p] = 0;
      end
      expected_total = 0;
      for (int s = 0; s < STREAMS; s++) begin
        lookup_expected[s].delete();
        meta_observed[s].delete();
        hold_pending[s] = 1'b0;
      end
      for (int m = 0; m < 3; m++)
        for (int r = 0; r < 256; r++) begin
          table_now[m][r] = '0;
          table_before[m][r] = '0;
        end
      table_request_cycle = -1;
      table_ack_cycle = -1;
      table_pending = 1'b0;
    endfunction

    // Drive the lanes
    function void drive_lanes();
      logic [1055:0] block_bus;
      logic [15:0]   valid_bus;
      logic [95:0]   slot_bus;
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [263:0] blocks;
        logic [3:0]   valid;
        logic [23:0]  slots;
        if (case_active) begin
          logic [291:0] chunk;
          if (case_line < case_lane_count) begin
            chunk = case_lanes[case_line][292*p +: 292];
            valid = chunk[291:288];
            slots = chunk[287:264];
            blocks = chunk[263:0];
          end else begin
            valid = 4'd0;
            slots = '0;
            blocks = '0;
          end
        end else begin
          generate_partition(p, valid, slots, blocks);
        end
        block_bus[264*p +: 264] = blocks;
        valid_bus[4*p +: 4] = valid;
        slot_bus[24*p +: 24] = slots;
      end
      if (case_active)
        case_line++;
      lane_block_next = block_bus;
      lane_valid_next = valid_bus;
      lane_slot_next = slot_bus;
    endfunction

    function logic ready_value(input int mode, input int percent);
      case (mode)
        READY_HIGH: return 1'b1;
        READY_RANDOM: return random_below(100) < percent;
        default: return 1'b0;
      endcase
    endfunction

    // Table lookup in one table version
    function void table_search(input bit earlier, input logic [32:0] key, output logic hit,
                                         output logic [15:0] subif);
      logic [7:0]   bucket_row;
      logic [7:0]   overflow_row;
      logic [63:0]  entries [6];
      logic [127:0] rows [3];
      bucket_row = crc8(key, POLY_BUCKET);
      overflow_row = crc8(key, POLY_OVERFLOW);
      rows[0] = earlier ? table_before[0][bucket_row] : table_now[0][bucket_row];
      rows[1] = earlier ? table_before[1][bucket_row] : table_now[1][bucket_row];
      rows[2] = earlier ? table_before[2][overflow_row] : table_now[2][overflow_row];
      for (int m = 0; m < 3; m++) begin
        entries[2*m] = rows[m][63:0];
        entries[2*m + 1] = rows[m][127:64];
      end
      hit = 1'b0;
      subif = 16'd0;
      for (int e = 0; e < 6; e++) begin
        if (entries[e][63] && entries[e][48:16] == key) begin
          hit = 1'b1;
          subif = entries[e][15:0];
          return;
        end
      end
    endfunction

    // Pair start beats with metadata
    function void match_meta(input int s);
      while (lookup_expected[s].size() > 0 && meta_observed[s].size() > 0) begin
        lookup_t     lookup;
        meta_t       meta;
        logic        hit_now;
        logic        hit_before;
        logic [15:0] subif_now;
        logic [15:0] subif_before;
        bit          now_possible;
        bit          before_possible;
        bit          good;
        lookup = lookup_expected[s].pop_front();
        meta = meta_observed[s].pop_front();
        lookups_checked++;
        if (meta.group != lookup.group || meta.client != lookup.client) begin
          string waiting;
          waiting = "";
          foreach (lookup_expected[s][i])
            if (i < 6)
              waiting = {waiting, $sformatf(" %0d/%0d", lookup_expected[s][i].group, lookup_expected[s][i].client)};
          fail($sformatf("stream %0d metadata for group %0d client %0d, start beat was group %0d client %0d (start beats after it:%s)",
                         s, meta.group, meta.client, lookup.group, lookup.client, waiting));
          continue;
        end
        table_search(1'b0, lookup.key, hit_now, subif_now);
        table_search(1'b1, lookup.key, hit_before, subif_before);
        now_possible = (table_request_cycle < 0) || (meta.cycle >= table_request_cycle);
        before_possible = table_pending || (table_ack_cycle >= 0 && meta.cycle - LOOKUP_SLACK <= table_ack_cycle);
        good = (now_possible && meta.hit == hit_now && meta.subif == subif_now)
            || (before_possible && meta.hit == hit_before && meta.subif == subif_before);
        if (!now_possible && !before_possible)
          good = (meta.hit == hit_now && meta.subif == subif_now);
        // Results for a changed row move once from old to new
        if (before_possible && now_possible && {hit_now, subif_now} != {hit_before, subif_before}) begin
          if (meta.hit == hit_now && meta.subif == subif_now)
            table_new_seen[s] = 1'b1;
          else if (meta.hit == hit_before && meta.subif == subif_before && table_new_seen[s])
            fail($sformatf("stream %0d key %h went back to the old row after the new one", s, lookup.key));
        end
        if (meta.hit)
          lookup_hits++;
        if (!good)
          fail($sformatf("stream %0d metadata group %0d client %0d key %h: hit %0d subif %h, expected hit %0d subif %h%s",
                         s, meta.group, meta.client, lookup.key, meta.hit, meta.subif, hit_now, subif_now,
                         before_possible ? $sformatf(" or hit %0d subif %h", hit_before, subif_before) : ""));
        if (latency_measure && meta.cycle >= lookup.cycle) begin
          int latency;
          latency = int'(meta.cycle - lookup.cycle) + MERGE_LATENCY;
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    endfunction

    function bit beats_equal(input beat_t expected, input beat_t seen);
      return expected.data == seen.data && expected.first == seen.first && expected.last == seen.last
          && expected.error == seen.error && expected.bytes == seen.bytes;
    endfunction

    // A full beat cut short by a region-full drop
    function bit beat_truncates(input beat_t expected, input beat_t seen);
      return !expected.last && seen.last && seen.error && seen.bytes == 6'd0 && seen.first == expected.first
          && seen.data == expected.data;
    endfunction

    function void discard_flushed(input int p, input int c);
      while (flushable[p][c] > 0 && expected_beats[p][c].size() > 0) begin
        void'(expected_beats[p][c].pop_front());
        expected_total--;
        flushable[p][c]--;
      end
      flushable[p][c] = 0;
    endfunction

    // Discard the rest of a cut packet, including rows the model adds later
    function void consume_packet_rest(input int p, input int c);
      discard_rest[p][c] = 1'b1;
      discard_cut_packet(p, c);
    endfunction

    function void discard_cut_packet(input int p, input int c);
      beat_t beat;
      while (discard_rest[p][c] && expected_beats[p][c].size() > 0) begin
        beat = expected_beats[p][c].pop_front();
        expected_total--;
        if (beat.last)
          discard_rest[p][c] = 1'b0;
      end
    endfunction

    // Check one beat against its client queue
    function void check_beat(input int s, input logic [1:0] group, input logic [4:0] client,
                                       input beat_t seen);
      int p;
      int c;
      p = group;
      c = client;
      beats_checked++;
      discard_cut_packet(p, c);

      // A flushed client delivers a prefix of its queued beats
      if (flushable[p][c] > 0) begin
        if (expected_beats[p][c].size() > 0 && beats_equal(expected_beats[p][c][0], seen)) begin
          void'(expected_beats[p][c].pop_front());
          expected_total--;
          flushable[p][c]--;
          return;
        end
        discard_flushed(p, c);
      end
      if (group[0] != s[0]) begin
        fail($sformatf("stream %0d carried a beat of group %0d", s, group));
        return;
      end
      if (expected_beats[p][c].size() == 0) begin
        fail($sformatf("stream %0d unexpected beat group %0d client %0d: %s", s, p, c, beat_text(seen)));
        return;
      end
      if (beats_equal(expected_beats[p][c][0], seen)) begin
        void'(expected_beats[p][c].pop_front());
        expected_total--;
        if (seen.last)
          packets_checked++;
        return;
      end
      if (drops_allowed[p]) begin
        if (beat_truncates(expected_beats[p][c][0], seen)) begin
          consume_packet_rest(p, c);
          drops_seen[p]++;
          return;
        end
        if (expected_beats[p][c][0].first && seen.first) begin
          int skipped;
          skipped = 0;
          for (int i = 0; i < expected_beats[p][c].size(); i++) begin
            if (!expected_beats[p][c][i].first)
              continue;
            if (i > 0)
              skipped++;
            if (i > 0 && (beats_equal(expected_beats[p][c][i], seen) || beat_truncates(expected_beats[p][c][i], seen))) begin
              for (int k = 0; k < i; k++) begin
                void'(expected_beats[p][c].pop_front());
                expected_total--;
              end
              drops_seen[p] += skipped;
              if (beats_equal(expected_beats[p][c][0], seen)) begin
                void'(expected_beats[p][c].pop_front());
                expected_total--;
                if (seen.last)
                  packets_checked++;
              end else begin
                consume_packet_rest(p, c);
                drops_seen[p]++;
              end
              return;
            end
          end
        end
      end
      fail($sformatf("stream %0d group %0d client %0d beat mismatch\n  seen     %s\n  expected %s", s, p, c,
                     beat_text(seen), beat_text(expected_beats[p][c][0])));
      mismatches++;
      if (mismatches > 4) begin
        void'(expected_beats[p][c].pop_front());
        expected_total--;
        return;
      end
      for (int k = 0; k < 8; k++)
        if (seen.data[64*k +: 64] != expected_beats[p][c][0].data[64*k +: 64])
          $display("  word %0d seen %h expected %h", k, seen.data[64*k +: 64], expected_beats[p][c][0].data[64*k +: 64]);
      for (int i = 1; i < expected_beats[p][c].size(); i++)
        if (expected_beats[p][c][i].data == seen.data) begin
          $display("  the seen data is expected beat %0d of %0d queued for this client", i, expected_beats[p][c].size());
          break;
        end
      void'(expected_beats[p][c].pop_front());
      expected_total--;
    endfunction

    // Beats still owed by a partition
    function int beats_waiting(input int p);
      int total;
      total = 0;
      for (int c = 0; c < CLIENT_SPACE; c++)
        total += expected_beats[p][c].size();
      return total;
    endfunction

    // Check that the merge passes priority after every granted beat.
    // A partition with more than four beats waiting has its next beat at the merge. The first beats
    // after a release can have been granted while the other partition had none, so they are skipped.
    function void check_alternation(input int s, input int group);
      int other;
      other = group ^ 2;
      if (alternation_skip[s] > 0) begin
        alternation_skip[s]--;
        last_group[s] = group;
        return;
      end
      if (last_group[s] == group && beats_waiting(other) > 4)
        fail($sformatf("stream %0d gave group %0d two beats in a row while group %0d had %0d beats waiting", s, group,
                       other, beats_waiting(other)));
      else if (last_group[s] >= 0)
        alternations_checked++;
      last_group[s] = group;
    endfunction

    // Check that a partition's reader passes to the next client with beats waiting.
    // Every row is ready before the streams open and beats of one partition keep their order, so the
    // beats still owed when one arrives are the ready rows at its pick. Up to eight beats are picked
    // during the stall (address and data stages, the reader's skid buffer, the boundary register, the
    // merge register and the output skid buffer), so the check starts at the ninth.
    function void check_reader_order(input int p, input int c);
      int expected;
      reader_beats[p]++;
      if (reader_beats[p] > READER_HELD && reader_last[p] >= 0) begin
        expected = -1;
        for (int step = 1; step <= CLIENT_SPACE && expected < 0; step++)
          if (expected_beats[p][(reader_last[p] + step) % CLIENT_SPACE].size() > 0)
            expected = (reader_last[p] + step) % CLIENT_SPACE;
        if (c != expected)
          fail($sformatf("group %0d served client %0d after client %0d, expected client %0d (beats waiting:%s)", p, c,
                         reader_last[p], expected, beats_by_client(p)));
        else
          reader_orders_checked++;
      end
      reader_last[p] = c;
    endfunction

    function string beats_by_client(input int p);
      string text;
      text = "";
      for (int c = 0; c < CLIENT_SPACE; c++)
        if (expected_beats[p][c].size() > 0)
          text = {text, $sformatf(" client %0d %0d", c, expected_beats[p][c].size())};
      return text;
    endfunction

    function void check_case_meta(input meta_t meta);
      meta_t expected;
      lookups_checked++;
      if (case_meta[meta.group][meta.client].size() == 0) begin
        fail($sformatf("unexpected metadata group %0d client %0d hit %0d subif %h", meta.group, meta.client,
                       meta.hit, meta.subif));
        return;
      end
      expected = case_meta[meta.group][meta.client].pop_front();
      if (expected.hit != meta.hit || expected.subif != meta.subif)
        fail($sformatf("metadata group %0d client %0d hit %0d subif %h, expected hit %0d subif %h", meta.group,
                       meta.client, meta.hit, meta.subif, expected.hit, expected.subif));
    endfunction

    // Watch both streams and metadata channels
    function void monitor_outputs();
      logic         valid [STREAMS];
      logic         ready [STREAMS];
      logic [527:0] fields [STREAMS];
      logic         mvalid [STREAMS];
      logic         mready [STREAMS];
      meta_t        meta [STREAMS];
      valid[0] = stream0_valid;
      valid[1] = stream1_valid;
      ready[0] = stream0_ready;
      ready[1] = stream1_ready;
      fields[0] = {stream0_data, stream0_start, stream0_end, stream0_error, stream0_bytes, stream0_group, stream0_client};
      fields[1] = {stream1_data, stream1_start, stream1_end, stream1_error, stream1_bytes, stream1_group, stream1_client};
      mvalid[0] = meta0_valid;
      mvalid[1] = meta1_valid;
      mready[0] = meta0_ready;
      mready[1] = meta1_ready;
      meta[0] = '{group: meta0_group, client: meta0_client, hit: meta0_hit, subif: meta0_subif, cycle: cycle};
      meta[1] = '{group: meta1_group, client: meta1_client, hit: meta1_hit, subif: meta1_subif, cycle: cycle};

      // Core reset
      if (!rst_n) begin
        core_reset_cycles++;
        if (core_reset_cycles > RESET_GRACE)
          for (int s = 0; s < STREAMS; s++)
            if (valid[s] === 1'b1 || mvalid[s] === 1'b1)
              fail($sformatf("stream %0d or metadata %0d valid while the core is in reset", s, s));
        for (int s = 0; s < STREAMS; s++)
          hold_pending[s] = 1'b0;
        return;
      end
      core_reset_cycles = 0;

      for (int s = 0; s < STREAMS; s++) begin
        // Held beat must stay
        if (hold_pending[s] && (valid[s] !== 1'b1 || fields[s] !== hold_fields[s]))
          fail($sformatf("stream %0d dropped or changed a beat that was not accepted: held group %0d client %0d start %0d end %0d data[63:0] %h, now valid %b group %0d client %0d start %0d end %0d data[63:0] %h",
                         s, hold_fields[s][6:5], hold_fields[s][4:0], hold_fields[s][15], hold_fields[s][14],
                         hold_fields[s][79:16], valid[s], fields[s][6:5], fields[s][4:0], fields[s][15], fields[s][14],
                         fields[s][79:16]));
        hold_pending[s] = (valid[s] === 1'b1) && !ready[s];
        hold_fields[s] = fields[s];

        if (valid[s] === 1'b1 && ready[s]) begin
          beat_t       seen;
          logic [1:0]  group;
          logic [4:0]  client;
          last_transfer_cycle = cycle;
          seen.data = fields[s][527:16];
          seen.first = fields[s][15];
          seen.last = fields[s][14];
          seen.error = fields[s][13];
          seen.bytes = fields[s][12:7];
          group = fields[s][6:5];
          client = fields[s][4:0];
          if ($isunknown(fields[s])) begin
            fail($sformatf("stream %0d beat has unknown bits", s));
          end else begin
            if (alternation_check)
              check_alternation(s, int'(group));
            if (reader_check)
              check_reader_order(int'(group), int'(client));
            check_beat(s, group, client, seen);
            if (start_watch && seen.first)
              start_cycles[s].push_back(cycle);
            if (seen.first && !case_checking) begin
              lookup_t lookup;
              lookup.key = beat_key(group, client, seen.data, seen.bytes);
              lookup.group = group;
              lookup.client = client;
              lookup.cycle = cycle;
              lookup_expected[s].push_back(lookup);
            end
          end
          if (throughput_measure) begin
            if (stream_first[s] < 0)
              stream_first[s] = cycle;
            if (cycle < stream_first[s] + throughput_window)
              stream_count[s]++;
          end
        end else if (valid[s] !== 1'b0 && valid[s] !== 1'b1) begin
          fail($sformatf("stream %0d valid is unknown", s));
        end

        if (mvalid[s] === 1'b1 && mready[s]) begin
          last_transfer_cycle = cycle;
          if (meta[s].group[0] != s[0])
            fail($sformatf("metadata %0d carried group %0d", s, meta[s].group));
          if (case_checking)
            check_case_meta(meta[s]);
          else
            meta_observed[s].push_back(meta[s]);
          if (throughput_measure) begin
            if (meta_first[s] < 0)
              meta_first[s] = cycle;
            if (cycle < meta_first[s] + throughput_window)
              meta_count[s]++;
          end
        end else if (mvalid[s] !== 1'b0 && mvalid[s] !== 1'b1) begin
          fail($sformatf("metadata %0d valid is unknown", s));
        end
        if (!case_checking)
          match_meta(s);
      end
    endfunction

    // Register port and sensor alarm checks
    int  reg_reset_cycles = 0;
    bit  reg_ack_last = 1'b0;
    bit  reg_ack_forgiven = 1'b0;
    int  sensor_reset_cycles = 0;
    bit  alarm_check = 1'b0;

    // Core cycle
    function void core_step();
      cycle++;
      monitor_outputs();
      drive_lanes();

      // Choose the next ready levels
      stream_ready_next[0] = ready_value(stream_ready_mode[0], stream_ready_percent[0]);
      stream_ready_next[1] = ready_value(stream_ready_mode[1], stream_ready_percent[1]);
      meta_ready_next[0] = ready_value(meta_ready_mode[0], meta_ready_percent[0]);
      meta_ready_next[1] = ready_value(meta_ready_mode[1], meta_ready_percent[1]);
    endfunction

    function void register_port_step();
      if (!reg_rst_n) begin
        reg_reset_cycles++;
        if (reg_reset_cycles > 3 && reg_ack !== 1'b0)
          fail("reg_ack is not low in register port reset");
      end else begin
        reg_reset_cycles = 0;
        if (reg_ack === 1'b1 && !reg_ack_last && !reg_req && !reg_ack_forgiven)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b1 && !reg_ack_last && core_reset_cycles > RESET_GRACE)
          fail("reg_ack rose while the core is in reset");
      end
      reg_ack_last = (reg_ack === 1'b1);
    endfunction

    function void sensor_step();
      if (!sensor_rst_n) begin
        sensor_reset_cycles++;
        if (sensor_reset_cycles > 3 && sensor_alarm !== 1'b0)
          fail("sensor_alarm is not low in sensor reset");
      end else begin
        sensor_reset_cycles = 0;
      end
    endfunction

    // Watchdog
    function void watchdog_step();
      if (cycle > cycle_limit && !finished) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        finish_run();
      end
    endfunction

    // Register access, four-phase
    longint register_request_cycle = 0;
    longint register_ack_cycle = 0;
    int     register_accesses = 0;

    typedef struct {
      bit          write;
      logic [15:0] address;
      logic [31:0] value;
    } register_request_t;

    register_request_t register_queue [$];
    logic              request_level = 1'b0;
    logic              request_write = 1'b0;
    logic [15:0]       request_address = '0;
    logic [31:0]       request_data = '0;
    logic [31:0]       register_data = '0;
    int                register_tickets = 0;
    int                register_served = 0;

    // Queue an access for the register agent and wait for it
    task register_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                                   output logic [31:0] data);
      int ticket;
      register_queue.push_back('{write: write, address: address, value: value});
      register_tickets++;
      ticket = register_tickets;
      while (register_served < ticket)
        @(posedge reg_clk);
      data = register_data;
    endtask

    // Register agent, the only master of the port
    task register_agent();
      register_request_t request;
      int                waited;
      bit                timed_out;
      forever begin
        // Start the next request at the edge that saw the last acknowledge fall
        while (register_queue.size() == 0)
          @(posedge reg_clk);
        request = register_queue.pop_front();
        request_level = 1'b1;
        request_write = request.write;
        request_address = request.address;
        request_data = request.value;
        register_request_cycle = cycle;

        // Wait for the acknowledge. These loops end on their condition, not on a break, because
        // a break after a timing control in a class task loses the assignment before it in Verilator 5.046.
        waited = 0;
        @(posedge reg_clk);
        while (reg_ack !== 1'b1 && waited <= REGISTER_TIMEOUT) begin
          waited++;
          @(posedge reg_clk);
        end
        timed_out = (reg_ack !== 1'b1);
        if (timed_out)
          fail($sformatf("register %s of %h timed out", request.write ? "write" : "read", request.address));
        register_ack_cycle = cycle;
        register_data = timed_out ? 32'd0 : reg_rdata;
        request_level = 1'b0;

        // Wait for the acknowledge to fall
        waited = 0;
        if (!timed_out) begin
          @(posedge reg_clk);
          while (reg_ack !== 1'b0 && waited <= REGISTER_TIMEOUT) begin
            waited++;
            @(posedge reg_clk);
          end
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack for %h stayed high", request.address));
        end
        register_accesses++;
        register_served++;
      end
    endtask

    task register_write(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] ignored;
      register_access(1'b1, address, value, ignored);
    endtask

    // Queue a write without waiting for it
    function void register_post(input logic [15:0] address, input logic [31:0] value);
      register_queue.push_back('{write: 1'b1, address: address, value: value});
      register_tickets++;
    endfunction

    task register_flush();
      while (register_served < register_tickets)
        @(posedge reg_clk);
    endtask

    task register_read(input logic [15:0] address, output logic [31:0] value);
      register_access(1'b0, address, 32'd0, value);
    endtask

    task register_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                   input string what);
      logic [31:0] value;
      register_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s (register %h) read %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    function logic [15:0] partition_address(input int p, input logic [11:0] local_address);
      return {2'b00, 2'(p), local_address};
    endfunction

    // Calendar programming
    int slot_plan [SLOTS];

    task calendar_program(input int p, input int copy);
      for (int s = 0; s < SLOTS; s++) begin
        logic [8:0] value;
        value = (slot_plan[s] < 0) ? 9'd0 : {1'b1, 3'd0, 5'(slot_plan[s])};
        if (slot_plan[s] < -1)
          value = {1'b0, 3'd0, 5'(-slot_plan[s])};
        if (value != calendar_register[p][copy][s])
          register_post(partition_address(p, (copy ? CAL_B : CAL_A) + 12'(s)), {23'd0, value});
        calendar_register[p][copy][s] = value;
        calendar_client[p][copy][s] = value[8] ? int'(value[4:0]) : -1;
      end
      register_flush();
    endtask

    // Slot maps
    function void plan_weights(input int weights [$]);
      int credit [$];
      int total;
      total = 0;
      foreach (weights[i]) begin
        credit.push_back(0);
        total += weights[i];
      end
      for (int s = 0; s < SLOTS; s++) begin
        int best;
        best = 0;
        foreach (weights[i]) begin
          credit[i] += weights[i];
          if (credit[i] > credit[best])
            best = i;
        end
        credit[best] -= total;
        slot_plan[s] = best;
      end
    endfunction

    function void plan_modulo(input int clients);
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = s % clients;
    endfunction

    function int slots_of(input int p, input int copy, input int c);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (calendar_client[p][copy][s] == c)
          count++;
      return count;
    endfunction

    // Region programming
    int          region_next_base [PARTITIONS];
    logic [31:0] region_value [PARTITIONS][CLIENT_SPACE];

    task region_program(input int p, input int c, input int rows);
      logic [31:0] value;
      value = {16'd0, 8'(rows), 1'b0, 7'(region_next_base[p])};
      register_write(partition_address(p, REGION + 12'(c)), value);
      region_value[p][c] = value;
      region_next_base[p] = (region_next_base[p] + rows) % 128;
      model_in_packet[p][c] = 1'b0;
      model_dropping[p][c] = 1'b0;
      model_row_open[p][c] = 1'b0;
    endtask

    // Queue a region write without waiting for it, for clients with no traffic
    function void region_post(input int p, input int c, input int rows);
      logic [31:0] value;
      value = {16'd0, 8'(rows), 1'b0, 7'(region_next_base[p])};
      register_post(partition_address(p, REGION + 12'(c)), value);
      region_value[p][c] = value;
      region_next_base[p] = (region_next_base[p] + rows) % 128;
    endfunction

    // Rewrite a running client's region, which flushes it
    task region_flush(input int p, input int c);
      register_write(partition_address(p, REGION + 12'(c)), region_value[p][c]);
      flushable[p][c] = expected_beats[p][c].size();
      model_in_packet[p][c] = 1'b0;
      model_dropping[p][c] = 1'b0;
      model_row_open[p][c] = 1'b0;
    endtask

    // Table programming
    // Staging words keep their value through a core reset but start undefined
    task table_stage(input logic [127:0] value);
      for (int i = 0; i < 4; i++)
        if (!staging_known[i] || value[32*i +: 32] != table_staging[32*i +: 32])
          register_post(TABLE_DATA + 16'(i), value[32*i +: 32]);
      table_staging = value;
      staging_known = 4'hF;
    endtask

    function void table_change_begin();
      for (int m = 0; m < 3; m++)
        for (int r = 0; r < 256; r++)
          table_before[m][r] = table_now[m][r];
      table_request_cycle = cycle;
      table_pending = 1'b1;
      table_new_seen = '{default: 1'b0};
    endfunction

    task table_write_row(input int memory, input int row, input logic [127:0] value);
      table_stage(value);
      table_change_begin();
      if (memory < 3)
        table_now[memory][row] = value;
      register_write(TABLE_WRITE, {22'd0, 2'(memory), 8'(row)});
      table_ack_cycle = register_ack_cycle;
      table_pending = 1'b0;
      repeat (LOOKUP_SLACK + 4) @(posedge clk);
    endtask

    task table_clear();
      table_change_begin();
      for (int m = 0; m < 3; m++)
        for (int r = 0; r < 256; r++)
          table_now[m][r] = '0;
      register_write(TABLE_CLEAR, 32'd1);
      table_ack_cycle = register_ack_cycle;
      table_pending = 1'b0;
      repeat (LOOKUP_SLACK + 4) @(posedge clk);
    endtask

    // Place a flow in its first free entry
    task table_add_flow(input flow_t flow, input bit record);
      logic [32:0] key;
      logic [7:0]  rows [3];
      key = flow_key(flow);
      rows[0] = crc8(key, POLY_BUCKET);
      rows[1] = rows[0];
      rows[2] = crc8(key, POLY_OVERFLOW);
      for (int e = 0; e < 6; e++) begin
        int           memory;
        logic [127:0] value;
        memory = e / 2;
        value = table_now[memory][rows[memory]];
        if (value[64*(e % 2) + 63])
          continue;
        value[64*(e % 2) +: 64] = flow_entry(flow, 1'b1);
        table_write_row(memory, rows[memory], value);
        if (record)
          flows.push_back(flow);
        return;
      end
      note($sformatf("no free entry for flow subif %h", flow.subif));
    endtask

    function flow_t make_flow(input int p, input int c, input logic [1:0] tags, input logic [15:0] subif);
      flow_t flow;
      flow.group = 2'(p);
      flow.client = 5'(c);
      flow.tags = tags;
      flow.outer_vid = tags[0] ? 12'(1 + random_below(4094)) : 12'd0;
      flow.inner_vid = tags[1] ? 12'(1 + random_below(4094)) : 12'd0;
      flow.subif = subif;
      return flow;
    endfunction

    // Waits
    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    function bit sources_idle();
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < CLIENT_SPACE; c++)
          if (source_queue[p][c].size() > 0 || model_in_packet[p][c])
            return 1'b0;
      return 1'b1;
    endfunction

    function bit outputs_settled();
      if (expected_total > 0)
        return 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (lookup_expected[s].size() > 0 || meta_observed[s].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Stop the sources and let everything out
    task drain(input int limit);
      longint start;
      start = cycle;
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < CLIENT_SPACE; c++)
          source_auto[p][c] = 1'b0;
      while (!sources_idle() && cycle - start < limit)
        @(posedge clk);
      while (!outputs_settled() && cycle - start < limit && cycle - last_transfer_cycle < 400)
        @(posedge clk);
      wait_cycles(20);
    endtask

    task set_lanes(input int mode);
      for (int p = 0; p < PARTITIONS; p++)
        lane_mode[p] = mode;
    endtask

    task set_ready(input int stream_mode, input int stream_percent, input int meta_mode, input int meta_percent);
      for (int s = 0; s < STREAMS; s++) begin
        stream_ready_mode[s] = stream_mode;
        stream_ready_percent[s] = stream_percent;
        meta_ready_mode[s] = meta_mode;
        meta_ready_percent[s] = meta_percent;
      end
    endtask

    task start_sources(input int p, input int clients, input int gap_eighths, input int tag_percent);
      for (int c = 0; c < clients; c++) begin
        source_auto[p][c] = 1'b1;
        source_gap_eighths[p][c] = gap_eighths;
        source_gap_credit[p][c] = 0;
        source_tag_percent[p][c] = tag_percent;
      end
    endtask

    // Power-on reset of all three domains
    task power_on();
      core_reset_level = 1'b0;
      register_reset_level = 1'b0;
      sensor_reset_level = 1'b0;
      reset_models();
      set_lanes(LANE_OFF);
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      for (int p = 0; p < PARTITIONS; p++) begin
        region_next_base[p] = 0;
        blocks_presented[p] = 0;
        lane_cycles[p] = 0;
        switch_count[p] = 0;
        switch_closes[p] = 0;
        drops_allowed[p] = 1'b0;
        frame_lengths[p].delete();
        frame_length_low[p] = 64;
        frame_length_high[p] = 256;
      end
      flows.delete();
      wait_cycles(24);
      @(posedge reg_clk);
      register_reset_level = 1'b1;
      @(posedge sensor_clk);
      sensor_reset_level = 1'b1;
      @(posedge clk);
      core_reset_level = 1'b1;
      note("reset released");
      wait_cycles(300);
    endtask

    // Counter check at the end of a run
    task check_counters();
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [31:0] drops;
        logic [31:0] errors;
        register_read(partition_address(p, DROP_COUNT), drops);
        register_read(partition_address(p, ERROR_COUNT), errors);
        note($sformatf("partition %0d DROP_COUNT %0d (seen %0d, modeled %0d) ERROR_COUNT %0d (modeled %0d)", p, drops,
                       drops_seen[p], model_drops[p], errors, model_errors[p]));
        if (drops != 32'(drops_seen[p] + model_drops[p]))
          fail($sformatf("partition %0d DROP_COUNT %0d, bench counted %0d", p, drops, drops_seen[p] + model_drops[p]));
        if (errors != 32'(model_errors[p]))
          fail($sformatf("partition %0d ERROR_COUNT %0d, bench counted %0d", p, errors, model_errors[p]));
      end
    endtask

    // Leftovers at the end of a run
    task check_leftovers();
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < CLIENT_SPACE; c++) begin
          discard_cut_packet(p, c);
          discard_flushed(p, c);
          if (expected_beats[p][c].size() == 0)
            continue;
          if (drops_allowed[p] && expected_beats[p][c][0].first) begin
            foreach (expected_beats[p][c][i])
              if (expected_beats[p][c][i].first)
                drops_seen[p]++;
            expected_total -= expected_beats[p][c].size();
            expected_beats[p][c].delete();
          end else begin
            fail($sformatf("group %0d client %0d: %0d expected beats never arrived, first %s", p, c,
                           expected_beats[p][c].size(), beat_text(expected_beats[p][c][0])));
          end
        end
      for (int s = 0; s < STREAMS; s++) begin
        if (lookup_expected[s].size() > 0)
          fail($sformatf("stream %0d: %0d start beats without metadata", s, lookup_expected[s].size()));
        if (meta_observed[s].size() > 0)
          fail($sformatf("stream %0d: %0d metadata without start beats", s, meta_observed[s].size()));
      end
    endtask

    task finish_checks();
      drain(6000);
      check_leftovers();
      check_counters();
      note($sformatf("%0d beats, %0d packets, %0d lookups (%0d hits), %0d frames built, %0d register accesses",
                     beats_checked, packets_checked, lookups_checked, lookup_hits, frames_built, register_accesses));
    endtask

    // Probe the client count up to 16
    task probe_clients();
      logic [31:0] value;
      client_limit = 12;
      for (int c = 15; c >= 12 && client_limit == 12; c--) begin
        register_write(partition_address(3, REGION + 12'(c)), 32'h0000_0400);
        register_read(partition_address(3, REGION + 12'(c)), value);
        register_write(partition_address(3, REGION + 12'(c)), 32'h0000_0000);
        if (value[15:0] == 16'h0400)
          client_limit = c + 1;
      end
      note($sformatf("partitions take %0d clients in this bench", client_limit));
    endtask

    // Common partition plans
    function void plan_sixteen();
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = -1;
      for (int s = 0; s < 8; s++) begin
        slot_plan[s] = s;
        slot_plan[32 + s] = s;
      end
    endfunction

    // Switch maps built from the sixteen-slot plan
    function void plan_switch_map(input int index);
      plan_sixteen();
      case (index)
        1: begin
          slot_plan[7] = 8;
          slot_plan[39] = 8;
          slot_plan[5] = 6;
          slot_plan[6] = 5;
          slot_plan[37] = 6;
          slot_plan[38] = 5;
          slot_plan[36] = -1;
          slot_plan[20] = 4;
        end
        2: begin
          slot_plan[5] = 6;
          slot_plan[6] = 5;
          slot_plan[37] = 6;
          slot_plan[38] = 5;
          slot_plan[36] = -1;
          slot_plan[20] = 4;
          slot_plan[3] = -1;
          slot_plan[35] = -1;
        end
        3: begin
          slot_plan[2] = 9;
          slot_plan[34] = 9;
          slot_plan[32] = 1;
          slot_plan[33] = 0;
          slot_plan[12] = -9;
        end
        default: ;
      endcase
    endfunction

    // Switch copies with slot 0 on a chosen lane
    task calendar_switch(input int p, input int lane, input bit decoy = 1'b0);
      int     old_copy;
      int     new_copy;
      int     closes;
      longint start;
      old_copy = active_copy[p];
      new_copy = 1 - old_copy;
      closes = switch_closes[p];

      // Wait for a point well before slot 0
      start = cycle;
      while ((next_slot[p] < 4 || next_slot[p] > 30) && cycle - start < 200)
        @(posedge clk);
      switch_hold_slot[p] = (SLOTS - lane) % SLOTS;
      switch_copy[p] = new_copy;
      switch_requested[p] = 1'b1;

      // A second write while pending replaces the next copy
      if (decoy)
        register_write(partition_address(p, CAL_CTRL), 32'(old_copy));
      register_write(partition_address(p, CAL_CTRL), 32'(new_copy));
      register_expect(partition_address(p, CAL_CTRL), {29'd0, 1'(new_copy), 1'b1, 1'(old_copy)}, 32'h7,
                      $sformatf("partition %0d CAL_CTRL with a switch pending", p));
      switch_armed[p] = 1'b1;

      // Wait for the switch cycle
      start = cycle;
      while (switch_armed[p] && cycle - start < 400)
        @(posedge clk);
      if (switch_armed[p])
        fail($sformatf("partition %0d switch never reached slot 0", p));
      wait_cycles(40);
      register_expect(partition_address(p, CAL_CTRL), {29'd0, 1'(new_copy), 1'b0, 1'(new_copy)}, 32'h7,
                      $sformatf("partition %0d CAL_CTRL after the switch", p));
      note($sformatf("partition %0d switched to copy %s with slot 0 on lane %0d, %0d open packets closed", p,
                     new_copy ? "B" : "A", lane, switch_closes[p] - closes));
    endtask

    // Read back the registers written so far.
    // Each partition reads a different quarter of the unwritten copy B to keep the run short.
    task check_configuration(input int clients);
      note("reading back regions, calendars and counters");
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int c = 0; c <= clients; c++)
          register_expect(partition_address(p, REGION + 12'(c)), region_value[p][c], 32'hFFFF_FFFF,
                          $sformatf("partition %0d REGION[%0d]", p, c));
        for (int s = 10 * p; s < 10 * p + 10; s++)
          register_expect(partition_address(p, CAL_B + 12'(s)), {23'd0, calendar_register[p][1][s]}, 32'hFFFF_FFFF,
                          $sformatf("partition %0d CAL_B[%0d]", p, s));
        register_expect(partition_address(p, CAL_A + 12'(10 * p + 3)), {23'd0, calendar_register[p][0][10 * p + 3]},
                        32'hFFFF_FFFF, $sformatf("partition %0d CAL_A[%0d]", p, 10 * p + 3));
        register_expect(partition_address(p, CAL_CTRL), 32'd0, 32'hFFFF_FFFF, $sformatf("partition %0d CAL_CTRL", p));
        register_expect(partition_address(p, DROP_COUNT), 32'd0, 32'hFFFF_FFFF, $sformatf("partition %0d DROP_COUNT", p));
        register_expect(partition_address(p, ERROR_COUNT), 32'd0, 32'hFFFF_FFFF, $sformatf("partition %0d ERROR_COUNT", p));
      end
    endtask

    // Workload
    task run_workload();
      int  weights [$];
      int  busy [2];
      real lane_figure [PARTITIONS];
      real lane_minimum;
      real stream_minimum;
      real lookup_minimum;
      cycle_limit = 40000;
      weights = '{1, 2, 3, 4, 5, 7, 8, 10};
      power_on();

      // Configure every partition
      note("configuring four partitions of eight clients");
      plan_weights(weights);
      for (int p = 0; p < PARTITIONS; p++) begin
        calendar_program(p, 0);
        for (int c = 0; c < weights.size(); c++)
          region_program(p, c, 5 + 2 * weights[c]);
      end

      // Give the top's sixteen clients without slots an empty region at the top rows
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = weights.size(); c < 16; c++) begin
          region_value[p][c] = {25'd0, 7'(120 + c - weights.size())};
          register_post(partition_address(p, REGION + 12'(c)), region_value[p][c]);
        end
      register_flush();
      check_configuration(weights.size());
      for (int p = 0; p < PARTITIONS; p++)
        table_add_flow(make_flow(p, (p % 3 == 0) ? 4 : 7, 2'(p % 3 == 0 ? 1 : 3), 16'(16'h1000 + p)), 1'b1);
      for (int p = 0; p < PARTITIONS; p++) begin
        frame_lengths[p] = '{64, 128, 256, 512, 640, 1024, 1500, 1536};
        start_sources(p, weights.size(), 8, 40);
      end

      // Saturate one partition of each pair at a time
      for (int phase = 0; phase < 2; phase++) begin
        longint blocks_start [PARTITIONS];
        longint cycles_start [PARTITIONS];
        busy = (phase == 0) ? '{0, 1} : '{2, 3};
        for (int p = 0; p < PARTITIONS; p++)
          lane_mode[p] = (p == busy[0] || p == busy[1]) ? LANE_FULL : LANE_LINE;
        note($sformatf("partitions %0d and %0d at every lane valid, partners at 206 Gb/s", busy[0], busy[1]));
        wait_cycles(100);
        for (int p = 0; p < PARTITIONS; p++) begin
          blocks_start[p] = blocks_presented[p];
          cycles_start[p] = lane_cycles[p];
        end
        wait_cycles(600);
        foreach (busy[i])
          lane_figure[busy[i]] = real'(blocks_presented[busy[i]] - blocks_start[busy[i]])
                               / real'(lane_cycles[busy[i]] - cycles_start[busy[i]]);
      end
      note("draining the saturation phase");
      drain(4000);

      // Fill both partitions of each pair with one-beat packets
      note("filling every partition with one-beat packets behind a stalled stream");
      for (int s = 0; s < STREAMS; s++)
        stream_ready_mode[s] = READY_LOW;
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < weights.size(); c++) begin
          int    count;
          flow_t flow;
          count = (weights[c] * 15) / 11;
          if (count > 2 * weights[c])
            count = 2 * weights[c];
          if (count < 1)
            count = 1;
          for (int i = 0; i < count; i++) begin
            if (pick_flow(p, c, flow))
              push_frame(p, c, 64, TAG_FLOW, flow);
            else
              push_plain_frame(p, c, 64);
            push_idles(p, c, 1);
          end
        end
      set_lanes(LANE_FULL);
      while (!sources_idle())
        @(posedge clk);
      wait_cycles(80);

      // Release the streams and count
      for (int s = 0; s < STREAMS; s++) begin
        stream_first[s] = -1;
        meta_first[s] = -1;
        stream_count[s] = 0;
        meta_count[s] = 0;
      end
      throughput_measure = 1'b1;
      last_group = '{-1, -1};
      alternation_skip = '{3, 3};
      alternation_check = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        stream_ready_mode[s] = READY_HIGH;
      wait_cycles(throughput_window + 8);

      // Stall the streams at random while both partitions still hold beats
      note("stalling the streams at random, beats must alternate between partitions");
      set_ready(READY_RANDOM, 50, READY_HIGH, 100);
      wait_cycles(40);
      throughput_measure = 1'b0;
      drain(3000);
      alternation_check = 1'b0;
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      note($sformatf("%0d beats alternated between the partitions of a stream", alternations_checked));
      if (alternations_checked < 150)
        fail("too few beats alternated to check the merge priority");

      // Isolated packets for latency
      note("measuring lookup latency on isolated packets");
      latency_measure = 1'b1;
      for (int k = 0; k < 8; k++) begin
        flow_t flow;
        if (pick_flow(k % 4, 7, flow))
          push_frame(k % 4, 7, 64, TAG_FLOW, flow);
        else
          push_plain_frame(k % 4, 7, 64);
        wait_cycles(60);
      end
      latency_measure = 1'b0;
      finish_checks();

      // Figures
      lane_minimum = lane_figure[0];
      for (int p = 1; p < PARTITIONS; p++)
        if (lane_figure[p] < lane_minimum)
          lane_minimum = lane_figure[p];
      stream_minimum = real'(stream_count[0] < stream_count[1] ? stream_count[0] : stream_count[1]) / throughput_window;
      lookup_minimum = real'(meta_count[0] < meta_count[1] ? meta_count[0] : meta_count[1]) / throughput_window;
      for (int p = 0; p < PARTITIONS; p++)
        note($sformatf("partition %0d delivered %0.3f blocks per cycle at every lane valid", p, lane_figure[p]));
      note($sformatf("streams moved %0d and %0d beats, %0d and %0d lookups in %0d cycles", stream_count[0],
                     stream_count[1], meta_count[0], meta_count[1], throughput_window));
      if (latency_samples == 0)
        fail("no latency sample was taken");
      $display("FIGURE lane_blocks_per_cycle %0.3f", lane_minimum);
      $display("FIGURE stream_beats_per_cycle %0.3f", stream_minimum);
      $display("FIGURE lookups_per_cycle %0.3f", lookup_minimum);
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
    endtask

    // Staggered even spread and aligned one-slot clients
    task run_spread();
      longint start;
      cycle_limit = 30000;
      power_on();
      probe_clients();

      // Even spread on partition 0
      note("configuring an even spread and aligned one-slot clients");
      plan_modulo(8);
      calendar_program(0, 0);
      for (int c = 0; c < 8; c++)
        region_program(0, c, 16);

      // One slot per client on partitions 1 to 3
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s < client_limit) ? s : -1;
      slot_plan[39] = 31;
      for (int p = 1; p < PARTITIONS; p++) begin
        calendar_program(p, 0);
        for (int c = 0; c < client_limit; c++)
          region_program(p, c, 128 / client_limit);
      end

      set_lanes(LANE_FULL);
      wait_cycles(30);

      // Start every client together, after the one-slot clients' slots
      start = cycle;
      while ((next_slot[1] < client_limit || next_slot[1] > 36) && cycle - start < 100)
        @(posedge clk);
      note("starting identical frames on every client");
      for (int c = 0; c < 8; c++) begin
        push_plain_frame(0, c, 1536);
        push_plain_frame(0, c, 1536);
        push_plain_frame(0, c, 64);
      end
      for (int p = 1; p < PARTITIONS; p++)
        for (int c = 0; c < client_limit; c++) begin
          push_plain_frame(p, c, 256);
          push_plain_frame(p, c, 256);
          push_plain_frame(p, c, 64);
        end
      drain(12000);

      // Shift the queue entry that each bank fills at its bound.
      // All sixteen bank pointers meet, so every bank takes sixteen words in four cycles and holds 13.
      // Its last word then lands in the entry being read, which moves by 3 entries per such burst.
      // Clients 0 and 1 alone put two words a cycle on each bank, which moves that entry by 1.
      for (int shift = 1; shift <= 2 && client_limit == 16; shift++) begin
        note($sformatf("moving the bank queue entries by %0d and refilling every bank to its bound", shift));
        for (int p = 1; p < PARTITIONS; p++) begin
          push_plain_frame(p, 0, 64);
          push_plain_frame(p, 1, 64);
        end
        drain(2000);
        start = cycle;
        while ((next_slot[1] < client_limit || next_slot[1] > 36) && cycle - start < 100)
          @(posedge clk);
        for (int p = 1; p < PARTITIONS; p++)
          for (int c = 0; c < client_limit; c++)
            push_plain_frame(p, c, 256);
        drain(4000);
      end

      // Move one-slot clients across the lanes against regions of 4 rows.
      // With a single slot a client never has two blocks in one cycle, so each data block leads
      // its cycle, and a 4-row region is full once the packet's first row is open. The rest of
      // that row must still be written, and a second row is refused.
      note("one-slot clients on random lanes of every partition, regions of 4 rows");
      set_lanes(LANE_OFF);
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s < client_limit) ? s : -1;
      calendar_program(0, 0);
      for (int p = 0; p < PARTITIONS; p++) begin
        region_next_base[p] = 0;
        for (int c = 0; c < client_limit; c++) begin
          region_post(p, c, 4);
          model_region_rows[p][c] = 4;
        end
        lane_mode[p] = LANE_RANDOM;
        lane_percent[p] = 70;
      end
      register_flush();

      // Queue frames that fit one row, outgrow it, carry one byte, fill it, and carry none.
      // Three idles after each let the reader free the row before the next packet opens one.
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < client_limit; c++) begin
          int lengths [4];
          lengths = '{40, 100, 1, 64};
          foreach (lengths[i]) begin
            push_plain_frame(p, c, lengths[i]);
            push_idles(p, c, 3);
          end
          source_queue[p][c].push_back(start_block());
          source_queue[p][c].push_back(terminate_block(0, 56'd0));
          push_idles(p, c, 3);
        end
      note("regions set, starting the frames");
      drain(4000);
      for (int p = 0; p < PARTITIONS; p++) begin
        note($sformatf("partition %0d modeled %0d drops and %0d abnormal ends", p, model_drops[p], model_errors[p]));
        if (model_drops[p] == 0)
          fail($sformatf("partition %0d never found a region full", p));
      end

      // Give clients 6 and 14 of partition 0 all four lanes of one cycle in ten.
      // With slot 4k + l on lane l, each such cycle carries four blocks of one client, so its open
      // row takes four words at once whatever its word count. Client 6 gets 8 rows and starts its
      // frames on lanes 0 to 3 in turn. Client 14 keeps its 4 rows, so lane 3 writes into a row
      // that is open in a full region, and the word after the row fills is refused.
      if (client_limit == 16) begin
        note("clients 6 and 14 of partition 0 on all four lanes of their cycles");
        set_lanes(LANE_OFF);
        for (int s = 4; s < 8; s++)
          slot_plan[s] = 6;
        for (int s = 12; s < 16; s++)
          slot_plan[s] = 14;
        calendar_program(0, 0);
        region_program(0, 6, 8);
        model_region_rows[0][6] = 8;

        // Queue 21 blocks a frame, so each start moves one lane on
        for (int lane = 0; lane < LANES; lane++) begin
          push_plain_frame(0, 6, 128);
          push_idles(0, 6, 3);
        end

        // Drop client 14's packet and end it with an idle on lane 0.
        // Twelve idles let the reader free the cut row before the next packet opens one.
        source_queue[0][14].push_back(start_block());
        push_data_blocks(0, 14, 11);
        push_idles(0, 14, 12);
        push_plain_frame(0, 14, 40);

        // Put slot 0 on lane 0 and run partition 0 alone
        next_slot[0] = 0;
        lane_mode[0] = LANE_FULL;
        drain(2000);
        note($sformatf("partition 0 modeled %0d drops and %0d abnormal ends", model_drops[0], model_errors[0]));
      end

      for (int p = 0; p < PARTITIONS; p++)
        note($sformatf("partition %0d presented %0d blocks", p, blocks_presented[p]));
      finish_checks();
    endtask

    // Frames of 64, 128 and 1,536 bytes
    task run_frames();
      int     weights [$];
      longint start;
      cycle_limit = 30000;
      weights = '{1, 1, 2, 4, 8, 24};
      power_on();
      note("configuring one-slot and many-slot clients");
      plan_weights(weights);
      calendar_program(0, 0);
      calendar_program(1, 0);
      for (int c = 0; c < weights.size(); c++) begin
        region_program(0, c, 20);
        region_program(1, c, 20);
      end
      // Give client 4 of partition 2 the slot pairs 5k + 3 and 5k + 4.
      // Aligned lanes put the pairs on lanes 0 and 1, 1 and 2, and 2 and 3, so a start or
      // terminate and the client's next block share a cycle across every lane boundary.
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s % 10 == 0) ? s / 10 : ((s % 5 == 3 || s % 5 == 4) ? 4 : -1);
      calendar_program(2, 0);
      for (int c = 0; c < 4; c++)
        region_program(2, c, 12);
      region_program(2, 4, 64);
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s % 5 == 1) ? (s / 5) % 2 : -1;
      calendar_program(3, 0);
      region_program(3, 0, 60);
      region_program(3, 1, 60);

      lane_mode[0] = LANE_FULL;
      lane_mode[1] = LANE_LINE;
      lane_mode[2] = LANE_FULL;
      lane_mode[3] = LANE_FULL;
      high_slot_percent = 2;
      set_ready(READY_RANDOM, 95, READY_RANDOM, 90);

      // Directed frames on the one-slot clients
      push_plain_frame(0, 0, 64);
      push_plain_frame(0, 0, 128);
      push_plain_frame(0, 0, 1536);
      push_plain_frame(0, 1, 1536);
      push_plain_frame(0, 1, 64);
      push_plain_frame(0, 1, 128);
      push_plain_frame(1, 0, 64);
      push_plain_frame(1, 0, 128);
      push_plain_frame(1, 1, 128);
      push_plain_frame(1, 1, 64);
      for (int c = 0; c < 4; c++) begin
        push_plain_frame(2, c, 64);
        push_plain_frame(2, c, 128);
        push_plain_frame(2, c, 64);
      end

      // Many-slot clients keep running
      frame_lengths[0] = '{64, 128, 1536};
      frame_lengths[1] = '{64, 128, 1536};
      frame_length_low[2] = 1;
      frame_length_high[2] = 300;
      frame_length_low[3] = 1;
      frame_length_high[3] = 200;
      for (int c = 2; c < weights.size(); c++) begin
        source_auto[0][c] = 1'b1;
        source_auto[1][c] = 1'b1;
        source_tag_percent[0][c] = 50;
        source_tag_percent[1][c] = 50;
      end
      source_auto[2][4] = 1'b1;
      source_auto[3][0] = 1'b1;
      source_auto[3][1] = 1'b1;
      note("running frames until the one-slot clients finish");
      start = cycle;
      while ((source_queue[0][0].size() > 0 || source_queue[0][1].size() > 0 || model_in_packet[0][0]
              || model_in_packet[0][1]) && cycle - start < 6000)
        @(posedge clk);
      drain(6000);
      finish_checks();
    endtask

    // Calendar switches in mid-traffic
    task run_switch();
      cycle_limit = 30000;
      power_on();
      note("configuring sixteen-slot calendars, with regions of partition 1 wrapping past row 127");
      region_next_base[1] = 105;
      for (int p = 0; p < PARTITIONS; p++) begin
        plan_switch_map(0);
        calendar_program(p, 0);
        for (int c = 0; c < 10; c++)
          region_program(p, c, 12);
        frame_lengths[p] = '{200, 333, 600, 1536};
        start_sources(p, 10, 0, 30);
      end
      lane_mode[0] = LANE_FULL;
      lane_mode[1] = LANE_LINE;
      lane_mode[2] = LANE_FULL;
      lane_mode[3] = LANE_FULL;
      wait_cycles(150);

      // Enable an idle client on a live copy
      note("enabling client 9 on slot 20 of partition 3's live copy");
      source_auto[3][9] = 1'b0;
      slot_hold_idle[3][20] = 1'b1;
      register_write(partition_address(3, CAL_A + 12'd20), 32'h0000_0109);
      calendar_register[3][0][20] = 9'h109;
      calendar_client[3][0][20] = 9;
      wait_cycles(8);
      slot_hold_idle[3][20] = 1'b0;
      source_auto[3][9] = 1'b1;

      // Four switches with slot 0 on each lane
      for (int i = 1; i <= 4; i++) begin
        plan_switch_map(i);
        calendar_program(0, 1 - active_copy[0]);
        calendar_switch(0, i - 1);
        if (i <= 2) begin
          plan_switch_map(i);
          calendar_program(1, 1 - active_copy[1]);
          calendar_switch(1, i % 4);
        end
        if (i == 1) begin
          plan_switch_map(3);
          calendar_program(2, 1 - active_copy[2]);
          calendar_switch(2, 1, 1'b1);
        end
        wait_cycles(100);
      end
      drain(8000);
      if (switch_closes[0] == 0)
        fail("no switch closed an open packet on partition 0");
      finish_checks();
    endtask

    // Regions filled under long stream backpressure
    task run_backpressure();
      cycle_limit = 30000;
      power_on();
      note("configuring small regions, wrapping past row 127 on partition 2");
      region_next_base[2] = 124;
      for (int p = 0; p < PARTITIONS; p++) begin
        plan_sixteen();
        calendar_program(p, 0);
        for (int c = 0; c < 8; c++)
          region_program(p, c, 8);
        drops_allowed[p] = 1'b1;
        frame_lengths[p] = '{64, 100, 128, 300, 700, 1536};
        start_sources(p, 8, 8, 30);
      end
      table_add_flow(make_flow(0, 1, 2'b01, 16'h0301), 1'b1);
      table_add_flow(make_flow(1, 2, 2'b11, 16'h0302), 1'b1);
      set_lanes(LANE_FULL);

      // Alternate long stalls with open streams
      note("stream 0 and 1 stalled for 500 cycles");
      set_ready(READY_LOW, 0, READY_HIGH, 100);
      wait_cycles(500);
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      wait_cycles(200);
      note("stream 0 stalled for 500 cycles, metadata 1 at 60 percent");
      stream_ready_mode[0] = READY_LOW;
      meta_ready_mode[1] = READY_RANDOM;
      meta_ready_percent[1] = 60;
      wait_cycles(500);
      stream_ready_mode[0] = READY_HIGH;
      note("metadata 0 stalled for 200 cycles");
      meta_ready_mode[0] = READY_LOW;
      wait_cycles(200);
      note("random stream ready at 50 percent");
      set_ready(READY_RANDOM, 50, READY_RANDOM, 70);
      wait_cycles(400);
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      wait_cycles(100);
      drain(6000);
      if (drops_seen[0] + drops_seen[1] + drops_seen[2] + drops_seen[3] == 0)
        fail("no region filled, so the drop path was not exercised");

      check_leftovers();

      // Queue one-row packets of four clients per partition behind stalled streams
      // The new regions take the 96 rows after those of clients 4 to 7, so none overlap.
      note("streams stalled while clients 0 to 3 of every partition queue 16 one-row packets each");
      for (int p = 0; p < PARTITIONS; p++) begin
        drops_allowed[p] = 1'b0;
        for (int c = 0; c < 4; c++)
          region_program(p, c, 24);
      end
      set_ready(READY_LOW, 0, READY_HIGH, 100);
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < 16; i++)
            push_plain_frame(p, c, 64);
      begin
        longint start;
        start = cycle;
        while (!sources_idle() && cycle - start < 3000)
          @(posedge clk);
        if (!sources_idle())
          fail("the one-row packets were not sent within 3000 cycles");
      end
      wait_cycles(60);

      // Open the streams and follow each reader from client to client
      note("streams open, each reader must serve clients 0 to 3 in turn");
      for (int p = 0; p < PARTITIONS; p++) begin
        reader_beats[p] = 0;
        reader_last[p] = -1;
      end
      reader_check = 1'b1;
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      begin
        longint start;
        start = cycle;
        while (expected_total > 0 && cycle - start < 2000)
          @(posedge clk);
      end
      reader_check = 1'b0;
      note($sformatf("%0d reader picks followed the round robin", reader_orders_checked));
      if (reader_orders_checked < 200)
        fail("too few reader picks to check the round robin");
      finish_checks();
    endtask

    // Error injection, followed by good packets
    function void push_data_blocks(input int p, input int c, input int count);
      for (int i = 0; i < count; i++)
        source_queue[p][c].push_back(data_block({random32(), random32()}));
    endfunction

    function void push_injection(input int p, input int c, input int kind);
      if (kind != 11)
        source_queue[p][c].push_back(start_block());
      case (kind)
        0: begin
          push_data_blocks(p, c, 5);
          source_queue[p][c].push_back({random32(), random32(), 2'b00});
        end
        1: begin
          push_data_blocks(p, c, 3);
          source_queue[p][c].push_back({random32(), random32(), 2'b11});
        end
        2: begin
          push_data_blocks(p, c, 6);
          source_queue[p][c].push_back(control_block(8'h55, {24'(random32()), random32()}));
        end
        3: push_data_blocks(p, c, 4);
        4: begin
          push_data_blocks(p, c, 7);
          source_queue[p][c].push_back(idle_block());
        end
        5: begin
          push_data_blocks(p, c, 8);
          source_queue[p][c].push_back(control_block(TYPE_ORDERED, {24'(random32()), random32()}));
        end
        6: source_queue[p][c].push_back(terminate_block(0, {24'(random32()), random32()}));
        7: begin
          push_data_blocks(p, c, 2);
          source_queue[p][c].push_back(control_block(TYPE_IDLE, 56'h00_0000_0000_0100));
        end
        8: push_data_blocks(p, c, 8);
        9: begin
          push_data_blocks(p, c, 16);
          source_queue[p][c].push_back(idle_block());
        end
        10: begin
          push_data_blocks(p, c, 8);
          source_queue[p][c].push_back(terminate_block(0, {24'(random32()), random32()}));
        end
        11: begin
          source_queue[p][c].push_back(idle_block());
          push_data_blocks(p, c, 2);
          source_queue[p][c].push_back(terminate_block(2, {24'(random32()), random32()}));
          source_queue[p][c].push_back(control_block(TYPE_ORDERED, {24'(random32()), random32()}));
          source_queue[p][c].push_back({random32(), random32(), 2'b00});
        end
        12: begin
          push_data_blocks(p, c, 3);
          source_queue[p][c].push_back(terminate_block(5, {24'(random32()), random32()}));
          source_queue[p][c].push_back(terminate_block(3, {24'(random32()), random32()}));
        end
        13: begin
          push_data_blocks(p, c, 9);
          source_queue[p][c].push_back(control_block(8'h2D, {24'(random32()), random32()}));
        end
        default: source_queue[p][c].push_back(idle_block());
      endcase
    endfunction

    task run_errors();
      longint start;
      cycle_limit = 48000;
      power_on();
      note("configuring sixteen-slot calendars");
      for (int p = 0; p < PARTITIONS; p++) begin
        plan_sixteen();
        calendar_program(p, 0);
        for (int c = 0; c < 8; c++)
          region_program(p, c, 14);
      end
      plan_sixteen();
      slot_plan[7] = -1;
      slot_plan[39] = -7;
      calendar_program(0, 1);
      lane_mode[0] = LANE_FULL;
      lane_mode[1] = LANE_LINE;
      lane_mode[2] = LANE_FULL;
      lane_mode[3] = LANE_LINE;
      high_slot_percent = 2;

      // Every error class on every partition
      note("injecting errors, each followed by good packets");
      for (int round = 0; round < 3; round++)
        for (int p = 0; p < PARTITIONS; p++)
          for (int c = 0; c < 8; c++) begin
            if (p == 0 && c == 7)
              continue;
            push_injection(p, c, (c + 3 * round + 5 * p) % 15);
            push_plain_frame(p, c, 1 + random_below(300));
            push_idles(p, c, 1);
          end

      // Remove client 7 of partition 0 in the middle of a packet
      push_plain_frame(0, 7, 1536);
      wait_cycles(300);
      note("removing client 7 of partition 0 mid-packet");
      calendar_switch(0, 2);
      wait_cycles(100);
      calendar_switch(0, 3);
      push_plain_frame(0, 7, 200);
      push_plain_frame(0, 7, 64);

      // Flush a client in the middle of a packet
      start = cycle;
      while (source_queue[1][6].size() > 0 && cycle - start < 4000)
        @(posedge clk);
      push_plain_frame(1, 6, 600);
      push_plain_frame(1, 6, 200);
      push_plain_frame(1, 6, 64);
      start = cycle;
      while (!(model_in_packet[1][6] && model_packet_rows[1][6] >= 3) && cycle - start < 2000)
        @(posedge clk);
      note("rewriting REGION of partition 1 client 6 mid-packet");
      region_flush(1, 6);

      start = cycle;
      while (!sources_idle() && cycle - start < 8000)
        @(posedge clk);
      drain(4000);
      for (int p = 0; p < PARTITIONS; p++)
        if (model_errors[p] == 0)
          fail($sformatf("partition %0d saw no abnormal end", p));

      // Carry ERROR_COUNT into its high half.
      // A start block of one client on every lane ends four packets a cycle, the fastest the
      // lanes can count, so the low half wraps after 16,384 cycles. The counter has no preset.
      note("start blocks of client 1 on every lane, carrying ERROR_COUNT past 65,536");
      flood_block = start_block();
      for (int p = 0; p < PARTITIONS; p++)
        flood_slot[p] = 1;
      wait_cycles(16400);
      for (int p = 0; p < PARTITIONS; p++)
        flood_slot[p] = -1;
      drain(400);
      for (int p = 0; p < PARTITIONS; p++) begin
        note($sformatf("partition %0d has ended %0d packets abnormally", p, model_errors[p]));
        if (model_errors[p] <= 65536)
          fail($sformatf("partition %0d counted %0d errors, short of the high half of ERROR_COUNT", p,
                         model_errors[p]));
      end
      finish_checks();
    endtask

    // Sustained 65-byte frames on one pair
    task run_overload();
      cycle_limit = 30000;
      power_on();
      note("configuring full calendars on partitions 0 and 2");
      plan_modulo(8);
      calendar_program(0, 0);
      calendar_program(2, 0);
      for (int p = 0; p < PARTITIONS; p += 2) begin
        for (int c = 0; c < 8; c++)
          region_program(p, c, 16);
        frame_lengths[p] = '{65};
        drops_allowed[p] = 1'b1;
        // 65 bytes plus 20 of preamble and gap take 10.625 blocks
        start_sources(p, 8, 5, 30);
        lane_mode[p] = LANE_LINE;
      end
      note("65-byte frames at 206 Gb/s on both partitions of stream 0");
      wait_cycles(1500);
      note("partitions 0 and 2 at every lane valid");
      lane_mode[0] = LANE_FULL;
      lane_mode[2] = LANE_FULL;
      wait_cycles(800);
      lane_mode[0] = LANE_LINE;
      lane_mode[2] = LANE_LINE;
      drain(6000);
      note($sformatf("whole or truncated frames lost: partition 0 %0d, partition 2 %0d", drops_seen[0], drops_seen[2]));
      if (drops_seen[0] + drops_seen[2] == 0)
        fail("overload caused no drop");
      finish_checks();
    endtask

    // Frames that look up one key
    task push_key_frames(input int p, input int c, input flow_t flow, input int count);
      for (int i = 0; i < count; i++) begin
        push_frame(p, c, 64, TAG_FLOW, flow);
        push_idles(p, c, 1);
      end
      wait_cycles(30 * count);
    endtask

    // Table writes during traffic
    task table_update(input flow_t flow, input logic [15:0] subif, input bit valid);
      logic [32:0] key;
      logic [7:0]  rows [3];
      key = flow_key(flow);
      rows[0] = crc8(key, POLY_BUCKET);
      rows[1] = rows[0];
      rows[2] = crc8(key, POLY_OVERFLOW);
      for (int e = 0; e < 6; e++) begin
        logic [127:0] value;
        value = table_now[e / 2][rows[e / 2]];
        if (value[64*(e % 2) + 63] && value[64*(e % 2) +: 64] == flow_entry(flow, 1'b1)) begin
          flow.subif = subif;
          value[64*(e % 2) +: 64] = flow_entry(flow, valid);
          table_write_row(e / 2, rows[e / 2], value);
          return;
        end
      end
      fail("table_update found no entry");
    endtask

    task run_table();
      flow_t       colliding [$];
      flow_t       flow;
      logic [7:0]  target;
      logic [31:0] value;
      cycle_limit = 40000;
      power_on();
      note("configuring four clients on partitions 0 and 1");
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SLOTS; s++)
          slot_plan[s] = (s < 8 || s >= 32) ? s % 4 : -1;
        calendar_program(p, 0);
        for (int c = 0; c < 4; c++)
          region_program(p, c, 30);
        frame_lengths[p] = '{64, 80, 128};
      end
      for (int p = 0; p < 2; p++) begin
        table_add_flow(make_flow(p, 0, 2'b01, 16'(16'h0100 + p)), 1'b1);
        table_add_flow(make_flow(p, 1, 2'b11, 16'(16'h0110 + p)), 1'b1);
      end
      for (int p = 0; p < 2; p++) begin
        start_sources(p, 4, 8, 80);
        lane_mode[p] = LANE_FULL;
      end
      wait_cycles(200);

      // New entries during traffic
      note("adding entries during traffic");
      for (int p = 0; p < 2; p++)
        table_add_flow(make_flow(p, 2, 2'(p % 2 == 0 ? 0 : 1), 16'(16'h0120 + p)), 1'b1);
      wait_cycles(100);

      // Modify and invalidate
      note("modifying and invalidating entries during traffic");
      table_update(flows[0], 16'hBEEF, 1'b1);
      flows[0].subif = 16'hBEEF;
      table_update(flows[1], flows[1].subif, 1'b0);

      // Fill one bucket and spill into the overflow rows
      note("filling one bucket of partition 0 client 3");
      flow = make_flow(0, 3, 2'b01, 16'h0A00);
      target = crc8(flow_key(flow), POLY_BUCKET);
      for (int v = 1; v < 4096 && colliding.size() < 7; v++) begin
        flow.outer_vid = 12'(v);
        if (crc8(flow_key(flow), POLY_BUCKET) == target) begin
          flow.subif = 16'(16'h0A00 + colliding.size());
          colliding.push_back(flow);
        end
      end
      foreach (colliding[i])
        table_add_flow(colliding[i], 1'b1);

      // Duplicate a bucket_high key into overflow; the bucket copy wins
      note("duplicating keys to check the search order");
      flow = colliding[3];
      flow.subif = 16'h0D03;
      table_add_flow(flow, 1'b0);
      push_key_frames(0, 3, colliding[3], 4);

      // Free bucket_low entry 0 and duplicate a bucket_high key into it
      table_update(colliding[0], colliding[0].subif, 1'b0);
      flow = colliding[2];
      flow.subif = 16'h0D02;
      table_add_flow(flow, 1'b0);
      push_key_frames(0, 3, colliding[2], 4);

      // Invalidate the first copy, so the search goes on to the second
      table_update(colliding[3], colliding[3].subif, 1'b0);
      push_key_frames(0, 3, colliding[3], 4);
      wait_cycles(150);

      // Write to no memory and read the staging back
      note("checking TABLE_WRITE and the staging registers");
      table_change_begin();
      register_write(TABLE_WRITE, 32'h0000_0312);
      table_ack_cycle = register_ack_cycle;
      table_pending = 1'b0;
      register_expect(TABLE_WRITE, 32'h0000_0312, 32'h0000_03FF, "TABLE_WRITE");
      for (int i = 0; i < 4; i++)
        register_expect(TABLE_DATA + 16'(i), table_staging[32*i +: 32], 32'hFFFF_FFFF, "TABLE_DATA");
      register_expect(TABLE_CLEAR, 32'd0, 32'hFFFF_FFFF, "TABLE_CLEAR");
      register_expect(16'h4006, 32'd0, 32'hFFFF_FFFF, "unused top address");
      register_expect(16'h4009, 32'd0, 32'hFFFF_FFFF, "unused top address");
      register_expect(16'h7FF0, 32'd0, 32'hFFFF_FFFF, "unused top address");
      register_expect(partition_address(1, 12'h028), 32'd0, 32'hFFFF_FFFF, "CAL_A beyond slot 39");
      register_expect(partition_address(0, 12'h300), 32'd0, 32'hFFFF_FFFF, "unused partition address");
      register_expect(partition_address(1, CAL_A + 12'd33), 32'h0000_0101, 32'hFFFF_FFFF, "CAL_A[33]");
      register_expect(partition_address(1, REGION + 12'd2), 32'h0000_1E3C, 32'hFFFF_FFFF, "REGION[2]");

      // Clear in mid-traffic, then refill
      note("clearing the table during traffic");
      table_clear();
      wait_cycles(300);
      flows.delete();
      for (int p = 0; p < 2; p++)
        table_add_flow(make_flow(p, 3, 2'b11, 16'(16'h0130 + p)), 1'b1);
      wait_cycles(300);

      // Queue one-beat frames behind stalled streams
      note("clearing the table against back-to-back start beats");
      drain(3000);
      set_ready(READY_LOW, 0, READY_HIGH, 100);
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < 12; i++) begin
            push_plain_frame(p, c, 64);
            push_idles(p, c, 1);
          end
      while (!sources_idle())
        @(posedge clk);
      wait_cycles(40);

      // Release the streams as the clear is requested, so that it starts while start beats
      // leave every cycle
      start_watch = 1'b1;
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      table_clear();
      flows.delete();
      drain(1000);
      start_watch = 1'b0;
      check_clear_gap();
      finish_checks();
    endtask

    // Measure the hold of a table clear in the start beats of each stream.
    // The clear writes its 256 rows in cycles without a lookup read. As for a table write, the
    // start beats already past the merge when the hold begins drain from the hash stage first,
    // which takes three cycles when a start beat arrives in every cycle. The beats on either
    // side of the hold are then CLEAR_GAP cycles apart, and a late release widens the gap.
    function void check_clear_gap();
      for (int s = 0; s < STREAMS; s++) begin
        int     widest;
        longint gap;
        widest = 0;
        for (int i = 1; i < start_cycles[s].size(); i++)
          if (widest == 0 || start_cycles[s][i] - start_cycles[s][i - 1]
                             > start_cycles[s][widest] - start_cycles[s][widest - 1])
            widest = i;
        if (widest < 4) begin
          fail($sformatf("stream %0d: %0d start beats before the clear's hold, too few to measure it", s, widest));
          continue;
        end
        if (start_cycles[s][widest - 1] - start_cycles[s][widest - 4] != 3) begin
          fail($sformatf("stream %0d: start beats were not back to back when the clear's hold began", s));
          continue;
        end
        gap = start_cycles[s][widest] - start_cycles[s][widest - 1];
        note($sformatf("stream %0d: start beats at cycles %0d and %0d on either side of the clear", s,
                       start_cycles[s][widest - 1], start_cycles[s][widest]));
        if (gap != longint'(CLEAR_GAP))
          fail($sformatf("stream %0d: the clear held start beats for a gap of %0d cycles, expected %0d", s, gap,
                         CLEAR_GAP));
      end
    endfunction

    // Small configuration used around resets
    task configure_small();
      for (int p = 0; p < PARTITIONS; p += 3) begin
        plan_sixteen();
        calendar_program(p, 0);
        for (int c = 0; c < 8; c++)
          region_program(p, c, 12);
        frame_lengths[p] = '{64, 130, 512};
        table_add_flow(make_flow(p, 1, 2'b01, 16'(16'h0500 + p)), 1'b1);
        start_sources(p, 8, 8, 60);
      end
    endtask

    // A reading arrives before the first access after a core reset is performed
    task expect_sensor_fresh(input string what);
      register_expect(SENSOR, {1'b1, 14'd0, thermal_stimulus::alarm, 6'd0, thermal_stimulus::reading}, 32'hFFFF_FFFF,
                      what);
    endtask

    task expect_sensor(input logic [9:0] reading, input logic alarm, input string what);
      register_expect(SENSOR, {1'b1, 14'd0, alarm, 6'd0, reading}, 32'hFFFF_FFFF, what);
    endtask

    // SENSOR word of a reading that has arrived
    function logic [31:0] sensor_word(input logic [9:0] reading);
      return {1'b1, 14'd0, reading[0], 6'd0, reading};
    endfunction

    // Expect no reading after a core reset that found the sensor domain in reset.
    // A word of 0 for allowed means that no reading may arrive at all.
    task expect_sensor_empty(input logic [31:0] stale, input logic [31:0] allowed, input string what);
      logic [31:0] value;
      register_read(SENSOR, value);
      if (value === 32'd0)
        return;
      if (allowed[31] && value === allowed) begin
        note($sformatf("SENSOR reads %h, a reading held after the resets", value));
        return;
      end
      if (stale[31] && value === stale)
        fail($sformatf("%s: SENSOR read %h, the word held before the resets, as a new reading", what, value));
      else if (allowed[31])
        fail($sformatf("%s: SENSOR read %h, expected 0 or %h", what, value, allowed));
      else
        fail($sformatf("%s: SENSOR read %h, expected 0", what, value));
    endtask

    // Power up with the sensor domain held in reset for 2 us
    task sensor_power_up();
      set_lanes(LANE_OFF);
      set_ready(READY_HIGH, 100, READY_HIGH, 100);
      note("power-up with the sensor in reset");
      fork
        repeat (200) @(posedge sensor_clk);
        begin
          // Release rst_n after 20 cycles. A sensor interface whose reset synchronizer powers up clear can
          // hold a reading at its first two edges, the second at 16 ns, and that reading must reach the core
          // while it is still in reset.
          wait_cycles(20);
          core_reset_level = 1'b1;
          repeat (4) @(posedge reg_clk);
          register_reset_level = 1'b1;
          wait_cycles(CLEAR_GAP);
          expect_sensor_empty(32'd0, 32'd0, "power-up");
        end
      join
    endtask

    // Reset the sensor domain and then the core while readings arrive.
    // Held words follow the release of the sensor reset at edges 18, 34 and so on, and the sensor reset
    // falls offset edges after the last of them. The reading on the sensor changes three edges after that
    // word, so a word still held in the first two edges of the reset differs from the stale one. With
    // strict set no reading may arrive at all.
    task sensor_reset_attempt(input int readings, input int offset, input real delay, input int core_cycles,
                              input bit strict);
      logic [9:0] value;
      logic [9:0] held;

      // Release the sensor and let the readings through
      @(posedge sensor_clk);
      sensor_reset_level = 1'b1;
      repeat (5) @(posedge sensor_clk);
      for (int i = 0; i < readings; i++) begin
        value = 10'(random32());
        if (value == thermal_stimulus::reading)
          value = ~value;
        thermal_stimulus::reading = value;
        thermal_stimulus::alarm = value[0];
        repeat (16) @(posedge sensor_clk);
      end
      held = value;

      // Change the reading on the sensor
      value = 10'(random32());
      if (value == held)
        value = ~value;
      thermal_stimulus::reading = value;
      thermal_stimulus::alarm = value[0];
      repeat (offset - 3) @(posedge sensor_clk);

      // Reset the sensor domain, then the core
      note($sformatf("sensor reset %0d edges after reading %0d (%h), core reset of %0d cycles %0.1f ns later",
                     offset, readings, held, core_cycles, delay));
      sensor_reset_level = 1'b0;
      @(negedge sensor_clk);
      #(delay);
      core_reset_level = 1'b0;
      reset_models();
      @(negedge clk);
      wait_cycles(core_cycles);
      core_reset_level = 1'b1;

      // Read SENSOR after the clear with the sensor still in reset
      wait_cycles(CLEAR_GAP);
      expect_sensor_empty(sensor_word(held), strict ? 32'd0 : sensor_word(value),
                          $sformatf("%0d readings, core reset of %0d cycles", readings, core_cycles));
    endtask

    task run_resets();
      logic [31:0] value;
      logic [31:0] last_command;
      bit          read_done;
      cycle_limit = 40000;
      power_on();
      note("configuring and starting traffic");
      configure_small();
      set_lanes(LANE_FULL);
      wait_cycles(400);

      // Core reset alone
      note("core reset in mid-traffic");
      @(posedge clk);
      core_reset_level = 1'b0;
      reset_models();
      wait_cycles(12);
      read_done = 1'b0;
      fork
        begin
          register_expect(partition_address(0, CAL_A), 32'd0, 32'hFFFF_FFFF, "CAL_A[0] read across the core reset");
          read_done = 1'b1;
        end
      join_none
      wait_cycles(60);
      @(posedge clk);
      core_reset_level = 1'b1;
      note("core reset released, lanes still running");
      while (!read_done)
        @(posedge clk);
      register_expect(partition_address(1, ERROR_COUNT), 32'd0, 32'hFFFF_FFFF, "ERROR_COUNT after core reset");
      register_expect(partition_address(3, CAL_CTRL), 32'd0, 32'hFFFF_FFFF, "CAL_CTRL after core reset");
      register_expect(partition_address(3, REGION + 12'd1), 32'd0, 32'hFFFF_FFFF, "REGION[1] after core reset");
      expect_sensor_fresh("SENSOR after core reset");
      wait_cycles(300);
      configure_small();
      wait_cycles(400);

      // Register port reset alone, with a clear in flight
      note("register port reset with a table clear in flight");
      register_read(TABLE_WRITE, last_command);
      @(posedge reg_clk);
      request_level = 1'b1;
      request_write = 1'b1;
      request_address = TABLE_CLEAR;
      request_data = 32'd1;
      table_change_begin();
      for (int m = 0; m < 3; m++)
        for (int r = 0; r < 256; r++)
          table_now[m][r] = '0;
      repeat (4) @(posedge reg_clk);
      register_reset_level = 1'b0;
      request_level = 1'b0;
      reg_ack_forgiven = 1'b1;
      repeat (12) @(posedge reg_clk);
      register_reset_level = 1'b1;
      reg_ack_forgiven = 1'b0;
      note("register port reset released");
      register_read(TABLE_WRITE, value);
      table_ack_cycle = register_ack_cycle;
      table_pending = 1'b0;
      if (value[9:0] !== last_command[9:0])
        fail($sformatf("TABLE_WRITE read %h after the register port reset, expected %h", value, last_command));
      register_write(TABLE_DATA + 16'd2, 32'h1234_5678);
      table_staging[95:64] = 32'h1234_5678;
      register_expect(TABLE_DATA + 16'd2, 32'h1234_5678, 32'hFFFF_FFFF, "TABLE_DATA2 after the register port reset");
      wait_cycles(300);
      flows.delete();
      table_add_flow(make_flow(3, 3, 2'b11, 16'h0777), 1'b1);
      wait_cycles(300);

      // Sensor reset alone
      note("sensor reset in mid-traffic");
      thermal_stimulus::reading = 10'h2C5;
      thermal_stimulus::alarm = 1'b1;
      wait_cycles(450);
      expect_sensor(10'h2C5, 1'b1, "SENSOR before the sensor reset");
      if (sensor_alarm !== 1'b1)
        fail("sensor_alarm low with the alarm raised");
      @(posedge sensor_clk);
      sensor_reset_level = 1'b0;
      repeat (4) @(posedge sensor_clk);
      expect_sensor(10'h2C5, 1'b1, "SENSOR during the sensor reset");
      thermal_stimulus::reading = 10'h0F3;
      thermal_stimulus::alarm = 1'b0;
      repeat (40) @(posedge sensor_clk);
      expect_sensor(10'h2C5, 1'b1, "SENSOR late in the sensor reset");
      @(posedge sensor_clk);
      sensor_reset_level = 1'b1;
      note("sensor reset released");
      register_read(SENSOR, value);
      if (value !== {1'b1, 14'd0, 1'b1, 6'd0, 10'h2C5} && value !== {1'b1, 14'd0, 1'b0, 6'd0, 10'h0F3})
        fail($sformatf("SENSOR read %h right after the sensor reset", value));
      wait_cycles(450);
      expect_sensor(10'h0F3, 1'b0, "SENSOR after the sensor reset");
      finish_checks();
    endtask

    // Sensor path
    task run_sensor();
      logic [9:0] readings [5];
      cycle_limit = 20000;
      readings = '{10'h155, 10'h2AA, 10'h3FF, 10'h000, 10'h1C3};
      thermal_stimulus::reading = 10'h000;
      thermal_stimulus::alarm = 1'b0;
      sensor_power_up();

      // Reset both domains at once, halfway between held words
      note("sensor and core reset together");
      sensor_reset_attempt(1, 8, 0.0, 8, 1'b1);
      sensor_reset_attempt(2, 8, 0.0, 8, 1'b1);

      // Reset the core just after the sensor domain
      note("core reset just after the sensor reset");
      for (int i = 0; i < 4; i++)
        sensor_reset_attempt(2 + i % 2, 6 + random_below(i < 2 ? 8 : 10), real'(random_below(9101)) / 1000.0,
                             i < 2 ? 8 : 8 + random_below(33), 1'b0);

      // Reset the sensor domain just before a held word, which still arrives after a short core reset
      sensor_reset_attempt(3, 14, 0.0, 8, 1'b0);

      // Continue at the clock phases of time 0, which recur every 1110 ns. Only at these phases does the
      // sensor reset below fall clear of the two edges in which a word can still be held.
      thermal_stimulus::reading = 10'h000;
      thermal_stimulus::alarm = 1'b0;
      #(1110.0 * $ceil($realtime / 1110.0) - $realtime);
      power_on();
      expect_sensor_fresh("SENSOR after power-on");
      for (int i = 0; i < 5; i++) begin
        thermal_stimulus::reading = readings[i];
        thermal_stimulus::alarm = readings[i][0];
        note($sformatf("reading %h, alarm %0d", readings[i], readings[i][0]));
        wait_cycles(450);
        expect_sensor(readings[i], readings[i][0], "SENSOR");
        if (sensor_alarm !== readings[i][0])
          fail($sformatf("sensor_alarm %b, expected %b", sensor_alarm, readings[i][0]));
      end

      // Alarm edges
      note("alarm edges on sensor_alarm");
      thermal_stimulus::alarm = 1'b0;
      repeat (6) @(posedge sensor_clk);
      if (sensor_alarm !== 1'b0)
        fail("sensor_alarm did not fall");
      thermal_stimulus::alarm = 1'b1;
      repeat (6) @(posedge sensor_clk);
      if (sensor_alarm !== 1'b1)
        fail("sensor_alarm did not rise");

      // Sensor reset alone
      note("sensor reset");
      wait_cycles(450);
      expect_sensor(10'h1C3, 1'b1, "SENSOR before the sensor reset");
      @(posedge sensor_clk);
      sensor_reset_level = 1'b0;
      thermal_stimulus::reading = 10'h21A;
      repeat (40) @(posedge sensor_clk);
      expect_sensor(10'h1C3, 1'b1, "SENSOR during the sensor reset");
      @(posedge sensor_clk);
      sensor_reset_level = 1'b1;
      wait_cycles(450);
      expect_sensor(10'h21A, 1'b1, "SENSOR after the sensor reset");

      // Core reset clears the arrival flag
      note("core reset");
      @(posedge clk);
      core_reset_level = 1'b0;
      reset_models();
      wait_cycles(40);
      @(posedge clk);
      core_reset_level = 1'b1;
      expect_sensor_fresh("SENSOR after core reset");
      wait_cycles(450);
      expect_sensor(10'h21A, 1'b1, "SENSOR after core reset");
      finish_checks();
    endtask

    // Short packets, queue bound and four free rows
    task run_short();
      logic [65:0] quad [$];
      longint      start;
      int          sizes [6];
      cycle_limit = 30000;
      power_on();
      probe_clients();
      note("configuring short-packet clients");

      // Client 0 of partition 0 owns one whole cycle
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s < 4) ? 0 : 1 + (s % 8);
      calendar_program(0, 0);
      region_program(0, 0, 24);
      for (int c = 1; c <= 8; c++)
        region_program(0, c, 12);

      // Two slots for every client of partition 1
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s < 2 * client_limit) ? s % client_limit : -1;
      calendar_program(1, 0);
      for (int c = 0; c < client_limit; c++)
        region_program(1, c, 7);
      drops_allowed[1] = 1'b1;

      // Regions of 3, 4, 5 and 8 rows and none on partition 2
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = -1;
      slot_plan[0] = 0;
      slot_plan[10] = 1;
      slot_plan[20] = 2;
      slot_plan[30] = 3;
      slot_plan[5] = 4;
      calendar_program(2, 0);
      sizes = '{3, 4, 5, 8, 0, 0};
      for (int c = 0; c < 4; c++) begin
        region_program(2, c, sizes[c]);
        model_region_rows[2][c] = sizes[c];
      end
      model_region_rows[2][4] = 0;

      // Random short frames on partition 3, two slots in a row for every client
      for (int s = 0; s < SLOTS; s++)
        slot_plan[s] = (s < 2 * client_limit) ? s / 2 : -1;
      calendar_program(3, 0);
      for (int c = 0; c < client_limit; c++)
        region_program(3, c, 128 / client_limit);
      drops_allowed[3] = 1'b1;
      frame_length_low[3] = 1;
      frame_length_high[3] = 20;
      start_sources(3, client_limit, 8, 30);

      lane_mode[0] = LANE_FULL;
      lane_mode[1] = LANE_FULL;
      lane_mode[2] = LANE_FULL;
      lane_mode[3] = LANE_RANDOM;
      lane_percent[3] = 60;

      // One-cycle block groups on client 0
      quad = '{start_block(), terminate_block(1, 56'hAA), idle_block(), idle_block(),
               start_block(), terminate_block(1, 56'h55), start_block(), terminate_block(1, 56'hC3),
               start_block(), terminate_block(7, 56'h01_0203_0405_0607), start_block(), terminate_block(3, 56'h08_0909),
               start_block(), data_block(64'h1111_2222_3333_4444), terminate_block(0, 56'd0), idle_block(),
               start_block(), data_block(64'h5555_6666_7777_8888), data_block(64'h9999_AAAA_BBBB_CCCC),
               terminate_block(5, 56'h0D_0E0F_1011),
               start_block(), terminate_block(2, 56'h1213), start_block(), data_block(64'h0123_4567_89AB_CDEF),
               data_block(64'hFEDC_BA98_7654_3210), terminate_block(2, 56'h1415), start_block(), terminate_block(0, 56'd0)};
      push_blocks(0, 0, quad);
      for (int i = 0; i < 40; i++) begin
        int kind;
        kind = random_below(10);
        if (kind < 3)
          source_queue[0][0].push_back(start_block());
        else if (kind < 6)
          source_queue[0][0].push_back(terminate_block(random_below(8), {24'(random32()), random32()}));
        else if (kind < 9)
          source_queue[0][0].push_back(data_block({random32(), random32()}));
        else
          source_queue[0][0].push_back(idle_block());
      end
      push_idles(0, 0, 4);
      frame_lengths[0] = '{1, 2, 7, 8, 9, 33, 63, 64, 65, 66, 70};
      for (int c = 1; c <= 8; c++) begin
        source_auto[0][c] = 1'b1;
        source_gap_eighths[0][c] = 8;
      end

      // Four-free-row clients, spaced frames
      for (int c = 0; c < 5; c++) begin
        int lengths [6];
        lengths = '{40, 100, 1, 64, 65, 200};
        foreach (lengths[i]) begin
          push_plain_frame(2, c, lengths[i]);
          push_idles(2, c, 6);
        end
      end

      // Bursts of 65-byte frames on every client of partition 1
      note("bursts of 65-byte frames on every client of partition 1");
      for (int burst = 0; burst < 6; burst++) begin
        start = cycle;
        while ((next_slot[1] < 2 * client_limit || next_slot[1] > 36) && cycle - start < 100)
          @(posedge clk);
        for (int c = 0; c < client_limit; c++) begin
          push_plain_frame(1, c, 65);
          push_plain_frame(1, c, 65);
        end
        wait_cycles(150);
      end

      start = cycle;
      while ((source_queue[0][0].size() > 0 || source_queue[2][0].size() > 0 || source_queue[2][4].size() > 0)
             && cycle - start < 6000)
        @(posedge clk);
      drain(5000);
      finish_checks();
    endtask

    // Generated directed cases
    function bit case_waiting();
      if (expected_total > 0)
        return 1'b1;
      for (int p = 0; p < PARTITIONS; p++)
        for (int c = 0; c < CLIENT_SPACE; c++)
          if (case_meta[p][c].size() > 0)
            return 1'b1;
      return 1'b0;
    endfunction

    task run_cases();
      cycle_limit = 200000;
      if (CASE_COUNT < 1)
        fail("no generated case to replay");
      for (int i = 0; i < CASE_COUNT; i++) begin
        string  prefix;
        longint start;
        prefix = {"tests/cases/", CASE_NAMES[i]};
        note($sformatf("case %s", CASE_NAMES[i]));
        for (int k = 0; k < 4; k++)
          case_counts[k] = 32'hFFFF_FFFF;
        $readmemh({prefix, ".count.hex"}, case_counts);
        if (case_counts[0] > CASE_MAX_REGS || case_counts[1] > CASE_MAX_LANES || case_counts[2] > CASE_MAX_BEATS
            || case_counts[3] > CASE_MAX_META) begin
          fail($sformatf("case %s: counts %0d %0d %0d %0d missing or beyond the bench's arrays", CASE_NAMES[i],
                         case_counts[0], case_counts[1], case_counts[2], case_counts[3]));
          continue;
        end
        for (int k = 0; k < CASE_MAX_REGS; k++)
          case_regs[k] = 'x;
        if (case_counts[0] > 0)
          $readmemh({prefix, ".regs.hex"}, case_regs);
        if (case_counts[1] > 0)
          $readmemh({prefix, ".lanes.hex"}, case_lanes);
        if (case_counts[2] > 0)
          $readmemh({prefix, ".beats.hex"}, case_beats);
        if (case_counts[3] > 0)
          $readmemh({prefix, ".meta.hex"}, case_metas);
        if (case_counts[0] > 0 && $isunknown(case_regs[case_counts[0] - 1])) begin
          fail($sformatf("case %s: register file shorter than its count", CASE_NAMES[i]));
          continue;
        end

        // Start from reset
        power_on();
        case_written = '{default: 1'b0};
        case_checking = 1'b1;
        for (int k = 0; k < int'(case_counts[0]); k++) begin
          logic [15:0] address;
          logic [31:0] value;
          int          word;
          address = case_regs[k][47:32];
          value = case_regs[k][31:0];
          word = int'(address - TABLE_DATA);

          // Skip a zero written to a calendar entry or region still at its reset value
          if (address < TABLE_DATA && address[11:0] != CAL_CTRL && value == 32'd0 && !case_written[address[13:0]])
            continue;
          if (address < TABLE_DATA)
            case_written[address[13:0]] = 1'b1;

          // Skip a staging write that repeats the word already held
          if (address >= TABLE_DATA && address < TABLE_WRITE) begin
            if (staging_known[word] && table_staging[32*word +: 32] == value)
              continue;
            table_staging[32*word +: 32] = value;
            staging_known[word] = 1'b1;
          end
          register_post(address, value);
        end
        register_flush();
        for (int k = 0; k < int'(case_counts[2]); k++) begin
          beat_t beat;
          logic [527:0] line;
          line = case_beats[k];
          beat.data = line[511:0];
          beat.bytes = line[517:512];
          beat.error = line[518];
          beat.last = line[519];
          beat.first = line[520];
          expected_beats[line[527:526]][line[525:521]].push_back(beat);
          expected_total++;
        end
        for (int k = 0; k < int'(case_counts[3]); k++) begin
          meta_t meta;
          meta.group = case_metas[k][23:22];
          meta.client = case_metas[k][21:17];
          meta.hit = case_metas[k][16];
          meta.subif = case_metas[k][15:0];
          meta.cycle = 0;
          case_meta[meta.group][meta.client].push_back(meta);
        end

        // Replay the lanes
        @(posedge clk);
        case_lane_count = int'(case_counts[1]);
        case_line = 0;
        case_active = 1'b1;
        while (case_line < case_lane_count)
          @(posedge clk);
        case_active = 1'b0;
        start = cycle;
        while (cycle - start < 4000 && cycle - last_transfer_cycle < 600 && case_waiting())
          @(posedge clk);
        wait_cycles(100);
        check_leftovers();
        for (int p = 0; p < PARTITIONS; p++)
          for (int c = 0; c < CLIENT_SPACE; c++)
            if (case_meta[p][c].size() > 0)
              fail($sformatf("case %s: %0d metadata of group %0d client %0d never arrived", CASE_NAMES[i],
                             case_meta[p][c].size(), p, c));
        case_checking = 1'b0;
        note($sformatf("case %s: %0d lane cycles, %0d beats and %0d metadata expected", CASE_NAMES[i],
                       case_counts[1], case_counts[2], case_counts[3]));
      end
    endtask

    // Main sequence
    task main();
      for (int p = 0; p < PARTITIONS; p++) begin
        next_slot[p] = 0;
        line_credit[p] = 0;
        lane_percent[p] = 50;
      end
      for (int s = 0; s < STREAMS; s++) begin
        stream_first[s] = -1;
        meta_first[s] = -1;
        stream_count[s] = 0;
        meta_count[s] = 0;
      end
      reset_models();
      if (!$value$plusargs("test=%s", test_name)) begin
        $display("no +test given");
        fail("no +test given");
        finish_run();
      end
      $display("sungari_fxm_tb: run %s, core period %0.4f ns", test_name, core_period);
      case (test_name)
        "workload": run_workload();
        "spread": run_spread();
        "frames": run_frames();
        "switch": run_switch();
        "backpressure": run_backpressure();
        "errors": run_errors();
        "overload": run_overload();
        "table": run_table();
        "resets": run_resets();
        "sensor": run_sensor();
        "cases": run_cases();
        "short": run_short();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  FxmBench bench = new;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #1.13;
    forever begin
      #5.0;
      sensor_clk = ~sensor_clk;
    end
  end

  // Bench processes
  always @(posedge clk) begin
    bench.watchdog_step();
    bench.core_step();

    // Drive the ready ports from the module, never from a class method.
    // A nonblocking assignment in a class method is deferred by the simulator,
    // which then leaves the design's logic behind the port on the old level.
    stream0_ready <= bench.stream_ready_next[0];
    stream1_ready <= bench.stream_ready_next[1];
    meta0_ready <= bench.meta_ready_next[0];
    meta1_ready <= bench.meta_ready_next[1];
    pcs_block <= bench.lane_block_next;
    pcs_valid <= bench.lane_valid_next;
    pcs_slot <= bench.lane_slot_next;
  end

  // Apply the levels that bench tasks set after a clock edge.
  // Each goes to its port at the falling edge, so the design samples it at the same rising edge as before.
  always @(negedge clk)
    rst_n <= bench.core_reset_level;

  always @(negedge reg_clk) begin
    reg_rst_n <= bench.register_reset_level;
    reg_req <= bench.request_level;
    reg_write <= bench.request_write;
    reg_addr <= bench.request_address;
    reg_wdata <= bench.request_data;
  end

  always @(negedge sensor_clk)
    sensor_rst_n <= bench.sensor_reset_level;

  always @(posedge reg_clk)
    bench.register_port_step();

  always @(posedge sensor_clk)
    bench.sensor_step();

  initial
    bench.register_agent();

  initial
    bench.main();

endmodule
