source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage eco
set reports $env(REPORTS)

# fill
# Decap cells break the kit's Metal1 rule M1.b beside some cells, so the gaps get plain fill alone.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

write_stage finish
write_def $env(BUILD)/final.def
write_verilog -remove_cells $fillers $env(BUILD)/final.v

report_design_area > $reports/finish_area.txt
