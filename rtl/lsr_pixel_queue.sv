// Pixel pair queue of QUEUE_DEPTH pairs. A pair from the coordinate generators is
// registered as it arrives and then worked into the form the address stage needs:
// the groups of its footprint columns and their slots under the window shown,
// whether its texels lie inside the layer, and lane 0's freeing value and whether
// it raises the freeing limit. Lane 1's freeing value at the last pair of line 7
// is held here for the first pair of the next block. Up to QUEUE_DEPTH - 1 pairs
// wait in a ring buffer whose entries have their own clock gates, and the oldest
// pair sits in the head register.
module lsr_pixel_queue
  import lsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  // Pairs from the coordinate generators
  input  logic                    in_valid,
  input  logic [1:0][17:0]        in_u6,
  input  logic [1:0][17:0]        in_v6,
  input  logic [1:0]              in_range,
  input  logic [1:0]              in_pass,
  input  logic [5:0]              in_block,
  input  logic [2:0]              in_line,
  input  logic [3:0]              in_step,
  input  logic                    in_last,
  input  logic                    in_first,
  input  logic [3:0][10:0]        width,
  input  logic [3:0][10:0]        height,
  input  logic [3:0]              slot_offset,
  input  logic [3:0]              slot_offset_next,
  input  logic [7:0]              limit_low,
  output logic                    arrival_valid,
  output logic [9:0]              line7_low,
  output logic [9:0]              line7_high,
  // Head
  input  logic                    out_ready,
  output logic                    out_valid,
  output logic [1:0][1:0][9:0]    out_group,
  output logic [1:0][1:0][3:0]    out_slot,
  output logic [1:0][1:0][15:0]   out_select,
  output logic                    out_current,
  output logic [1:0][1:0]         out_column_inside,
  output logic [1:0][1:0]         out_row_inside,
  output logic [1:0][2:0]         out_column,
  output logic [1:0][10:0]        out_row,
  output logic [1:0][2:0]         out_next_row,
  output logic [1:0][5:0]         out_fx,
  output logic [1:0][5:0]         out_fy,
  output logic [9:0]              out_block_low,
  output logic [9:0]              out_block_high,
  output logic [1:0]              out_pass,
  output logic [5:0]              out_block,
  output logic [2:0]              out_line,
  output logic [3:0]              out_step,
  output logic                    out_last,
  output logic                    out_first,
  output logic                    out_line_start,
  output logic                    out_block_start,
  output logic                    out_raise
);

  localparam int STORE = QUEUE_DEPTH - 1;

  // Layer sizes, constant through a slice, held beside the arrival register
  logic [3:0][10:0] layer_width;
  logic [3:0][10:0] layer_height;

  always_ff @(posedge clk) begin
    layer_width <= width;
    layer_height <= height;
  end

  // Arrival register, with the size of the pair's layer picked on the way in; the
  // coordinates come from the far side of the core
  logic [1:0][17:0] arrival_u6;
  logic [1:0][17:0] arrival_v6;
  logic [1:0]       arrival_range;
  logic [1:0]       arrival_pass;
  logic [5:0]       arrival_block;
  logic [2:0]       arrival_line;
  logic [3:0]       arrival_step;
  logic             arrival_last;
  logic             arrival_first;
  logic [10:0]      arrival_width;
  logic [10:0]      arrival_width_last;
  logic             arrival_width_some;
  logic [10:0]      arrival_height;
  logic [10:0]      arrival_height_last;
  logic             arrival_height_some;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_u6 <= in_u6;
    arrival_v6 <= in_v6;
    arrival_range <= in_range;
    arrival_pass <= in_pass;
    arrival_block <= in_block;
    arrival_line <= in_line;
    arrival_step <= in_step;
    arrival_last <= in_last;
    arrival_first <= in_first;
    arrival_width <= layer_width[in_pass];
    arrival_width_last <= layer_width[in_pass] - 11'd1;
    arrival_width_some <= layer_width[in_pass] != 11'd0;
    arrival_height <= layer_height[in_pass];
    arrival_height_last <= layer_height[in_pass] - 11'd1;
    arrival_height_some <= layer_height[in_pass] != 11'd0;
  end

  typedef struct packed {
    logic [1:0][8:0]      group;
    logic [1:0][1:0][3:0] slot;
    logic [3:0]           slot_offset;
    logic [1:0][1:0]      column_inside;
    logic [1:0][1:0]      row_inside;
    logic [1:0][2:0]      column;
    logic [1:0][10:0]     row;
    logic [1:0][2:0]      next_row;
    logic [1:0][5:0]      fx;
    logic [1:0][5:0]      fy;
    logic [8:0]           block_low;
    logic [5:0]           block_high;
    logic                 raise;
    logic [1:0]           pass;
    logic [5:0]           block;
    logic [2:0]           line;
    logic [3:0]           step;
    logic                 last;
    logic                 first;
  } pair_t;

  // Arriving pair in the head's form. Its slots use the window shown now; the head
  // works them out again if the window has changed by the time the pair reaches it.
  pair_t arriving;

  // Texel columns x0 and x0 + 1 against [0, WIDTH), and rows likewise; a position
  // of -1 has only its second texel inside
  for (genvar l = 0; l < 2; l++) begin : g_arriving
    logic [11:0] column_pos;
    logic [11:0] row_pos;

    assign column_pos = arrival_u6[l][17:6];
    assign row_pos = arrival_v6[l][17:6];
    assign arriving.column_inside[l][0] = !arrival_range[l] & !column_pos[11] & column_pos[10:0] < arrival_width;
    assign arriving.column_inside[l][1] = !arrival_range[l] & arrival_width_some
                                        & (&column_pos | !column_pos[11] & column_pos[10:0] < arrival_width_last);
    assign arriving.row_inside[l][0] = !arrival_range[l] & !row_pos[11] & row_pos[10:0] < arrival_height;
    assign arriving.row_inside[l][1] = !arrival_range[l] & arrival_height_some
                                     & (&row_pos | !row_pos[11] & row_pos[10:0] < arrival_height_last);

    assign arriving.group[l] = arrival_u6[l][17:9];
    assign arriving.slot[l][0] = arrival_u6[l][12:9] + slot_offset;
    assign arriving.slot[l][1] = arrival_u6[l][12:9] + 4'(arrival_u6[l][8:6] == 3'd7) + slot_offset;
    assign arriving.column[l] = arrival_u6[l][8:6];
    assign arriving.fx[l] = arrival_u6[l][5:0];
    assign arriving.row[l] = arrival_v6[l][16:6];
    assign arriving.next_row[l] = arrival_v6[l][9:7] + 3'(arrival_v6[l][6]);
    assign arriving.fy[l] = arrival_v6[l][5:0];
  end

  // Freeing value of lane 0 at x = 32b, ((u6 - margin) >>> 9) & ~1, without its
  // zero, and the upper bits of that value + 16
  assign arriving.block_low = 9'($signed(arrival_u6[0][17:10])) - 9'(arrival_u6[0][9:0] < 10'(MARGIN_Q6));
  assign arriving.block_high = arriving.block_low[8:3] + 6'd1;

  // Lane 1's freeing value at x = 32b - 1 of line 7, from the last pair of the
  // block before. It is read on arrival and at the head of the next block's first
  // pair, which always leaves the head before the next line 7 ends.
  logic [8:0] lane1_low;
  logic       line7_end;

  assign lane1_low = 9'($signed(arrival_u6[1][17:10])) - 9'(arrival_u6[1][9:0] < 10'(MARGIN_Q6));
  assign line7_end = arrival_valid & arrival_step == 4'd15 & arrival_line == 3'd7;

  always_ff @(posedge clk) begin
    if (line7_end) begin
      line7_low <= {lane1_low, 1'b0};
      line7_high <= {lane1_low[8:3] + 6'd1, lane1_low[2:0], 1'b0};
    end
  end

  // The first pair of every block but block 0 raises the limit when its own lane 0
  // value and lane 1's line 7 value both lie above it. The limit left by the block
  // before is settled long before this pair arrives, as the queue holds only
  // QUEUE_DEPTH pairs. The limit is even, so line 0's value (u6 >>> 10) - borrow
  // lies above it when u6 >>> 10 lies above half the limit plus the borrow.
  logic [8:0] limit_half;
  logic [8:0] limit_half_next;
  logic [8:0] line0_half;
  logic       line0_above;
  logic       line7_above;

  assign limit_half = {2'b00, limit_low[7:1]};
  assign limit_half_next = limit_half + 9'd1;
  assign line0_half = arrival_u6[0][9:0] < 10'(MARGIN_Q6) ? limit_half_next : limit_half;
  assign line0_above = $signed(9'($signed(arrival_u6[0][17:10]))) > $signed(line0_half);
  assign line7_above = $signed(line7_low) > $signed({2'b00, limit_low});
  assign arriving.raise = arrival_step == 4'd0 & arrival_line == 3'd0 & arrival_block != 6'd0
                        & line0_above & line7_above;
  assign arriving.slot_offset = slot_offset;
  assign arriving.pass = arrival_pass;
  assign arriving.block = arrival_block;
  assign arriving.line = arrival_line;
  assign arriving.step = arrival_step;
  assign arriving.last = arrival_last;
  assign arriving.first = arrival_first;

  // One-hot pointers, so that each pointer bit selects one entry; the store is
  // empty whenever the head is, so the head refills from the store first. The
  // head's source is kept one-hot in a register of its own: the oldest entry, or
  // the arrival register when the store is empty.
  logic [STORE-1:0] write_pointer;
  logic [STORE-1:0] read_pointer;
  logic [STORE:0]   source;
  logic             head_load;
  logic             store_empty;
  logic             store_last;
  logic             take_input;
  logic             store_write;
  logic             store_read;

  assign head_load = !out_valid | out_ready;
  assign store_empty = source[STORE];
  assign store_last = {read_pointer[STORE-2:0], read_pointer[STORE-1]} == write_pointer;
  assign take_input = head_load & store_empty;
  assign store_write = arrival_valid & !take_input;
  assign store_read = head_load & !store_empty;

  // Pointers and source move through clock gates, which keeps the late load
  // decision off their bits. While the store holds pairs, one is written exactly
  // when arrival_valid is set.
  logic write_clk;
  logic read_clk;
  logic source_clk;

  lsr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store_write | reset),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  lsr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (store_read | reset),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  lsr_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (store_read | store_empty & store_write | reset),
    .test_mode (test_mode),
    .gated_clk (source_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= STORE'(1);
    end else begin
      write_pointer <= {write_pointer[STORE-2:0], write_pointer[STORE-1]};
    end
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= STORE'(1);
    end else begin
      read_pointer <= {read_pointer[STORE-2:0], read_pointer[STORE-1]};
    end
  end

  always_ff @(posedge source_clk) begin
    if (reset) begin
      source <= {1'b1, STORE'(0)};
    end else if (store_empty) begin
      source <= arrival_valid ? {1'b0, read_pointer} : {1'b1, STORE'(0)};
    end else if (store_last & !arrival_valid) begin
      source <= {1'b1, STORE'(0)};
    end else begin
      source <= {1'b0, read_pointer[STORE-2:0], read_pointer[STORE-1]};
    end
  end

  // Ring buffer. Every arriving pair is written at the write pointer, which moves on
  // only when the pair stays in the store, so the entry enables wait for no hold.
  pair_t store [STORE];

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic  entry_clk;
    pair_t entry;

    lsr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (arrival_valid & write_pointer[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign store[e] = entry;
  end

  // Next head
  pair_t next;

  always_comb begin
    next = source[STORE] ? arriving : '0;
    for (int e = 0; e < STORE; e++) begin
      next = next | (source[e] ? store[e] : '0);
    end
  end

  // Head register, loaded through its own clock gate so that the late load
  // decision meets one enable pin instead of every register bit
  logic head_clk;

  lsr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= !store_empty | arrival_valid;
    end
  end

  // Groups of the footprint columns x0 and x0 + 1
  always_ff @(posedge head_clk) begin
    for (int l = 0; l < 2; l++) begin
      out_group[l][0] <= 10'($signed(next.group[l]));
      out_group[l][1] <= 10'($signed(next.group[l])) + 10'(next.column[l] == 3'd7);
    end
  end

  always_ff @(posedge head_clk) begin
    out_column_inside <= next.column_inside;
    out_row_inside <= next.row_inside;
    out_column <= next.column;
    out_row <= next.row;
    out_next_row <= next.next_row;
    out_fx <= next.fx;
    out_fy <= next.fy;
    out_block_low <= {next.block_low, 1'b0};
    out_block_high <= {next.block_high, next.block_low[2:0], 1'b0};
    out_pass <= next.pass;
    out_block <= next.block;
    out_line <= next.line;
    out_step <= next.step;
    out_last <= next.last;
    out_first <= next.first;
    out_line_start <= next.step == 4'd0;
    out_block_start <= next.step == 4'd0 & next.line == 3'd0 & next.block != 6'd0;
    out_raise <= next.raise;
  end

  // Slots come with the pair. A waiting pair whose slots were worked out under
  // another window has them worked out again under the window shown. Whether the
  // offsets agree is decided a cycle ahead.
  logic       slot_clk;
  logic       stale;
  logic [3:0] out_slot_offset;

  assign stale = out_valid & !out_current;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_current <= 1'b0;
    end else if (stale) begin
      out_current <= slot_offset == slot_offset_next;
    end else if (head_load) begin
      out_current <= next.slot_offset == slot_offset_next;
    end else begin
      out_current <= out_slot_offset == slot_offset_next;
    end
  end

  lsr_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (head_load | stale),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 2; i++) begin
        logic [3:0] held_slot;

        held_slot = out_group[l][i][3:0] + slot_offset;
        out_slot[l][i] <= stale ? held_slot : next.slot[l][i];
        out_select[l][i] <= stale ? 16'd1 << held_slot : 16'd1 << next.slot[l][i];
      end
    end
    out_slot_offset <= stale ? slot_offset : next.slot_offset;
  end

  // A pair under another window's slots is never handed over
  stale_held: assert property (@(posedge clk) disable iff (reset)
    !(stale && out_ready));

  // The credit loop never lets more than QUEUE_DEPTH pairs in
  no_overflow: assert property (@(posedge clk) disable iff (reset)
    !(store_write && !store_read && !store_empty && read_pointer == write_pointer));

  current_offset: assert property (@(posedge clk) disable iff (reset)
    !out_valid || out_current == (out_slot_offset == slot_offset));

endmodule
