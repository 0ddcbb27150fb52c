source flow/common.tcl
set corner $::env(VIEW_CORNER)
set work $flow(build)/views_work

# The arrival that a top computes at each of the block's input pins under the functional
# constraints' boundary: their driver on every input, loaded by the model's pin capacitance alone,
# and their derates. The model's arcs count from these arrivals.
read_liberty [lsearch -inline -glob [corner_libs $corner] *INVBUF_RVT*]
read_liberty $work/model_$corner.lib
read_verilog $work/pins_top.v
link_design pins_top

set_units -time ps -capacitance fF
set in [open constraints/func.sdc]
set boundary 0
foreach line [split [read $in] \n] {
  if {[regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} $line]
      || [regexp {^set_driving_cell .* \[all_inputs\]$} $line]} {
    eval $line
    incr boundary
  }
}
close $in
if {$boundary != 5} { error "views: func.sdc gives $boundary of the 4 global derates and the input driver" }

create_clock -name clk -period $flow(period_ps) [get_ports clk]
create_clock -name ring_clk -period $flow(ring_period_ps) [get_ports ring_clk]
set_propagated_clock [all_clocks]
set data [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
set data [lsearch -all -inline -not -exact $data ring_clk]
set_input_delay 0 -clock clk [get_ports $data]
sta::worst_slack_cmd max

set out [open $work/pins_$corner.tsv.new w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin u_block/$name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set found ""
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} { set found $time }
      }
      $paths finish
      if {$found eq ""} { error "views: no $side $edge arrival at u_block/$name" }
      puts $out [join [list $name $edge $side [format %.5f [expr {$found * 1e12}]]] \t]
    }
  }
}
close $out
file rename -force $work/pins_$corner.tsv.new $work/pins_$corner.tsv
