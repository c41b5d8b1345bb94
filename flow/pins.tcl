source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

# pin-order file, one edge keyword and then one port pattern a line
set edges {}
set file [open $env(PIN_ORDER)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {$line in {south west}} {
        set edge $line
        continue
    }
    dict lappend edges $edge $line
}
close $file

# brackets in the file are bus indexes, not character sets
proc ports_matching {pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach bterm [[block_of] getBTerms] {
        if {[string match $glob [$bterm getName]] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend found $bterm
        }
    }
    if {![llength $found]} {
        error "pin order: $pattern matches no port that is still free"
    }
    return [sort_by_name $found]
}

# one pitch across the whole range, two pitches between patterns
proc place_row {patterns layer along from to across step} {
    set groups [lmap pattern $patterns { ports_matching $pattern }]
    set slots [expr {[llength [concat {*}$groups]] + 2 * ([llength $groups] - 1)}]
    set pitch [expr {floor(($to - $from) / $slots / $step) * $step}]
    set position [expr {$from + $pitch / 2.0}]
    foreach group $groups {
        foreach bterm $group {
            set at [expr {round($position / $step) * $step}]
            if {$along eq "x"} {
                set location [list $at $across]
            } else {
                set location [list $across $at]
            }
            place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
        set position [expr {$position + 2 * $pitch}]
    }
    puts [format "%d ports at a pitch of %.2f um on %s" [llength [concat {*}$groups]] $pitch $layer]
}

set die [[block_of] getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set core [[block_of] getCoreArea]

# buses along the whole south edge
place_row [dict get $edges south] Metal2 x [microns [$core xMin]] [microns [$core xMax]] $die_bottom 0.48

# bist ports stay below the lowest delay-line macro of the west column
set lowest {}
foreach bank [instances_of_master $env(DELAY_MACRO)] {
    set box [$bank getBBox]
    if {[$box xMin] < ([$die xMax] / 2) && ($lowest eq "" || [$box yMin] < $lowest)} {
        set lowest [$box yMin]
    }
}
place_row [dict get $edges west] Metal3 y [microns [$core yMin]] [expr {[microns $lowest] - $env(MACRO_CHANNEL)}] $die_left 0.42

foreach bterm [[block_of] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is not in the pin-order file"
    }
}

source [file join [file dirname [info script]] regions.tcl]

write_stage pins
