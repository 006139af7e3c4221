diff --git a/rtl/lsr_perf.sv b/rtl/lsr_perf.sv
index 4d25ca1..a0726f4 100644
--- a/rtl/lsr_perf.sv
+++ b/rtl/lsr_perf.sv
@@ -23,8 +23,9 @@ module lsr_perf (
   input  logic [3:0]   layer_kept,
   input  logic         tf_torn,
   input  logic [7:0]   slice_index_active,
+  input  logic [31:0]  slice_crc,
 
-  output logic [111:0] status,
+  output logic [143:0] status,
   output logic         status_offer,
   input  logic         status_busy
 );
@@ -138,7 +139,7 @@ module lsr_perf (
     end
   end
 
-  // Snapshot, one byte per status register from 80 up
+  // Snapshot, one byte per status register from 80 up, and SLICE_CRC from 8F past STATUS_SEQ
   logic [4:0] slice_status;
 
   assign slice_status = {tf_torn, write_error_next, read_error_next, read_miss_next, overrun_next != '0};
@@ -147,6 +148,7 @@ module lsr_perf (
   always_ff @(posedge clk) begin
     if (slice_end) begin
       status <= {
+        slice_crc,
         overrun_next,
         write_next,
         fetch_next,
diff --git a/rtl/lsr_ring_node.sv b/rtl/lsr_ring_node.sv
index de15c8c..2864faa 100644
--- a/rtl/lsr_ring_node.sv
+++ b/rtl/lsr_ring_node.sv
@@ -22,7 +22,7 @@ module lsr_ring_node
   input  logic         offer_busy,
   input  logic         offer_waiting,
 
-  input  logic [111:0] status,
+  input  logic [143:0] status,
   input  logic         status_loaded
 );
 
@@ -30,6 +30,8 @@ module lsr_ring_node
   localparam logic [7:0] COMMIT_ADDRESS = 8'h4f;
   localparam logic [7:0] STATUS_ADDRESS = 8'h80;
   localparam logic [7:0] SEQUENCE_ADDRESS = 8'h8e;
+  localparam logic [7:0] SIGNATURE_ADDRESS = 8'h8f;
+  localparam logic [7:0] SIGNATURE_LAST = 8'h92;
 
   // Implemented bits of each setup byte
   function automatic logic [7:0] byte_mask(int address);
@@ -213,6 +215,11 @@ module lsr_ring_node
     if (address_q == SEQUENCE_ADDRESS) begin
       read_data = sequence_q;
     end
+    // STATUS_SEQ sits between the counters and SLICE_CRC, so status bytes 14 to 17 read
+    // one address higher
+    if ((address_q >= SIGNATURE_ADDRESS) && (address_q <= SIGNATURE_LAST)) begin
+      read_data = status[8*(address_q - STATUS_ADDRESS - 8'd1) +: 8];
+    end
   end
 
   // Output register
diff --git a/rtl/lsr_writer.sv b/rtl/lsr_writer.sv
index e8bb04b..55111ec 100644
--- a/rtl/lsr_writer.sv
+++ b/rtl/lsr_writer.sv
@@ -4,7 +4,8 @@
 // last pixel, and then the data side reads it out and sends the beats in order. Both
 // channels leave through two-entry output stages, so that the ready inputs only move
 // those. Line j stays reserved for the lanes from its first pixel pair until its last
-// word has been read.
+// word has been read. The writer also keeps a CRC-32 of the slice's W beats in handshake
+// order, which lsr_perf takes at slice end.
 module lsr_writer
   import lsr_pkg::*;
 (
@@ -26,6 +27,7 @@ module lsr_writer
   // Slice
   input  setup_t           active_setup,
   input  logic [7:0]       slice_index_active,
+  input  logic             slice_end,
 
   // AXI write master
   output logic [3:0]       wr_awid,
@@ -46,6 +48,7 @@ module lsr_writer
 
   output logic             slice_writes_done,
   output logic             write_error,
+  output logic [31:0]      slice_crc,
   output logic             busy
 );
 
@@ -545,6 +548,63 @@ module lsr_writer
 
   assign busy = busy_q;
 
+  // Slice signature
+  // The gated clock stops between slices, so we reload the CRC at slice end rather than
+  // at the next slice's start. wr_wready arrives late, so the handshake only selects
+  // between the stepped and the held value.
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hedb88320;
+  localparam int CRC_INPUTS = 160;
+
+  // zlib's bitwise step over one beat, bytes from wr_wdata[7:0] up, each LSB first
+  function automatic logic [31:0] crc_serial(logic [31:0] crc, logic [127:0] data);
+    logic [31:0] result;
+    result = crc;
+    for (int i = 0; i < 128; i++) begin
+      result = {1'b0, result[31:1]} ^ (CRC_POLYNOMIAL & {32{result[0] ^ data[i]}});
+    end
+    return result;
+  endfunction
+
+  // The step is linear, so each next bit is the XOR of those bits of {data, crc} whose
+  // unit vector sets it. We collect them at elaboration, which gives synthesis one flat
+  // XOR per bit (70 to 89 terms) instead of 128 chained steps.
+  function automatic logic [31:0][CRC_INPUTS-1:0] crc_terms();
+    logic [31:0][CRC_INPUTS-1:0] terms;
+    logic [CRC_INPUTS-1:0]       unit;
+    logic [31:0]                 column;
+    terms = '0;
+    for (int k = 0; k < CRC_INPUTS; k++) begin
+      unit = CRC_INPUTS'(1) << k;
+      column = crc_serial(unit[31:0], unit[CRC_INPUTS-1:32]);
+      for (int j = 0; j < 32; j++) begin
+        terms[j][k] = column[j];
+      end
+    end
+    return terms;
+  endfunction
+
+  localparam logic [31:0][CRC_INPUTS-1:0] CRC_TERMS = crc_terms();
+
+  logic        w_handshake;
+  logic [31:0] crc_step;
+  logic [31:0] crc_q;
+
+  assign w_handshake = w_valid_q[0] && wr_wready;
+
+  for (genvar j = 0; j < 32; j++) begin : g_crc
+    assign crc_step[j] = ^(CRC_TERMS[j] & {w_data_q, crc_q});
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (reset || slice_end) begin
+      crc_q <= '1;
+    end else if (w_handshake) begin
+      crc_q <= crc_step;
+    end
+  end
+
+  assign slice_crc = ~crc_q;
+
   // Invariants
   assert property (@(posedge gated_clk) disable iff (reset) !reserve || !line_busy_q[reserve_line]);
   assert property (@(posedge gated_clk) disable iff (reset) !stage_write_q[0] || line_busy_q[stage_address_q[0][5:3]]);
@@ -556,4 +616,11 @@ module lsr_writer
   assert property (@(posedge gated_clk) disable iff (reset)
     !line_done_q || (stage_address_q[1][5:3] == aw_line_q + aw_lines_q[2:0]));
 
+  // The reload at slice end needs the gate open, which busy_q ensures because the last
+  // response left outstanding_q at 1 or more. It must not meet a beat either, and AXI sends
+  // every beat before its burst's response. We sample both on clk, since a closed gate
+  // would hide a failure from gated_clk.
+  assert property (@(posedge clk) disable iff (reset) !slice_end || busy_q);
+  assert property (@(posedge clk) disable iff (reset) !slice_end || !w_handshake);
+
 endmodule
diff --git a/rtl/moonfish_lsr.sv b/rtl/moonfish_lsr.sv
index 7eee84b..8bb5968 100644
--- a/rtl/moonfish_lsr.sv
+++ b/rtl/moonfish_lsr.sv
@@ -67,7 +67,7 @@ module moonfish_lsr
   // Ring registers at reset: all zero except WMIN (1/16), the last field
   localparam setup_t SETUP_RESET = {{($bits(setup_t) - 16){1'b0}}, 16'h1000};
 
-  localparam int STATUS_BITS = 112;
+  localparam int STATUS_BITS = 144;
 
   // The chains are stitched after synthesis.
   assign scan_out = '0;
@@ -385,9 +385,10 @@ module moonfish_lsr
   );
 
   // Writer
-  logic writer_awvalid;
-  logic writer_wvalid;
-  logic write_error;
+  logic        writer_awvalid;
+  logic        writer_wvalid;
+  logic        write_error;
+  logic [31:0] slice_crc;
 
   lsr_writer u_writer (
     .clk                (clk),
@@ -404,6 +405,7 @@ module moonfish_lsr
     .line_busy          (line_busy),
     .active_setup       (active_setup),
     .slice_index_active (slice_index_active),
+    .slice_end          (slice_end),
     .wr_awid            (wr_awid),
     .wr_awaddr          (wr_awaddr),
     .wr_awlen           (wr_awlen),
@@ -421,6 +423,7 @@ module moonfish_lsr
     .wr_bvalid          (wr_bvalid),
     .slice_writes_done  (slice_writes_done),
     .write_error        (write_error),
+    .slice_crc          (slice_crc),
     .busy               ()
   );
 
@@ -447,6 +450,7 @@ module moonfish_lsr
     .layer_kept         (layer_kept),
     .tf_torn            (tf_torn),
     .slice_index_active (slice_index_active),
+    .slice_crc          (slice_crc),
     .status             (status_snapshot),
     .status_offer       (status_offer),
     .status_busy        (status_busy)
