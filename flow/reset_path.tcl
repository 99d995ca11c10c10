# ------------------------------------------------------------------------------
# reset_path.tcl : slew on the core reset's paths to the read data
# ------------------------------------------------------------------------------

# The core reset reaches the register port's read data through the read
# multiplexer, whose nets cross the strip, and repair leaves slews up to
# 1.3 ns there (layout p14e), under the library's limit. Every pin of the
# paths from u_rst_core to u_regs.s_axi_rdata must stay under 0.6 ns at
# the slow corner, so each net on them whose loads read slower than the
# given bound is repaired as below. The held trees are left.

proc reset_path_nets {bound} {
  set nets [dict create]
  foreach end [find_timing_paths -from [get_pins u_rst_core.*/CLK] -to [get_pins u_regs.s_axi_rdata*/D] \
                 -path_delay max -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
          || [get_property $pin slew_max] <= $bound} {
        continue
      }
      dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

proc stronger_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> function drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach size {2 4 8 16} {
    if {$size > $drive && [$db findMaster ${function}_$size] ne "NULL"} {
      return ${function}_$size
    }
  }
  return ""
}

# A driver that is itself slow gets a stronger cell. Where the driver's own
# edge is fast and the wire makes the loads slow (layout p14i: a buf_4 in
# the north band reading 1.09 ns at inverters of the south band, 1.5 mm
# of wire away), a buffer halfway between the driver and the centre of
# the slow loads drives them, which halves the wire on each pass.
proc repair_reset_path {bound estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set nets [reset_path_nets $bound]
    if {[llength $nets] == 0} {
      break
    }
    set resized 0
    set buffered 0
    set held {}
    foreach net $nets {
      if {[$net isDoNotTouch]} {
        lappend held [$net getName]
        continue
      }
      set driver NULL
      set slow {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $bound} {
          lappend slow $iterm
        }
      }
      if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [llength $slow] == 0} {
        lappend held [$net getName]
        continue
      }
      set master [stronger_master [[[$driver getInst] getMaster] getName]]
      if {[get_property [sta::db_to_sta_pin $driver] slew_max] > $bound && $master ne ""} {
        replace_cell [[$driver getInst] getName] $master
        incr resized
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $slow {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $slow]
      set box [[$driver getInst] getBBox]
      set x [expr {(double($sum_x) / $count + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
      set y [expr {(double($sum_y) / $count + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $slow {sta::db_to_sta_pin $iterm}] \
        -location [list $x $y] -buffer_name reset_path_buffer -net_name reset_path_net
      incr buffered
    }
    utl::info FLW 978 [format "core reset paths, pass %d: %d nets over %.2f ns, %d drivers resized, %d nets buffered, %d held %s" \
      $pass [llength $nets] $bound $resized $buffered [llength $held] $held]
    if {$resized + $buffered == 0} {
      break
    }
    eval $estimate
  }
}
