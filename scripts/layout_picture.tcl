source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DEF_FILE)

# A placed design is shown without the supply straps and rails, which would hide the cells. A routed
# one is shown with its signal wires and without the supply nets and fill cells.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]

# The picture covers the die exactly, so that boxes in die coordinates can be drawn on it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  save_image -width $width -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_FILE)
} else {
  save_image -width $width -area $area \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_FILE)
}
