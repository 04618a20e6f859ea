# ============================================================================
# flow.sdc
# Implementation constraints with scan_en left free
# ============================================================================
# Times in ps, capacitances in fF.

source $::env(TLPCHK_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow times scan_en as a link_clk input instead of holding it low, so
# that the shift paths into SI and the gates' test enables get hold repair
# and the enable gets a buffer tree. The sign-off modes hold it by case
# analysis. Like the other link_clk ports, it counts from the mean clock
# arrival once the trees are built.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$link_outside -max 300 [get_ports scan_en]
set_input_delay {*}$link_outside -min 0   [get_ports scan_en]
