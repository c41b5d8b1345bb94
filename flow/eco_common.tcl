# procedures that the ECO's patch and repair stages share

# Names of the synthesized netlist keep their brackets escaped in the database, and a new name must
# be stored alike, or the DEF reads them as bus bits and sign-off's extraction loses the nets.
proc stored_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# The reset trees: every net that reaches a reset or set pin through buffers and inverters only,
# from the pins back to the first other driver. Repair must not buffer them: a buffer that it adds
# to a long reset wire leaves the wire as it was and adds its own delay, and repeated rounds had
# strung up to nine in series, 1.4 ns on the recovery paths of the record file.
proc reset_tree_nets {block} {
    set nets [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {![dict exists $nets $net]} {
                    dict set nets $net 1
                    lappend queue $net
                }
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && ![dict exists $nets $input]} {
            dict set nets $input 1
            lappend queue $input
        }
    }
    return [dict keys $nets]
}

# Marks the nets don't-touch that are not marked yet, and returns them, so that the caller can
# take the marks off again.
proc hold_nets {nets} {
    set held {}
    foreach net $nets {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}
