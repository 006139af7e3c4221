// Issue side of the two lanes. Pixel pairs from the coordinate generators wait in
// the queue, find their slots, banks and words in the address stage, and issue to
// the texel banks once their groups are filled and their staging line is free. Each
// lane's crossbar and its two bilinear filters, one per channel pair, turn the bank
// words into pixels. At the first pixel of each block after the first, lane 0's
// position there and lane 1's position at the last pixel of the block before set
// the freeing limit.
module lsr_lanes
  import lsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  // Coordinates
  input  logic [1:0]              in_valid,
  input  logic signed [1:0][17:0] in_u6,
  input  logic signed [1:0][17:0] in_v6,
  input  logic [1:0]              in_range,
  input  logic [1:0]              in_pass,
  input  logic [5:0]              in_block,
  input  logic [2:0]              in_line,
  input  logic [3:0]              in_step,
  input  logic                    in_last,
  input  logic                    in_first,
  output logic                    pop,
  // Active setup
  input  logic [3:0][10:0]        width,
  input  logic [3:0][10:0]        height,
  // Window
  input  window_t                 window,
  input  logic [SLOTS-1:0][9:0]   slot_tag,
  input  logic [SLOTS-1:0]        slot_filled,
  input  logic [SLOTS-1:0][10:0]  slot_row_lo,
  input  logic [SLOTS-1:0][10:0]  slot_row_hi,
  input  logic [SLOTS-1:0]        slot_rows_empty,
  output logic                    free_valid,
  output logic [7:0]              free_group,
  output logic                    pass_done,
  // Bank writes
  input  logic                    bank_write,
  input  logic                    bank_write_parity,
  input  logic [6:0]              bank_write_addr,
  input  logic [255:0]            bank_write_data,
  // Writer
  input  logic [7:0]              line_busy,
  output logic                    reserve,
  output logic [2:0]              reserve_line,
  output logic [1:0]              pixel_valid,
  output logic [1:0][31:0]        pixel_data,
  output logic [1:0]              pixel_pass,
  output logic [5:0]              pixel_block,
  output logic [2:0]              pixel_line,
  output logic [1:0][4:0]         pixel_x,
  output logic                    pixel_first,
  // Status
  output logic                    read_miss,
  output logic                    conflict_stall,
  output logic                    fetch_stall,
  output logic                    write_stall,
  output logic                    busy
);

  // Window of the lanes' pass, registered beside the issue logic, and the slot of
  // group 0 under it. A new window is seen one cycle later, which only delays the
  // first pair of a pass.
  logic       shown_valid;
  logic [1:0] shown_pass;
  logic [1:0] shown_serial;
  logic       shown_served;
  logic       shown_empty;
  logic [7:0] shown_end;
  logic [3:0] slot_offset;
  logic [3:0] slot_offset_next;

  assign slot_offset_next = window.sbase - window.gbase[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      shown_valid <= 1'b0;
      shown_pass <= '0;
      shown_serial <= '0;
      shown_served <= 1'b0;
      shown_empty <= 1'b0;
      shown_end <= '0;
      slot_offset <= '0;
    end else begin
      shown_valid <= window.valid;
      shown_pass <= window.pass;
      shown_serial <= window.serial;
      shown_served <= window.served;
      shown_empty <= window.empty;
      shown_end <= window.gend;
      slot_offset <= slot_offset_next;
    end
  end

  // Pixel queue
  logic [7:0]           limit_low;
  logic [9:0]           line7_low;
  logic [9:0]           line7_high;
  logic                 arrival_valid;
  logic                 head_valid;
  logic                 head_ready;
  logic [1:0][1:0][9:0] head_group;
  logic [1:0][1:0][3:0] head_slot;
  logic [1:0][1:0][15:0] head_select;
  logic                 head_current;
  logic                 head_raise;
  logic [1:0][1:0]      head_column_inside;
  logic [1:0][1:0]      head_row_inside;
  logic [1:0][2:0]      head_column;
  logic [1:0][10:0]     head_row;
  logic [1:0][2:0]      head_next_row;
  logic [1:0][5:0]      head_fx;
  logic [1:0][5:0]      head_fy;
  logic [9:0]           head_low;
  logic [9:0]           head_high;
  logic [1:0]           head_pass;
  logic [5:0]           head_block;
  logic [2:0]           head_line;
  logic [3:0]           head_step;
  logic                 head_last;
  logic                 head_first;
  logic                 line_start;
  logic                 block_start;

  lsr_pixel_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .in_valid          (in_valid[0]),
    .in_u6             (in_u6),
    .in_v6             (in_v6),
    .in_range          (in_range),
    .in_pass           (in_pass),
    .in_block          (in_block),
    .in_line           (in_line),
    .in_step           (in_step),
    .in_last           (in_last),
    .in_first          (in_first),
    .width             (width),
    .height            (height),
    .slot_offset       (slot_offset),
    .slot_offset_next  (slot_offset_next),
    .limit_low         (limit_low),
    .arrival_valid     (arrival_valid),
    .line7_low         (line7_low),
    .line7_high        (line7_high),
    .out_ready         (head_ready),
    .out_valid         (head_valid),
    .out_group         (head_group),
    .out_slot          (head_slot),
    .out_select        (head_select),
    .out_current       (head_current),
    .out_column_inside (head_column_inside),
    .out_row_inside    (head_row_inside),
    .out_column        (head_column),
    .out_row           (head_row),
    .out_next_row      (head_next_row),
    .out_fx            (head_fx),
    .out_fy            (head_fy),
    .out_block_low     (head_low),
    .out_block_high    (head_high),
    .out_pass          (head_pass),
    .out_block         (head_block),
    .out_line          (head_line),
    .out_step          (head_step),
    .out_last          (head_last),
    .out_first         (head_first),
    .out_line_start    (line_start),
    .out_block_start   (block_start),
    .out_raise         (head_raise)
  );

  // Hand-over to the address stage, once the window shows the pair's pass and the
  // head's slots were worked out with this window's offset
  logic pair_valid;
  logic pair_hold;
  logic address_load;
  logic advance;

  assign address_load = !pair_hold;
  assign head_ready = address_load & shown_valid & shown_pass == head_pass & head_current;
  assign advance = head_valid & head_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      if (address_load) begin
        pair_valid <= advance;
      end
      pop <= advance;
    end
  end

  // Freeing limit in effect for the pair at the head: gbase at the start of a pass,
  // then raised at the first pair of each later block b to min(line 0 of lane 0 at
  // x = 32b, line 7 of lane 1 at x = 32b - 1). Until the first pair of a pass moves
  // on, the limit follows the window, so that it matches the registered copy shown.
  // The freeing group is taken while its pair waits at the head, which keeps the
  // hand-over out of its enable.
  logic       limit_fresh;
  logic [8:0] limit_high;
  logic [7:0] block_low;
  logic [8:0] block_high;
  logic       raise;

  assign block_low = $signed(line7_low) < $signed(head_low) ? line7_low[7:0] : head_low[7:0];
  assign block_high = $signed(line7_high) < $signed(head_high) ? line7_high[8:0] : head_high[8:0];
  assign raise = head_valid & head_raise;

  always_ff @(posedge clk) begin
    if (reset) begin
      limit_fresh <= 1'b1;
    end else if (advance) begin
      limit_fresh <= head_last;
    end
  end

  // The last pair of a pass carries no raise, so the limit gate needs the
  // hand-over only as an enable
  logic limit_clk;

  lsr_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (reset | limit_fresh | advance & (head_last | raise)),
    .test_mode (test_mode),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (reset) begin
      limit_low <= '0;
      limit_high <= '0;
    end else if (raise) begin
      limit_low <= block_low;
      limit_high <= block_high;
    end else begin
      limit_low <= window.gbase;
      limit_high <= {1'b0, window.gbase} + 9'd16;
    end
  end

  // The raise worked out on arrival still holds when the pair reaches the head
  raise_on_arrival: assert property (@(posedge clk) disable iff (reset)
    !(head_valid && block_start)
    || head_raise == ($signed(line7_low) > $signed({2'b00, limit_low}) && $signed(head_low) > $signed({2'b00, limit_low})));

  // Address stage, pair fields
  typedef struct packed {
    logic [1:0] pass;
    logic [5:0] block;
    logic [2:0] line;
    logic [3:0] step;
    logic       line_start;
    logic       last;
    logic       first;
    logic [1:0] serial;
  } pair_info_t;

  pair_info_t pair;
  logic       pair_clk;

  lsr_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (address_load),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair.pass <= head_pass;
    pair.block <= head_block;
    pair.line <= head_line;
    pair.step <= head_step;
    pair.line_start <= line_start;
    pair.last <= head_last;
    pair.first <= head_first;
    pair.serial <= shown_serial;
  end

  // Address stage, per lane
  logic [1:0][7:0][6:0]  next_bank_word;
  logic [1:0][7:0]       bank_use;
  logic [1:0][7:0][6:0]  bank_word;
  logic [1:0][1:0][15:0] group_select;
  logic [1:0][1:0]       group_missing;
  logic [1:0][3:0]       texel_take;
  logic [1:0][3:0]       texel_miss;
  logic [1:0][2:0]       column;
  logic [1:0][10:0]      row;
  logic [1:0][5:0]       fx;
  logic [1:0][5:0]       fy;

  for (genvar l = 0; l < LANES; l++) begin : g_address
    lsr_texel_address u_address (
      .clk                (clk),
      .reset              (reset),
      .test_mode          (test_mode),
      .load               (address_load),
      .head_group         (head_group[l]),
      .head_slot          (head_slot[l]),
      .head_select        (head_select[l]),
      .head_column_inside (head_column_inside[l]),
      .head_row_inside    (head_row_inside[l]),
      .head_column        (head_column[l]),
      .head_row           (head_row[l]),
      .head_next_row      (head_next_row[l]),
      .head_fx            (head_fx[l]),
      .head_fy            (head_fy[l]),
      .served             (shown_served),
      .empty              (shown_empty),
      .serial             (shown_serial),
      .group_end          (shown_end),
      .limit_low          (limit_low),
      .limit_high         (limit_high),
      .block_limit        (block_start),
      .block_low          ({head_low, line7_low}),
      .block_high         ({head_high, line7_high}),
      .slot_tag           (slot_tag),
      .slot_filled        (slot_filled),
      .pair_serial        (pair.serial),
      .next_bank_word     (next_bank_word[l]),
      .bank_use           (bank_use[l]),
      .bank_word          (bank_word[l]),
      .group_select       (group_select[l]),
      .group_missing      (group_missing[l]),
      .texel_take         (texel_take[l]),
      .texel_miss         (texel_miss[l]),
      .column             (column[l]),
      .row                (row[l]),
      .fx                 (fx[l]),
      .fy                 (fy[l])
    );
  end

  // Banks where the lanes' words differ, ahead of the conflict check
  logic [7:0] bank_differs;

  always_ff @(posedge pair_clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_differs[b] <= next_bank_word[0][b] != next_bank_word[1][b];
    end
  end

  // Issue
  logic [1:0]      issue;
  logic [7:0]      read_enable;
  logic [7:0][6:0] read_address;

  lsr_bank_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .pair_valid      (pair_valid),
    .bank_use        (bank_use),
    .bank_word       (bank_word),
    .bank_differs    (bank_differs),
    .group_missing   (group_missing),
    .next_line_start (line_start),
    .next_line       (head_line),
    .line_start      (pair.line_start),
    .line            (pair.line),
    .line_busy       (line_busy),
    .issue           (issue),
    .hold            (pair_hold),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .conflict_stall  (conflict_stall),
    .fetch_stall     (fetch_stall),
    .write_stall     (write_stall)
  );

  // Freeing goes out as the pair enters the address stage, ahead of its own check,
  // because the pair may need a group that only the raised limit lets the fetcher
  // allocate. Every older pair has issued by then.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= advance & raise & shown_served & !shown_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      free_group <= block_low;
    end
  end

  // Events of the issued pair
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      reserve <= issue[0] & pair.line_start;
      pass_done <= issue[1] & pair.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue[0] & pair.line_start) begin
      reserve_line <= pair.line;
    end
  end

  // Texel banks
  logic [7:0][63:0] bank_data;

  lsr_texel_banks u_texel_banks (
    .clk               (clk),
    .reset             (reset),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (bank_data),
    .bank_write        (bank_write),
    .bank_write_parity (bank_write_parity),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data)
  );

  // Crossbar and the two filters of each lane
  logic [1:0] lane_miss;
  logic [1:0] crossbar_busy;
  logic [1:0] filter_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic             texel_valid;
    logic [3:0][15:0] texel_select;
    logic [5:0]       texel_fx;
    logic [5:0]       texel_fy;
    logic [1:0]       group_valid;
    logic [1:0]       group_busy;

    lsr_crossbar u_crossbar (
      .clk             (clk),
      .reset           (reset),
      .issue           (issue[l]),
      .texel_take      (texel_take[l]),
      .texel_miss      (texel_miss[l]),
      .range_select    (group_select[l]),
      .column          (column[l]),
      .row             (row[l]),
      .fx              (fx[l]),
      .fy              (fy[l]),
      .slot_row_lo     (slot_row_lo),
      .slot_row_hi     (slot_row_hi),
      .slot_rows_empty (slot_rows_empty),
      .miss            (lane_miss[l]),
      .busy            (crossbar_busy[l]),
      .out_valid       (texel_valid),
      .out_select      (texel_select),
      .out_fx          (texel_fx),
      .out_fy          (texel_fy)
    );

    for (genvar g = 0; g < 2; g++) begin : g_filter
      lsr_bilinear #(
        .GROUP (g)
      ) u_filter (
        .clk       (clk),
        .reset     (reset),
        .test_mode (test_mode),
        .in_valid  (texel_valid),
        .in_select (texel_select),
        .bank_data (bank_data),
        .in_fx     (texel_fx),
        .in_fy     (texel_fy),
        .out_valid (group_valid[g]),
        .out_data  (pixel_data[l][16 * g +: 16]),
        .busy      (group_busy[g])
      );
    end

    assign pixel_valid[l] = group_valid[0];
    assign filter_busy[l] = |group_busy;

    groups_in_step: assert property (@(posedge clk) disable iff (reset)
      group_valid[0] == group_valid[1]);
  end

  // Pair fields alongside the bank read and the filters, issue to output
  typedef struct packed {
    logic [1:0] pass;
    logic [5:0] block;
    logic [2:0] line;
    logic [3:0] step;
  } pixel_info_t;

  pixel_info_t pixel_info [8];
  logic [7:0]  pixel_first_stage;

  always_ff @(posedge clk) begin
    pixel_info[0] <= {pair.pass, pair.block, pair.line, pair.step};
    for (int s = 1; s < 8; s++) begin
      pixel_info[s] <= pixel_info[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_first_stage <= '0;
    end else begin
      pixel_first_stage <= {pixel_first_stage[6:0], issue[0] & pair.first};
    end
  end

  assign pixel_pass = pixel_info[7].pass;
  assign pixel_block = pixel_info[7].block;
  assign pixel_line = pixel_info[7].line;
  assign pixel_x[0] = {pixel_info[7].step[3:2], 1'b0, pixel_info[7].step[1:0]};
  assign pixel_x[1] = {pixel_info[7].step[3:2], 1'b1, pixel_info[7].step[1:0]};
  assign pixel_first = pixel_first_stage[7];

  // Status and activity
  always_ff @(posedge clk) begin
    if (reset) begin
      read_miss <= 1'b0;
      busy <= 1'b0;
    end else begin
      read_miss <= |lane_miss;
      busy <= in_valid[0] | arrival_valid | head_valid | pair_valid | |crossbar_busy | |filter_busy;
    end
  end

  lanes_in_step: assert property (@(posedge clk) disable iff (reset)
    in_valid[0] == in_valid[1]);

  // A fetch beat to a filled slot could meet a filter read of the same word
  no_write_to_filled_slot: assert property (@(posedge clk) disable iff (reset)
    !(bank_write && slot_filled[bank_write_addr[3:0]]));

endmodule
