# ==============================================================================
# pins.tcl
# Pin placement along the die edges
# ==============================================================================

# Ports matching a pattern, in bus order
proc txbf_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc txbf_snap {value pitch} {
  return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}

# Place pins in list order along one edge, from a start coordinate at a fixed
# pitch. North and south run west to east, east and west run south to north.
proc txbf_place_pins {pins edge start pitch} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set position $start
  foreach pin $pins {
    switch $edge {
      north {
        set location [list [txbf_snap $position 0.48] $die_y1]
        set layer Metal4
        set size {0.30 1.00}
      }
      south {
        set location [list [txbf_snap $position 0.48] $die_y0]
        set layer Metal4
        set size {0.30 1.00}
      }
      east {
        set location [list $die_x1 [txbf_snap $position 0.42]]
        set layer Metal3
        set size {1.00 0.30}
      }
      west {
        set location [list $die_x0 [txbf_snap $position 0.42]]
        set layer Metal3
        set size {1.00 0.30}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Spread pins evenly over one edge section
proc txbf_spread_pins {pins edge from to} {
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  txbf_place_pins $pins $edge [expr {$from + $pitch / 2.0}] $pitch
}
