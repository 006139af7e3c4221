// Tile fetcher. The footprint unit works out each pass ahead of the fetcher,
// which then walks the pass's groups two at a time: it allocates the next pair
// of window slots in ring order, gives each group its row range from the edge
// terms, and reads every row from the lower of the two first rows to the higher
// of the two last rows with one two-beat burst a row.
// Beats go into the texel banks filtered by each group's own rows, a pair is
// filled when its last read has returned, and the lanes free the slots again.
module lsr_fetch
  import lsr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,
  // AXI read master
  output logic [3:0]        rd_arid,
  output logic [39:0]       rd_araddr,
  output logic [7:0]        rd_arlen,
  output logic [2:0]        rd_arsize,
  output logic [1:0]        rd_arburst,
  output logic              rd_arvalid,
  input  logic              rd_arready,
  input  logic [3:0]        rd_rid,
  input  logic [255:0]      rd_rdata,
  input  logic [1:0]        rd_rresp,
  input  logic              rd_rlast,
  input  logic              rd_rvalid,
  output logic              rd_rready,
  // Slice events
  input  logic              latch,
  input  logic              slice_busy,
  // Transform sets
  input  coef_t [3:0]       active_coef,
  input  logic [3:0]        layer_stale,
  input  coef_t             pending0_coef,
  input  logic              pending0_complete,
  input  logic              pending0_changed,
  // Setup
  input  setup_t            active_setup,
  input  setup_t            pending_setup,
  input  logic              setup_changed,
  // Window
  output window_t           window,
  output logic [15:0][9:0]  slot_tag,
  output logic [15:0]       slot_filled,
  output logic [15:0][10:0] slot_row_lo,
  output logic [15:0][10:0] slot_row_hi,
  output logic [15:0]       slot_rows_empty,
  // Freeing
  input  logic              free_valid,
  input  logic [7:0]        free_group,
  input  logic              pass_done,
  // Bank writes
  output logic              bank_write,
  output logic              bank_write_parity,
  output logic [6:0]        bank_write_addr,
  output logic [255:0]      bank_write_data,
  // Status
  output logic              read_error,
  output logic [3:0]        layer_reject,
  output logic              busy
);

  localparam int PAIRS = SLOTS / 2;
  localparam int READS = 64;
  localparam int CREDIT_BITS = $clog2(READS + 1);

  // Pair preparation: ranges, their span and address first, then the slots. Each
  // edge term steps in two cycles, and the address adds in two, the low bits
  // first.
  typedef enum logic [3:0] {
    IDLE,
    START,
    RANGE_FIRST,
    STEP_FIRST,
    RANGE_SECOND,
    STEP_SECOND,
    UNION,
    MULTIPLY,
    PRODUCT,
    ADDRESS_LOW,
    ADDRESS_HIGH,
    ALLOCATE
  } state_t;

  state_t state;

  // R channel register. Its valid flop runs on the free clock, so that a beat
  // that nobody asked for still wakes the unit and is reported.
  logic         read_valid;
  logic [255:0] read_data;
  logic         read_slave_error;
  logic [3:0]   read_id;
  logic         read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_rvalid;
    end
  end

  // Clock gate
  logic gated_clk;
  logic clock_enable;
  logic active;
  logic footprint_done;

  assign clock_enable = reset | slice_busy | latch | read_valid | pending0_changed | setup_changed
                      | free_valid | pass_done | footprint_done | active;

  lsr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // A beat only arrives for a read in flight, and the clock runs then.
  always_ff @(posedge gated_clk) begin
    read_data <= rd_rdata;
    read_slave_error <= rd_rresp[1];
    read_id <= rd_rid;
    read_last <= rd_rlast;
  end

  // Pass order: the passes of the running slice, then pass 0 of the next one
  // ahead of its latch. A latch makes the passes ahead current.
  logic [1:0] target_pass;
  logic       target_ahead;
  logic       geometry_running;
  logic       geometry_valid;
  logic       geometry_stale;
  logic       cancel_pending;
  logic       window_full;
  logic       fetch_idle;
  logic       discard;
  logic       remove;
  logic       prefetch_ready;
  logic       can_start;
  logic       pass_stale;
  logic       evaluate;
  logic       take;
  logic       cleanup;
  logic [1:0] cancel_serial;

  // A change under the prefetch drops it. A layer-0 word in the latch cycle counts
  // for the next slice and spares it, but a setup loaded then is already the
  // active setup, so pass 0 is evaluated and fetched again.
  assign discard = (pending0_changed & !latch | setup_changed) & target_ahead;
  assign remove = discard & target_pass != 2'd0;

  assign prefetch_ready = target_pass == 2'd0 & pending0_complete & fetch_idle & !cancel_pending;
  assign can_start = !geometry_running & !geometry_valid & !discard & (!target_ahead | prefetch_ready);
  assign pass_stale = !target_ahead & layer_stale[target_pass];
  assign evaluate = can_start & !pass_stale;
  assign take = state == IDLE & !cancel_pending & geometry_valid & !window_full & !discard;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      target_pass <= 2'd0;
      target_ahead <= 1'b1;
    end else begin
      if (discard) begin
        target_pass <= 2'd0;
      end else if (take) begin
        target_pass <= target_pass + 1'b1;
      end
      target_ahead <= !latch & (target_ahead | take & target_pass == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      geometry_running <= 1'b0;
      geometry_valid <= 1'b0;
      geometry_stale <= 1'b0;
    end else begin
      if (discard) begin
        geometry_running <= 1'b0;
        geometry_valid <= 1'b0;
      end else begin
        if (evaluate) begin
          geometry_running <= 1'b1;
        end else if (footprint_done) begin
          geometry_running <= 1'b0;
        end
        if (footprint_done | can_start & pass_stale) begin
          geometry_valid <= 1'b1;
        end else if (take) begin
          geometry_valid <= 1'b0;
        end
      end
      if (can_start) begin
        geometry_stale <= pass_stale;
      end
    end
  end

  // Transform and setup of the target pass
  layer_setup_t pass_layer;
  logic [15:0]  pass_wmin;

  assign pass_layer = target_ahead ? pending_setup.layer[0] : active_setup.layer[target_pass];
  assign pass_wmin = target_ahead ? pending_setup.wmin : active_setup.wmin;

  // Footprint unit
  logic                footprint_served;
  logic                footprint_empty;
  logic [7:0]          footprint_gbase;
  logic [7:0]          footprint_gend;
  logic signed [33:0]  footprint_row_top;
  logic signed [33:0]  footprint_row_bottom;
  logic signed [18:0]  footprint_slope_top;
  logic signed [18:0]  footprint_slope_bottom;
  logic                footprint_busy;

  lsr_footprint u_footprint (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .start        (evaluate),
    .stop         (discard),
    .pass         (target_pass),
    .use_pending  (target_ahead),
    .active_coef  (active_coef),
    .pending0_coef(pending0_coef),
    .affine       (pass_layer.affine),
    .width        (pass_layer.width),
    .wmin         (pass_wmin),
    .done         (footprint_done),
    .served       (footprint_served),
    .empty        (footprint_empty),
    .gbase        (footprint_gbase),
    .gend         (footprint_gend),
    .row_top      (footprint_row_top),
    .row_bottom   (footprint_row_bottom),
    .slope_top    (footprint_slope_top),
    .slope_bottom (footprint_slope_bottom),
    .busy         (footprint_busy)
  );

  logic pass_served;
  logic pass_fetches;

  assign pass_served = !geometry_stale & footprint_served;
  assign pass_fetches = pass_served & !footprint_empty;

  // Window descriptors: the lanes' pass, then the pass being fetched
  window_t   window_tail;
  window_t   head_next;
  window_t   tail_next;
  window_t   arriving;
  logic [1:0] serial_next;
  logic [2:0] alloc_pointer;

  assign window_full = window_tail.valid;

  assign arriving.valid = 1'b1;
  assign arriving.pass = target_pass;
  assign arriving.serial = serial_next;
  assign arriving.served = pass_served;
  assign arriving.empty = footprint_empty;
  assign arriving.gbase = footprint_gbase;
  assign arriving.gend = footprint_gend;
  assign arriving.sbase = {alloc_pointer, 1'b0};

  // The pass dropped by a discard is always the newest one. Its serial is given
  // back once its pairs are freed. Pairs are freed and tagged by serial, and a
  // run of dropped prefetches would otherwise wrap around to the serial of the
  // pass that the lanes still hold.
  always_comb begin
    head_next = window;
    tail_next = window_tail;
    if (remove) begin
      if (tail_next.valid) begin
        tail_next.valid = 1'b0;
      end else begin
        head_next.valid = 1'b0;
      end
    end
    if (pass_done) begin
      head_next = tail_next;
      tail_next.valid = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window <= '0;
      window_tail <= '0;
      serial_next <= 2'd0;
    end else begin
      if (take & !head_next.valid) begin
        window <= arriving;
      end else begin
        window <= head_next;
      end
      if (take & head_next.valid) begin
        window_tail <= arriving;
      end else begin
        window_tail <= tail_next;
      end
      if (cleanup) begin
        serial_next <= cancel_serial;
      end else if (take) begin
        serial_next <= serial_next + 1'b1;
      end
    end
  end

  // Pass being fetched. It is always the newest pass taken, so it leaves the
  // window when a discard drops a pass, or at a pass_done with no pass behind it.
  logic [1:0]         fetch_serial;
  logic               fetch_present;
  logic               fetch_live;
  logic [2:0]         pass_first_pair;
  logic [7:0]         group;
  logic [6:0]         pair_end;
  logic signed [33:0] row_top;
  logic signed [33:0] row_bottom;
  logic signed [18:0] slope_top;
  logic signed [18:0] slope_bottom;
  logic [33:0]        source_base;
  logic [12:0]        base_high_next;
  logic [9:0]         source_pitch;
  logic [10:0]        pass_height;
  logic signed [11:0] height_max;

  assign fetch_live = fetch_present & !remove & !(pass_done & !window_tail.valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_present <= 1'b0;
    end else if (take) begin
      fetch_present <= 1'b1;
    end else if (!fetch_live) begin
      fetch_present <= 1'b0;
    end
  end

  // Pairs of window slots
  logic [PAIRS-1:0]      pair_allocated;
  logic [PAIRS-1:0]      pair_filled;
  logic [PAIRS-1:0]      pair_release;
  logic [PAIRS-1:0][1:0] pair_serial;
  logic [PAIRS-1:0][6:0] pair_group;
  logic [6:0]            free_limit;
  logic                  allocate;
  logic                  pair_reads;
  logic                  fill_event;
  logic [2:0]            fill_pair;

  // Slot rows are written and a readless pair is filled a cycle after the
  // allocation, from registered selects.
  logic [PAIRS-1:0]      commit_slot;
  logic                  commit_valid;
  logic                  commit_reads;
  logic [2:0]            commit_pair;

  // A dropped prefetch first finishes the pair it is issuing. Its pairs are then
  // freed, or released while reads are out, and allocation restarts at its first pair.
  assign cleanup = fetch_idle & cancel_pending;

  logic [6:0] free_limit_now;

  assign free_limit_now = free_valid ? free_group[7:1] : free_limit;

  always_ff @(posedge gated_clk) begin
    if (reset | pass_done) begin
      free_limit <= '0;
    end else begin
      free_limit <= free_limit_now;
    end
  end

  // The lanes free their pass below the limit, all of it at pass_done. A pair
  // freed with reads still out stays allocated until they have returned.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic owned;
    logic freed;
    logic filling;
    logic claim;

    assign claim = allocate & alloc_pointer == 3'(p);
    assign owned = pair_allocated[p] & !pair_release[p];
    assign freed = owned & window.valid & pair_serial[p] == window.serial & (pass_done | pair_group[p] < free_limit_now)
                 | owned & cleanup & pair_serial[p] == cancel_serial;
    assign filling = fill_event & fill_pair == 3'(p) | commit_slot[p] & !commit_reads;

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        pair_allocated[p] <= 1'b0;
        pair_filled[p] <= 1'b0;
        pair_release[p] <= 1'b0;
        commit_slot[p] <= 1'b0;
      end else begin
        commit_slot[p] <= claim;
        if (claim) begin
          pair_allocated[p] <= 1'b1;
          pair_filled[p] <= 1'b0;
          pair_release[p] <= 1'b0;
        end else if (filling & (pair_release[p] | freed)) begin
          pair_allocated[p] <= 1'b0;
          pair_release[p] <= 1'b0;
        end else if (filling) begin
          pair_filled[p] <= 1'b1;
        end else if (freed & pair_filled[p]) begin
          pair_allocated[p] <= 1'b0;
          pair_filled[p] <= 1'b0;
        end else if (freed) begin
          pair_release[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        pair_serial[p] <= 2'd0;
        pair_group[p] <= 7'd0;
      end else if (claim) begin
        pair_serial[p] <= fetch_serial;
        pair_group[p] <= group[7:1];
      end
    end

    assign slot_tag[2 * p] = {pair_serial[p], pair_group[p], 1'b0};
    assign slot_tag[2 * p + 1] = {pair_serial[p], pair_group[p], 1'b1};
    assign slot_filled[2 * p] = pair_filled[p];
    assign slot_filled[2 * p + 1] = pair_filled[p];
  end

  // Row range of one group: rlo = T >>> 22, rhi = (Bt >>> 22) + 1, clamped to the layer
  logic signed [20:0] row_low;
  logic signed [20:0] row_high;
  logic signed [20:0] row_max;
  logic               range_empty;
  logic [10:0]        range_lo;
  logic [10:0]        range_hi;

  assign row_low = row_top[33:13];
  assign row_high = row_bottom[33:13];
  assign row_max = 21'(height_max);
  assign range_empty = row_low > row_high | row_low > row_max | row_high < 0 | height_max < 0;
  assign range_lo = row_low < 0 ? 11'd0 : row_low[10:0];
  assign range_hi = row_high > row_max ? height_max[10:0] : row_high[10:0];

  // Edge terms step by the slope from group to group: a 19-bit add, then the
  // upper bits moved by one in the next cycle
  logic [19:0] top_low_step;
  logic [19:0] bottom_low_step;
  logic        top_up;
  logic        top_down;
  logic        bottom_up;
  logic        bottom_down;
  logic        step_low;
  logic        step_high;

  assign top_low_step = {1'b0, row_top[18:0]} + {1'b0, slope_top};
  assign bottom_low_step = {1'b0, row_bottom[18:0]} + {1'b0, slope_bottom};
  assign step_low = state == RANGE_FIRST | state == RANGE_SECOND;
  assign step_high = state == STEP_FIRST | state == STEP_SECOND;

  logic [10:0] first_lo;
  logic [10:0] first_hi;
  logic        first_empty;
  logic [10:0] second_lo;
  logic [10:0] second_hi;
  logic        second_empty;
  logic [10:0] union_lo;
  logic [10:0] union_hi;
  logic [10:0] union_span;
  logic        union_single;
  logic        both_empty;

  assign pair_reads = !both_empty;

  // Read requests: the generator walks the rows of a pair and pushes one
  // request a cycle into a two-entry skid buffer, whose output registers drive
  // the AR channel. rd_arready only moves the skid buffer.
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_ok;
  logic                   issuing;
  logic                   issue_final;
  logic [10:0]            issue_count;
  logic [33:0]            address;
  logic [9:0]             address_low;
  logic [23:0]            address_high;
  logic [23:0]            address_high_next;
  logic                   address_carry;
  logic [9:0]             issue_pitch;
  logic [20:0]            row_offset;
  logic                   push;
  logic                   pair_issued;
  logic                   hand_over;
  logic                   read_complete;
  logic                   last_pair;
  logic [10:0]            pair_low;
  logic [11:0]            pair_middle;
  logic [10:0]            step_low_address;

  logic                   ar_valid;
  logic [33:0]            ar_address;
  logic                   skid_valid;
  logic [33:0]            skid_address;

  assign push = issuing & credit_ok & !skid_valid & !address_carry;
  assign pair_issued = push & issue_final;
  assign last_pair = group[7:1] == pair_end;
  assign fetch_idle = state == IDLE & !issuing;

  // A pair is allocated once its slots are free and the generator has sent
  // the last request of the pair before, so its first request leaves the AR
  // stage three cycles after the freeing.
  assign allocate = state == ALLOCATE & fetch_live & !pair_allocated[alloc_pointer]
                  & (!pair_reads | !issuing);
  assign hand_over = allocate & pair_reads;

  // Request addresses step by the pitch: a narrow add, whose carry moves the
  // upper bits in the next cycle, when no request goes out. At the workload's
  // pitch that is one cycle in about eight requests. The upper bits plus one
  // are registered beside them, a cycle after each change.
  assign step_low_address = {1'b0, address_low} + {1'b0, issue_pitch};
  assign address = {address_high, address_low};

  // row x pitch + g / 2 in units of 64 bytes, two cycles. The pitch holds
  // still for the pass, so its Booth digits are registered.
  lsr_multiply_split #(
    .A_WIDTH      (11),
    .B_WIDTH      (10),
    .ADDEND_WIDTH (7),
    .B_AHEAD      (1'b1)
  ) u_row_offset (
    .clk     (gated_clk),
    .a       (union_lo),
    .b       (source_pitch),
    .addend  (group[7:1]),
    .product (row_offset)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      cancel_pending <= 1'b0;
      alloc_pointer <= '0;
      issuing <= 1'b0;
      address_carry <= 1'b0;
    end else begin
      address_carry <= push & !hand_over & step_low_address[10];
      if (remove) begin
        cancel_pending <= 1'b1;
      end else if (cleanup) begin
        cancel_pending <= 1'b0;
      end
      if (cleanup) begin
        alloc_pointer <= pass_first_pair;
      end else if (allocate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end

      case (state)
        IDLE: begin
          if (take & pass_fetches) begin
            state <= START;
          end
        end
        START: begin
          state <= RANGE_FIRST;
        end
        RANGE_FIRST: begin
          state <= STEP_FIRST;
        end
        STEP_FIRST: begin
          state <= RANGE_SECOND;
        end
        RANGE_SECOND: begin
          state <= STEP_SECOND;
        end
        STEP_SECOND: begin
          state <= UNION;
        end
        UNION: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= ADDRESS_LOW;
        end
        ADDRESS_LOW: begin
          state <= ADDRESS_HIGH;
        end
        ADDRESS_HIGH: begin
          state <= ALLOCATE;
        end
        ALLOCATE: begin
          if (!fetch_live) begin
            state <= IDLE;
          end else if (allocate) begin
            state <= last_pair ? IDLE : RANGE_FIRST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (hand_over) begin
        issuing <= 1'b1;
      end else if (pair_issued) begin
        issuing <= 1'b0;
      end
    end
  end

  // Pass start, group stepping and request addresses
  always_ff @(posedge gated_clk) begin
    if (take) begin
      fetch_serial <= serial_next;
      pass_first_pair <= alloc_pointer;
      group <= footprint_gbase;
      pair_end <= footprint_gend[7:1];
      row_top <= footprint_row_top;
      row_bottom <= footprint_row_bottom;
      slope_top <= footprint_slope_top;
      slope_bottom <= footprint_slope_bottom;
      source_base <= pass_layer.src_base[39:6];
      source_pitch <= pass_layer.src_pitch[15:6];
      pass_height <= pass_layer.height;
    end
    if (state == START) begin
      height_max <= 12'(pass_height) - 12'sd1;
      base_high_next <= source_base[33:21] + 1'b1;
    end
    if (remove) begin
      cancel_serial <= fetch_serial;
    end
    if (step_low) begin
      row_top[18:0] <= top_low_step[18:0];
      row_bottom[18:0] <= bottom_low_step[18:0];
      top_up <= top_low_step[19] & !slope_top[18];
      top_down <= !top_low_step[19] & slope_top[18];
      bottom_up <= bottom_low_step[19] & !slope_bottom[18];
      bottom_down <= !bottom_low_step[19] & slope_bottom[18];
    end
    if (step_high) begin
      if (top_up) begin
        row_top[33:19] <= row_top[33:19] + 1'b1;
      end else if (top_down) begin
        row_top[33:19] <= row_top[33:19] - 1'b1;
      end
      if (bottom_up) begin
        row_bottom[33:19] <= row_bottom[33:19] + 1'b1;
      end else if (bottom_down) begin
        row_bottom[33:19] <= row_bottom[33:19] - 1'b1;
      end
    end
    if (state == RANGE_FIRST) begin
      first_lo <= range_lo;
      first_hi <= range_hi;
      first_empty <= range_empty;
    end
    if (state == RANGE_SECOND) begin
      second_lo <= range_lo;
      second_hi <= range_hi;
      second_empty <= range_empty;
    end
    if (state == UNION) begin
      union_lo <= first_empty | !second_empty & second_lo < first_lo ? second_lo : first_lo;
      union_hi <= first_empty | !second_empty & second_hi > first_hi ? second_hi : first_hi;
      both_empty <= first_empty & second_empty;
    end
    if (state == MULTIPLY) begin
      union_span <= union_hi - union_lo;
      union_single <= union_hi == union_lo;
    end
    if (state == ADDRESS_LOW) begin
      pair_low <= {1'b0, source_base[9:0]} + {1'b0, row_offset[9:0]};
    end
    if (state == ADDRESS_HIGH) begin
      pair_middle <= {1'b0, source_base[20:10]} + {1'b0, row_offset[20:10]} + 12'(pair_low[10]);
    end
    if (allocate) begin
      group <= group + 8'd2;
    end
    if (hand_over) begin
      address_low <= pair_low[9:0];
      address_high <= {pair_middle[11] ? base_high_next : source_base[33:21], pair_middle[10:0]};
      issue_count <= union_span;
      issue_final <= union_single;
      issue_pitch <= source_pitch;
    end else if (push) begin
      address_low <= step_low_address[9:0];
      issue_count <= issue_count - 1'b1;
      issue_final <= issue_count == 11'd1;
    end else if (address_carry) begin
      address_high <= address_high_next;
    end
    address_high_next <= address_high + 1'b1;
  end

  // AR output stage
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!ar_valid | rd_arready) begin
        ar_valid <= skid_valid | push;
      end
      skid_valid <= ar_valid & !rd_arready & (skid_valid | push);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!ar_valid | rd_arready) begin
      ar_address <= skid_valid ? skid_address : address;
    end
    if (!skid_valid) begin
      skid_address <= address;
    end
  end

  assign rd_arid = 4'd0;
  assign rd_araddr = {ar_address, 6'd0};
  assign rd_arlen = 8'd1;
  assign rd_arsize = 3'd5;
  assign rd_arburst = 2'd1;
  assign rd_arvalid = ar_valid & !reset;
  assign rd_rready = !reset;

  // A credit is taken when a request enters the skid buffer and comes back
  // with the second beat of its read.
  logic [CREDIT_BITS-1:0] credit_next;

  assign credit_next = credit - CREDIT_BITS'(push) + CREDIT_BITS'(read_complete);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      credit <= CREDIT_BITS'(READS);
      credit_ok <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_ok <= credit_next != '0;
    end
  end

  // Row ranges of the slots, kept until the pair is allocated again
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (commit_slot[p]) begin
        slot_row_lo[2 * p] <= first_lo;
        slot_row_hi[2 * p] <= first_hi;
        slot_rows_empty[2 * p] <= first_empty;
        slot_row_lo[2 * p + 1] <= second_lo;
        slot_row_hi[2 * p + 1] <= second_hi;
        slot_rows_empty[2 * p + 1] <= second_empty;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= allocate;
    end
  end

  always_ff @(posedge gated_clk) begin
    commit_reads <= pair_reads;
    commit_pair <= alloc_pointer;
  end

  // Reads in flight, one record a pair in request order, pushed with the
  // pair's slot rows. A record spans its slots' ranges from the lower first row
  // to the higher last row, and they stay put while its reads are out.
  logic [PAIRS-1:0][2:0] record_pair;
  logic [3:0]            record_count;
  logic [2:0]            record_write;
  logic [2:0]            record_read;
  logic                  record_push;
  logic                  record_pop;

  logic        current_valid;
  logic [2:0]  current_pair;
  logic [10:0] current_row;
  logic [10:0] current_last;
  logic        current_final;
  logic        beat;
  logic        current_done;

  assign record_push = commit_valid & commit_reads;
  assign current_done = read_valid & current_valid & beat & current_final;
  assign record_pop = record_count != '0 & (!current_valid | current_done);
  assign read_complete = read_valid & current_valid & beat;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_count <= '0;
      record_write <= '0;
      record_read <= '0;
    end else begin
      record_count <= record_count + 4'(record_push) - 4'(record_pop);
      if (record_push) begin
        record_write <= record_write + 1'b1;
      end
      if (record_pop) begin
        record_read <= record_read + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_push) begin
      record_pair[record_write] <= commit_pair;
    end
  end

  // Ranges of the front record's two slots, registered ahead of its pop. A
  // record that arrives at the front by a push takes the ranges being committed.
  logic [2:0]       next_pair;
  logic [1:0][10:0] head_lo;
  logic [1:0][10:0] head_hi;
  logic [1:0]       head_empty;
  logic [10:0]      head_first;
  logic [10:0]      head_last;

  assign next_pair = record_pair[record_read];

  always_ff @(posedge gated_clk) begin
    if (record_push & record_count == 4'(record_pop)) begin
      head_lo <= {second_lo, first_lo};
      head_hi <= {second_hi, first_hi};
      head_empty <= {second_empty, first_empty};
    end else begin
      head_lo <= {slot_row_lo[{next_pair, 1'b1}], slot_row_lo[{next_pair, 1'b0}]};
      head_hi <= {slot_row_hi[{next_pair, 1'b1}], slot_row_hi[{next_pair, 1'b0}]};
      head_empty <= {slot_rows_empty[{next_pair, 1'b1}], slot_rows_empty[{next_pair, 1'b0}]};
    end
  end

  assign head_first = head_empty[0] | !head_empty[1] & head_lo[1] < head_lo[0] ? head_lo[1] : head_lo[0];
  assign head_last = head_empty[0] | !head_empty[1] & head_hi[1] > head_hi[0] ? head_hi[1] : head_hi[0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      beat <= 1'b0;
    end else begin
      current_valid <= record_pop | current_valid & !current_done;
      if (read_valid & current_valid) begin
        beat <= !beat;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_pop) begin
      current_pair <= next_pair;
      current_row <= head_first;
      current_last <= head_last;
    end else if (read_complete) begin
      current_row <= current_row + 1'b1;
    end
  end

  // The last row is known a cycle after the row changes, and the row's
  // second beat comes a cycle after its first at the earliest.
  always_ff @(posedge gated_clk) begin
    current_final <= current_row == current_last;
  end

  // Beat filter: a beat is written only inside its own group's rows, and
  // only while its pair is still being filled. The two ranges of the current
  // pair come with its pop, so the filter needs no slot select.
  logic [1:0][10:0] current_lo;
  logic [1:0][10:0] current_hi;
  logic [1:0]       current_empty;
  logic [3:0]       beat_slot;
  logic [1:0]       row_inside;
  logic             beat_inside;
  logic             beat_live;

  always_ff @(posedge gated_clk) begin
    if (record_pop) begin
      current_lo <= head_lo;
      current_hi <= head_hi;
      current_empty <= head_empty;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_beat
    assign row_inside[i] = !current_empty[i] & current_row >= current_lo[i] & current_row <= current_hi[i];
  end

  assign beat_slot = {current_pair, beat};
  assign beat_inside = row_inside[beat];
  assign beat_live = pair_allocated[current_pair] & !pair_release[current_pair] & !pair_filled[current_pair];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_write <= 1'b0;
      read_error <= 1'b0;
    end else begin
      bank_write <= read_valid & current_valid & beat_live & beat_inside;
      read_error <= read_valid & (read_slave_error | read_id != 4'd0 | read_last != beat | !current_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_write_parity <= current_row[0];
    bank_write_addr <= {current_row[3:1], beat_slot};
    bank_write_data <= read_data;
  end

  // The filled bit follows the pair's last bank write by one cycle. The banks'
  // write register has then written the macro an edge before any read of it.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill_event <= 1'b0;
    end else begin
      fill_event <= current_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    fill_pair <= current_pair;
  end

  // Geometric rejects of the slice. The prefetched pass 0 reports at its latch,
  // unless it is discarded there and reports from its own evaluation.
  logic reject;
  logic ahead_reject;

  assign reject = take & !geometry_stale & !footprint_served;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      layer_reject <= '0;
      ahead_reject <= 1'b0;
    end else begin
      if (latch) begin
        layer_reject <= {3'd0, take & target_ahead ? reject : ahead_reject & !discard};
      end else if (reject & !target_ahead) begin
        layer_reject[target_pass] <= 1'b1;
      end
      if (latch | discard) begin
        ahead_reject <= 1'b0;
      end else if (take & target_ahead) begin
        ahead_reject <= reject;
      end
    end
  end

  // Activity
  assign active = !fetch_idle | cancel_pending | credit != CREDIT_BITS'(READS) | commit_valid | current_valid
                | record_count != '0 | fill_event | bank_write | read_error
                | can_start | geometry_valid & !window_full;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= !fetch_idle | cancel_pending | credit != CREDIT_BITS'(READS) | commit_valid | footprint_busy;
    end
  end

  // Invariants
  reads_in_range: assert property (@(posedge clk) disable iff (reset)
    credit <= CREDIT_BITS'(READS));

  no_write_to_filled_pair: assert property (@(posedge clk) disable iff (reset)
    !bank_write | !slot_filled[bank_write_addr[3:0]]);

  records_fit: assert property (@(posedge clk) disable iff (reset)
    !record_push | record_count != 4'(PAIRS));

  fetched_pass_in_window: assert property (@(posedge clk) disable iff (reset)
    state == IDLE | fetch_live == (head_next.valid & head_next.serial == fetch_serial
                                   | tail_next.valid & tail_next.serial == fetch_serial));

  rows_not_written_while_filled: assert property (@(posedge clk) disable iff (reset)
    (commit_slot & pair_filled) == '0);

endmodule
