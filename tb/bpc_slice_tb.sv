// Slice testbench
`timescale 1ns / 1ps

module bpc_slice_tb;

  // Block and frame sizes
  localparam int BLOCK_BEATS = 64;
  localparam int PLANE_BYTES = 256;
  localparam int PLANES = 4;
  localparam int RAW_WORDS = 32;
  localparam int RAW_LENGTH = 2048;
  localparam int RAW_MODE = 4;
  localparam logic [15:0] RAW_DESCRIPTOR = 16'h4800;
  localparam int MAX_DISTANCE = 1016;
  localparam int HISTORY_SIZE = 1024;
  localparam int MAX_FRAME_BEATS = 65;
  localparam int BLOCK_CYCLE_LIMIT = 540;

  // The frames of a stream must leave within one block budget for each of its blocks and three more, counted
  // from its last beat with no beat after it. Every block of a stream may still wait in staging at its last beat.
  localparam int STREAM_DRAIN_BLOCKS = 3;
  localparam int STREAM_DRAIN_CYCLES = (1 + STREAM_DRAIN_BLOCKS) * BLOCK_CYCLE_LIMIT;

  // Case files
  localparam int MAX_INPUT_BEATS = 32768;
  localparam int MAX_OUTPUT_BEATS = 16384;
  localparam string CASE_FOLDER = "tests/cases/";

  // Ring commands, nodes and registers
  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_TABLE = 2'd2;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;
  localparam int RING_NODES = 5;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_TABLE_ENABLE = 8'h00;
  localparam int RING_GAP = 10;
  localparam int RING_REPLY_WAIT = 64;
  localparam int IDLE_POLLS = 2000;

  // Ports must be low from the 3rd cycle after a reset port falls to the 4th after it
  // rises, so they are sampled low from the 4th edge after the fall to the 5th after the rise
  localparam int RESET_CLOSE_EDGES = 4;
  localparam int RESET_OPEN_EDGES = 5;

  // Hold ring writes back after a core reset, because the ring domain sees the
  // reset for a few ring_clk cycles after it ends
  localparam int CORE_RESET_RING_WAIT = 8;

  localparam int ERROR_LIMIT = 20;

  typedef struct packed {
    logic [6:0] beats;
    logic format;
    logic first;
    logic last;
    logic [15:0] index;
  } block_info_t;

  typedef struct packed {
    logic [15:0] length;
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } ring_reply_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_STALLS,
    READY_LOW
  } ready_mode_t;

  // Slice ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [0:0] s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  bpc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the ring clock at a phase unrelated to the core clock
  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Verdict
  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;
  // Edge k after the last core reset's rise counts reset_rise_cycle + k
  int reset_rise_cycle = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT)
      finish_bench();
  endtask

  task automatic note(string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  // Random numbers, the same sequence in every simulator
  logic [31:0] input_random = 32'h1234_5678;
  logic [31:0] ready_random = 32'h8765_4321;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Case contents
  logic [131:0] input_memory [MAX_INPUT_BEATS];
  logic [131:0] output_memory [MAX_OUTPUT_BEATS];
  logic [64:0] table_memory [256];
  logic [32:0] meta_memory [4];
  string case_name = "";
  int case_inputs = 0;
  int case_outputs = 0;
  int case_frames = 0;
  logic [3:0] case_enable = 4'h0;
  logic [63:0] case_table [256];
  int frame_offsets [$];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load one case, failing the run on a missing or short file
  task automatic load_case(string name);
    string folder;
    bit complete;
    folder = {CASE_FOLDER, name, "/"};
    case_name = name;
    complete = 1'b1;
    foreach (meta_memory[i])
      meta_memory[i] = {1'b1, 32'h0};
    foreach (table_memory[i])
      table_memory[i] = {1'b1, 64'h0};
    for (int i = 0; i < MAX_INPUT_BEATS; i++)
      input_memory[i] = {4'hf, 128'h0};
    for (int i = 0; i < MAX_OUTPUT_BEATS; i++)
      output_memory[i] = {4'hf, 128'h0};

    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "input.hex"})
        || !file_exists({folder, "output.hex"}) || !file_exists({folder, "tables.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, folder));
      finish_bench();
    end
    $readmemh({folder, "meta.hex"}, meta_memory);
    $readmemh({folder, "tables.hex"}, table_memory);
    foreach (meta_memory[i])
      if (meta_memory[i][32] !== 1'b0)
        complete = 1'b0;
    foreach (table_memory[i])
      if (table_memory[i][64] !== 1'b0)
        complete = 1'b0;
    if (!complete) begin
      fail($sformatf("case %s: meta.hex or tables.hex is short", name));
      finish_bench();
    end

    case_inputs = int'(meta_memory[0][31:0]);
    case_outputs = int'(meta_memory[1][31:0]);
    case_enable = meta_memory[2][3:0];
    case_frames = int'(meta_memory[3][31:0]);
    if (case_inputs < 1 || case_inputs > MAX_INPUT_BEATS || case_outputs < 1
        || case_outputs > MAX_OUTPUT_BEATS || case_frames < 1 || meta_memory[2][31:4] != 0) begin
      fail($sformatf("case %s: meta.hex is out of range", name));
      finish_bench();
    end
    foreach (case_table[i])
      case_table[i] = table_memory[i][63:0];

    $readmemh({folder, "input.hex"}, input_memory);
    $readmemh({folder, "output.hex"}, output_memory);
    for (int i = 0; i < case_inputs; i++)
      if (input_memory[i][131:130] !== 2'b00)
        complete = 1'b0;
    for (int i = 0; i < case_outputs; i++)
      if (output_memory[i][131:129] !== 3'b000)
        complete = 1'b0;
    if (!complete) begin
      fail($sformatf("case %s: input.hex or output.hex has fewer lines than meta.hex gives", name));
      finish_bench();
    end

    // Find the frames in the expected beats
    frame_offsets.delete();
    frame_offsets.push_back(0);
    for (int i = 0; i < case_outputs; i++)
      if (output_memory[i][128])
        frame_offsets.push_back(i + 1);
    if (frame_offsets.size() != case_frames + 1 || frame_offsets[case_frames] != case_outputs) begin
      fail($sformatf("case %s: output.hex does not hold %0d whole frames", name, case_frames));
      finish_bench();
    end
    note($sformatf("case %s: %0d input beats, %0d frames, TABLE_ENABLE 0x%h",
                   name, case_inputs, case_frames, case_enable));
  endtask

  // Code tables as loaded, and a decoder for them
  logic [63:0] loaded_table [256];
  bit tables_known = 1'b0;
  logic [3:0] enabled_tables = 4'h0;
  logic [12:0] decode_table [4][4096];

  task automatic build_decoder();
    int length;
    int code;
    int index;
    logic [15:0] entry;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4096; i++)
        decode_table[t][i] = '0;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 256; s++) begin
        entry = loaded_table[s][16 * t +: 16];
        length = int'(entry[15:12]);
        if (length >= 1 && length <= 12) begin
          code = int'(entry[11:0]) & ((1 << length) - 1);
          for (int high = 0; high < (1 << (12 - length)); high++) begin
            index = code | (high << length);
            if (decode_table[t][index][12])
              fail($sformatf("table %0d is not a prefix code at symbol 0x%h", t, s[7:0]));
            decode_table[t][index] = {1'b1, entry[15:12], s[7:0]};
          end
        end
      end
    end
  endtask

  function automatic bit tables_loaded_match();
    if (!tables_known)
      return 1'b0;
    foreach (case_table[i])
      if (loaded_table[i] !== case_table[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Input side bookkeeping
  block_info_t sent_blocks [$];
  logic [127:0] sent_beats [$];
  bit input_in_stream = 1'b0;
  logic input_format = 1'b0;
  logic input_first_block = 1'b0;
  int input_block_beats = 0;
  logic [15:0] input_block_index = 16'h0;
  int input_stall = 0;
  int longest_input_stall = 0;

  int block_end_cycles [$];

  task automatic take_input_beat(logic [127:0] data, logic last, logic user);
    block_info_t info;
    if (!input_in_stream) begin
      input_in_stream = 1'b1;
      input_format = user;
      input_first_block = 1'b1;
      input_block_index = 16'h0;
      input_block_beats = 0;
    end
    sent_beats.push_back(data);
    input_block_beats++;
    if (last || input_block_beats == BLOCK_BEATS) begin
      info.beats = 7'(input_block_beats);
      info.format = input_format;
      info.first = input_first_block;
      info.last = last;
      info.index = input_block_index;
      sent_blocks.push_back(info);
      block_end_cycles.push_back(cycle);
      input_block_index++;
      input_first_block = 1'b0;
      input_block_beats = 0;
      if (last)
        input_in_stream = 1'b0;
    end
  endtask

  // Output side bookkeeping
  logic [127:0] frame_beats [$];
  int frames_seen = 0;
  int frame_start_cycles [$];
  int current_frame_start = 0;
  int case_frame_base = 0;
  bit expect_raw = 1'b0;
  bit model_frames = 1'b1;

  // Frame being decoded
  block_info_t block_info;
  logic [127:0] block_data [BLOCK_BEATS];
  logic [63:0] frame_words [$];
  int frame_offset = 0;
  logic [7:0] decoded [PLANES][PLANE_BYTES];
  logic [7:0] history [PLANES][HISTORY_SIZE];
  int plane_position [PLANES];

  task automatic start_case_frames();
    case_frame_base = frames_seen;
    expect_raw = 1'b0;
    model_frames = 1'b1;
  endtask

  task automatic store_byte(int plane, int position, logic [7:0] value);
    decoded[plane][position] = value;
    history[plane][plane_position[plane] % HISTORY_SIZE] = value;
    plane_position[plane]++;
  endtask

  // Decode the tokens of one coded plane
  task automatic decode_tokens(int plane, int mode, int length, logic [2111:0] bits);
    int position;
    int bit_position;
    int symbol;
    int code_length;
    int match_length;
    int distance;
    int cost [4];
    bit usable [4];
    logic [12:0] entry;
    position = 0;
    bit_position = 0;
    for (int t = 0; t < 4; t++) begin
      cost[t] = 0;
      usable[t] = 1'b1;
    end

    while (position < PLANE_BYTES) begin
      if (bit_position >= length) begin
        fail($sformatf("frame %0d plane %0d: payload ends after %0d of 256 bytes",
                       frames_seen, plane, position));
        break;
      end
      if (bits[bit_position] == 1'b0) begin
        entry = decode_table[mode][bits[bit_position + 1 +: 12]];
        if (!entry[12]) begin
          fail($sformatf("frame %0d plane %0d: no code of table %0d at bit %0d",
                         frames_seen, plane, mode, bit_position));
          break;
        end
        symbol = int'(entry[7:0]);
        code_length = int'(entry[11:8]);
        bit_position += 1 + code_length;
        for (int t = 0; t < 4; t++) begin
          code_length = int'(loaded_table[symbol][16 * t + 12 +: 4]);
          if (code_length == 0 || code_length > 12)
            usable[t] = 1'b0;
          cost[t] += 1 + code_length;
        end
        store_byte(plane, position, entry[7:0]);
        position++;
      end else begin
        match_length = int'(bits[bit_position + 1 +: 5]) + 4;
        distance = int'(bits[bit_position + 6 +: 10]);
        bit_position += 16;
        for (int t = 0; t < 4; t++)
          cost[t] += 16;
        if (distance < 1 || distance > MAX_DISTANCE || distance > plane_position[plane]) begin
          fail($sformatf("frame %0d plane %0d: match distance %0d at stream byte %0d",
                         frames_seen, plane, distance, plane_position[plane]));
          break;
        end
        if (position + match_length > PLANE_BYTES) begin
          fail($sformatf("frame %0d plane %0d: match of %0d bytes at byte %0d crosses the block end",
                         frames_seen, plane, match_length, position));
          break;
        end
        for (int i = 0; i < match_length; i++) begin
          store_byte(plane, position, history[plane][(plane_position[plane] - distance) % HISTORY_SIZE]);
          position++;
        end
      end
    end

    // Fill what a broken payload left out, so that later blocks stay aligned
    while (position < PLANE_BYTES) begin
      store_byte(plane, position, 8'h00);
      position++;
    end
    if (bit_position != length)
      fail($sformatf("frame %0d plane %0d: tokens take %0d bits, length field %0d",
                     frames_seen, plane, bit_position, length));
    for (int i = length; i < 64 * ((length + 63) / 64); i++)
      if (bits[i] !== 1'b0) begin
        fail($sformatf("frame %0d plane %0d: padding bit %0d is set", frames_seen, plane, i));
        break;
      end

    // Check the choice of table against every other usable table
    for (int t = 0; t < 4; t++)
      if (t != mode && enabled_tables[t] && usable[t]
          && (cost[t] < cost[mode] || (cost[t] == cost[mode] && t < mode)))
        fail($sformatf("frame %0d plane %0d: table %0d costs %0d bits, table %0d was chosen at %0d",
                       frames_seen, plane, t, cost[t], mode, cost[mode]));
  endtask

  // Decode one plane payload of the frame
  task automatic decode_plane(int plane, logic [15:0] descriptor);
    int length;
    int mode;
    int words;
    logic [2111:0] bits;
    length = int'(descriptor[11:0]);
    mode = int'(descriptor[14:12]);
    if (block_info.first)
      plane_position[plane] = 0;
    if (descriptor[15] !== 1'b0)
      fail($sformatf("frame %0d plane %0d: descriptor bit 15 is set", frames_seen, plane));

    if (mode == RAW_MODE) begin
      if (length != RAW_LENGTH)
        fail($sformatf("frame %0d plane %0d: raw length %0d", frames_seen, plane, length));
      words = RAW_WORDS;
    end else if (mode < 4) begin
      if (length < 1 || length >= RAW_LENGTH)
        fail($sformatf("frame %0d plane %0d: coded length %0d", frames_seen, plane, length));
      if (!enabled_tables[mode])
        fail($sformatf("frame %0d plane %0d: table %0d is not enabled", frames_seen, plane, mode));
      words = (length + 63) / 64;
    end else begin
      fail($sformatf("frame %0d plane %0d: mode %0d", frames_seen, plane, mode));
      words = RAW_WORDS;
      mode = RAW_MODE;
    end
    if (frame_offset + words + words % 2 > frame_words.size()) begin
      fail($sformatf("frame %0d plane %0d: frame too short for the descriptors", frames_seen, plane));
      for (int i = 0; i < PLANE_BYTES; i++)
        store_byte(plane, i, 8'h00);
      return;
    end

    bits = '0;
    for (int i = 0; i < words; i++)
      bits[64 * i +: 64] = frame_words[frame_offset + i];
    if (words % 2 == 1 && frame_words[frame_offset + words] !== 64'h0)
      fail($sformatf("frame %0d plane %0d: pad word is not zero", frames_seen, plane));
    frame_offset += words + words % 2;

    if (mode == RAW_MODE)
      for (int i = 0; i < PLANE_BYTES; i++)
        store_byte(plane, i, bits[8 * i +: 8]);
    else
      decode_tokens(plane, mode, length, bits);
  endtask

  // Build the frame of a raw-stored block from the model's header
  task automatic raw_frame(logic [127:0] header, ref logic [127:0] beats [$]);
    logic [63:0] word;
    beats.delete();
    beats.push_back({{PLANES{RAW_DESCRIPTOR}}, header[63:0]});
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int pair = 0; pair < RAW_WORDS / 2; pair++) begin
        logic [127:0] beat;
        for (int half = 0; half < 2; half++) begin
          for (int i = 0; i < 8; i++) begin
            int position;
            position = 8 * (2 * pair + half) + i;
            word[8 * i +: 8] = block_data[position / 4][32 * (position % 4) + 8 * plane +: 8];
          end
          beat[64 * half +: 64] = word;
        end
        beats.push_back(beat);
      end
    end
  endtask

  // Check a whole frame against the model and against the values sent
  task automatic check_frame();
    int number;
    int start;
    int mismatches;
    logic [127:0] header;
    logic [127:0] expected [$];
    logic [9:0] value_count;

    // Take the block that this frame belongs to
    if (sent_blocks.size() == 0) begin
      fail($sformatf("frame %0d left the slice with no block sent for it", frames_seen));
      return;
    end
    block_info = sent_blocks.pop_front();
    for (int b = 0; b < BLOCK_BEATS; b++) begin
      block_data[b] = 128'h0;
      if (b < int'(block_info.beats))
        block_data[b] = sent_beats.pop_front();
    end
    header = frame_beats[0];

    // Compare with the model
    number = frames_seen - case_frame_base;
    if (number >= case_frames) begin
      fail($sformatf("frame %0d is more than the %0d frames of case %s", frames_seen, case_frames, case_name));
    end else if (model_frames) begin
      start = frame_offsets[number];
      expected.delete();
      if (expect_raw) begin
        raw_frame(output_memory[start][127:0], expected);
      end else begin
        for (int i = start; i < frame_offsets[number + 1]; i++)
          expected.push_back(output_memory[i][127:0]);
      end
      if (expected.size() != frame_beats.size())
        fail($sformatf("case %s frame %0d: %0d beats, model has %0d",
                       case_name, number, frame_beats.size(), expected.size()));
      mismatches = 0;
      for (int i = 0; i < expected.size() && i < frame_beats.size(); i++)
        if (frame_beats[i] !== expected[i]) begin
          if (mismatches == 0)
            fail($sformatf("case %s frame %0d beat %0d: %h, model %h",
                           case_name, number, i, frame_beats[i], expected[i]));
          mismatches++;
        end
      if (mismatches > 1)
        note($sformatf("case %s frame %0d: %0d beats differ from the model", case_name, number, mismatches));
    end

    // Check the header fields
    value_count = 10'(int'(block_info.beats) * (block_info.format ? 8 : 4));
    if (header[9:0] !== value_count || header[10] !== block_info.format || header[11] !== block_info.first
        || header[12] !== block_info.last || header[15:13] !== 3'b000
        || header[31:16] !== block_info.index || header[63:32] !== 32'h0)
      fail($sformatf("frame %0d: header %h, expected count %0d format %0d first %0d last %0d index %0d",
                     frames_seen, header[63:0], value_count, block_info.format, block_info.first,
                     block_info.last, block_info.index));

    // Decode the planes
    frame_words.delete();
    for (int i = 1; i < frame_beats.size(); i++) begin
      frame_words.push_back(frame_beats[i][63:0]);
      frame_words.push_back(frame_beats[i][127:64]);
    end
    frame_offset = 0;
    for (int plane = 0; plane < PLANES; plane++)
      decode_plane(plane, header[64 + 16 * plane +: 16]);
    if (frame_offset != frame_words.size())
      fail($sformatf("frame %0d: %0d payload words, descriptors give %0d",
                     frames_seen, frame_words.size(), frame_offset));

    // Compare the decoded values with the beats sent
    mismatches = 0;
    for (int b = 0; b < BLOCK_BEATS; b++)
      for (int lane = 0; lane < 4; lane++)
        for (int plane = 0; plane < PLANES; plane++)
          if (decoded[plane][4 * b + lane] !== block_data[b][32 * lane + 8 * plane +: 8]) begin
            if (mismatches == 0)
              fail($sformatf("frame %0d: beat %0d lane %0d byte %0d decodes to %h, sent %h",
                             frames_seen, b, lane, plane, decoded[plane][4 * b + lane],
                             block_data[b][32 * lane + 8 * plane +: 8]));
            mismatches++;
          end
  endtask

  bit trace_frames = $test$plusargs("trace_frames");

  task automatic take_output_beat(logic [127:0] data, logic last);
    if (frame_beats.size() == 0)
      current_frame_start = cycle;
    frame_beats.push_back(data);
    if (last) begin
      check_frame();
      frame_start_cycles.push_back(current_frame_start);
      if (trace_frames)
        note($sformatf("frame %0d started at cycle %0d, %0d after the last core reset", frames_seen,
                       current_frame_start, current_frame_start - reset_rise_cycle));
      frame_beats.delete();
      frames_seen++;
      if ((frames_seen - case_frame_base) % 8 == 0)
        note($sformatf("case %s: %0d frames checked", case_name, frames_seen - case_frame_base));
    end else if (frame_beats.size() > MAX_FRAME_BEATS) begin
      fail($sformatf("frame %0d runs past %0d beats without m_axis_tlast", frames_seen, MAX_FRAME_BEATS));
      frame_beats.delete();
    end
  endtask

  task automatic flush_core_state();
    sent_blocks.delete();
    sent_beats.delete();
    frame_beats.delete();
    input_in_stream = 1'b0;
    input_block_beats = 0;
  endtask

  // Core domain monitor
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_fall_edges = 0;
  bit core_window;
  bit core_active;
  bit output_waiting = 1'b0;
  logic [127:0] waiting_data;
  logic waiting_last;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && core_low_edges == 0)
      core_fall_edges = 0;
    core_fall_edges++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // Check the ports while the internal reset is asserted
    core_window = core_fall_edges >= RESET_CLOSE_EDGES && (!rst_n || core_high_edges <= RESET_OPEN_EDGES);
    core_active = rst_n && core_high_edges > RESET_OPEN_EDGES;
    if (core_window) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low during the core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low during the core reset");
    end
    if (!rst_n)
      flush_core_state();

    if (core_active) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}) || (m_axis_tvalid && $isunknown(m_axis_tlast)))
        fail("s_axis_tready, m_axis_tvalid or m_axis_tlast is unknown");

      // Check the output stream rules
      if (output_waiting) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its transfer");
        else if (m_axis_tdata !== waiting_data || m_axis_tlast !== waiting_last)
          fail("m_axis_tdata or m_axis_tlast changed while m_axis_tready was low");
      end
      output_waiting = m_axis_tvalid && !m_axis_tready;
      waiting_data = m_axis_tdata;
      waiting_last = m_axis_tlast;

      // Measure input stalls
      if (s_axis_tvalid && !s_axis_tready)
        input_stall++;
      else
        input_stall = 0;
      if (input_stall > longest_input_stall)
        longest_input_stall = input_stall;

      if (s_axis_tvalid && s_axis_tready)
        take_input_beat(s_axis_tdata, s_axis_tlast, s_axis_tuser[0]);
      if (m_axis_tvalid && m_axis_tready)
        take_output_beat(m_axis_tdata, m_axis_tlast);
    end else begin
      output_waiting = 1'b0;
      input_stall = 0;
    end
  end

  // Ring domain monitor
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_fall_edges = 0;
  bit ring_window;
  logic [7:0] ring_packet [$];
  ring_reply_t ring_replies [$];

  always @(posedge ring_clk) begin
    ring_reply_t reply;
    ring_cycle++;
    if (!ring_rst_n && ring_low_edges == 0)
      ring_fall_edges = 0;
    ring_fall_edges++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    ring_window = ring_fall_edges >= RESET_CLOSE_EDGES
                  && (!ring_rst_n || ring_high_edges <= RESET_OPEN_EDGES);
    if (ring_window && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during the ring reset");

    // Collect the packets that come back on ring_out
    if (!ring_rst_n) begin
      ring_packet.delete();
      ring_replies.delete();
    end else if (ring_high_edges > RESET_OPEN_EDGES) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))
        fail("ring_out_valid or ring_out_data is unknown");
      if (ring_out_valid) begin
        ring_packet.push_back(ring_out_data);
      end else if (ring_packet.size() > 0) begin
        reply.length = 16'(ring_packet.size());
        reply.header = ring_packet[0];
        reply.address = ring_packet.size() > 1 ? ring_packet[1] : 8'h00;
        reply.data = ring_packet.size() > 2 ? ring_packet[2] : 8'h00;
        ring_replies.push_back(reply);
        ring_packet.delete();
      end
    end
  end

  // Input stream driver
  int input_gap_percent = 0;
  bit input_abort = 1'b0;
  bit input_busy = 1'b0;
  int input_sent = 0;

  // Change inputs on the falling edge only, because Verilator lets a change made
  // just after a rising edge reach the flops at that same edge
  task automatic send_input(int count, int first = 0);
    int gap;
    input_busy = 1'b1;
    input_sent = 0;
    for (int i = first; i < first + count && !input_abort; i++) begin
      @(negedge clk);
      input_random = next_random(input_random);
      if (int'(input_random % 100) < input_gap_percent) begin
        s_axis_tvalid = 1'b0;
        gap = 1 + int'(input_random[15:8] % 4);
        repeat (gap) @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = input_memory[i][127:0];
      s_axis_tlast = input_memory[i][128];
      s_axis_tuser = input_memory[i][129];
      do
        @(posedge clk);
      while (s_axis_tready !== 1'b1 && !input_abort);
      if (s_axis_tready === 1'b1)
        input_sent++;
    end
    if (!input_abort) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
    input_busy = 1'b0;
  endtask

  // Output stream ready patterns
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stall_low_cycles = 2000;
  int stall_high_cycles = 150;

  initial begin
    int phase;
    phase = 0;
    forever begin
      @(negedge clk);
      ready_random = next_random(ready_random);
      phase = (phase + 1) % (stall_low_cycles + stall_high_cycles);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_RANDOM: m_axis_tready = int'(ready_random % 100) < ready_percent;
        READY_STALLS: m_axis_tready = phase >= stall_low_cycles;
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  // Ring host
  logic [7:0] ring_message [$];

  function automatic logic [7:0] ring_header(logic [1:0] command, logic broadcast, int node);
    return {command, 1'b0, broadcast, 4'(node)};
  endfunction

  // Send the message from the next falling edge of ring_clk
  task automatic ring_send();
    foreach (ring_message[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_message[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (RING_GAP) @(negedge ring_clk);
  endtask

  task automatic ring_transfer(output ring_reply_t reply);
    int waited;
    ring_replies.delete();
    ring_send();
    waited = 0;
    while (ring_replies.size() == 0 && waited < RING_REPLY_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_replies.size() == 0) begin
      fail($sformatf("no packet came back on ring_out for a packet with header %h", ring_message[0]));
      reply = '0;
    end else begin
      reply = ring_replies.pop_front();
      if (int'(reply.length) != ring_message.size() || reply.header[7:6] != ring_message[0][7:6])
        fail($sformatf("ring packet with header %h came back as %0d bytes with header %h",
                       ring_message[0], reply.length, reply.header));
    end
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [7:0] value);
    ring_reply_t reply;
    ring_message = {ring_header(COMMAND_READ, 1'b0, node), address, 8'h00};
    ring_transfer(reply);
    value = reply.data;
  endtask

  task automatic ring_write(int node, logic broadcast, logic [7:0] address, logic [7:0] value,
                            bit refused);
    ring_reply_t reply;
    ring_message = {ring_header(COMMAND_WRITE, broadcast, node), address, value};
    ring_transfer(reply);
    if (reply.header[5] !== refused)
      fail($sformatf("write of %h to node %0d address %h: refused bit %b, expected %b",
                     value, node, address, reply.header[5], refused));
  endtask

  task automatic expect_register(int node, logic [7:0] address, logic [7:0] expected, string name);
    logic [7:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("node %0d %s reads %h, expected %h", node, name, value, expected));
  endtask

  task automatic load_code_tables(logic [63:0] words [256], bit refused);
    ring_reply_t reply;
    ring_message = {ring_header(COMMAND_TABLE, 1'b1, 0), 8'h00};
    for (int s = 0; s < 256; s++)
      for (int i = 0; i < 8; i++)
        ring_message.push_back(words[s][8 * i +: 8]);
    ring_transfer(reply);
    if (reply.header[5] !== refused)
      fail($sformatf("table load: refused bit %b, expected %b", reply.header[5], refused));
    if (!refused) begin
      loaded_table = words;
      tables_known = 1'b1;
      build_decoder();
    end
    note($sformatf("table load of 256 words sent, %s", refused ? "refused as expected" : "accepted"));
  endtask

  // Set hold and read STATUS until the slice is idle
  task automatic hold_slice();
    logic [7:0] status;
    int polls;
    ring_write(0, 1'b0, REG_CONTROL, 8'h01, 1'b0);
    status = 8'h00;
    for (polls = 1; polls <= IDLE_POLLS; polls++) begin
      ring_read(0, REG_STATUS, status);
      if (status[0] === 1'b1)
        break;
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS.idle stayed low for %0d reads", IDLE_POLLS));
      finish_bench();
    end
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h is idle without hold in force", status));
    note($sformatf("slice idle after %0d status reads", polls));
  endtask

  task automatic release_hold();
    ring_write(0, 1'b0, REG_CONTROL, 8'h00, 1'b0);
  endtask

  // Read every node's ERROR bit, then clear the bits that are set
  task automatic check_errors(logic [RING_NODES-1:0] expected);
    logic [7:0] value;
    for (int node = 0; node < RING_NODES; node++) begin
      ring_read(node, REG_ERROR, value);
      if (value !== {7'h0, expected[node]})
        fail($sformatf("node %0d ERROR reads %h, expected %h", node, value, expected[node]));
      if (value[0] === 1'b1) begin
        ring_write(node, 1'b0, REG_ERROR, 8'h01, 1'b0);
        expect_register(node, REG_ERROR, 8'h00, "ERROR after clearing");
      end
    end
  endtask

  task automatic write_table_enable(logic [3:0] enable);
    ring_write(0, 1'b1, REG_TABLE_ENABLE, {4'h0, enable}, 1'b0);
    enabled_tables = enable;
    for (int engine = 0; engine < PLANES; engine++)
      expect_register(engine + 1, REG_TABLE_ENABLE, {4'h0, enable}, "TABLE_ENABLE");
  endtask

  // Load the case's tables and TABLE_ENABLE with the slice held
  task automatic configure(logic [RING_NODES-1:0] expected_errors);
    repeat (CORE_RESET_RING_WAIT) @(posedge ring_clk);
    hold_slice();
    if (case_enable != 4'h0 && !tables_loaded_match())
      load_code_tables(case_table, 1'b0);
    write_table_enable(case_enable);
    check_errors(expected_errors);
    release_hold();
    note($sformatf("configured for case %s", case_name));
  endtask

  // Reset the core domain for the minimum 4 cycles and return in the first cycle after it
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    repeat (5) @(posedge clk);
    enabled_tables = 4'h0;
    note("core reset done");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(int count, int timeout);
    int waited;
    waited = 0;
    while (frames_seen - case_frame_base < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (frames_seen - case_frame_base < count) begin
      fail($sformatf("case %s: %0d of %0d frames after %0d cycles",
                     case_name, frames_seen - case_frame_base, count, timeout));
      finish_bench();
    end
  endtask

  task automatic wait_input_done();
    while (input_busy)
      @(posedge clk);
  endtask

  // Wait for every frame of the case, then for any frame too many
  task automatic wait_case_done(int timeout);
    wait_frames(case_frames, timeout);
    wait_input_done();
    wait_cycles(200);
    if (frames_seen - case_frame_base != case_frames || sent_blocks.size() != 0 || frame_beats.size() != 0)
      fail($sformatf("case %s: %0d frames, %0d blocks and %0d beats left over",
                     case_name, frames_seen - case_frame_base, sent_blocks.size(), frame_beats.size()));
    note($sformatf("case %s: all %0d frames checked", case_name, case_frames));
  endtask

  // Send a case one stream at a time, each after every frame of the one before has left
  task automatic run_streams_alone(string name);
    int first;
    int frames;
    int stream_frames;
    load_case(name);
    configure('0);
    start_case_frames();
    first = 0;
    frames = 0;
    stream_frames = 0;
    for (int i = 0; i < case_inputs; i++) begin
      if (input_memory[i][128] || (i - first) % BLOCK_BEATS == BLOCK_BEATS - 1) begin
        frames++;
        stream_frames++;
      end
      if (input_memory[i][128]) begin
        send_input(i + 1 - first, first);
        wait_frames(frames, (stream_frames + STREAM_DRAIN_BLOCKS) * BLOCK_CYCLE_LIMIT);
        stream_frames = 0;
        note($sformatf("case %s: %0d frames out with no beat sent after beat %0d", name, frames, i));
        first = i + 1;
      end
    end
    wait_case_done(STREAM_DRAIN_CYCLES);
  endtask

  task automatic run_case(string name, int timeout);
    load_case(name);
    configure('0);
    start_case_frames();
    send_input(case_inputs);
    wait_case_done(timeout);
  endtask

  // Code tables that use every bit of the table word
  // Table t codes symbol 65t in 1 bit, the 16 symbols after it in 6 bits and the rest in 12 bits. The 12-bit
  // codes spread the symbols over all ten free code bits with an odd multiplier, which keeps them distinct.
  localparam int BIT_TABLE_BLOCKS = 4;
  localparam int BIT_TABLE_MULTIPLIER [4] = '{619, 827, 389, 941};

  function automatic logic [63:0] bit_table_word(int symbol);
    logic [63:0] word;
    int offset;
    int length;
    int code;
    word = '0;
    for (int t = 0; t < 4; t++) begin
      offset = (symbol - 65 * t + 256) % 256;
      if (offset == 0) begin
        length = 1;
        code = 0;
      end else if (offset <= 16) begin
        length = 6;
        code = 1 | ((offset - 1) << 2);
      end else begin
        length = 12;
        code = 3 | (((symbol * BIT_TABLE_MULTIPLIER[t]) % 1024) << 2);
      end
      word[16 * t +: 16] = {4'(length), 12'(code)};
    end
    return word;
  endfunction

  // Build a stream whose blocks 4t to 4t+3 are mostly symbol 65t, so that they choose table t.
  // Every fourth byte runs through all 256 symbols in four blocks, in every plane.
  task automatic make_bit_table_case();
    logic [127:0] data;
    int block;
    int position;
    case_name = "table_bits";
    case_frames = 4 * BIT_TABLE_BLOCKS;
    case_inputs = case_frames * BLOCK_BEATS;
    case_enable = 4'hf;
    for (int s = 0; s < 256; s++)
      case_table[s] = bit_table_word(s);
    for (int beat = 0; beat < case_inputs; beat++) begin
      block = beat / BLOCK_BEATS;
      for (int lane = 0; lane < 4; lane++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          position = 4 * (beat % BLOCK_BEATS) + lane;
          if (position % 4 == 3)
            data[32 * lane + 8 * plane +: 8] = 8'((block * 64 + position / 4 + 17 * plane) % 256);
          else
            data[32 * lane + 8 * plane +: 8] = 8'(65 * (block / BIT_TABLE_BLOCKS));
        end
      end
      input_memory[beat] = {2'b00, 1'b0, beat == case_inputs - 1, data};
    end
    note($sformatf("case %s: %0d input beats, %0d frames, checked by decoding only", case_name, case_inputs,
                   case_frames));
  endtask

  // Three mixes, each 16 blocks of warm-up and 16 measured
  task automatic run_workload();
    string mixes [3];
    real mean;
    real worst;
    mixes[0] = "workload_raw";
    mixes[1] = "workload_literal";
    mixes[2] = "workload_match";
    worst = 0.0;
    ready_mode = READY_HIGH;
    input_gap_percent = 0;
    for (int m = 0; m < 3; m++) begin
      if (m > 0)
        core_reset();
      run_case(mixes[m], 100000);
      if (case_frames < 32) begin
        fail($sformatf("case %s has %0d frames, 32 are needed", mixes[m], case_frames));
      end else begin
        mean = real'(frame_start_cycles[case_frame_base + 31] - frame_start_cycles[case_frame_base + 15]) / 16.0;
        $display("workload %s: %0.1f core cycles between frame starts over blocks 16 to 31", mixes[m], mean);
        if (mean > worst)
          worst = mean;
      end
    end
    $display("FIGURE block_cycles %0d", int'($ceil(worst)));
    if (worst > real'(BLOCK_CYCLE_LIMIT))
      fail($sformatf("%0.1f core cycles between frame starts, the limit is %0d", worst, BLOCK_CYCLE_LIMIT));
  endtask

  task automatic run_formats();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    input_gap_percent = 20;
    run_case("formats", 100000);
    core_reset();
    run_case("one_block", 50000);
  endtask

  task automatic run_short();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    input_gap_percent = 10;
    run_case("short", 100000);
  endtask

  // Long m_axis_tready low phases, then one that reaches back to s_axis
  task automatic run_backpressure();
    int waited;
    ready_mode = READY_STALLS;
    stall_low_cycles = 2000;
    stall_high_cycles = 150;
    input_gap_percent = 0;
    run_case("backpressure", 400000);

    core_reset();
    load_case("workload_raw");
    configure('0);
    start_case_frames();
    ready_mode = READY_LOW;
    longest_input_stall = 0;
    fork
      send_input(case_inputs);
    join_none
    waited = 0;
    while (longest_input_stall < 1000 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (longest_input_stall < 1000)
      fail("s_axis_tready never fell while m_axis_tready was held low");
    else
      note($sformatf("s_axis stalled with %0d input beats sent", input_sent));
    if (frames_seen != case_frame_base)
      fail("a frame left while m_axis_tready was low");
    if (!output_waiting)
      fail("no beat was waiting on m_axis after the long stall");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_case_done(200000);
  endtask

  // Core reset alone in mid-traffic, then a beat in its first cycle
  task automatic run_core_reset();
    ring_reply_t reply;
    ready_mode = READY_HIGH;
    input_gap_percent = 0;
    load_case("formats");
    configure('0);

    // Set engine 1's ERROR bit, which the core reset must keep
    ring_message = {ring_header(COMMAND_RESERVED, 1'b0, 2), 8'h00, 8'h00};
    ring_transfer(reply);

    start_case_frames();
    fork
      send_input(case_inputs);
    join_none
    wait_frames(2, 50000);
    if (!input_busy)
      fail("case formats was all sent before the reset");
    input_abort = 1'b1;
    wait_input_done();
    note("core reset in mid-traffic");
    core_reset();
    input_abort = 1'b0;
    load_case("after_reset");
    if (case_enable != 4'h0)
      fail("case after_reset must have TABLE_ENABLE 0");
    start_case_frames();
    send_input(case_inputs);
    wait_case_done(50000);

    // Check the registers after the core reset
    for (int engine = 0; engine < PLANES; engine++)
      expect_register(engine + 1, REG_TABLE_ENABLE, 8'h00, "TABLE_ENABLE after core reset");
    expect_register(0, REG_CONTROL, 8'h00, "CONTROL after core reset");
    expect_register(2, REG_ERROR, 8'h01, "ERROR kept through core reset");

    // Code tables are kept, so no table load goes before this case
    core_reset();
    load_case("one_block");
    if (!tables_loaded_match())
      fail("case one_block needs other tables than those loaded");
    configure(5'b00100);
    start_case_frames();
    send_input(case_inputs);
    wait_case_done(50000);
  endtask

  // Ring reset alone in mid-packet and mid-traffic
  task automatic run_ring_reset();
    logic [7:0] value;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    input_gap_percent = 10;
    load_case("formats");
    configure('0);
    start_case_frames();
    fork
      send_input(case_inputs);
    join_none
    wait_frames(1, 50000);

    // Cut a 40-byte read packet with the reset
    note("ring reset in mid-packet");
    ring_message = {ring_header(COMMAND_READ, 1'b0, 0), REG_STATUS};
    repeat (38) ring_message.push_back(8'h00);
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_message[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);

    // Send a hold write in the first cycle after the reset. No node has seen
    // ring_in_valid low since its reset, so the write must be dropped whole.
    ring_message = {ring_header(COMMAND_WRITE, 1'b0, 0), REG_CONTROL, 8'h01};
    ring_replies.delete();
    ring_send();
    repeat (RING_REPLY_WAIT) @(posedge ring_clk);
    if (ring_replies.size() != 0)
      fail("a packet sent in the first cycle after the ring reset came back on ring_out");
    expect_register(0, REG_CONTROL, 8'h00, "CONTROL after a write in the first cycle after ring reset");
    expect_register(4, REG_TABLE_ENABLE, {4'h0, case_enable}, "TABLE_ENABLE after ring reset");

    // Read in the second cycle after the reset, one cycle after ring_in_valid was seen low
    note("ring reset, then a read in its second cycle");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_read(4, REG_TABLE_ENABLE, value);
    if (value !== {4'h0, case_enable})
      fail($sformatf("engine 3 TABLE_ENABLE reads %h in the second cycle after the ring reset", value));

    // Start a hold write once the reset has taken effect and end the reset under it
    note("ring reset ending under an arriving packet");
    ring_message = {ring_header(COMMAND_WRITE, 1'b0, 0), REG_CONTROL, 8'h01};
    repeat (27) ring_message.push_back(8'h00);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    foreach (ring_message[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_message[i];
      if (i == 4)
        ring_rst_n = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (RING_REPLY_WAIT) @(posedge ring_clk);
    if (ring_replies.size() != 0)
      fail("a packet that was arriving as the ring reset ended came back on ring_out");
    expect_register(0, REG_CONTROL, 8'h00, "CONTROL after a dropped write");
    expect_register(0, REG_STATUS, 8'h00, "STATUS after a dropped write");

    wait_case_done(100000);
    for (int engine = 0; engine < PLANES; engine++)
      expect_register(engine + 1, REG_TABLE_ENABLE, {4'h0, case_enable}, "TABLE_ENABLE after ring reset");
    for (int node = 0; node < RING_NODES; node++)
      expect_register(node, REG_ERROR, 8'h00, "ERROR after ring reset");
  endtask

  // Table loads with hold, refused loads in traffic, and a change with blocks staged
  task automatic run_tables();
    logic [63:0] other_table [256];
    int staged_frames;
    int waited;
    ready_mode = READY_HIGH;
    input_gap_percent = 0;

    // Hold before traffic, so that blocks wait in staging for the first load
    load_case("tables");
    ring_write(0, 1'b0, REG_CONTROL, 8'h01, 1'b0);
    start_case_frames();
    fork
      send_input(case_inputs);
    join_none
    waited = 0;
    while (input_stall < 200 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (input_stall < 200)
      fail("s_axis never stalled with the slice held");
    if (frames_seen != case_frame_base)
      fail("a frame left the slice while it was held");
    hold_slice();
    note($sformatf("%0d blocks wait in staging", sent_blocks.size()));
    load_code_tables(case_table, 1'b0);
    write_table_enable(case_enable);
    check_errors('0);
    release_hold();

    // Refused load with frames waiting on m_axis
    wait_frames(2, 50000);
    ready_mode = READY_LOW;
    foreach (other_table[s])
      other_table[s] = ~case_table[s];
    load_code_tables(other_table, 1'b1);
    ring_write(0, 1'b1, REG_TABLE_ENABLE, 8'h01, 1'b1);
    for (int engine = 0; engine < PLANES; engine++)
      expect_register(engine + 1, REG_ERROR, 8'h01, "ERROR after a refused write");
    expect_register(0, REG_ERROR, 8'h00, "ERROR after a refused write");
    ready_mode = READY_HIGH;
    wait_case_done(100000);
    hold_slice();
    check_errors(5'b11110);
    release_hold();

    // Change TABLE_ENABLE with blocks waiting in staging
    core_reset();
    load_case("table_enable");
    if (!tables_loaded_match())
      fail("case table_enable needs other tables than those loaded");
    start_case_frames();
    expect_raw = 1'b1;
    fork
      send_input(case_inputs);
    join_none
    wait_frames(2, 50000);
    hold_slice();
    staged_frames = frames_seen - case_frame_base;
    if (sent_blocks.size() == 0)
      fail("no block was waiting in staging when the slice went idle");
    expect_raw = 1'b0;
    write_table_enable(case_enable);
    if (frames_seen - case_frame_base != staged_frames)
      fail("a frame left while the slice was idle");
    release_hold();
    note($sformatf("%0d frames left raw, %0d blocks wait for TABLE_ENABLE 0x%h",
                   staged_frames, case_frames - staged_frames, case_enable));
    wait_case_done(100000);

    // Load tables in which every bit of a word changes some code, and use each one
    make_bit_table_case();
    configure('0);
    start_case_frames();
    model_frames = 1'b0;
    send_input(case_inputs);
    wait_case_done(100000);
  endtask

  task automatic run_directed();
    string names [3];
    names[0] = "directed_r6";
    names[1] = "directed_r14";
    names[2] = "directed_r15";
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    input_gap_percent = 5;
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        core_reset();
      run_case(names[i], 100000);
    end

    // Store the matching data raw under output stalls, so that every raw word of the token buffer reaches a frame
    core_reset();
    load_case("directed_r6");
    case_enable = 4'h0;
    ready_percent = 40;
    configure('0);
    start_case_frames();
    expect_raw = 1'b1;
    send_input(case_inputs);
    wait_case_done(100000);

    // Send each stream of stream_end alone. Its last token word is written only after its last token, and
    // its frames must still leave with no later beat behind them.
    core_reset();
    ready_mode = READY_HIGH;
    input_gap_percent = 0;
    run_streams_alone("stream_end");
  endtask

  task automatic run_long_stream();
    ready_mode = READY_HIGH;
    input_gap_percent = 0;
    run_case("long_stream", 400000);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(1000.0 * limit_us);
    fail($sformatf("watchdog after %0d us", limit_us));
    finish_bench();
  end

  // Frame timing after a core reset (the specification, section Frame latency). The code tables stay
  // disabled after the reset, so every frame is raw and its timing does not depend on the tables.
  localparam int RESET_FRAME_EDGE = 732;
  localparam int IDLE_FRAME_CYCLES = 613;

  task automatic run_reset_latency();
    int first_frame;
    int first_block;
    int after_reset_edge;
    int idle_cycles;
    ready_mode = READY_HIGH;
    input_gap_percent = 0;
    load_case("table_enable");

    // The first blocks arrive while the engines clear their tables
    core_reset();
    start_case_frames();
    expect_raw = 1'b1;
    first_frame = frame_start_cycles.size();
    first_block = block_end_cycles.size();
    send_input(case_inputs);
    wait_case_done(50000);
    after_reset_edge = frame_start_cycles[first_frame] - reset_rise_cycle;
    $display("reset_latency: block 0 in at edge %0d, its frame out at edge %0d after the reset",
             block_end_cycles[first_block] - reset_rise_cycle, after_reset_edge);
    if (after_reset_edge != RESET_FRAME_EDGE)
      fail($sformatf("the first frame after the core reset started at edge %0d, the specification gives %0d",
                     after_reset_edge, RESET_FRAME_EDGE));

    // The same blocks into an idle slice whose tables are clear
    core_reset();
    wait_cycles(400);
    start_case_frames();
    expect_raw = 1'b1;
    first_frame = frame_start_cycles.size();
    first_block = block_end_cycles.size();
    send_input(case_inputs);
    wait_case_done(50000);
    idle_cycles = frame_start_cycles[first_frame] - block_end_cycles[first_block];
    $display("reset_latency: block 0 into an idle slice, its frame out %0d cycles after its last beat", idle_cycles);
    if (idle_cycles != IDLE_FRAME_CYCLES)
      fail($sformatf("the first frame into the idle slice started %0d cycles after its block, the specification gives %0d",
                     idle_cycles, IDLE_FRAME_CYCLES));
  endtask

  // Run selection
  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      input_random = input_random ^ seed;
      ready_random = ready_random ^ (seed << 8);
    end
    note($sformatf("test %s, clock period %0.3f ns", test_name, period_ns));

    // Power-up reset of both domains
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    case (test_name)
      "workload": run_workload();
      "formats": run_formats();
      "short": run_short();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "tables": run_tables();
      "directed": run_directed();
      "long_stream": run_long_stream();
      "reset_latency": run_reset_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
