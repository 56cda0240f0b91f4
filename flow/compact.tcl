# FLOORPLAN
# The cost-down chip's slot, 288 rows of core. The starting utilization is the derivative's own figure at
# P = 8, because the slot is the chip's and not sized from the netlist.
set target_utilization 0.578
set die_frozen {2268.00 1134.00}     ;# {width height}

# SPARE CELLS
# The line buffers' logic in the channels lies up to about 1,575 um from the grid east of the bank, so
# each channel interior gets modules of its own.
set channel_spares 1

# CLOCK TREE
# At 8.417 ns the SRAM read meets without a lead, so the macros' branch lands them with the registers.
set macro_clock_lead 0.0
