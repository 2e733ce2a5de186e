// Position insertion pipeline

module bpc_eng_inserter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0][63:0] slot_data,
  input  logic [7:0]       slot_first,
  input  logic [7:0]       fill_word,
  input  logic [10:0]      match_seq,

  output logic             clearing,
  output logic [10:0]      insert_seq,
  output logic [10:0]      inserted_seq,

  output logic             queue_write,
  output logic [3:0]       queue_index,
  output logic [24:0]      queue_entry
);

  localparam logic [7:0] LAST_START = 8'd252;
  localparam logic [9:0] MAX_DISTANCE = 10'd1016;

  // Table clearing after reset
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      clearing <= clear_address != 7'd127;
    end
  end

  // Insertion pointer, stream position and stream byte count
  logic [15:0] position;
  logic [9:0]  stream_count;
  logic [63:0] window_low;
  logic        window_ready;
  logic [7:0]  word;
  logic [7:0]  next_word;
  logic [63:0] window_high;
  logic        tail;
  logic        need_high;
  logic        high_loaded;
  logic        low_loaded;
  logic [7:0]  high_lag;
  logic [7:0]  low_lag;
  logic [7:0]  lead;
  logic        room;
  logic        step;
  logic        skip;
  logic        insert;
  logic [31:0] key;
  logic [8:0]  bucket;

  assign word = insert_seq[10:3];
  assign next_word = word + 8'd1;
  assign window_high = slot_data[next_word[2:0]];
  assign tail = insert_seq[7:0] > LAST_START;
  assign need_high = insert_seq[2:0] > 3'd4;
  assign high_lag = next_word - fill_word;
  assign low_lag = word - fill_word;
  assign high_loaded = high_lag[7];
  assign low_loaded = low_lag[7];
  assign lead = insert_seq[7:0] - match_seq[7:0];
  assign room = lead[7] || lead < 8'd16;
  assign step = !clearing && window_ready && room && (!need_high || high_loaded);

  // The last three positions of a stream are never inserted
  assign skip = step && tail && slot_first[next_word[2:0]];
  assign insert = step && !skip;

  assign key = 32'({window_high, window_low} >> {insert_seq[2:0], 3'd0});

  bpc_eng_hash u_hash (
    .key    (key),
    .bucket (bucket)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_seq <= '0;
      position <= '0;
      stream_count <= '0;
      window_ready <= 1'b0;
    end else begin
      if (!window_ready) begin
        window_ready <= !clearing && low_loaded;
      end
      if (skip) begin
        insert_seq <= {insert_seq[10:8] + 3'd1, 8'd0};
        position <= '0;
        stream_count <= '0;
      end else if (insert) begin
        insert_seq <= insert_seq + 11'd1;
        position <= position + 16'd1;
        if (stream_count != 10'h3FF) begin
          stream_count <= stream_count + 10'd1;
        end
      end
    end
  end

  // Keep a copy of the current word so that the lookahead can retire it early
  always_ff @(posedge clk) begin
    if (!window_ready) begin
      window_low <= slot_data[word[2:0]];
    end else if (skip || (insert && insert_seq[2:0] == 3'd7)) begin
      window_low <= window_high;
    end
  end

  // Stage 1: head table read and write
  logic        stage1_valid;
  logic [10:0] stage1_seq;
  logic [15:0] stage1_position;
  logic [9:0]  stage1_count;
  logic [8:0]  stage1_bucket;
  logic        stage1_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    stage1_seq <= insert_seq;
    stage1_position <= position;
    stage1_count <= stream_count;
    stage1_bucket <= bucket;
    stage1_start <= !tail;
  end

  logic [15:0] head_candidate;

  bpc_eng_head_table u_head_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clearing),
    .clear_address (clear_address),
    .access        (stage1_valid),
    .bucket        (stage1_bucket),
    .position      (stage1_position),
    .candidate     (head_candidate)
  );

  // Stage 2: chain write of the head entry and chain read at it
  logic        stage2_valid;
  logic [10:0] stage2_seq;
  logic [15:0] stage2_position;
  logic [9:0]  stage2_count;
  logic        stage2_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_seq <= stage1_seq;
    stage2_position <= stage1_position;
    stage2_count <= stage1_count;
    stage2_start <= stage1_start;
  end

  logic [15:0] chain_candidate;

  bpc_eng_chain u_chain (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clearing),
    .clear_address (clear_address),
    .write         (stage2_valid),
    .write_index   (stage2_position[9:0]),
    .write_value   (head_candidate),
    .read          (stage2_valid),
    .read_index    (head_candidate[9:0]),
    .read_value    (chain_candidate)
  );

  // Stage 3: chain read data arrives, head distance
  logic        stage3_valid;
  logic [10:0] stage3_seq;
  logic [15:0] stage3_position;
  logic [9:0]  stage3_count;
  logic        stage3_start;
  logic [15:0] stage3_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_seq <= stage2_seq;
    stage3_position <= stage2_position;
    stage3_count <= stage2_count;
    stage3_start <= stage2_start;
    stage3_head <= head_candidate;
  end

  // Stage 4: chain distance and head validity
  logic        stage4_valid;
  logic [10:0] stage4_seq;
  logic [15:0] stage4_position;
  logic [9:0]  stage4_count;
  logic        stage4_start;
  logic [15:0] stage4_head_distance;
  logic [15:0] stage4_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_seq <= stage3_seq;
    stage4_position <= stage3_position;
    stage4_count <= stage3_count;
    stage4_start <= stage3_start;
    stage4_head_distance <= stage3_position - stage3_head;
    stage4_chain <= chain_candidate;
  end

  // Check a distance against the window and the bytes of the stream so far
  function automatic logic usable(input logic [15:0] distance, input logic [9:0] count);
    return distance[15:10] == 6'd0 && distance[9:0] != 10'd0
           && distance[9:0] <= MAX_DISTANCE && distance[9:0] <= count;
  endfunction

  // Stage 5: chain validity, candidate sources and the queue write
  logic        stage5_valid;
  logic [10:0] stage5_seq;
  logic [9:0]  stage5_count;
  logic        stage5_start;
  logic        stage5_head_valid;
  logic [9:0]  stage5_head_distance;
  logic [15:0] stage5_chain_distance;
  logic        chain_valid;
  logic        chain_nearer;
  logic [10:0] head_source;
  logic [10:0] chain_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_seq <= stage4_seq;
    stage5_count <= stage4_count;
    stage5_start <= stage4_start;
    stage5_head_valid <= usable(stage4_head_distance, stage4_count);
    stage5_head_distance <= stage4_head_distance[9:0];
    stage5_chain_distance <= stage4_position - stage4_chain;
  end

  assign chain_valid = usable(stage5_chain_distance, stage5_count);
  assign chain_nearer = stage5_chain_distance[9:0] < stage5_head_distance;
  assign head_source = stage5_seq - {1'b0, stage5_head_distance};
  assign chain_source = stage5_seq - {1'b0, stage5_chain_distance[9:0]};

  assign queue_write = stage5_valid && stage5_start;
  assign queue_index = stage5_seq[3:0];
  assign queue_entry = {chain_nearer, chain_valid, chain_source, stage5_head_valid, head_source};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserted_seq <= '0;
    end else if (stage5_valid) begin
      inserted_seq <= stage5_seq + 11'd1;
    end
  end

endmodule
