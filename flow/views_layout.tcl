read_db [file join $env(BUILD) finish.odb]
set block [ord::get_db_block]
set views $env(VIEWS)
set design $env(DESIGN)

# netlists
# Fill and antenna diodes carry no logic. The physical netlist keeps them, with the supply
# connections, for layout-versus-schematic at the chip.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
    }
}
puts "physical-only cells: $physical_only"
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# abstract
# TopMetal1 holds nothing but the supply straps, which are the block's VDD and VSS pins. Their wires
# and the vias up to them leave this session before the abstract is written, so that TopMetal1 gets
# the pins and no blockage over them, while Metal1 to Metal5 are blocked whole.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer eq $top_metal} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
