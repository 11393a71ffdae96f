# ==============================================================================
# edges.tcl
# Edge cells and broadcast heads held for global placement
# ==============================================================================

# Global placement sees only the top logic region. Cells that belong far
# from it kept it from converging: the pulser stage, the readback ties, the
# partitions' scan port buffers and the heads of the broadcast buses. They
# are placed here and held while global placement runs, and the placement
# hook after it releases them to the legalizer. The ports are buffered here
# first, since the flow would otherwise do it after this step.
buffer_ports

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set band_y0    [expr {round($core_y0 * $dbu)}]

# Cell driving a net, or NULL
proc txbf_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Broadcast heads
# ------------------------------------------------------------------------------
# Each net between the top logic and the partitions' north pins gets one
# buffer in the north band just east of the region, which alone drives or
# receives the partition pins. Global placement then draws the logic to the
# region's north-east corner rather than into the partitions, and the
# repair after it adds the repeaters along the band. Scan and clock nets
# are left out.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions  [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
set first_box   [[lindex $partitions 0] getBBox]
set band_x0     [expr {[$first_box xMin] + $site_width * 8}]
set band_row0   [expr {([$first_box yMax] / $row_height + 2) * $row_height}]
set head_master [[ord::get_db] findMaster sg13g2_buf_4]

set heads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set partition_pins {}
  set cell_pins      {}
  set driver         "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    if {[[$inst getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(clk|scan_in|scan_out|rb_in|rb_out|pulse_code)} $pin]} {
        set partition_pins {}
        break
      }
      lappend partition_pins $iterm
    } else {
      lappend cell_pins $iterm
    }
  }
  if {[llength $partition_pins] == 0 || [llength $cell_pins] == 0 || $driver eq "NULL"} {
    continue
  }

  # The side without the driver moves to the head's output
  set moving [expr {$driver in $partition_pins ? $cell_pins : $partition_pins}]
  set head   [odb::dbInst_create $block $head_master "broadcast_head_$heads"]
  set output [odb::dbNet_create $block "broadcast_head_net_$heads"]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $output
  }
  [$head findITerm A] connect $net
  [$head findITerm X] connect $output

  set column [expr {$heads / 20}]
  set row    [expr {$heads % 20}]
  $head setLocation [expr {$band_x0 + $column * $site_width * 12}] [expr {$band_row0 + $row * $row_height}]

  # A port's own buffer and head stand below the port
  set port_buffer [$driver getInst]
  set port_input  [$port_buffer findITerm A]
  set port_net    [expr {$port_input eq "NULL" ? "NULL" : [$port_input getNet]}]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] > 0} {
    set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    set port_x   [expr {([$port_box xMin] / $site_width) * $site_width}]
    $port_buffer setLocation $port_x [expr {$band_row0 + 18 * $row_height}]
    $port_buffer setPlacementStatus FIRM
    $head setLocation $port_x [expr {$band_row0 + 16 * $row_height}]
  }
  $head setPlacementStatus FIRM
  incr heads
}
utl::info FLW 1082 "Broadcast heads: $heads buffers in the north band"

# ------------------------------------------------------------------------------
# Core reset synchronizer
# ------------------------------------------------------------------------------
# The rst_n port buffer stands in the middle of the north band, and global
# placement drew the synchronizer between it and the region's registers,
# 1,100 um east into u_part0. Its cells stand in the region's north-east
# corner instead, beside the broadcast heads that its output reaches.
set sync_x [expr {(([$first_box xMin] - 20 * $dbu) / $site_width) * $site_width}]
set sync_y [expr {([$first_box yMax] / $row_height - 4) * $row_height}]
set synchronizer 0
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/* [$inst getName]]} {
    $inst setLocation $sync_x [expr {$sync_y - ($synchronizer % 8) * $row_height}]
    $inst setPlacementStatus FIRM
    incr synchronizer
  }
}
utl::info FLW 1084 "Core reset synchronizer: $synchronizer cells in the region's north-east corner"

# ------------------------------------------------------------------------------
# Partition scan ports
# ------------------------------------------------------------------------------
# The port buffers of the partitions' chains stand in the north band,
# straight between their port and their partition pin.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction chain] || $chain >= 32} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set x [expr {(([$box xMin] + [$box xMax]) / 2 / $site_width) * $site_width}]
    $inst setLocation $x [expr {$band_row0 + 20 * $row_height}]
    $inst setPlacementStatus FIRM
    incr scan_buffers
  }
}
utl::info FLW 1083 "Partition scan ports: $scan_buffers port buffers in the north band"

# ------------------------------------------------------------------------------
# Pulser stage
# ------------------------------------------------------------------------------
# From each pulser port back through its port buffer and the pulser stage
# cells behind it, one row each from the core's south edge, straight below
# the port.
set moved {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match pulse_* $port]} {
    continue
  }
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set row  0
  set cell [txbf_driver [$bterm getNet]]
  set path [list $cell]
  while {[llength $path] > 0} {
    set path [lassign $path cell]
    if {$cell eq "NULL" || [[$cell getMaster] isBlock] || $cell in $moved} {
      continue
    }
    set width [[$cell getMaster] getWidth]
    set cell_x [expr {(($x - $width / 2) / $site_width) * $site_width}]
    $cell setLocation $cell_x [expr {$band_y0 + ($row % 6) * $row_height}]
    $cell setPlacementStatus FIRM
    lappend moved $cell
    incr row

    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set source [txbf_driver [$iterm getNet]]
        if {$source ne "NULL" && [string match u_pulser_stage/* [$source getName]]} {
          lappend path $source
        }
      }
    }
  }
}

# Pulser stage cells that no port reaches go beside the strobe
set strobe_box [[lindex [[$block findBTerm pulse_strobe] getBPins] 0] getBBox]
set row 0
foreach inst [$block getInsts] {
  if {[string match u_pulser_stage/* [$inst getName]] && $inst ni $moved} {
    $inst setLocation [expr {([$strobe_box xMin] / $site_width) * $site_width}] \
      [expr {$band_y0 + ($row % 6) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend moved $inst
    incr row
  }
}
utl::info FLW 1080 "Pulser stage: [llength $moved] cells moved to the south band"

# ------------------------------------------------------------------------------
# Readback ties
# ------------------------------------------------------------------------------
# A tie that drives partition pins alone stands just outside the keep-out,
# level with its first pin.
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set pins  {}
  set other 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} {
      continue
    }
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend pins $load
    } else {
      incr other
    }
  }
  if {[llength $pins] == 0 || $other > 0} {
    continue
  }

  set pin       [lindex $pins 0]
  set pin_box   [$pin getBBox]
  set block_box [[$pin getInst] getBBox]
  set pin_y     [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_height) * $row_height}]
  if {[$pin_box xMin] > ([$block_box xMin] + [$block_box xMax]) / 2} {
    set tie_x [expr {[$block_box xMax] + $row_height + $site_width}]
  } else {
    set tie_x [expr {[$block_box xMin] - $row_height - $site_width - [[$inst getMaster] getWidth]}]
  }
  set tie_x [expr {($tie_x / $site_width) * $site_width}]
  $inst setLocation $tie_x $pin_y
  $inst setPlacementStatus FIRM
  incr ties
}
utl::info FLW 1081 "Readback ties: $ties cells moved beside their partition pins"

global_connect
