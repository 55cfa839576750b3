# ----------------------------------------------------------------------------
# shift_1228.sdc : scan shift mode constraints of dpd at the 1228.8 MHz
# grade (release 2.0); release 1.0's shift.sdc with the reset bound at the
# grade's clk_f period
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty

# ============================================================================
# Clocks
# ============================================================================

# scan_clk reaches every register through the root multiplexers
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# The root multiplexers pass scan_clk, and scan_mode holds the root ICGs open.
set_case_analysis 1 [get_ports scan_mode]

# Scan flops shift SI, and the functional clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# The functional clock pins are held low by the tester while it shifts.
set_case_analysis 0 [get_ports {clk_f aclk}]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_f aclk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {
    din[*] sync_in rst_n aresetn scan_mode scan_en scan_in[*]
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]

set_load 10 [get_ports {dout[*] sync_out}]
set_load 4  [get_ports {
    scan_out[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The RAM macros have one timing view for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Scan ports
# ============================================================================

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports, driven and strobed by the tester on scan_clk
# ============================================================================

set functional_inputs [get_ports {
    din[*] sync_in
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {
    dout[*] sync_out
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$scan_outside -max 2000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n and aresetn stay asynchronous in shift. Bound them to one clk_f
# period, as in func; release is retimed by the synchronizers, so hold has
# no meaning here.
set_max_delay 813.802 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
