# Each corner's views come from a session of its own with that corner's Liberty alone, because with
# both corners loaded the fast model takes the slow corner's clock-to-output delays.
set corner $env(CORNER)
switch $corner {
    slow {
        set libraries [concat $env(SLOW_LIB) $env(MACRO_SLOW_LIBS)]
    }
    fast {
        set libraries [concat $env(FAST_LIB) $env(MACRO_FAST_LIBS)]
    }
    default {
        error "views: no views for corner $corner"
    }
}
foreach lib $libraries {
    read_liberty $lib
}

# The parasitics come first, so that the register that the port budgets count from is chosen on
# the extracted tree, as in sign-off.
read_db [file join $env(BUILD) finish.odb]
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)

set design $env(DESIGN)
set output $env(VIEW_OUTPUT)
switch $env(VIEW) {
    model {
        write_timing_model -library_name ${design}_$corner -cell_name $design $output
    }
    constraints {
        write_sdc -digits 4 $output

        # The port budgets count from the clock arrival at a register near the mean of each tree.
        # Its early and late arrival goes beside the constraints, since a model hides it.
        set file [open [file rootname $output].arrival w]
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set pin [lindex [at_mean_arrival $clock] end]
            puts $file [format "%s %.4f %.4f %s" $clock [get_property $pin arrival_min_rise] \
                [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
        close $file
    }
    default {
        error "views: unknown view $env(VIEW)"
    }
}
