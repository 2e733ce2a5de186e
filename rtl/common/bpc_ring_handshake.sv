// Ring to core write handshake
module bpc_ring_handshake (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic core_up,
  output logic abandoned,
  output logic write
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic armed;
  logic reset_notice;
  logic notice_sync;
  logic notice_seen;
  logic notice_seen_sync;

  // ring side request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync || !core_up) begin
      request <= 1'b0;
    end
  end

  assign busy = request | acknowledge_sync;
  assign abandoned = request & ~acknowledge_sync & ~core_up;

  // Reset the request copy to 1, so the core sees a stale request as still
  // raised after its own reset instead of taking the reset value as a gap.
  bpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // core side acknowledge
  // After its own reset the core waits for the request to fall once, so a
  // request raised before the reset is never carried out afterwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (write) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign write = request_sync & armed & ~acknowledge;

  bpc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // core reset notice
  // The notice stays set until the ring side has seen it, because a core
  // reset of a few core cycles can fall between two ring clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_notice <= 1'b1;
    end else if (notice_seen_sync) begin
      reset_notice <= 1'b0;
    end
  end

  bpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_notice_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reset_notice),
    .q     (notice_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      notice_seen <= 1'b0;
    end else begin
      notice_seen <= notice_sync;
    end
  end

  bpc_sync u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (notice_seen),
    .q     (notice_seen_sync)
  );

  assign core_up = ~notice_sync & ~notice_seen;

endmodule
