yosys -import
package require json

set flow(root) [pwd]
set flow(build) $::env(BUILD_DIR)
source $flow(root)/flow/$::env(DESIGN)/setup.tcl
set flow(level) $::env(DESIGN)
# The constraints take the core clock period from the level
set ::env(CLK_PERIOD_PS) $flow(period_ps)
file mkdir $flow(build)/reports

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set lib_dir $flow(platform)/lib/NLDM
set vt $flow(vt_primary)VT
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
set macro_lib $lib_dir/$flow(macro_master).lib

# The lists are unpacked so that each Liberty file is read once with the same options
foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
foreach file [dict get $design files] {
  read_verilog -defer -sv $file
}
hierarchy -check -top [dict get $design top]

# Lanes keep their own hierarchy through optimization, so the replicated broadcast registers are never merged across lanes.
# A module with parameters is renamed by elaboration, so the match covers its derived names too.
set kept 0
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  foreach keep $flow(keep_modules) {
    if {[regexp [format {^\$paramod.*\\%s(\\.*)?$|^%s$} $keep $keep] $module]} {
      setattr -mod -set keep_hierarchy 1 $module
      incr kept
    }
  }
}
if {$kept == 0} {
  error "synthesis: no module of $flow(keep_modules) found to keep"
}
puts "synthesis: $kept modules keep their hierarchy"

synth -top [dict get $design top] -flatten -run :fine
synth -top [dict get $design top] -run fine:check -noabc

# Flip-flops keep their RTL names, which the equivalence proof matches on
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use {}
foreach pattern $flow(synth_dont_use) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use
opt

set constr $flow(build)/abc.constr
set out [open $constr w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$flow(vt_primary)"
puts $out "set_load 3.898"
close $out
setundef -zero
abc -script $flow(root)/flow/abc.script -D $flow(period_ps) -constr $constr {*}$liberty_args {*}$dont_use

# FLATTEN
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flow(vt_primary) H -locell TIELOx1_ASAP7_75t_$flow(vt_primary) L
insbuf -buf BUFx2_ASAP7_75t_$flow(vt_primary) A Y
opt_clean -purge

# REPORTS
tee -o $flow(build)/reports/synth_check.txt check
tee -o $flow(build)/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow(build)/1_synth.v
