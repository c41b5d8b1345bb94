set_thread_count $env(THREADS)

read_lef $env(TECH_LEF) $env(SC_LEF) {*}$env(MACRO_LEFS)
read_liberty -dont_use $env(DONT_USE) $env(SLOW_LIB)
# macros last, since the first library sets the units
read_liberty {*}$env(MACRO_SLOW_LIBS)

read_rtl -top $env(DESIGN) -parameter LANES=$env(LANES) {*}$env(RTL_FILES)

# equivalence and sign-off pair registers by name, so none may be merged or inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# logic is optimised across module borders but its cells keep the module's path, which the floorplan queries
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $env(SDC)

# an always-enabled gate would otherwise be removed
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $env(CLOCK_GATE_CELL)"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $env(BUILD)/stages

report_results > $env(REPORTS)/synth_results.txt
report_cell_usage -flat > $env(REPORTS)/synth_cells.txt
report_estimate > $env(REPORTS)/synth_estimate.txt
write_register_record -flat $env(REPORTS)/synth_registers.tsv
write_netlist -flat -paths $env(NETLIST)
