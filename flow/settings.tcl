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
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 is the only flop with Q and has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SHARED BY STAGES
# Settings that only one stage reads stand at the head of that stage's script, so that
# a change to one of them reruns that stage and those after it, not the whole flow.
set scan_cell SDFHx1_ASAP7_75t_L
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L

# PLACEMENT AND GLOBAL ROUTING
# Extra sites on both sides of the shifter's and assembler's cells: two in global
# placement, one in every legalization.
set datapath_padding {global 2 detail 1}

# Share of each layer's tracks kept from global routing, from what the layer really
# loses: the M1 and M2 rails and pin access on M2 and M3, the grid's M2 to M5 stacks on
# M3 and M4, the straps and their stacked vias on M5 and M6, and the M5 to M8 stacks and
# the clock trunks on M7. The routability pass of global placement reads them too.
set routing_adjustment {M2 0.50 M3 0.35 M4 0.30 M5 0.30 M6 0.30 M7 0.25}

# CLOCK TREE AND REPAIR
set clock_min_layer M5
set clock_max_layer M7
set macro_clock_offset 45.0         ;# ps at FF, macro clock pin ahead of its registers

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# FINISH
# Plain fillers only, because decap cells added after routing can break spacing to the
# wires. The placer fills beside each Vt with its own flavour.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules
