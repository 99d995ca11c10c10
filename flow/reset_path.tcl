# ------------------------------------------------------------------------------
# reset_path.tcl : slew on the core reset's paths to the read data
# ------------------------------------------------------------------------------

# The core reset reaches the register port's read data through the read
# multiplexer, whose nets cross the strip, and repair leaves slews up to
# 1.3 ns there (layout p14e), under the library's limit. Every pin of the
# paths from u_rst_core to u_regs.s_axi_rdata must stay under 0.6 ns at
# the slow corner, so each net on them whose loads read slower than the
# given bound gets a stronger driver of the same function, or a buffer
# behind its driver where the library has none. The held trees are left.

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
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] [get_property $pin slew_max]
    }
  }
  return $nets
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

proc repair_reset_path {bound estimate} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set nets [reset_path_nets $bound]
    if {[dict size $nets] == 0} {
      break
    }
    set resized 0
    set buffered 0
    set held 0
    dict for {name slew} $nets {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        incr held
        continue
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [$driver isDoNotTouch]} {
        incr held
        continue
      }
      set master [stronger_master [[$driver getMaster] getName]]
      if {$master ne ""} {
        replace_cell [$driver getName] $master
        incr resized
      } else {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name reset_path_buffer \
          -net_name reset_path_net
        incr buffered
      }
    }
    utl::info FLW 978 [format "core reset paths, pass %d: %d nets over %.2f ns, %d drivers resized, %d buffered, %d held" \
      $pass [dict size $nets] $bound $resized $buffered $held]
    if {$resized + $buffered == 0} {
      break
    }
    eval $estimate
  }
}
