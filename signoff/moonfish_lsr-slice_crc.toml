# Sign-off configuration of release 1.1: the slice signature ECO on release
# 1.0's final database, with the same locked limits
include = "signoff/moonfish_lsr.limits.toml"
name = "moonfish_lsr-slice_crc"
design = "eco/design.json"

# Release 1.0's flow folder and the ECO's; make passes its own with -D
[vars]
flow = "build/flow"
eco = "build/eco"
odb = "build/eco/final.odb"

# The patched RTL synthesized with the release's settings is the reference
# for equivalence
[files]
synth = "$eco/flow/orfs/results/asap7/moonfish_lsr/base/1_2_yosys.v"
odb = "$odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships these SRAM views with a model whose ports do not match the LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# AXI fields that the block never varies
[[allow]]
what = "constant_output"
names = ["rd_arid", "rd_arlen", "rd_arsize", "rd_arburst", "wr_awid", "wr_awlen", "wr_awsize", "wr_awburst", "wr_wstrb"]
reason = "one ID, fixed burst lengths and sizes, whole-beat writes"

[[allow]]
what = "constant_output"
names = ["rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_araddr[4]", "rd_araddr[5]",
         "wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]", "wr_awaddr[6]"]
reason = "reads are two-beat bursts aligned to 64 bytes and writes are 128-byte block lines aligned to 128 bytes"

[[allow]]
what = "unread_input"
names = ["rd_rresp[0]", "wr_bresp[0]", "tf_data[24]", "tf_data[25]"]
reason = "bit 1 of a response alone tells SLVERR and DECERR from OKAY and EXOKAY; bits 25:24 of a transform word are reserved"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Registers that synthesis merges in the footprint's reciprocal
[[retimed]]
registers = ["u_fetch.u_footprint.u_reciprocal.seed_stage", "u_fetch.u_footprint.u_reciprocal.u_*.g_row*.g_ahead.code_held"]
reason = "seed bit 10 is always set, so synthesis drops it from the seed stages and merges each stage's bit 9 with the Booth digits that copy it, under other names than in the lanes"

# Clock-domain crossings: the setup image (ring_clk to clk) and the status
# image (clk to ring_clk) each go through a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_setup_cdc.ack_q", "u_setup_cdc.dst_empty_q", "u_setup_cdc.req_q", "u_status_cdc.ack_q", "u_status_cdc.req_q"]
reason = "handshake request, acknowledge and empty flags, each into a two-flop synchronizer of the far domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed_q", "u_perf.status"]
to = ["u_setup_cdc.dst_data", "u_status_cdc.dst_data"]
reason = "the image is held while the request is up, and the copy's clock gate opens only on the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2"]
modes = ["func"]
reason = "ring_rst_n asserts asynchronously and is released through the two-stage reset synchronizer of ring_clk"

[[crossing]]
scheme = "reset"
from = ["setup_cdc_reset", "status_cdc_reset", "u_ring_reset_sync.u_stage2"]
reason = "each domain's synchronized reset (for clk, the handshakes' own reset registers) reaches the other end of both handshakes through a two-flop synchronizer there"

# The ECO against release 1.0's final database: no start cell moves or
# goes (the read-back is a patch on the release's read multiplexer, which
# stays whole), and the pins, their order, the outline and the ports stay
[frozen]
start = "$flow/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]

# The ECO's own bounds, from the plan's sizes: 96 flops, about 1,200 cells
# of CRC network, about 100 cells of read-back and a few leaf buffers
# (about 1,400 cells, 1,700 with a fifth for repair), and the new nets with
# the 129 W data and handshake nets that gain a load (about 2,000)
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "nets_rerouted"
max = 2000
