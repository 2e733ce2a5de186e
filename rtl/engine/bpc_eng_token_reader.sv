// Engine token reader

module bpc_eng_token_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        restart,
  input  logic        active,
  input  logic [8:0]  available,
  input  logic        complete,

  output logic        rd_en,
  output logic [5:0]  rd_word,
  input  logic [63:0] rd_data,
  output logic        fetch_done,

  output logic        token_valid,
  output logic [15:0] token,
  output logic        token_last,
  input  logic        token_take,
  output logic        drained
);

  logic [8:0]  fetch_next;
  logic [8:0]  issued;
  logic        read_pending;
  logic [2:0]  pending_end;
  logic        pending_final;
  logic [1:0]  entry_valid;
  logic [63:0] head_data;
  logic [2:0]  head_end;
  logic [63:0] next_data;
  logic [2:0]  next_end;

  // Read whatever is written of the next word, so a word can be read again once it fills
  logic [8:0] word_limit;
  logic [8:0] covered;
  logic       room;

  assign word_limit = {fetch_next[8:2] + 7'd1, 2'b00};
  assign covered = word_limit < available ? word_limit : available;
  assign room = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, read_pending} < 2'd2;
  assign rd_en = active && room && fetch_next < available;
  assign rd_word = fetch_next[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fetch_next <= '0;
      read_pending <= 1'b0;
      pending_final <= 1'b0;
    end else begin
      read_pending <= rd_en;
      pending_final <= rd_en && complete && covered == available;
      if (rd_en) begin
        fetch_next <= covered;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      pending_end <= covered == word_limit ? 3'd4 : {1'b0, covered[1:0]};
    end
  end

  assign fetch_done = read_pending && pending_final;

  // Token out, lane from the token number
  logic pop;
  logic head_load;
  logic next_load;

  assign token_valid = active && entry_valid[0];
  assign token = head_data[16 * issued[1:0] +: 16];
  assign token_last = complete && issued + 9'd1 == available;
  assign drained = complete && issued == available;
  assign pop = token_take && {1'b0, issued[1:0]} + 3'd1 == head_end;
  assign head_load = (read_pending && (!entry_valid[0] || (pop && !entry_valid[1]))) || (pop && entry_valid[1]);
  assign next_load = read_pending && entry_valid[0] && !(pop && !entry_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      issued <= '0;
      entry_valid <= 2'b00;
    end else begin
      if (token_take) begin
        issued <= issued + 9'd1;
      end
      entry_valid[0] <= (entry_valid[0] && !pop) || head_load;
      entry_valid[1] <= (entry_valid[1] && !pop) || next_load;
    end
  end

  // Word registers
  logic head_clk;
  logic next_clk;

  bpc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  bpc_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && entry_valid[1]) begin
      head_data <= next_data;
      head_end <= next_end;
    end else begin
      head_data <= rd_data;
      head_end <= pending_end;
    end
  end

  always_ff @(posedge next_clk) begin
    next_data <= rd_data;
    next_end <= pending_end;
  end

endmodule
