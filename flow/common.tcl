# A stage that repairs hold sets both_corners first, so that hold is met at the fast corner as well.
if {[info exists both_corners]} {
    define_corners slow fast
    foreach lib [concat $env(SLOW_LIB) $env(MACRO_SLOW_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $env(FAST_LIB) $env(MACRO_FAST_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    read_liberty $env(SLOW_LIB)
    foreach lib $env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
}

# every register of the kit and its scan twin, pins alike but for SCD and SCE
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set layer_rc_file [file join [file dirname [info script]] layer_rc.tcl]

proc stage_db {name} {
    return [file join $::env(BUILD) $name.odb]
}

proc read_stage {name} {
    read_db [stage_db $name]
    read_sdc $::env(SDC)
    source $::layer_rc_file
}

# Sign-off scales its one extraction to each corner by the capacitance unit in the SPEF header. The
# flow's own SPEF is read for each corner through a copy scaled the same way.
proc read_corner_spef {spef} {
    dict for {corner scale} $::capacitance_scale {
        set scaled [file rootname $spef]_$corner.spef
        set input [open $spef]
        set output [open $scaled w]
        set unit ""
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                break
            }
            puts $output $line
        }
        if {$unit eq ""} {
            error "read_corner_spef: no capacitance unit in $spef"
        }
        puts $output "*C_UNIT [expr {$value * $scale}] $unit"
        fcopy $input $output
        close $input
        close $output
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Sinks are {iterm x y}, halved across their longer spread until a group holds no more than fanout
# sinks, and with a spread given, until it lies within that spread too. A leaf of the reset tree
# split by count alone once joined registers 1.2 mm apart, and its net of 410 fF reached a reset
# pin with 0.66 ns of slew (run 016).
proc halve {sinks fanout {spread 0}} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set close [expr {!$spread || max($width, $height) <= $spread}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $fanout && $close)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 $half-1] $fanout $spread] [halve [lrange $sorted $half end] $fanout $spread]
}

proc write_stage {name} {
    write_db [stage_db $name].tmp
    file rename -force [stage_db $name].tmp [stage_db $name]
}

proc block_of {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    expr {double($dbu) / [[block_of] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[block_of] getDbUnitsPerMicron])}
}

proc instances_of_master {master} {
    set found {}
    foreach inst [[block_of] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [sort_by_name $found]
}

proc sort_by_name {objects} {
    set pairs [lmap object $objects { list [$object getName] $object }]
    return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

proc instances_named {pattern} {
    set found {}
    foreach inst [[block_of] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# placed area, with every register counted as its scan twin
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[dict exists $::scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# Sign-off times each corner alone, and its port budgets then count from another register of the
# tree than in a session of both corners, some tens of ps apart. Port hold is repaired against a
# minimum port delay of minus margin on top of the constraints.
proc tighten_port_hold {margin} {
    set groups [dict create sample_clk {sample_in_* sample_out_* bist_*} fabric_clk {ahb_* fabric_rst_n}]
    for {set chain 0} {$chain < 16} {incr chain} {
        dict lappend groups [expr {$chain < 14 ? "sample_clk" : "fabric_clk"}] "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    dict for {clock patterns} $groups {
        if {![info exists ::outside($clock)]} {
            error "no port reference for $clock in the constraints"
        }
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        if {[llength $inputs]} {
            set_input_delay {*}$::outside($clock) -min [expr {-$margin}] -add_delay $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$::outside($clock) -min [expr {-$margin}] -add_delay $outputs
        }
    }
}
