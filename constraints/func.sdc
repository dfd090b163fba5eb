# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Hold scan_en low in the functional mode, so that every flop takes its data input and every clock gate follows its own
# enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DESIGN RULES
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# DERATES
# On-chip variation, 5% both ways on every cell and net
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros 10% each way in place of the 5%, since they have a typical view only.
set macros [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Synthesis and the flow give no corner role, and the flow times both corners in one session. Both take the slow role's
# derates, which are no easier than the fast role's for setup or for hold.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }
if {[info exists ::SIGNOFF_ROLE]} { set role $::SIGNOFF_ROLE }

switch $role {
    slow {
        # Add the 6% end-of-life aging of the 15-year grade to the late cell derate at the slow corner. The macros
        # take it too, or their own derate would leave them below the other cells.
        set_timing_derate -cell_delay -late [expr {1.05 * 1.06}]
        set_timing_derate -cell_delay -late [expr {1.10 * 1.06}] $macros
    }
    fast {
        # Derate the late clock, the capture side of a hold check, by another 4% at the fast corner, because gated and
        # free-running branches age unevenly.
        set_timing_derate -clock -cell_delay -late [expr {1.05 * 1.04}]
    }
    typical {}
    default { error "corner role $role is none of slow, typical and fast" }
}

# CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# cluster, miss unit, epoch control, reset
set inputs [get_ports -filter "direction == input" {cl_* mu_* ep_* rst_n}]
set outputs [get_ports -filter "direction == output" {cl_* mu_* ep_*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI4 log
set inputs [get_ports -filter "direction == input" log_*]
set outputs [get_ports -filter "direction == output" log_*]
set_input_delay {*}$outside -max 680 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 680 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains 0 to 17
set_input_delay {*}$outside -max 500 [get_ports {scan_in[17:0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[17:0]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[17:0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17:0]}]

# RING_CLK PORTS
set ring_outside [at_mean_arrival ring_clk]

# register ring, reset
set inputs [get_ports {ring_in_* ring_rst_n}]
set outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 4500 $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set_output_delay {*}$ring_outside -max 4500 $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# scan chain 18
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# CLK AND RING_CLK CROSSINGS
# Bound every path between the two clocks to one clk period and drop its hold check. The clocks are asynchronous,
# and each crossing is a request through a two-flop synchronizer whose data stays stable until the acknowledge, so the
# data only has to settle within that period. Clock groups or full false paths would remove the bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1250
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1250
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
