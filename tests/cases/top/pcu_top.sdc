# clocks
create_clock -name sample_clk -period 6.1094 [get_ports sample_clk]
create_clock -name fabric_clk -period 16.666 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.18 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]
set_propagated_clock [all_clocks]

# drive, load and derate
# The model's setup and hold arcs already carry the block's derate, and -cell_check stays unset so
# that they are not derated twice. Its clock-to-output arcs carry none and take the top's.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# The budgets count from the clock arrival at a register near the mean of the block's tree, given in
# reference(CLOCK) as {early late}. The registers outside are clocked then: late at launch and early
# at capture for setup, the other way round for hold.
proc budget_inputs {clock setup ports} {
    lassign $::reference($clock) early late
    set_input_delay -clock $clock -max [expr {$late + $setup}] $ports
    set_input_delay -clock $clock -min $early $ports
}

proc budget_outputs {clock setup ports} {
    lassign $::reference($clock) early late
    set_output_delay -clock $clock -max [expr {$setup - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
}

# sample ports
budget_inputs sample_clk 2.45 [get_ports sample_in_*]
budget_outputs sample_clk 2.75 [get_ports sample_out_*]

# sram bist port
budget_inputs sample_clk 3.0 [get_ports -filter "direction == input" bist_*]
budget_outputs sample_clk 3.0 [get_ports -filter "direction == output" bist_*]

# ahb slave and fabric reset
budget_inputs fabric_clk 8.3 [get_ports -filter "direction == input" ahb_*]
budget_outputs fabric_clk 8.3 [get_ports -filter "direction == output" ahb_*]
budget_inputs fabric_clk 8.3 [get_ports fabric_rst_n]

# scan chains, with the sample port budgets
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 14 ? "sample_clk" : "fabric_clk"}]
    budget_inputs $clock 2.45 [get_ports "scan_in\[$chain\]"]
    budget_outputs $clock 2.75 [get_ports "scan_out\[$chain\]"]
}
