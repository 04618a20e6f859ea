# ============================================================================
# func.sdc
# Functional mode constraints for tlpchk
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name link_clk -period 941.176 [get_ports link_clk]
set_clock_uncertainty -setup 28 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks link_clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan_en low, so every scan mux selects D and every
# regional gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have only a typical view, so they carry 10% in place of
# the 5% on cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# link_clk ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set link_outside [at_mean_arrival link_clk]

set_input_delay {*}$link_outside -max 380 [get_ports {in_valid in_flit_start in_data[*] in_tlp_mask[*]}]
set_input_delay {*}$link_outside -min 0   [get_ports {in_valid in_flit_start in_data[*] in_tlp_mask[*]}]

set_input_delay {*}$link_outside -max 420 [get_ports eg_ready]
set_input_delay {*}$link_outside -min 0   [get_ports eg_ready]

# The reset comes from the port's reset controller. Its 300 ps is 80 ps less
# than the ingress inputs get, because inside the block it reaches the beat
# register, eg_valid, the control side and the two reset registers.
set_input_delay {*}$link_outside -max 300 [get_ports link_rst_n]
set_input_delay {*}$link_outside -min 0   [get_ports link_rst_n]

set egress_ports [get_ports {eg_valid eg_data[*] eg_dw_valid[*] eg_sop[*] eg_eop[*] eg_drop[*]}]
set_output_delay {*}$link_outside -max 420 $egress_ports
set_output_delay {*}$link_outside -min 0   $egress_ports

set error_ports [get_ports {err_valid err_code[*] err_lane[*] err_index[*] err_lost}]
set_output_delay {*}$link_outside -max 470 $error_ports
set_output_delay {*}$link_outside -min 0   $error_ports

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------

set host_outside [at_mean_arrival hclk]

# hresetn comes from the fabric with the AHB signals and reaches only the
# small hclk domain, so it shares their budget.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set_input_delay {*}$host_outside -max 1100 $ahb_inputs
set_input_delay {*}$host_outside -min 0    $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$host_outside -max 1100 $ahb_outputs
set_output_delay {*}$host_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The AHB FIFOs pass Gray pointers through two-flop synchronizers and read
# their register arrays only after the pointer has crossed. Each crossing is
# bounded by one link_clk period so that a pointer bit and its data arrive
# within a cycle of each other, and the hold check is dropped because the
# clocks have no phase relation.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks link_clk]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains shift only while scan_en is high, but the last flop of each chain
# drives its scan_out in this mode too, so the ports keep budgets. Chains 0 to
# 14 take the ingress and egress budgets of link_clk, and chain 15, the hclk
# chain, those of the AHB ports.
set link_scan_in  {}
set link_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend link_scan_in  "scan_in\[$chain\]"
  lappend link_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$link_outside -max 380 [get_ports $link_scan_in]
set_input_delay  {*}$link_outside -min 0   [get_ports $link_scan_in]
set_output_delay {*}$link_outside -max 420 [get_ports $link_scan_out]
set_output_delay {*}$link_outside -min 0   [get_ports $link_scan_out]

set_input_delay  {*}$host_outside -max 1100 [get_ports {scan_in[15]}]
set_input_delay  {*}$host_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$host_outside -max 1100 [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0    [get_ports {scan_out[15]}]
