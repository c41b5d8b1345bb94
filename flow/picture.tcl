read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(BUILD)/place.def

# cells coloured by unit, fences outlined, no rows, straps, pins or wires
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    set highlight 0
    foreach patterns {
        {u_records.*}
        {g_lane*}
        {u_estimator.*}
        {u_front.* u_input.*}
        {u_delay_line.* u_bist.*}
        {u_pair_test.*}
        {u_sum.* u_output.*}
        {u_ahb.* u_report_fifo.* u_record_read.*}
    } {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $highlight
        }
        incr highlight
    }
    gui::clear_selections
    save_image -width 1200 $::env(BUILD)/place.png
}

# highlights need the GUI, which is opened for the drawing alone
gui::show draw false
