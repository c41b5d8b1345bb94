read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(BUILD)/final.def

# cells coloured by unit as in the placed picture, with the signal wires, without fill, rows,
# supplies or names
proc draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Regions" visible true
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
    save_image -width 1200 $::env(BUILD)/final.png
}

gui::show draw false
