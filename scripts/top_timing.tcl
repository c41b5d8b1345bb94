set corner $env(CORNER)
switch $corner {
    slow {
        set cell_library $env(SLOW_LIB)
        set macro_libraries $env(MACRO_SLOW_LIBS)
    }
    fast {
        set cell_library $env(FAST_LIB)
        set macro_libraries $env(MACRO_FAST_LIBS)
    }
    default {
        error "top timing: no views for corner $corner"
    }
}
read_liberty $cell_library

# The block alone is timed as sign-off times it. The top holds nothing but the block, read from its
# abstract and its model, under the same budgets. The registers that the budgets count from share
# the block's tree with the registers at the ports, which gives the block's own run a pessimism
# credit that a model can't carry. Both runs are therefore compared without it, and the block's
# credit is written down on its own.
switch $env(TOP_SIDE) {
    block {
        foreach lib $macro_libraries {
            read_liberty $lib
        }
        read_db [file join $env(BUILD) finish.odb]
        read_spef $env(TOP_SPEF)
        set ::clock_tree_built 1
        read_sdc $env(SDC)
    }
    top {
        read_lef $env(TECH_LEF)
        read_lef $env(TOP_LEF)
        read_liberty $env(TOP_MODEL)
        read_verilog $env(TOP_NETLIST)
        link_design $env(DESIGN)_top

        set file [open $env(TOP_ARRIVAL)]
        foreach line [split [string trim [read $file]] \n] {
            lassign [regexp -inline -all {\S+} $line] clock early late
            set reference($clock) [list $early $late]
        }
        close $file
        read_sdc $env(TOP_SDC)
    }
    default {
        error "top timing: unknown side $env(TOP_SIDE)"
    }
}

# worst slack of every port, none where nothing times it
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
        return none
    }
    format %.4f $slack
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc write_slacks {path} {
    set file [open $path w]
    set ports [lmap port [get_ports *] { list [get_full_name $port] $port }]
    foreach entry [lsort -dictionary -index 0 $ports] {
        lassign $entry name port
        if {$name in $::clock_ports || [get_property $port direction] ni {input output}} {
            continue
        }
        puts $file [format "%-24s %-6s %10s %10s" $name [get_property $port direction] \
            [port_slack $port max] [port_slack $port min]]
    }
    close $file
}

if {$env(TOP_SIDE) eq "block"} {
    write_slacks [file rootname $env(TOP_SLACKS)].credit
}
set sta_crpr_enabled 0
write_slacks $env(TOP_SLACKS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
