# KIT
set design_top flit_packer
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set rc_script $platform_dir/setRC.tcl
set site_name asap7sc7p5t

# LVT first, so flops, ties and clock buffers come from it
proc cell_libs {corner {flavours {LVT SLVT}}} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    return $files
}

# SYNTHESIS
set clock_period_ps 1176
set slvt_share_limit 0.25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 is the only flop with Q and has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set utilization_target 0.46
set aspect_ratio 1.3
set scan_cell SDFHx1_ASAP7_75t_L
set hold_allowance 0.025            ;# of cell area, for hold buffers after the tree
set die_margin 2.16                 ;# whole rows, sites and M4 tracks
set macro_channel 15.0
set macro_start_x 20.0
set macro_halo 2.0
set channel_density 60.0            ;# percent, partial blockage in macro channels
set keepout_size 24.0
set keepout_west_fraction 0.55
set keepout_north_fraction [expr {1.0 / 3.0}]
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layers_vertical_edge {M4 M6}
set pin_layers_horizontal_edge {M5}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set grid_pitch 5.4
set macro_strap_pitch 2.16
set top_strap_width 1.6
set top_strap_pitch 21.6

# PLACEMENT
set place_density 0.60
set timing_driven_overflow {30}     ;# one timing-driven pass: it alone takes about 20 minutes

# CLOCK TREE
# SLVT buffers keep the tree near 340 ps of insertion at SS, where LVT gives about 390.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# At 20 registers and 30 um the register tree of clk came out with 209 leaves at
# depths of 5 and 6 buffers, and one buffer of its last level drove 27 leaves at a
# slew of 75 ps at SS. At 30 and 40 um it has 138 leaves, all at depth 6.
set clock_cluster_size 30
set clock_cluster_diameter 40.0     ;# um
set gate_cluster_size 8             ;# clock gates, which the tree builder clusters as macros
set gate_cluster_diameter 20.0      ;# um
set clock_min_layer M5
set clock_max_layer M7
set macro_gate_cell ICGx4_ASAP7_75t_SL
set bank_gate_cell ICGx1_ASAP7_75t_L  ;# as synthesis leaves it, sized to the macro gate cell
set macro_clock_offset 45.0         ;# ps at FF, macro clock pin ahead of its registers
set macro_offset_slow 80.0          ;# ps at SS, where the tree sets the lead, about 53 ps at FF
set macro_offset_floor 72.0         ;# ps at SS, the least a pair may keep with no earlier tap
set setup_margin 0.0                ;# ps
set hold_margin 10.0                ;# ps

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# Share of each layer's tracks kept from global routing. M4 and M6 are the only
# horizontal layers over the macros and M6 already loses tracks to the power
# straps, so they keep less back (grt-1 overflowed there at a flat 0.25).
set routing_adjustment {M2 0.25 M3 0.25 M4 0.10 M5 0.20 M6 0.05 M7 0.20}
set congestion_iterations 20
set route_repair_passes 1           ;# further router calls on remaining markers, each near a full route

# FINISH
# Plain fillers only, because decap cells added after routing can break spacing to the
# wires. The placer fills beside each Vt with its own flavour.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules
