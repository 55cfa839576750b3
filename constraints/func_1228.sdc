# ----------------------------------------------------------------------------
# func_1228.sdc : functional mode constraints of dpd at the 1228.8 MHz grade
# (release 2.0); release 1.0's func.sdc with the clk_f, clk_h and clk_q
# periods and setup uncertainties of the grade
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty

# ============================================================================
# Clocks
# ============================================================================

# clk_f at 1228.8 MHz. Setup uncertainty is 3% of each period, rounded up
# to 0.1 ps; aclk keeps release 1.0's clock and uncertainty.
set clk_f_period 813.802
create_clock -name clk_f -period $clk_f_period [get_ports clk_f]
set_clock_uncertainty -setup 24.5 [get_clocks clk_f]
set_clock_uncertainty -hold  10 [get_clocks clk_f]

# clk_h and clk_q are clk_f pulses passed by the root ICGs, so their rising
# edges coincide with clk_f and they are timed with it.
create_generated_clock -name clk_h -master_clock clk_f -source [get_ports clk_f] \
    -edges {1 2 5} [get_pins u_clock_reset.u_gate_h.u_cell/GCLK]
set_clock_uncertainty -setup 48.9 [get_clocks clk_h]
set_clock_uncertainty -hold  10 [get_clocks clk_h]

# The clk_q ICG passes every fourth clk_f pulse.
create_generated_clock -name clk_q -master_clock clk_f -source [get_ports clk_f] \
    -edges {1 2 9} [get_pins u_clock_reset.u_gate_q.u_cell/GCLK]
set_clock_uncertainty -setup 97.7 [get_clocks clk_q]
set_clock_uncertainty -hold  10  [get_clocks clk_q]

# aclk
create_clock -name aclk -period 1808.449 [get_ports aclk]
set_clock_uncertainty -setup 54 [get_clocks aclk]
set_clock_uncertainty -hold  10 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# The root multiplexers pass clk_f and aclk, and the root ICGs divide.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops capture D, and the functional clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low by the tester in func, and no multiplexer selects it.
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_f aclk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {
    din[*] sync_in rst_n aresetn scan_mode scan_en scan_in[*]
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]

# dout and sync_out cross a routing channel to the framer.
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
# West: sample stream from crest-factor reduction
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_f_outside [at_mean_arrival clk_f]
set_input_delay {*}$clk_f_outside -max 320 [get_ports {din[*] sync_in}]
set_input_delay {*}$clk_f_outside -min 40  [get_ports {din[*] sync_in}]

# ============================================================================
# East: sample stream to the DAC framer
# ============================================================================

set_output_delay {*}$clk_f_outside -max 450 [get_ports {dout[*] sync_out}]
set_output_delay {*}$clk_f_outside -min -20 [get_ports {dout[*] sync_out}]

# ============================================================================
# North: AXI4-Lite
# ============================================================================

set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$aclk_outside -max 810 $axi_inputs
set_input_delay  {*}$aclk_outside -min 0   $axi_inputs
set_output_delay {*}$aclk_outside -max 810 $axi_outputs
set_output_delay {*}$aclk_outside -min 0   $axi_outputs

# ============================================================================
# South: resets and scan
# ============================================================================

# rst_n is asynchronous and reaches the synchronizer's set pins at once.
# Bound it to one clk_f period so that assertion is seen within a cycle;
# release is retimed by the synchronizer, so hold has no meaning here.
set_max_delay $clk_f_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn is asynchronous to aclk in the same way, bounded to one aclk period.
set_max_delay 1808.449 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# scan_in and scan_out carry shift data only. In func the chains still join
# the scan inputs and the last flops to the ports, so bound those paths to one
# clk_f period rather than leave them untimed.
set_max_delay $clk_f_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $clk_f_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# ============================================================================
# Crossings between aclk and the datapath clocks
# ============================================================================

# Transfers from aclk are held by a request and acknowledge handshake and
# sampled through two-flop synchronizers, so only the spread of the held bits
# matters. Bound it to one clk_f period. The synchronizer makes hold meaningless.
set_max_delay $clk_f_period -ignore_clock_latency \
    -from [get_clocks aclk] -to [get_clocks {clk_f clk_h clk_q}]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks {clk_f clk_h clk_q}]

# Acknowledges, status and capture words return to aclk the same way.
set_max_delay $clk_f_period -ignore_clock_latency \
    -from [get_clocks {clk_f clk_h clk_q}] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks {clk_f clk_h clk_q}] -to [get_clocks aclk]
