// Address stage of one lane. From the head of the queue it decides for each
// footprint column whether its group is live in the window, and gives the bank
// and word of every texel that reads a bank. The pixel's freeing limit is the
// registered one, raised at the first pair of a block by the block's own value,
// and both are compared in parallel. Each cycle it also looks up the slot tags and
// filled bits of the pair's groups, for the pair arriving or for the pair waiting,
// so that the issue check starts from registered missing bits.
module lsr_texel_address (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,
  input  logic                 load,
  // Head of the queue
  input  logic [1:0][9:0]      head_group,
  input  logic [1:0][3:0]      head_slot,
  input  logic [1:0][15:0]     head_select,
  input  logic [1:0]           head_column_inside,
  input  logic [1:0]           head_row_inside,
  input  logic [2:0]           head_column,
  input  logic [10:0]          head_row,
  input  logic [2:0]           head_next_row,
  input  logic [5:0]           head_fx,
  input  logic [5:0]           head_fy,
  // Window and freeing limit
  input  logic                 served,
  input  logic                 empty,
  input  logic [1:0]           serial,
  input  logic [7:0]           group_end,
  input  logic [7:0]           limit_low,
  input  logic [8:0]           limit_high,
  input  logic                 block_limit,
  input  logic [1:0][9:0]      block_low,
  input  logic [1:0][9:0]      block_high,
  input  logic [15:0][9:0]     slot_tag,
  input  logic [15:0]          slot_filled,
  input  logic [1:0]           pair_serial,
  // Words for the conflict check, a stage ahead
  output logic [7:0][6:0]      next_bank_word,
  // Address registers
  output logic [7:0]           bank_use,
  output logic [7:0][6:0]      bank_word,
  output logic [1:0][15:0]     group_select,
  output logic [1:0]           group_missing,
  output logic [3:0]           texel_take,
  output logic [3:0]           texel_miss,
  output logic [2:0]           column,
  output logic [10:0]          row,
  output logic [5:0]           fx,
  output logic [5:0]           fy
);

  // Live groups of the window
  logic [1:0] column_miss;
  logic [1:0] column_reads;

  for (genvar i = 0; i < 2; i++) begin : g_window
    logic signed [9:0] group;
    logic              below;
    logic              beyond;

    assign group = $signed(head_group[i]);
    assign below = group < $signed({2'b00, limit_low})
                 | block_limit & group < $signed(block_low[0]) & group < $signed(block_low[1]);
    assign beyond = group > $signed({2'b00, group_end})
                  | group >= $signed({1'b0, limit_high})
                    & (!block_limit | group >= $signed(block_high[0]) | group >= $signed(block_high[1]));
    assign column_miss[i] = empty | below | beyond;
    assign column_reads[i] = served & !column_miss[i];
  end

  // Texels in the order t00, t10, t01, t11
  logic [3:0] take_next;
  logic [3:0] miss_next;
  logic [1:0] need_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      take_next[t] = head_column_inside[t % 2] & head_row_inside[t / 2] & column_reads[t % 2];
      miss_next[t] = head_column_inside[t % 2] & head_row_inside[t / 2] & served & column_miss[t % 2];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_group
    assign need_next[i] = head_column_inside[i] & (head_row_inside[0] | head_row_inside[1]) & column_reads[i];
  end

  // Bank {row parity, pair class} and word {row[3:1], slot} of each texel
  logic [1:0]      next_class;
  logic [7:0]      use_next;
  logic [7:0][6:0] word_next;

  assign next_class = head_column[2:1] + 2'(head_column[0]);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic second_row;
      logic first_column;
      logic second_column;

      second_row = head_row[0] != b[2];
      first_column = head_column[2:1] == b[1:0];
      second_column = next_class == b[1:0];
      use_next[b] = first_column & take_next[2 * second_row] | second_column & take_next[2 * second_row + 1];
      word_next[b] = {second_row ? head_next_row : head_row[3:1], head_slot[first_column ? 0 : 1]};
    end
  end

  assign next_bank_word = word_next;

  // Groups needed but not yet in their slots and filled, for the arriving pair and
  // for the waiting pair. Tag and filled bit are taken in the same cycle, as the
  // fetcher sets them together.
  logic [1:0]      ready_arriving;
  logic [1:0]      ready_waiting;
  logic [1:0]      group_need;
  logic [1:0][7:0] group_index;

  for (genvar i = 0; i < 2; i++) begin : g_tag
    logic [9:0] arriving_tag;
    logic [9:0] waiting_tag;

    always_comb begin
      arriving_tag = '0;
      waiting_tag = '0;
      for (int s = 0; s < 16; s++) begin
        arriving_tag = arriving_tag | (head_select[i][s] ? slot_tag[s] : 10'd0);
        waiting_tag = waiting_tag | (group_select[i][s] ? slot_tag[s] : 10'd0);
      end
    end

    assign ready_arriving[i] = arriving_tag == {serial, head_group[i][7:0]} & |(head_select[i] & slot_filled);
    assign ready_waiting[i] = waiting_tag == {pair_serial, group_index[i]} & |(group_select[i] & slot_filled);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_missing <= '0;
    end else if (load) begin
      group_missing <= need_next & ~ready_arriving;
    end else begin
      group_missing <= group_need & ~ready_waiting;
    end
  end

  // Address registers, loaded through their own clock gate
  logic load_clk;

  lsr_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    bank_use <= use_next;
    bank_word <= word_next;
    group_need <= need_next;
    group_select <= head_select;
    group_index[0] <= head_group[0][7:0];
    group_index[1] <= head_group[1][7:0];
    texel_take <= take_next;
    texel_miss <= miss_next;
    column <= head_column;
    row <= head_row;
    fx <= head_fx;
    fy <= head_fy;
  end

endmodule
