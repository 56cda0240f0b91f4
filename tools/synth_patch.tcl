# ARGUMENTS
set out [lindex $argv 0]
set top [lindex $argv 1]
set kinds [lindex $argv 2]
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# SPARE KINDS ONLY
# The patch's logic is mapped onto the kinds that the spare modules hold and nothing else.
set_dont_use sg13g2_*
unset_dont_use $kinds

# DESIGN
read_rtl -top $top {*}$sources
synthesize
report_cell_usage > $out/cells.rpt
write_netlist $out/patch.v
