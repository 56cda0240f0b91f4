source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(DEF_FILE)

# The supply straps and rails would hide the cells, so the picture leaves them out.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_FILE)
