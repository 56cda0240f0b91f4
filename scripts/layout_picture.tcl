source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DEF_FILE)

# A placed design is shown without the supply straps and rails, which would hide the cells. A routed
# one is shown with its signal wires and without the supply nets and fill cells.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_FILE)
} else {
  save_image -width $width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/names false} \
    $::env(IMAGE_FILE)
}
