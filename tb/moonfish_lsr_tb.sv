`timescale 1ns/1ps

// Moonfish-LSR top-level bench, driven by tests/cases/<case>/commands.hex
module moonfish_lsr_tb;

  localparam int CommandDepth = 4096;
  localparam int ExpectDepth = 65536;
  localparam int StatusDepth = 256;
  localparam longint OverallLimit = 1_000_000;
  localparam logic [7:0] Missing = 8'hee;

  // clocks
  real  period_ns = 0.888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges never meet clk edges
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // dut
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  logic [3:0]   rd_arid;
  logic [39:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_arvalid;
  logic         rd_arready;
  logic [3:0]   rd_rid;
  logic [255:0] rd_rdata;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;
  logic         rd_rvalid;
  logic         rd_rready;

  logic [3:0]   wr_awid;
  logic [39:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic [2:0]   wr_awsize;
  logic [1:0]   wr_awburst;
  logic         wr_awvalid;
  logic         wr_awready;
  logic [127:0] wr_wdata;
  logic [15:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_wvalid;
  logic         wr_wready;
  logic [3:0]   wr_bid;
  logic [1:0]   wr_bresp;
  logic         wr_bvalid;
  logic         wr_bready;
  logic         wr_slice_done;

  logic [31:0]  tf_data = 32'd0;
  logic         tf_valid = 1'b0;
  logic         tf_ready;
  logic         slice_start = 1'b0;
  logic [7:0]   slice_index = 8'd0;

  logic [7:0]   ring_in;
  logic         ring_in_frame;
  logic [7:0]   ring_out;
  logic         ring_out_frame;

  logic [7:0]   scan_out;

  moonfish_lsr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_arid        (rd_arid),
    .rd_araddr      (rd_araddr),
    .rd_arlen       (rd_arlen),
    .rd_arsize      (rd_arsize),
    .rd_arburst     (rd_arburst),
    .rd_arvalid     (rd_arvalid),
    .rd_arready     (rd_arready),
    .rd_rid         (rd_rid),
    .rd_rdata       (rd_rdata),
    .rd_rresp       (rd_rresp),
    .rd_rlast       (rd_rlast),
    .rd_rvalid      (rd_rvalid),
    .rd_rready      (rd_rready),
    .wr_awid        (wr_awid),
    .wr_awaddr      (wr_awaddr),
    .wr_awlen       (wr_awlen),
    .wr_awsize      (wr_awsize),
    .wr_awburst     (wr_awburst),
    .wr_awvalid     (wr_awvalid),
    .wr_awready     (wr_awready),
    .wr_wdata       (wr_wdata),
    .wr_wstrb       (wr_wstrb),
    .wr_wlast       (wr_wlast),
    .wr_wvalid      (wr_wvalid),
    .wr_wready      (wr_wready),
    .wr_bid         (wr_bid),
    .wr_bresp       (wr_bresp),
    .wr_bvalid      (wr_bvalid),
    .wr_bready      (wr_bready),
    .wr_slice_done  (wr_slice_done),
    .tf_data        (tf_data),
    .tf_valid       (tf_valid),
    .tf_ready       (tf_ready),
    .slice_start    (slice_start),
    .slice_index    (slice_index),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // AXI slaves and ring master
  logic [15:0] read_latency = 16'd16;
  logic        read_stalls = 1'b0;
  logic        read_errors = 1'b0;
  logic [7:0]  read_seed = 8'd1;
  int          read_seed_count = 0;
  int          read_outstanding;

  logic        write_backpressure = 1'b0;
  logic        write_error_active = 1'b0;
  logic [7:0]  write_seed = 8'd1;
  int          write_seed_count = 0;
  logic        burst_valid;
  logic [39:0] burst_address;
  logic [63:0] burst_hash;
  int          write_pending;

  lsr_axi_read_slave read_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .latency     (read_latency),
    .stalls      (read_stalls),
    .errors      (read_errors),
    .seed        (read_seed),
    .seed_count  (read_seed_count),
    .arid        (rd_arid),
    .araddr      (rd_araddr),
    .arlen       (rd_arlen),
    .arsize      (rd_arsize),
    .arburst     (rd_arburst),
    .arvalid     (rd_arvalid),
    .arready     (rd_arready),
    .rid         (rd_rid),
    .rdata       (rd_rdata),
    .rresp       (rd_rresp),
    .rlast       (rd_rlast),
    .rvalid      (rd_rvalid),
    .rready      (rd_rready),
    .outstanding (read_outstanding)
  );

  lsr_axi_write_slave write_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .backpressure  (write_backpressure),
    .errors        (write_error_active),
    .seed          (write_seed),
    .seed_count    (write_seed_count),
    .awid          (wr_awid),
    .awaddr        (wr_awaddr),
    .awlen         (wr_awlen),
    .awsize        (wr_awsize),
    .awburst       (wr_awburst),
    .awvalid       (wr_awvalid),
    .awready       (wr_awready),
    .wdata         (wr_wdata),
    .wstrb         (wr_wstrb),
    .wlast         (wr_wlast),
    .wvalid        (wr_wvalid),
    .wready        (wr_wready),
    .bid           (wr_bid),
    .bresp         (wr_bresp),
    .bvalid        (wr_bvalid),
    .bready        (wr_bready),
    .burst_valid   (burst_valid),
    .burst_address (burst_address),
    .burst_hash    (burst_hash),
    .pending       (write_pending)
  );

  lsr_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame)
  );

  // case files
  logic [63:0]  commands [CommandDepth];
  logic [127:0] expected [ExpectDepth];
  logic [127:0] status_lines [StatusDepth];
  string        case_name = "";

  logic failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
    $finish;
  endtask

  // slice tracking, shared with the command thread, which reads it at falling clk edges
  longint cycle = 0;
  longint deadline = OverallLimit;
  string  deadline_reason = "start";
  int     core_live = 0;
  int     quiet_cycles = 0;
  logic   previous_slice_start = 1'b0;

  int     expect_index = 0;
  logic   slice_running = 1'b0;
  logic   slice_cut_marked = 1'b0;
  longint slice_start_edge = 0;
  logic [7:0] slice_running_index = 8'd0;
  logic   first_aw_seen = 1'b0;
  longint first_aw_edge = 0;
  longint last_response_edge = -10;
  int     slice_bursts = 0;
  int     slices_started = 0;
  int     slices_done = 0;
  logic   last_end_cut = 1'b0;
  int     slice_overruns = 0;
  int     done_overruns = 0;

  // A slice that may run on either of two setups has both lists of records in expect.hex,
  // and each burst must match the same one throughout.
  logic   slice_choice = 1'b0;
  int     choice_next [2];
  int     choice_end = 0;
  logic [1:0] choice_open = 2'b00;
  logic [1:0] choice_match;
  logic [1:0] done_choice = 2'b00;

  longint done_cycles = 0;
  longint done_first_aw = -1;
  logic [7:0] done_index = 8'd0;

  logic   write_error_want = 1'b0;
  int     write_error_generation = 0;
  int     write_error_used = 0;

  function automatic logic outputs_quiet();
    return {rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, tf_ready, wr_slice_done} === 7'd0;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle >= deadline)
      fail($sformatf("watchdog: %s, slice %0d %s with %0d bursts matched, %0d reads and %0d writes open",
                     deadline_reason, slices_started, slice_running ? "running" : "idle", slice_bursts,
                     read_outstanding, write_pending));
    if (cycle >= OverallLimit)
      fail("overall watchdog");

    if (!rst_n) begin
      if (!outputs_quiet())
        fail("a valid or ready output is high while rst_n is low");
      if (slice_running) begin
        if (slice_choice)
          fail($sformatf("slice %0d on either of two setups was cut by rst_n", slices_started));
        if (!slice_cut_marked)
          fail($sformatf("slice %0d was cut by rst_n but expect.hex does not mark it", slices_started));
        while (expected[expect_index][127:120] == 8'h01)
          expect_index = expect_index + 1;
        if (expected[expect_index][127:120] == 8'h02)
          expect_index = expect_index + 1;
        $display("slice %0d (index %0d) cut by rst_n after %0d bursts", slices_started,
                 slice_running_index, slice_bursts);
        slice_running = 1'b0;
        last_end_cut = 1'b1;
      end
      write_error_active <= 1'b0;
      core_live = 0;
      previous_slice_start = 1'b0;
      quiet_cycles = 0;
    end else begin
      // transform port
      if (previous_slice_start && tf_ready)
        fail("tf_ready high in the cycle after slice_start");
      if (core_live >= 4 && !previous_slice_start && tf_ready !== 1'b1)
        fail("tf_ready low outside reset and the cycle after slice_start");

      // ready outputs and X after reset
      if (core_live >= 4 && (rd_rready !== 1'b1 || wr_bready !== 1'b1))
        fail("rd_rready or wr_bready low out of reset");
      if (core_live >= 2 && $isunknown({rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready,
                                         tf_ready, wr_slice_done}))
        fail("X on a valid or ready output after reset");

      // burst against the expected list
      if (burst_valid && slice_choice) begin
        if (!slice_running)
          fail($sformatf("write burst at %h outside a slice", burst_address));
        for (int i = 0; i < 2; i++) begin
          choice_match[i] = expected[choice_next[i]][127:120] == 8'h01
                            && expected[choice_next[i]][119:80] == burst_address
                            && expected[choice_next[i]][63:0] == burst_hash;
        end
        if ((choice_open & choice_match) == 2'b00 && choice_match != 2'b00)
          fail($sformatf("burst at %h hash %h is the %s setup's, the slice's earlier bursts the other's (slice %0d burst %0d)",
                         burst_address, burst_hash, choice_match[0] ? "earlier" : "committed", slices_started,
                         slice_bursts));
        else if ((choice_open & choice_match) == 2'b00)
          fail($sformatf("burst at %h hash %h matches neither setup: %h %h or %h %h (slice %0d burst %0d)",
                         burst_address, burst_hash, expected[choice_next[0]][119:80],
                         expected[choice_next[0]][63:0], expected[choice_next[1]][119:80],
                         expected[choice_next[1]][63:0], slices_started, slice_bursts));
        choice_open = choice_open & choice_match;
        choice_next[0] = choice_next[0] + 1;
        choice_next[1] = choice_next[1] + 1;
        slice_bursts = slice_bursts + 1;
      end else if (burst_valid) begin
        if (!slice_running)
          fail($sformatf("write burst at %h outside a slice", burst_address));
        if (expected[expect_index][127:120] != 8'h01)
          fail($sformatf("unexpected burst at %h, slice %0d burst %0d (expect.hex line %0d has type %h)",
                         burst_address, slices_started, slice_bursts, expect_index,
                         expected[expect_index][127:120]));
        if (expected[expect_index][119:80] != burst_address)
          fail($sformatf("burst address %h, expected %h (slice %0d burst %0d)",
                         burst_address, expected[expect_index][119:80], slices_started, slice_bursts));
        if (!slice_cut_marked && expected[expect_index][63:0] != burst_hash)
          fail($sformatf("burst at %h hash %h, expected %h (slice %0d burst %0d)",
                         burst_address, burst_hash, expected[expect_index][63:0], slices_started,
                         slice_bursts));
        expect_index = expect_index + 1;
        slice_bursts = slice_bursts + 1;
      end

      if (wr_bvalid && wr_bready)
        last_response_edge = cycle;

      if (slice_running && !first_aw_seen && wr_awvalid) begin
        first_aw_seen = 1'b1;
        first_aw_edge = cycle;
      end

      if (!slice_running && (wr_awvalid || wr_wvalid))
        fail("write request outside a slice");

      // slice end
      if (wr_slice_done) begin
        if (!slice_running)
          fail("wr_slice_done with no slice running");
        if (slice_cut_marked)
          fail($sformatf("slice %0d completed but expect.hex marks it as cut", slices_started));
        if (last_response_edge != cycle - 1)
          fail("wr_slice_done not in the cycle after a write response");
        if (write_pending != 0)
          fail("wr_slice_done with write bursts still open");
        if (slice_choice) begin
          for (int i = 0; i < 2; i++) begin
            if (expected[choice_next[i]][127:120] != 8'h02)
              choice_open[i] = 1'b0;
          end
          if (choice_open == 2'b00)
            fail($sformatf("slice %0d ended after %0d bursts, which neither setup gives", slices_started,
                           slice_bursts));
          done_choice = choice_open;
          expect_index = choice_end;
          slice_choice = 1'b0;
        end else begin
          if (expected[expect_index][127:120] != 8'h02)
            fail($sformatf("slice %0d ended after %0d bursts, expect.hex line %0d has type %h",
                           slices_started, slice_bursts, expect_index, expected[expect_index][127:120]));
          expect_index = expect_index + 1;
          done_choice = 2'b00;
        end
        done_cycles = last_response_edge - slice_start_edge;
        done_first_aw = first_aw_seen ? first_aw_edge - slice_start_edge : -1;
        done_index = slice_running_index;
        done_overruns = slice_overruns;
        slices_done = slices_done + 1;
        slice_running = 1'b0;
        last_end_cut = 1'b0;
        write_error_active <= 1'b0;
      end

      // slice start
      if (slice_start) begin
        if (core_live < 3)
          fail("slice_start driven before the fourth edge after reset");
        if (slice_running) begin
          slice_overruns = slice_overruns + 1;
        end else begin
          slice_running = 1'b1;
          slice_start_edge = cycle;
          slice_running_index = slice_index;
          first_aw_seen = 1'b0;
          slice_bursts = 0;
          slice_overruns = 0;
          slices_started = slices_started + 1;
          slice_cut_marked = expected[expect_index][127:120] == 8'h03;
          if (slice_cut_marked)
            expect_index = expect_index + 1;
          slice_choice = expected[expect_index][127:120] == 8'h04;
          if (slice_choice) begin
            choice_next[0] = expect_index + 1;
            choice_next[1] = expect_index + 1 + int'(expected[expect_index][15:0]);
            choice_end = expect_index + 1 + 2 * int'(expected[expect_index][15:0]);
            choice_open = 2'b11;
          end
          if (write_error_want && write_error_generation != write_error_used) begin
            write_error_active <= 1'b1;
            write_error_used = write_error_generation;
          end
        end
      end
      previous_slice_start = slice_start;

      if (read_outstanding == 0 && write_pending == 0 && !slice_running &&
          !rd_arvalid && !wr_awvalid && !wr_wvalid)
        quiet_cycles = quiet_cycles + 1;
      else
        quiet_cycles = 0;

      if (core_live < 1000)
        core_live = core_live + 1;
    end
  end

  // ring access
  logic [7:0]  shadow [80];
  logic [31:0] noise = 32'h1b87_3593;
  int          seq_offset = 0;

  function automatic logic [7:0] next_noise_byte();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise[7:0];
  endfunction

  function automatic logic [7:0] setup_mask(input logic [7:0] address);
    if (address < 8'h40) begin
      case (address[3:0])
        4'h0, 4'h5: return 8'hc0;
        4'h1, 4'h2, 4'h3, 4'h4, 4'h6, 4'h7, 4'h9: return 8'hff;
        4'h8, 4'ha: return 8'h07;
        4'hb: return 8'h01;
        default: return 8'h00;
      endcase
    end
    case (address)
      8'h40, 8'h45: return 8'h80;
      8'h41, 8'h42, 8'h43, 8'h44, 8'h46, 8'h47, 8'h48: return 8'hff;
      default: return 8'h00;
    endcase
  endfunction

  // Addresses whose read value the bench knows: setup and unused ones, not COMMIT or status
  function automatic logic known_register(input logic [7:0] address);
    return address != 8'h4f && !(address >= 8'h80 && address <= 8'h8e);
  endfunction

  function automatic logic [7:0] known_value(input logic [7:0] address);
    return address < 8'h4f ? shadow[address[6:0]] : 8'h00;
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 80; i++)
      shadow[i] = 8'h00;
    shadow[7'h48] = 8'h10;
  endtask

  task automatic ring_wait(input int slot);
    if (!ring_rst_n)
      fail("ring frame sent while ring_rst_n is held low");
    wait (ring.returned > slot);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int slot;
    slot = ring.push(8'h00, address, next_noise_byte());
    ring_wait(slot);
    value = ring.result(slot);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input logic check);
    int slot;
    slot = ring.push(8'h80, address, data);
    if (address < 8'h4f)
      shadow[address[6:0]] = data & setup_mask(address);
    if (check && known_register(address)) begin
      slot = ring.push(8'h00, address, next_noise_byte());
      ring_wait(slot);
      if (ring.result(slot) !== known_value(address))
        fail($sformatf("register %h reads %h after writing %h, expected %h", address,
                       ring.result(slot), data, known_value(address)));
    end else begin
      ring_wait(slot);
    end
  endtask

  task automatic commit_wait(input logic first_access);
    logic [7:0] value;
    forever begin
      ring_read(8'h4f, value);
      if (value[7:1] !== 7'd0)
        fail($sformatf("COMMIT reads %h%s", value, first_access ? " on the first access after ring reset" : ""));
      first_access = 1'b0;
      if (value[0] == 1'b0)
        break;
    end
  endtask

  // status snapshot after a slice
  logic [7:0] status [16];

  task automatic read_status();
    logic [7:0] value;
    logic [7:0] sequence_expected;
    logic [7:0] hop;
    logic [7:0] probe_address;
    int first_slot;
    int slot;

    sequence_expected = 8'(slices_done - seq_offset);
    forever begin
      ring_read(8'h8e, value);
      if (value == sequence_expected)
        break;
      if (8'(value - sequence_expected) < 8'd128)
        fail($sformatf("STATUS_SEQ reads %0d, expected at most %0d", value, sequence_expected));
    end

    first_slot = ring.issued;
    for (int a = 0; a < 15; a++)
      slot = ring.push(8'h00, 8'h80 + 8'(a), next_noise_byte());

    // frames for other nodes pass with the hop count decremented and change nothing here
    hop = 8'd1 + 8'(next_noise_byte() % 8'd127);
    probe_address = 8'(next_noise_byte() % 8'd79);
    slot = ring.push(hop, 8'h80, next_noise_byte());
    slot = ring.push(8'h80 | hop, probe_address, next_noise_byte());
    slot = ring.push(8'h00, probe_address, next_noise_byte());
    slot = ring.push(8'h00, 8'h8f, next_noise_byte());
    slot = ring.push(8'h00, 8'h4c, next_noise_byte());
    ring_wait(slot);

    for (int a = 0; a < 15; a++)
      status[a] = ring.result(first_slot + a);
    if (status[14] !== sequence_expected)
      fail("STATUS_SEQ changed while the snapshot was read");
    if (status[0][7:5] !== 3'd0 || status[2][7:4] !== 4'd0)
      fail("unused status bits read as 1");
    if (known_register(probe_address) && ring.result(first_slot + 17) !== known_value(probe_address))
      fail($sformatf("register %h reads %h after a frame for another node, expected %h",
                     probe_address, ring.result(first_slot + 17), known_value(probe_address)));
    if (ring.result(first_slot + 18) !== 8'h00 || ring.result(first_slot + 19) !== 8'h00)
      fail("an unused register address reads nonzero");
  endtask

  // command thread
  // It changes clk-domain inputs and reads outputs at falling clk edges, half a cycle
  // away from the rising edges that sample them.
  logic [63:0] command;
  logic [55:0] argument;
  int          command_index = 0;
  logic        finished = 1'b0;
  int          status_index = 0;
  int          slices_waited = 0;
  logic        figures_next = 1'b0;
  logic        figures_cycles_only = 1'b0;
  logic        figures_seen = 1'b0;
  longint      worst_slice_cycles = 0;
  longint      worst_first_pixel = 0;
  logic        tf_at_start = 1'b0;
  logic [31:0] tf_at_start_word = 32'd0;

  task automatic set_deadline(input longint cycles, input string reason);
    deadline = cycle + cycles;
    deadline_reason = $sformatf("%s (command %0d)", reason, command_index);
  endtask

  task automatic check_reset_outputs(input logic core, input logic ring_side);
    #(period_ns / 8.0);
    if (core && !outputs_quiet())
      fail("a valid or ready output is high just after rst_n fell");
    if (ring_side && (ring_out !== 8'd0 || ring_out_frame !== 1'b0))
      fail("ring_out or ring_out_frame high just after ring_rst_n fell");
  endtask

  task automatic pulse_slice(input logic [7:0] index, input logic with_word);
    slice_start = 1'b1;
    slice_index = index;
    if (with_word) begin
      tf_valid = 1'b1;
      tf_data = tf_at_start_word;
      if (tf_ready !== 1'b1)
        fail("tf_ready low in the slice_start cycle of TF_AT_START");
    end
    @(negedge clk);
    slice_start = 1'b0;
    slice_index = next_noise_byte();
    if (with_word) begin
      tf_valid = 1'b0;
      tf_data = {next_noise_byte(), next_noise_byte(), next_noise_byte(), next_noise_byte()};
    end
  endtask

  task automatic send_tf_word(input logic [31:0] word);
    logic taken;
    tf_valid = 1'b1;
    tf_data = word;
    do begin
      taken = tf_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    tf_valid = 1'b0;
    tf_data = {next_noise_byte(), next_noise_byte(), next_noise_byte(), next_noise_byte()};
  endtask

  task automatic core_reset(input logic [15:0] low_cycles, input logic [15:0] delay);
    repeat (int'(delay)) @(negedge clk);
    rst_n = 1'b0;
    check_reset_outputs(1'b1, 1'b0);
    repeat (low_cycles == 16'd0 ? 1 : int'(low_cycles)) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic ring_reset(input logic [15:0] low_cycles);
    int slot;

    // reset in the middle of a frame
    slot = ring.push(8'h00, 8'h80, next_noise_byte());
    wait (ring.started > slot);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    check_reset_outputs(1'b0, 1'b1);
    repeat (low_cycles == 16'd0 ? 1 : int'(low_cycles)) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    reset_shadow();
    seq_offset = slices_done;
    commit_wait(1'b1);
  endtask

  // ring_rst_n held low across slices, dropped in the middle of a frame
  task automatic ring_hold();
    int slot;
    slot = ring.push(8'h00, 8'h80, next_noise_byte());
    wait (ring.started > slot);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    check_reset_outputs(1'b0, 1'b1);
  endtask

  task automatic ring_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    reset_shadow();
    seq_offset = slices_done;
    commit_wait(1'b1);
  endtask

  // slice end while the ring cannot be read
  task automatic wait_end();
    while (slice_running)
      @(negedge clk);
    if (last_end_cut)
      fail("WAIT_END after a slice cut by rst_n");
    if (slices_done == slices_waited)
      fail("WAIT_END with no finished slice");
    slices_waited = slices_done;
    $display("slice %0d (index %0d): %0d cycles, ended with ring_rst_n %b", slices_started, done_index,
             done_cycles, ring_rst_n);
  endtask

  function automatic logic status_match(input logic [127:0] line);
    for (int field = 0; field < 5; field++) begin
      logic [7:0] address;
      address = field == 4 ? 8'h0d : 8'(field);
      if (line[120 + field] && status[address[3:0]] !== line[8*field +: 8])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // COMMIT whose data byte the node takes at ring edge E, and slice_start sampled at the
  // offset-th clk edge after E. The frame starts at a ring edge whose phase after the last
  // clk edge lies in the given eighth of the clk period, so that a sweep of offsets covers
  // the edge at which the crossing loads the committed image at that phase.
  realtime last_clk_rise = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  task automatic race_commit(input logic [7:0] index, input int offset, input int phase);
    int slot;
    realtime lag;

    if (slice_running)
      fail("COMMIT race with a slice running");
    ring_wait(ring.issued - 1);
    forever begin
      @(negedge ring_clk);
      lag = $realtime + 5.0 - last_clk_rise;
      while (lag >= period_ns)
        lag = lag - period_ns;
      if (int'($floor(8.0 * lag / period_ns)) == phase)
        break;
    end
    slot = ring.push(8'h80, 8'h4f, 8'h01);
    wait (ring.started > slot);
    repeat (3) @(posedge ring_clk);
    repeat (offset - 1) @(posedge clk);
    @(negedge clk);
    pulse_slice(index, 1'b0);
    commit_wait(1'b0);
  endtask

  task automatic wait_done();
    logic [7:0] mask;
    longint slice_cycles;
    longint first_pixel;

    while (slice_running)
      @(negedge clk);
    if (last_end_cut)
      fail("WAIT_DONE after a slice cut by rst_n");
    if (slices_done == slices_waited)
      fail("WAIT_DONE with no finished slice");
    slices_waited = slices_done;

    read_status();

    if (status_lines[status_index][127:125] != 3'd0)
      fail($sformatf("status.hex has no line %0d", status_index));
    if (status_lines[status_index][119]) begin
      // either setup's status, whichever the bursts matched
      if (!(done_choice[0] && status_match(status_lines[status_index])
            || done_choice[1] && status_match(status_lines[status_index + 1])))
        fail($sformatf("status %h %h %h %h matches neither setup's whose bursts the slice wrote (status lines %0d and %0d)",
                       status[0], status[1], status[2], status[3], status_index, status_index + 1));
      if (done_choice == 2'b11)
        $display("slice %0d (index %0d) on either setup", slices_started, done_index);
      else if (done_choice[0])
        $display("slice %0d (index %0d) on the earlier setup", slices_started, done_index);
      else
        $display("slice %0d (index %0d) on the committed setup", slices_started, done_index);
      status_index = status_index + 2;
    end else begin
      mask = status_lines[status_index][127:120];
      for (int field = 0; field < 5; field++) begin
        logic [7:0] address;
        logic [7:0] want;
        address = field == 4 ? 8'h0d : 8'(field);
        want = status_lines[status_index][8*field +: 8];
        if (mask[field] && status[address[3:0]] !== want)
          fail($sformatf("status register %h reads %h, expected %h (status line %0d, slice index %0d)",
                         8'h80 + address, status[address[3:0]], want, status_index, done_index));
      end
      status_index = status_index + 1;
    end

    slice_cycles = longint'({status[5], status[4]});
    first_pixel = longint'(status[6]);
    if (slice_cycles != (done_cycles > 65535 ? 65535 : done_cycles))
      fail($sformatf("SLICE_CYCLES reads %0d, bench counted %0d", slice_cycles, done_cycles));
    if (status[13] != 8'(done_overruns > 255 ? 255 : done_overruns) || status[0][0] != (done_overruns != 0))
      fail($sformatf("OVERRUN_COUNT %0d and OVERRUN %b, bench counted %0d ignored slice_start pulses",
                     status[13], status[0][0], done_overruns));
    // stall counters count cycles of the slice
    if (longint'({status[8], status[7]}) > slice_cycles || longint'({status[10], status[9]}) > slice_cycles
        || longint'({status[12], status[11]}) > slice_cycles || first_pixel > slice_cycles)
      fail($sformatf("a stall or latency counter exceeds SLICE_CYCLES %0d", slice_cycles));

    // the workload set never splits a pair, and an unthrottled write port never stalls the lanes
    if (case_name == "workload" && {status[8], status[7]} != 16'd0)
      fail($sformatf("CONFLICT_STALLS %0d in the workload set", {status[8], status[7]}));
    if (!write_backpressure && {status[12], status[11]} != 16'd0)
      fail($sformatf("WRITE_STALLS %0d without write back-pressure", {status[12], status[11]}));

    $display("slice %0d (index %0d): %0d cycles, first pixel %0d, first request %0d, conflict stalls %0d, fetch stalls %0d, write stalls %0d, status %h %h %h",
             slices_started, done_index, done_cycles, first_pixel, done_first_aw,
             {status[8], status[7]}, {status[10], status[9]}, {status[12], status[11]},
             status[0], status[1], status[2]);

    // A slice on kept sets has no prefetch of pass 0, so it counts toward the slice time only
    if (figures_next && figures_cycles_only) begin
      figures_seen = 1'b1;
      if (done_cycles > worst_slice_cycles)
        worst_slice_cycles = done_cycles;
      figures_next = 1'b0;
    end else if (figures_next) begin
      if (done_first_aw != first_pixel + 17)
        fail($sformatf("first write request %0d cycles after slice_start, FIRST_PIXEL_CYCLES %0d + 17 = %0d",
                       done_first_aw, first_pixel, first_pixel + 17));
      figures_seen = 1'b1;
      if (done_cycles > worst_slice_cycles)
        worst_slice_cycles = done_cycles;
      if (first_pixel > worst_first_pixel)
        worst_first_pixel = first_pixel;
      figures_next = 1'b0;
    end
  endtask

  task automatic finish_run();
    while (quiet_cycles < 300)
      @(negedge clk);
    if (expected[expect_index][127:120] != Missing)
      fail($sformatf("expect.hex line %0d (type %h) not reached", expect_index, expected[expect_index][127:120]));
    if (status_lines[status_index][127:125] == 3'd0)
      fail($sformatf("status.hex line %0d not reached", status_index));
    if (figures_seen) begin
      if (case_name == "workload")
        $display("FIGURE slice_cycles %0d", worst_slice_cycles);
      $display("FIGURE first_pixel_cycles %0d", worst_first_pixel);
    end
    if (!(failed || read_port.failed || write_port.failed || ring.failed))
      $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  endtask

  initial begin : run
    logic [7:0] value;

    for (int i = 0; i < CommandDepth; i++)
      commands[i] = {Missing, 56'd0};
    for (int i = 0; i < ExpectDepth; i++)
      expected[i] = {Missing, 120'd0};
    for (int i = 0; i < StatusDepth; i++)
      status_lines[i] = {Missing, 120'd0};
    reset_shadow();

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=<name> given");
    $readmemh($sformatf("tests/cases/%s/commands.hex", case_name), commands);
    $readmemh($sformatf("tests/cases/%s/expect.hex", case_name), expected);
    $readmemh($sformatf("tests/cases/%s/status.hex", case_name), status_lines);
    if (commands[0][63:56] == Missing)
      fail($sformatf("tests/cases/%s/commands.hex missing or empty", case_name));
    if (expected[0][127:120] == Missing)
      fail($sformatf("tests/cases/%s/expect.hex missing or empty", case_name));
    if (status_lines[0][127:120] == Missing)
      fail($sformatf("tests/cases/%s/status.hex missing or empty", case_name));

    // resets at the start
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_reset_outputs(1'b1, 1'b1);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (ring.live >= 4);
    @(negedge clk);

    while (!failed && !finished) begin
      command = commands[command_index];
      argument = command[55:0];
      set_deadline(100_000, "command");
      case (command[63:56])
        8'h01: begin
          ring_write(argument[15:8], argument[7:0], 1'b1);
          @(negedge clk);
        end
        8'h0e: begin
          ring_write(argument[15:8], argument[7:0], 1'b0);
          @(negedge clk);
        end
        8'h0f: begin
          ring_read(argument[15:8], value);
          if (value !== argument[7:0])
            fail($sformatf("register %h reads %h, expected %h", argument[15:8], value, argument[7:0]));
          @(negedge clk);
        end
        8'h02: begin
          set_deadline(50_000, "COMMIT");
          ring_write(8'h4f, 8'h01, 1'b0);
          commit_wait(1'b0);
          @(negedge clk);
        end
        8'h03: begin
          set_deadline(1_000, "TF_WORD");
          send_tf_word(argument[31:0]);
        end
        8'h04: begin
          set_deadline(250_000, "SLICE");
          while (slice_running)
            @(negedge clk);
          set_deadline(longint'(argument[39:16]) + 1_000, "SLICE");
          repeat (int'(argument[39:16])) @(negedge clk);
          pulse_slice(argument[7:0], tf_at_start);
          tf_at_start = 1'b0;
        end
        8'h05: begin
          set_deadline(200_000, "WAIT_DONE");
          wait_done();
          @(negedge clk);
        end
        8'h06: begin
          set_deadline(longint'(argument[31:0]) + 1_000, "IDLE");
          repeat (argument[31:0]) @(negedge clk);
        end
        8'h07: begin
          pulse_slice(argument[7:0], 1'b0);
        end
        8'h08: begin
          read_latency = argument[15:0];
          read_stalls = argument[16];
          read_errors = argument[17];
          read_seed = argument[31:24];
          read_seed_count = read_seed_count + 1;
        end
        8'h09: begin
          write_backpressure = argument[0];
          write_error_want = argument[1];
          if (argument[1])
            write_error_generation = write_error_generation + 1;
          write_seed = argument[31:24];
          write_seed_count = write_seed_count + 1;
        end
        8'h0a: begin
          set_deadline(longint'(argument[15:0]) + longint'(argument[31:16]) + 1_000, "CORE_RESET");
          core_reset(argument[15:0], argument[31:16]);
        end
        8'h0b: begin
          set_deadline(50_000, "RING_RESET");
          ring_reset(argument[15:0]);
          @(negedge clk);
        end
        8'h10: begin
          set_deadline(1_000, "RING_HOLD");
          ring_hold();
          @(negedge clk);
        end
        8'h11: begin
          set_deadline(50_000, "RING_RELEASE");
          ring_release();
          @(negedge clk);
        end
        8'h12: begin
          set_deadline(200_000, "WAIT_END");
          wait_end();
          @(negedge clk);
        end
        8'h13: begin
          set_deadline(100_000, "WAIT_BURSTS");
          while (slice_running && slice_bursts < int'(argument[15:0]))
            @(negedge clk);
          if (!slice_running)
            fail($sformatf("slice ended before its write burst %0d", argument[15:0]));
        end
        8'h14: begin
          set_deadline(50_000, "RACE_COMMIT");
          race_commit(argument[7:0], int'(argument[15:8]), int'(argument[18:16]));
          @(negedge clk);
        end
        8'h0c: begin
          figures_next = 1'b1;
          figures_cycles_only = argument[0];
        end
        8'h0d: begin
          tf_at_start = 1'b1;
          tf_at_start_word = argument[31:0];
        end
        8'hff: begin
          set_deadline(100_000, "END");
          finish_run();
        end
        Missing: fail($sformatf("commands.hex ends at line %0d without END", command_index));
        default: fail($sformatf("unknown command %h at line %0d", command[63:56], command_index));
      endcase
      command_index = command_index + 1;
    end
  end

endmodule
