// Four-phase handshake that copies a word from the source clock domain into the destination.
// The source raises req and holds src_data until req has fallen, and the destination copies
// the word when it sees req with ack low, raises ack, and drops it after req falls. Each
// reset reaches the far end through a synchronizer. With MIRROR set, the copy keeps its image
// through a reset of either end alone, and the offer after that reset replaces it.
module lsr_cdc_handshake #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               MIRROR = 1'b0
) (
  // Source domain
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_offer,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_waiting,

  // Destination domain
  input  logic             dst_clk,
  input  logic             dst_reset,
  input  logic             test_mode,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded
);

  logic req_q;
  logic ack_q;
  logic dst_empty_q;

  // Source side
  logic ack_sync;
  logic dst_reset_sync;
  logic dst_empty_sync;
  logic pending_q;
  logic req_hold_q;

  lsr_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  lsr_sync u_dst_reset_sync (
    .clk (src_clk),
    .d   (dst_reset),
    .q   (dst_reset_sync)
  );

  if (MIRROR) begin : g_empty_sync
    lsr_sync u_dst_empty_sync (
      .clk (src_clk),
      .d   (dst_empty_q),
      .q   (dst_empty_sync)
    );
  end else begin : g_no_empty_sync
    assign dst_empty_sync = 1'b0;
  end

  // The offer starts from idle. A destination in reset drops it, and a mirror offers
  // again once the destination is back or still has no copy.
  logic start;

  assign start = pending_q && !req_q && !ack_sync && !dst_reset_sync;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      pending_q <= 1'b0;
    end else if (src_offer || (dst_empty_sync && !req_q && !ack_sync)) begin
      pending_q <= 1'b1;
    end else if (dst_reset_sync) begin
      pending_q <= MIRROR;
    end else if (start) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_reset || dst_reset_sync) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // After an abort the destination can still see req for a few of its cycles, so the
  // data stays held for one more source cycle.
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      req_hold_q <= 1'b0;
    end else begin
      req_hold_q <= req_q;
    end
  end

  // The data is sampled only while req is high, so it may change while an offer is pending.
  assign src_busy = req_q || req_hold_q;
  assign src_waiting = pending_q || (req_q && !ack_sync);

  // Destination side
  logic req_sync;
  logic src_reset_sync;
  logic take;

  lsr_sync u_req_sync (
    .clk (dst_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  lsr_sync u_src_reset_sync (
    .clk (dst_clk),
    .d   (src_reset),
    .q   (src_reset_sync)
  );

  assign take = req_sync && !ack_q && !src_reset_sync;

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Copy register. A mirror is cleared only while both ends are in reset, so that the
  // destination runs on its last image until the source offers a new one.
  logic clear;

  assign clear = MIRROR ? src_reset_sync && dst_reset : dst_reset;

  logic copy_clk;

  lsr_clock_gate u_clock_gate (
    .clk       (dst_clk),
    .enable    (take || clear),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (clear) begin
      dst_data <= RESET_VALUE;
    end else begin
      dst_data <= src_data;
    end
  end

  if (MIRROR) begin : g_empty
    always_ff @(posedge dst_clk) begin
      if (dst_reset) begin
        dst_empty_q <= 1'b1;
      end else if (take) begin
        dst_empty_q <= 1'b0;
      end
    end
  end else begin : g_no_empty
    assign dst_empty_q = 1'b0;
  end

  // Out of reset the copy changes only at a take.
  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_loaded <= 1'b0;
    end else begin
      dst_loaded <= take;
    end
  end

endmodule
