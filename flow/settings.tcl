# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_64x256.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib
set sdc_func [file normalize [file dirname [info script]]/../constraints/iau_func.sdc]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
# SLVT serves setup repair from the clock tree on. Before routing the
# repair sizes every cell together and took 23% of them to SLVT, so each
# repair is followed by a pass that gives SLVT cells with slack back to LVT,
# at falling margins of setup slack. On run 8's global route that pass took
# SLVT from 24.2% to 17.2% for 0.2 ps of worst slack. Power recovery in the
# repair itself changed nothing.
set slvt_cells {*_ASAP7_75t_SL}
set slvt_margins {60 40 25 15 10 6} ;# ps
set slvt_cap 20.0          ;# percent of standard cells, against 28% allowed

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set start_utilization 0.56
set aspect_ratio 1.6
set core_margin_x 2.16     ;# 20 pairs of sites, so M1 tracks stay in step
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

# MACROS
set macro_halo 2.0
set west_band 14.0         ;# intake and response registers
set residency_channel 16.0 ;# residency logic between bitmap and counter columns
set residency_gap 12.0     ;# collision logic before the op queue
set queue_channel 16.0     ;# op queue read and write logic
set line_channel 16.0      ;# working lines in front of the line macros
set bitmap_pattern {*bitmap*}
set counter_pattern {*counter*}
set queue_pattern {*opqueue*}
set line_pattern {*linebuf*}

# PINS
set edge_pin_layer M4
set end_pin_layer M5
set clock_pin_layer M7
set pin_corner_keepout 10.0

# POWER GRID
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_pitch 10.24      ;# 40 reserved-track periods
set rail_reach 4.0         ;# farthest rail end from a strap of its net
set channel_strap_margin 0.2
set channel_strap_gap 1.0
set trunk_layer M8
set trunk_width 0.072
set trunk_pitch 2.56       ;# 10 reserved-track periods
set top_layer M9
set top_width 1.6
set top_pitch 10.24
set stack_cut_pitch {0.08 0.08}
set top_cut_pitch {0.114 0.114}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# REPORTS
# Paths of interest: kind and pattern of the start, then of the end.
set report_paths {
  ex2_loop       {cells u_core.g_lane*.u_lane.ex2_* cells u_core.g_lane*.u_lane.result_new*}
  bitmap_address {{} {} pins *u_bitmap.u_ram/addr_in*}
  req_ready      {{} {} ports req_ready}
}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set picture_width 1400

# CLOCK TREE
# Root-level gates are the RTL's own gate instances; gates that synthesis
# infers for register enables are leaves of the tree.
set root_gate_pattern {*.u_icg}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead 50.0   ;# ps, the macros' hold
set sram_tap_delay 25.0    ;# ps, first guess for tap cell and wire
set sram_tap_per_micron 0.3 ;# ps of cost for each micron from tap to macro
set sram_tap_rounds 4
set sram_tap_buffer BUFx8_ASAP7_75t_L
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
