# clocks
create_clock -name sample_clk -period 6.1094 [get_ports sample_clk]
create_clock -name fabric_clk -period 16.666 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.18 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock crossings
# the report FIFO's write pointer and words, the handshake acknowledges, the record data and the sample
# reset release cross to fabric_clk. Each path is bounded to one sample_clk period, so that a Gray pointer
# reaches its synchronizer one bit at a time and held data settles before its synchronized strobe.
set_max_delay 6.1 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# the clocks are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks fabric_clk]
# the configuration update, the record-read request and the fabric reset release cross back to sample_clk
# under the same bound.
set_max_delay 6.1 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sample_clk]
# the clocks are asynchronous, so no hold check applies between them
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sample_clk]

# scan held off while the BIST port runs the SRAMs
set_case_analysis 0 [get_ports scan_enable]
# the reset synchronizers are bypassed only in scan test
set_case_analysis 0 [get_ports test_mode]

# drive, load and derate
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside(sample_clk) [at_mean_arrival sample_clk]
set outside(fabric_clk) [at_mean_arrival fabric_clk]

# sample ports
set_input_delay {*}$outside(sample_clk) -max 2.45 [get_ports sample_in_*]
set_input_delay {*}$outside(sample_clk) -min 0.0 [get_ports sample_in_*]
set_output_delay {*}$outside(sample_clk) -max 2.75 [get_ports sample_out_*]
set_output_delay {*}$outside(sample_clk) -min 0.0 [get_ports sample_out_*]

# sram bist port
set_input_delay {*}$outside(sample_clk) -max 3.0 [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside(sample_clk) -min 0.0 [get_ports -filter "direction == input" bist_*]
set_output_delay {*}$outside(sample_clk) -max 3.0 [get_ports -filter "direction == output" bist_*]
set_output_delay {*}$outside(sample_clk) -min 0.0 [get_ports -filter "direction == output" bist_*]

# ahb slave and fabric reset
set_input_delay {*}$outside(fabric_clk) -max 8.3 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$outside(fabric_clk) -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$outside(fabric_clk) -max 8.3 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$outside(fabric_clk) -min 0.0 [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside(fabric_clk) -max 8.3 [get_ports fabric_rst_n]
set_input_delay {*}$outside(fabric_clk) -min 0.0 [get_ports fabric_rst_n]

# scan chains, with the sample port budgets
# chains 14 and 15 hold the fabric_clk registers, the others the sample_clk registers
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 14 ? "sample_clk" : "fabric_clk"}]
    set_input_delay {*}$outside($clock) -max 2.45 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max 2.75 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# resets
# sample_rst_n is asserted asynchronously and released through a synchronizer on sample_clk. Its
# assertion must reach every register that it clears within one sample_clk period.
set_max_delay 6.1 -ignore_clock_latency -from [get_ports sample_rst_n]
# an asynchronous input has no hold check
set_false_path -hold -from [get_ports sample_rst_n]
