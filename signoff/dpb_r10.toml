# Malachite-DPB release 1.5 sign-off configuration

# The RTL of release 1.4 with waiting requests marked stale when their slot
# changes, laid out anew as R10 by the flow of release 1.0. The sources are
# the patched copy that make r10 writes. The command lets no included file be
# overridden, so the tables of signoff/dpb.toml are repeated here.
include = "signoff/dpb.limits.toml"
design = "$build/src/design.json"

# Give every tool six times its base time-out, twice the default. The timing
# audits of a routed layout run past the default's 60 minutes on this machine.
patience = 6

[vars]
build = "build/r10"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Bank-group figures of the workload, as in releases 1.2 to 1.4
[[goal]]
figure = "bench_write_group_stay_percent"
max = 1

[[goal]]
figure = "bench_fill_group_stay_percent"
max = 33

[[mode]]
name = "func"
sdc = ["constraints/dpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpb_capture.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Scan chain tails
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "Only the last flop of each scan chain reaches scan_out, and which flop that is follows the placement, since the chains are stitched by location. The tester strobes scan_out only in shift, on scan_clk, and no function reads it while scan_en is 0."

# Reset pins in functional mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pclk_rst_n", "mclk_rst_n", "apb_rst_n"]
to = [
  "u_pclk_reset_sync.stage*",
  "u_mclk_reset_sync.stage*",
  "u_apb_reset_sync.stage*",
  "u_apb_regs.u_pclk_seen.stage*",
  "u_apb_regs.u_mclk_seen.stage*",
  "u_reset_bridge.u_pclk_rst_seen.stage*",
  "u_reset_bridge.u_mclk_rst_seen.stage*",
]
reason = "Each reset pin is asserted asynchronously and released through a two-stage dpb_reset_sync in every domain that watches it: its own domain, the APB status copies of pclk and mclk, and the other fast domain of the restart handshake."

# OCC controller resets
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["pclk_rst_n", "mclk_rst_n"]
to = ["u_occ_pclk.*", "u_occ_mclk.*"]
reason = "The OCC flops are reset asynchronously from the raw pin, so the PLL path is open after reset even with scan_clk stopped. They are not a synchronizer chain, since pll_enable drives the PLL clock gate. In func their D inputs equal their reset values (test_mode and scan_en at 0), so neither the assertion nor the release of the reset changes them."

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ref_cache.u_fill_req_fifo.write_gray",
  "u_ref_cache.u_fill_req_fifo.read_gray",
  "u_ref_cache.u_fill_fifo.write_gray",
  "u_ref_cache.u_fill_fifo.read_half_gray",
  "u_wb_fifo.write_gray",
  "u_wb_fifo.free_gray",
  "u_wb_fifo.free_copy_gray",
]
reason = "Gray-coded FIFO pointers, each registered in its source domain and taken through its own two-stage dpb_sync. The fill FIFO read side counts half lines, so that every step changes one bit. free_copy_gray is the pclk copy of the synchronized free pointer that mclk reloads after its restart."

# Slot table handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.slot_req", "u_slot_table.slot_ack", "u_slot_table.slot_table_loaded"]
reason = "slot_req and slot_ack are the levels of the four-phase handshake that carries slot writes, flushes and replays from apb_clk to pclk. slot_table_loaded is a pclk level flag read in the APB domain as STATUS.PCLK_READY and to start a replay. Each goes through a two-stage dpb_sync."

# Restart handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_bridge.p_req", "u_reset_bridge.m_ack"]
reason = "p_req and m_ack are the request and acknowledge levels of the restart handshake between pclk and mclk, each registered and taken through a two-stage dpb_sync."

# AXI error events
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.error_toggle", "u_apb_regs.error_ack"]
reason = "Each AXI error kind is carried from mclk to apb_clk as a toggle, and the APB side returns the toggle's value as a level acknowledge. mclk sends the next toggle only after the acknowledge has come back, and each level goes through a two-stage dpb_sync."

# Slot bus
[[crossing]]
scheme = "qualified"
from = [
  "u_apb_regs.slot_bus_index",
  "u_apb_regs.slot_bus_entry",
  "u_apb_regs.slot_bus_flush",
  "u_apb_regs.slot_bus_replay",
  "u_apb_regs.slot_bus_last",
]
reason = "The slot bus is loaded in the apb_clk cycle that slot_req rises and changes only once the channel is free again, after the acknowledge has returned and fallen. slot_table takes it only while the synchronized slot_req is high and its own acknowledge is still low."

# Fill beats
[[crossing]]
scheme = "qualified"
from = ["u_ref_cache.u_fill_fifo.beat_data", "u_ref_cache.u_fill_fifo.beat_err"]
reason = "A beat register is written at the mclk edge that advances the Gray write pointer past it, and is not written again until the read pointer, counted in half lines, has returned. pclk reads a half line only while the synchronized write pointer shows it complete (half_available)."

# Fill requests
[[crossing]]
scheme = "qualified"
from = ["u_ref_cache.u_fill_req_fifo.storage"]
reason = "An entry is written at the pclk edge that advances the Gray write pointer past it, and is not reused until the read pointer has returned. mclk reads it only when the synchronized write pointer differs from its own read pointer."

# Write-back descriptors
[[crossing]]
scheme = "qualified"
from = ["u_wb_fifo.descriptor"]
reason = "A tile's address is written on pclk when the tile is accepted, and the write pointer counts the tile only after its last word is in the macro. mclk reads the address when its admit count trails the synchronized write pointer, or when it offers the tiles written again after a restart, whose range it loads from the synchronized free copy."

