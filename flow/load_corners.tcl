# Libraries at the slow and fast corners, parasitics and threads, for the stages after placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# Fast corner libraries (FF, 0.77 V, 0C)
set fast_libs {}
foreach flavour $vt_flavours {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}

# Typical corner libraries (TT, 0.70 V, 25C), for reports only
set typical_libs {}
foreach flavour $vt_flavours {
  lappend typical_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}

# The register files have one typical view, which serves both corners under their own derate.
# CORNER in the environment loads that corner alone, for views that must not mix corners.
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Delay cells for hold repair
# The platform's dont-use list bars every *xp* cell, the HB delay cells too. Hold repair takes
# them, since each gives two to four buffers' worth of delay in one cell.
set hold_cells [lmap size {1 2 3 4} {string cat */HB${size}xp67_ASAP7_75t_$primary_tag}]
