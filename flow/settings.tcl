# Flow settings for sao_top on ASAP7, read by Yosys and OpenROAD

# Run environment
set design_top    [expr {[info exists ::env(RTL_TOP)] ? $::env(RTL_TOP) : "sao_top"}]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sao"}]
set thread_count  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]
set constraint_dir $project_dir/constraints

# Platform
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lef_dir       $platform_dir/lef
set lib_dir       $platform_dir/lib/NLDM
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set site_name     asap7sc7p5t

# Threshold flavours, LVT first
# The first flavour supplies the flops, taps, ties and hold buffers.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {L R SL}
set primary_tag [lindex $vt_tags 0]

# Slow corner libraries (SS, 0.63 V, 100C)
set slow_libs {}
set sequential_lib ""
foreach flavour $vt_flavours {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  if {$sequential_lib eq ""} {
    set sequential_lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  }
}

# Standard-cell LEFs
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Macros (typical view only)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

# Cells
# DFFHQx4 has no scan twin, so it is kept out of mapping and repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high_cell   [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low_cell    [list TIELOx1_ASAP7_75t_$primary_tag L]
set buffer_cell     BUFx2_ASAP7_75t_$primary_tag
set tap_cell        TAPCELL_ASAP7_75t_$primary_tag
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Synthesis
# ABC sees no wires, scan muxes or derates, so it maps to two thirds of the period.
set abc_delay_ps    630
set abc_load_ff     3.898

# Floorplan
set core_aspect        1.5
set core_utilization   0.56
set macro_halo         1.0
set min_row_width      14.0
# A channel of exactly the minimum lost its rows to site snapping, and with them the room for
# the line buffers' clock buffer, so channels keep 2 um more.
set channel_margin     2.0
set core_margin_y      2.16
set pin_layer_vertical_edge   M4
set pin_layer_horizontal_edge M5

# Power grid
# Register-file power (W) is an estimate, since their views carry none.
set supply_nets {VDD VSS}
set supply_pin_layer M9
set slow_supply_volts 0.63
set macro_power {fakeregfile_128x64 1.2e-3 fakeregfile_64x64 0.9e-3 fakeregfile_32x46 0.6e-3}

# Placement and routing
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.70
set tap_distance    25
set slvt_limit_pct  28