# AXI fields fixed by the interface
[[allow]]
what = "constant_output"
names = [
  "axi_arburst", "axi_awburst",
  "axi_arsize", "axi_awsize",
  "axi_arlen", "axi_awlen",
  "axi_arid",
  "axi_wstrb",
]
reason = "Every burst is INCR with 32-byte beats, a line fill is 8 beats with read ID 0, and a tile write is 2 beats with all strobes set."

# Upper bits of the reference lanes
[[allow]]
what = "constant_output"
names = [
  "ref_rsp_data[10]", "ref_rsp_data[11]", "ref_rsp_data[12]", "ref_rsp_data[13]", "ref_rsp_data[14]", "ref_rsp_data[15]",
  "ref_rsp_data[26]", "ref_rsp_data[27]", "ref_rsp_data[28]", "ref_rsp_data[29]", "ref_rsp_data[30]", "ref_rsp_data[31]",
  "ref_rsp_data[42]", "ref_rsp_data[43]", "ref_rsp_data[44]", "ref_rsp_data[45]", "ref_rsp_data[46]", "ref_rsp_data[47]",
  "ref_rsp_data[58]", "ref_rsp_data[59]", "ref_rsp_data[60]", "ref_rsp_data[61]", "ref_rsp_data[62]", "ref_rsp_data[63]",
  "ref_rsp_data[74]", "ref_rsp_data[75]", "ref_rsp_data[76]", "ref_rsp_data[77]", "ref_rsp_data[78]", "ref_rsp_data[79]",
  "ref_rsp_data[90]", "ref_rsp_data[91]", "ref_rsp_data[92]", "ref_rsp_data[93]", "ref_rsp_data[94]", "ref_rsp_data[95]",
  "ref_rsp_data[106]", "ref_rsp_data[107]", "ref_rsp_data[108]", "ref_rsp_data[109]", "ref_rsp_data[110]", "ref_rsp_data[111]",
  "ref_rsp_data[122]", "ref_rsp_data[123]", "ref_rsp_data[124]", "ref_rsp_data[125]", "ref_rsp_data[126]", "ref_rsp_data[127]",
  "ref_rsp_data[138]", "ref_rsp_data[139]", "ref_rsp_data[140]", "ref_rsp_data[141]", "ref_rsp_data[142]", "ref_rsp_data[143]",
  "ref_rsp_data[154]", "ref_rsp_data[155]", "ref_rsp_data[156]", "ref_rsp_data[157]", "ref_rsp_data[158]", "ref_rsp_data[159]",
  "ref_rsp_data[170]", "ref_rsp_data[171]", "ref_rsp_data[172]", "ref_rsp_data[173]", "ref_rsp_data[174]", "ref_rsp_data[175]",
  "ref_rsp_data[186]", "ref_rsp_data[187]", "ref_rsp_data[188]", "ref_rsp_data[189]", "ref_rsp_data[190]", "ref_rsp_data[191]",
  "ref_rsp_data[202]", "ref_rsp_data[203]", "ref_rsp_data[204]", "ref_rsp_data[205]", "ref_rsp_data[206]", "ref_rsp_data[207]",
  "ref_rsp_data[218]", "ref_rsp_data[219]", "ref_rsp_data[220]", "ref_rsp_data[221]", "ref_rsp_data[222]", "ref_rsp_data[223]",
  "ref_rsp_data[234]", "ref_rsp_data[235]", "ref_rsp_data[236]", "ref_rsp_data[237]", "ref_rsp_data[238]", "ref_rsp_data[239]",
  "ref_rsp_data[250]", "ref_rsp_data[251]", "ref_rsp_data[252]", "ref_rsp_data[253]", "ref_rsp_data[254]", "ref_rsp_data[255]",
]
reason = "Each 16-bit lane of ref_rsp_data holds one sample of at most 10 bits, zero-extended, so bits 15:10 of every lane are 0."

# Inputs the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a field in bits 26, 27, 30 or 31, so a write ignores them."

[[allow]]
what = "unread_input"
names = ["axi_rid"]
reason = "Every fill uses read ID 0, and read data returns whole lines in request order, so the block needs no read ID."

[[allow]]
what = "unread_input"
names = [
  "rec_data[10]", "rec_data[11]", "rec_data[12]", "rec_data[13]", "rec_data[14]", "rec_data[15]",
  "rec_data[26]", "rec_data[27]", "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]",
  "rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]",
  "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]",
  "rec_data[74]", "rec_data[75]", "rec_data[76]", "rec_data[77]", "rec_data[78]", "rec_data[79]",
  "rec_data[90]", "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]",
  "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]",
  "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]",
  "rec_data[138]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]",
  "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]",
  "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]",
  "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]", "rec_data[191]",
  "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]", "rec_data[206]", "rec_data[207]",
  "rec_data[218]", "rec_data[219]", "rec_data[220]", "rec_data[221]", "rec_data[222]", "rec_data[223]",
  "rec_data[234]", "rec_data[235]", "rec_data[236]", "rec_data[237]", "rec_data[238]", "rec_data[239]",
  "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]", "rec_data[255]",
]
reason = "Only bits 9:0 of each 16-bit lane of rec_data are stored, and bits 15:10 are ignored."

[[allow]]
what = "unread_input"
names = [
  "ref_req_data[52]", "ref_req_data[53]", "ref_req_data[54]", "ref_req_data[55]",
  "ref_req_data[56]", "ref_req_data[57]", "ref_req_data[58]", "ref_req_data[59]",
  "ref_req_data[60]", "ref_req_data[61]", "ref_req_data[62]", "ref_req_data[63]",
]
reason = "Bits 63:52 of a reference request are reserved and ignored."
