# ==============================================================================
# path_classes.tcl
# Setup misses grouped by path class
# ==============================================================================

foreach name {CLASS_DB CLASS_SDC CLASS_LIBS CLASS_OUT} {
  if {![info exists ::env($name)]} { error "path classes: $name is not set" }
}

# ---------------------------------------------------------------- design
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
if {[string match *.def $::env(CLASS_DB)]} {
  foreach lef $::env(CLASS_LEFS) { read_lef $lef }
  read_def $::env(CLASS_DB)
} else {
  read_db $::env(CLASS_DB)
}
# Port budgets count from the mean clock arrival once a tree exists.
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(CLASS_SDC)

if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted ($::env(CLASS_SPEF))"
} else {
  source $::env(CLASS_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- classes
# The first pattern that matches the start and end names gives the class.
set classes {
  hub_input      {^hub_(in_valid|in_data|out_ready)} {.*}
  hub_output     {.*}                                {^hub_(in_ready|out_valid|out_data)}
  ring_input     {^ring_in}                          {.*}
  ring_output    {.*}                                {^ring_out}
  port_input     {^s_axi_}                           {.*}
  port_output    {.*}                                {^s_axi_}
  trace_read     {u_trace.*u_mem/}                   {.*}
  bank_read      {u_mem/}                            {.*}
  gate_enable    {.*}                                {/GATE$}
  to_trace       {.*}                                {u_trace.*u_mem/}
  to_bank        {.*}                                {u_mem/}
}

proc short_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc class_of {start end} {
  foreach {class from to} $::classes {
    if {[regexp $from $start] && [regexp $to $end]} { return $class }
  }
  set parts [split [short_name $end] .]
  return "internal [lindex $parts 0].[lindex $parts 1]"
}

# ---------------------------------------------------------------- misses
set out [open $::env(CLASS_OUT) w]
puts $out "# setup misses by class; parasitics: $parasitics; SDC $::env(CLASS_SDC)"
puts $out [format "%-44s %7s %9s %10s  %s" class count worst total "worst path (start -> end)"]

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
array set count {}
array set worst {}
array set total {}
array set example {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [class_of $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set total($class) 0.0
    set worst($class) 1e9
  }
  incr count($class)
  set total($class) [expr {$total($class) + $slack}]
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[short_name $start] -> [short_name $end]"
  }
}

foreach class [lsort -command {apply {{a b} { expr {$::worst($a) < $::worst($b) ? -1 : 1} }}} [array names count]] {
  puts $out [format "%-44s %7d %9.3f %10.2f  %s" $class $count($class) $worst($class) $total($class) $example($class)]
}
puts $out [format "endpoints missed: %d, worst %.3f ns" [llength $ends] [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap e $ends {get_property $e slack}]] : 0.0}]]
close $out
