# ==============================================================================
# jhd_slice.sdc    Constraints of the slice in every mode
# ==============================================================================

# JHD_MODE picks func or shift for sign-off. Unset, it gives the layout flow's
# mode, which times the functional clock with scan_en free so that repair sees
# both the functional and the shift paths.
set jhd_mode flow
if {[info exists ::env(JHD_MODE)]} {
    set jhd_mode $::env(JHD_MODE)
}

# JHD_GRADE picks the grade: unset or 900m for the 900 MHz steppings, 1g for
# the 1 GHz grade, which has its own period, the test die's 10 ps hold
# uncertainty and a 100 ps transition limit from its first layout. The
# second 900 MHz stepping reads its own figures from jhd_slice_eco.sdc.
set jhd_grade 900m
if {[info exists ::env(JHD_GRADE)] && $::env(JHD_GRADE) ne ""} {
    set jhd_grade $::env(JHD_GRADE)
}
set jhd_grades {
    900m {period 1111 hold 5  transition 140}
    1g   {period 1000 hold 10 transition 100}
}
if {![dict exists $jhd_grades $jhd_grade]} {
    error "JHD_GRADE must be one of [dict keys $jhd_grades], not $jhd_grade"
}
set jhd_figures [dict get $jhd_grades $jhd_grade]
set jhd_period [dict get $jhd_figures period]
if {$jhd_mode eq "shift"} {
    set jhd_period 10000
} elseif {$jhd_mode ni {func flow}} {
    error "JHD_MODE must be func, shift or flow, not $jhd_mode"
}

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $jhd_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  [dict get $jhd_figures hold] [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their own delays take twice the
# derate of the cells.
set jhd_memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $jhd_memories
set_timing_derate -late  1.10 -cell_delay $jhd_memories

set_max_transition [dict get $jhd_figures transition] [current_design]
set_max_transition [dict get $jhd_figures transition] [all_outputs]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Function and at-speed capture: scan flops take D and the clock gates follow
# their enables.
if {$jhd_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: every scan flop takes SI and every clock gate is open.
if {$jhd_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set jhd_outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Ingress stream
# ------------------------------------------------------------------------------

set jhd_ingress_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set jhd_ingress_out [get_ports {s_axis_tready s_axis_room[*]}]

set_input_delay  {*}$jhd_outside -max 500 $jhd_ingress_in
set_input_delay  {*}$jhd_outside -min 0   $jhd_ingress_in
set_output_delay {*}$jhd_outside -max 555 $jhd_ingress_out
set_output_delay {*}$jhd_outside -min 0   $jhd_ingress_out

# ------------------------------------------------------------------------------
# Egress stream
# ------------------------------------------------------------------------------

set jhd_egress_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set jhd_egress_in  [get_ports m_axis_tready]

set_output_delay {*}$jhd_outside -max 445 $jhd_egress_out
set_output_delay {*}$jhd_outside -min 0   $jhd_egress_out
set_input_delay  {*}$jhd_outside -max 500 $jhd_egress_in
set_input_delay  {*}$jhd_outside -min 0   $jhd_egress_in

# ------------------------------------------------------------------------------
# Reset and scan ports
# ------------------------------------------------------------------------------

# rst_n comes from the spine's reset register, so it takes an ingress input's budget.
set_input_delay {*}$jhd_outside -max 500 [get_ports rst_n]
set_input_delay {*}$jhd_outside -min 0   [get_ports rst_n]

# scan_en changes only between shift and capture, tester cycles apart, so its
# tree to every scan flop takes the whole period.
set_input_delay {*}$jhd_outside -max 0 [get_ports scan_en]
set_input_delay {*}$jhd_outside -min 0 [get_ports scan_en]

# Scan data leaves a fifth of the period to the tester, which sets 2 ns in
# shift. At speed the spine's scan wires keep their delay, so the 1 GHz grade
# keeps the 900 MHz slice's 222.2 ps, as it keeps the stream budgets.
set jhd_scan_budget [expr {0.2 * ($jhd_mode eq "shift" ? $jhd_period : 1111)}]
set_input_delay  {*}$jhd_outside -max $jhd_scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$jhd_outside -min 0                [get_ports {scan_in[*]}]
set_output_delay {*}$jhd_outside -max $jhd_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$jhd_outside -min 0                [get_ports {scan_out[*]}]
