include = "signoff/pme_top.limits.toml"
name = "pme_top-meco"
design = "designs/pme_top_meco.json"
patience = 3

# ERROR_LINE as a metal-only change of the leakage ECO top: the new logic is
# synthesized on the spare masters and mapped onto the spare cells, and only
# the touched nets are routed again. The design names the patched RTL in
# build/meco (make meco-rtl, make meco-project) and the testbench with its
# ERROR_LINE patch and runs in build/meco/bench (make meco-bench-tb).
[files]
synth = "build/meco/synth/1_synth.v"
def = "build/pme_top_meco/6_final.def"
gds = "build/pme_top_meco/pme_top.gds"

[frozen]
start = "build/pme_top_eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of the leakage ECO top keeps its master and place, the new logic runs on spare cells that were placed with release 1.3, and only wires and vias change"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "pme_tile"
lef = "build/pme_tile_eco/views/pme_tile.lef"
gds = "build/pme_tile_eco/pme_tile.gds"
report = "build/signoff/pme_tile_eco/report.json"
lib = { slow = "build/pme_tile_eco/views/pme_tile_slow.lib", fast = "build/pme_tile_eco/views/pme_tile_fast.lib", typical = "build/pme_tile_eco/views/pme_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.done", "u_csr.request"]
modes = ["func", "shift"]
reason = "the register port's four-phase handshake: request enters core_clk and done enters cfg_clk through two-flop synchronizers (specification, Register port crossing)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the cfg_clk flops through a two-flop cfg_clk synchronizer and clears them synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
to = ["u_csr.csr_rdata"]
modes = ["func", "shift"]
reason = "read data is held in core_clk flops until done has passed its cfg_clk synchronizer, which enables the capture into csr_rdata"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_addr", "u_csr.hold_wdata", "u_csr.hold_we"]
modes = ["func", "shift"]
reason = "the holding flops are written only while request is low and are read by core_clk only after request has passed its synchronizer"

# Scan ports in func keep the budgets of the other ports of their clock:
# chain 15 those of the register port, the core chains those of the streams.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]

# Coverage
[[coverage.exclude]]
module = "window_loader"
text = ["end else if (field_pop) begin"]
reason = "the record registers are clocked through u_record_gate, whose enable is field_pop || issue_late, so at a record clock edge with scan_en low one of the two arms above always runs and the implicit else never does"

# Port bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_field_tdata[116]", "m_axis_field_tdata[117]", "m_axis_field_tdata[118]", "m_axis_field_tdata[119]", "m_axis_field_tdata[120]", "m_axis_field_tdata[121]", "m_axis_field_tdata[122]", "m_axis_field_tdata[123]", "m_axis_field_tdata[124]", "m_axis_field_tdata[125]", "m_axis_field_tdata[126]", "m_axis_field_tdata[127]"]
reason = "the result flags hold the winning candidate's index in [115:112], and the other flag bits read zero (interface, port table)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "s_axis_field_tdata[96]", "s_axis_field_tdata[97]", "s_axis_field_tdata[98]", "s_axis_field_tdata[99]", "s_axis_field_tdata[100]", "s_axis_field_tdata[101]", "s_axis_field_tdata[102]", "s_axis_field_tdata[103]", "s_axis_field_tdata[104]", "s_axis_field_tdata[105]", "s_axis_field_tdata[106]", "s_axis_field_tdata[107]", "s_axis_field_tdata[108]", "s_axis_field_tdata[109]", "s_axis_field_tdata[110]", "s_axis_field_tdata[111]", "s_axis_field_tdata[112]", "s_axis_field_tdata[113]", "s_axis_field_tdata[114]", "s_axis_field_tdata[115]", "s_axis_field_tdata[116]", "s_axis_field_tdata[117]", "s_axis_field_tdata[118]", "s_axis_field_tdata[119]", "s_axis_field_tdata[120]", "s_axis_field_tdata[121]", "s_axis_field_tdata[122]", "s_axis_field_tdata[123]", "s_axis_field_tdata[124]", "s_axis_field_tdata[125]", "s_axis_field_tdata[126]", "s_axis_field_tdata[127]", "s_axis_field_tlast"]
reason = "registers are 16 bits wide and unused bits are ignored on write; a field beat carries the hypothesis in [95:0] with [127:96] unused; the field input counts its beats by the configured width, so tlast is not needed (interface, port table)"
