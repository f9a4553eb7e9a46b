# Synthesis of sao_top: hierarchical mapping, flat netlist out
yosys -import
source [file join [file dirname [info script]] settings.tcl]

set synth_dir $build_dir/synth
file mkdir $synth_dir

# The register files come from their Liberty views, so their simulation models stay out.
set rtl_files [lsearch -all -inline -not -regexp $::env(RTL_FILES) {(^|/)fakeregfile_\w+\.s?v$}]

# Cell libraries as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Top-level units keep their hierarchy until mapping, so that each can be counted, and
# everything inside a unit is flattened into it. yosys-slang names every elaborated module
# after its instance path (module$top.path), and a generate scope with the instance inside
# it counts as one unit.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {![regexp "\\\$$design_top\\.(.+)\$" $module -> path]} continue
  set parts [split $path .]
  if {[llength $parts] == 1 || ([llength $parts] == 2 && [string match g_* [lindex $parts 0]])} {
    setattr -mod -set keep_hierarchy 1 [string map {[ ? ] ?} $module]
  }
}
flatten

# Arrays to flops, one word per RTL element
# Map them before synth so that every flop keeps its element's name, which the sign-off rtl check
# pairs registers by. synth's own memory pass joins neighbouring constant-index ports into wide
# ones and then folds four words into one (chroma_count[1][0] would hold the RTL's chroma_count[4]),
# and memory_dff renames the register after a read (edge_read_valid).
yosys proc
memory -nordff -nowiden

# Coarse synthesis, with constants carried across unit boundaries as in a flat run
synth -top $design_top -hieropt -run :fine
opt -full
memory_map
opt -full

# Parallel-prefix carry chains, for delay
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Clock gating
# Synchronous resets become logic first, so that reset-and-enable registers are gated too.
# dfflegalize alone turns a register whose reset overrides its enable into a plain flop with a
# feedback mux, so those are first rewritten as enable flops that also load on reset.
# No opt pass may follow dfflegalize here, since opt_dff would fold the resets back in.
techmap -map $flow_dir/reset_enable_flops.v
techmap
dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01
opt_clean
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Register names survive mapping
opt_clean
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

# Logic mapping for delay, no adder cells
setundef -zero
set constraint_file $synth_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $synth_dir/stat_modules.txt stat {*}$stat_args

# Flat netlist
# Cells get public names first, so that flattening prefixes them with their instance path.
yosys rename -enumerate c:*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# Clock gate test enable
# clockgate ties SE low, and every gate must open in shift mode, so SE follows scan_en.
set gates [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"]
foreach gate $gates {
  connect -port [string range $gate [string length $design_top/] end] SE scan_en
}
log "scan_en drives SE of [llength $gates] clock gates"

hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
insbuf -buf $buffer_cell A Y
opt_clean -purge

tee -o $synth_dir/check.txt check -mapped -assert
tee -q -o $synth_dir/stat.txt stat {*}$stat_args

# Counts per top-level unit
# A generate scope (g_*) and the instance inside it count as one unit.
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
  set name [string range $cell [string length $design_top/] end]
  set path [split $name .]
  if {[string index $name 0] eq "\$" || [llength $path] < 2} continue
  if {[string match g_* [lindex $path 0]] && [llength $path] > 2} {
    dict set units [join [lrange $path 0 1] .] 1
  } else {
    dict set units [lindex $path 0] 1
  }
}
set rest c:*
set handle [open $synth_dir/stat_units.txt w]
puts $handle [format "%-28s %8s %12s %8s" unit cells area_um2 flops]
foreach unit [concat [lsort [dict keys $units]] top] {
  if {$unit eq "top"} {
    set pattern $rest
  } else {
    set pattern "c:[string map {\[ ? \] ?} $unit].*"
    append rest " $pattern %d"
  }
  set report [tee -q -s result.string stat {*}$stat_args {*}$pattern]
  regexp {(\d+)\s+\S+\s+cells} $report -> cells
  regexp {Chip area for [^:]*: ([0-9.]+)} $report -> area
  set listed [string trim [tee -q -s result.string select -list {*}$pattern t:DFF* %i]]
  set flops [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
  puts $handle [format "%-28s %8d %12.1f %8d" $unit $cells $area $flops]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design_top.v
