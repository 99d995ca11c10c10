# ------------------------------------------------------------------------------
# hub_clock.tcl : hub port registers brought up to the clk mean
# ------------------------------------------------------------------------------

# The hub's time inside covers setup and hold at once only while every hub
# port register is clocked within 0.1 ns of the clk mean at every corner.
# A register on a short branch of the north band can read earlier than
# that (u_hub.hub_out_valid 0.117 ns before the mean on sign-off's slow
# extraction of layout p14g), so each hub port register more than the
# given lead before the mean on the global route gets buffers at its
# clock pin, about 0.1 ns each at the slow corner, as many as bring it
# nearest the mean (layout p15a: one buffer left u_hub.hub_out_valid
# 0.121 ns early, from 0.220 ns on the global route).

proc hub_port_registers {} {
  set names {}
  foreach end [find_timing_paths -from [get_ports -filter "direction == input" hub_*] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend names [get_full_name [[get_property $end endpoint] instance]]
  }
  foreach end [find_timing_paths -to [get_ports -filter "direction == output" hub_*] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1000000] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      lappend names [get_full_name [$start instance]]
    }
  }
  return [lsort -unique $names]
}

proc delay_early_hub_registers {lead} {
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set delayed {}
  foreach name [hub_port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || ![dict exists $arrivals $pin]} {
      continue
    }
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {$offset < -$lead} {
      set count [expr {max(1, round(-$offset / 0.1))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name hub_clock_delay -net_name hub_clock_delay
      }
      lappend delayed [format "%s %.3f (%d)" $name $offset $count]
    }
  }
  utl::info FLW 979 "hub port registers more than $lead ns before the clk mean of [format %.3f $mean] ns: \
[llength $delayed] got clock buffers ([join $delayed {, }])"
}
