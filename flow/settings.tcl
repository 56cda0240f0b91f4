# LIBRARIES
# Cells and technology come from the platform's views, which sign-off reads too. The SRAM comes from the kit.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lef $kit_dir/sg13g2_sram/lef/$macro_master.lef
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]
set layer_rc_file $platform_dir/setRC.tcl

# TIMING MODES
# The specification's functional and shift modes, and the stuck-at capture between shifts, in which scan_en
# switches the registers at the shift period. Each has its constraints in constraints/MODE.sdc.
set timing_modes {func shift capture}
set timing_scenes [concat {*}[lmap mode $timing_modes {list ${mode}_slow ${mode}_fast}]]
set setup_scenes [lmap mode $timing_modes {set mode ${mode}_slow}]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antenna*}

# FLOORPLAN
set site_name CoreSite
set target_utilization 0.52
set aspect_ratio 2.0                   ;# die width over height
set core_margin_x 20.16                ;# whole sites
set core_margin_y 22.68                ;# whole rows
set die_frozen {2358.72 1179.36}      ;# {width height}, frozen with the RTL

# MACRO BANK
# Macro 2b holds row R_b of band b and sits above its partner 2b + 1.
set macro_pattern {^u_lb\.g_macro\\?\[([0-9]+)\\?\]\.}
set merge_pattern {^u_lb\.merge\\?\[([01])\\?\]\\?\[([0-9]+)\\?\]}
set bank_columns 3
set bands_per_channel 3
set halo_pin_edge 40.0
set halo_other_edge 10.0
set channel_min 100.0
set channel_max_density 0.45           ;# partial blockage left inside each pin channel

# SCAN
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chains 7
set apb_chain 7
set core_clock_port clk
set apb_clock_port pclk
set sync_first_stage {\.meta(\$|$)}    ;# first register of sync_2ff and rst_sync

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.0

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_width 2.8                    ;# TopMetal1, the block's supply pins
set strap_pitch 75.6
set strap_offset 12.0
set macro_strap_width 3.0              ;# Metal5 across the macros
set macro_strap_pitch 40.0
set macro_strap_offset 8.5

# TIE CELLS
set tie_max_fanout 8                   ;# the kit's limit
set tie_reach 100.0                    ;# um from a tied pin to the centre of its tie cell
set tie_legalization 10.0              ;# um of the reach left for legalization

# SPARE CELLS
# Modules of spare cells for a change made in metal alone, on a grid over the logic area. The reach and
# the module's contents are derived in the floorplan notes.
set spare_reach 220.0                  ;# um, Manhattan, from any point of the logic area to a module
set spare_mouth_clearance 150.0        ;# um east of a channel mouth kept free of modules
set channel_spares 0                   ;# 1 for a row of modules inside each pin channel
set spare_module {
  sg13g2_sdfrbpq_1 2
  sg13g2_slgcp_1   1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_inv_1     2
  sg13g2_a21oi_1   2
  sg13g2_o21ai_1   2
  sg13g2_xnor2_1   1
  sg13g2_mux2_1    1
  sg13g2_buf_8     1
}

# PLACEMENT
set place_density 0.62
set timing_driven 1
set place_setup_margin 0.3             ;# ns, setup repair of the placed netlist
set macro_input_slew 0.36              ;# ns at placement, 60% of the SRAM inputs' limit

# ROUTING
# Metal1 carries the rails and pin access only.
set signal_layer_min Metal2
set signal_layer_max Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# CLOCK TREE
# Leaves drive eight sinks at most, the kit's fanout limit. The macros' clock pins hang on a branch of
# their own that taps the tree so that they are clocked ahead of the registers.
set cts_cluster_size 8
set cts_max_skew 0.3
set macro_clock_pins {*/A_CLK}
set macro_clock_lead 1.0
set macro_clock_buffer sg13g2_buf_8
set macro_root_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set apb_delay_cell sg13g2_buf_2        ;# ahead of the APB tree's root
set apb_delay_limit 24
set eco_leaf_gates {u_apb.u_cdc.u_cg_rows.u_cell u_apb.u_cg_img_size.u_cell u_lb.u_row_gate.u_cell}
set eco_leaf_sinks 6                   ;# room kept on one leaf of each gate
set hold_margin 0.05                   ;# ns, at every endpoint
set eco_setup_margin 0.05              ;# ns on the slow corner's extraction
set macro_hold_uncertainty 0.10        ;# ns at the SRAM clock pins, 0.05 above the constraints

# GLOBAL AND DETAILED ROUTING
# Routing gives every layer more room than placement's estimate does. The write bus and the shared
# macro controls cross between the channels only through the 20-um gaps between the macro columns,
# where Metal2 and Metal4 alone run north-south, so Metal2 keeps 70% of its tracks there.
set route_layer_adjustment {Metal2 0.3 Metal3 0.4 Metal4 0.05 Metal5 0.1}
set route_setup_floor -0.05            ;# worst setup on global routes that detailed routing starts from
set antenna_diode sg13g2_antennanp
set antenna_margin 10                  ;# percent below the antenna ratio limits
set route_threads 8
set route_time_limit 2400              ;# seconds; a route still failing then has not converged
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}   ;# capacitance of sign-off's maximum and minimum RC
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohm, technology LEF

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
