# ----------------------------------------------------------------------------
# dpd.settings.toml : sign-off settings of the dpd block that every
# configuration of it includes (release 1.0 in dpd.toml, the hold-margin
# ECO of release 1.1 in dpd_eco1.toml, the functional ECO of release 1.2 in
# dpd_eco2.toml, and the 1228.8 MHz grade of release 2.0 in dpd_1228.toml)
# ----------------------------------------------------------------------------

# The design description is not shared: releases 1.0 and 1.1 name design.json
# (rtl/ and the bench), release 1.2 the description of its patched copy.
# Neither are the modes: releases 1.0 to 1.2 take theirs from dpd.modes.toml,
# the 1228.8 MHz grade (release 2.0) has constraints of its own.

# Own models: the kit's RAM model ORs writes and its register file model has
# other ports
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ============================================================================
# Port drivers and loads, and the tester's budget in shift
# ============================================================================

# Clock pins are driven harder than data pins
[[timing.port]]
name   = "clk_f"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "aclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "scan_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# dout and sync_out cross a routing channel to the framer
[[timing.port]]
name    = "dout*"
load_ff = 10

[[timing.port]]
name    = "sync_out"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# ============================================================================
# Netlist structure
# ============================================================================

# The slave answers OKAY or SLVERR only, so the low response bit is 0
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10), never EXOKAY or DECERR"

# A scan chain passes from one clock tree to the next through a latch that
# is open while the launching clock is low
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock tree; their output reaches only a scan input"

# Registers are 32-bit words on word addresses
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"

# Synthesis flattens unpacked arrays of packed registers under other bit
# names (carry_row[1][1] becomes carry_row[0][33]) and merges equal
# registers, so these are matched by random runs instead of by name
[[retimed]]
registers = [
    "u_mix_down.*", "u_mix_up.*",
    "u_nco_down.phase_*", "u_nco_down.carry_middle", "u_nco_down.clear_*",
    "u_nco_up.phase_*", "u_nco_up.carry_middle", "u_nco_up.clear_*",
    "u_delay_line.unpacked", "u_delay_line.select_odd",
    "u_correction_path.tag_stage", "u_correction_path.active_bank", "u_correction_path.enable_copy",
    "u_correction_path.swap_done", "u_correction_path.swap_seen",
    "u_correction_path.g_engine*.u_engine.read_word", "u_correction_path.g_engine*.u_engine.read_bank",
    "u_axi_regs.wready",
]
reason = "synthesis renames the bits of unpacked register arrays and merges equal registers (wready with awready), which name matching does not pair"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_rst_f.u_stage1", "u_clock_reset.u_rst_f.u_stage2"]
modes  = ["func"]
reason = "rst_n asserts the clk_f reset synchronizer at once and is released by its two stages"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_clock_reset.u_rst_a.u_stage1", "u_clock_reset.u_rst_a.u_stage2"]
modes  = ["func"]
reason = "aresetn asserts the aclk reset synchronizer at once and is released by its two stages"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_rst_f.u_stage2"]
modes  = ["func"]
reason = "the datapath reset reaches the aclk side only as a status level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_regs.rephase_ack", "u_axi_regs.u_handshake.acknowledge_level", "u_axi_regs.u_handshake.request_level", "u_control.rephase_flag", "u_control.status_active_bank", "u_control.status_capture_done", "u_control.status_capture_pending", "u_control.status_correction", "u_control.status_swap_pending"]
reason = "request and acknowledge levels of the transfer handshake and slow status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.u_handshake.dst_request"]
reason = "request data held in aclk registers while the request level is up; the clk_h side takes it only after its synchronized request level rises"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.u_handshake.response_data"]
to     = ["u_axi_regs.u_handshake.src_response"]
reason = "response data held in clk_h registers while the acknowledge level is up; the aclk side takes it only after its synchronized acknowledge level rises"
