# one line a timing arc set of the block's cell, then one a port
set file [open $env(ARC_TABLE) w]
foreach path $env(LIBERTY_FILES) {
    set known [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty $path
    set added [lmap library [get_libs -quiet *] { if {[get_name $library] in $known} continue; get_name $library }]
    if {[llength $added] != 1} {
        error "liberty arcs: $path adds [llength $added] libraries"
    }
    set library_name [lindex $added 0]
    set cell [lindex [get_lib_cells $library_name/*] 0]
    if {$cell eq ""} {
        error "liberty arcs: no cell in $path"
    }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend ports [$members next]
            }
            $members finish
        } else {
            lappend ports $port
        }
    }
    $iterator finish

    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
        set edges [lsort -unique [lmap arc [$arc_set timing_arcs] { $arc from_edge_name }]]
        puts $file [format "arc %s %s %s {%s} %s" $library_name [get_name $to] $from_name [$arc_set role] [join $edges ,]]
    }
    foreach port $ports {
        if {![$port is_pwr_gnd]} {
            puts $file [format "port %s %s %s" $library_name [get_name $port] [get_property $port direction]]
        }
    }
}
close $file
