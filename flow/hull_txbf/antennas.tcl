# ==============================================================================
# antennas.tcl
# Diodes at partition pins and top inputs, then routing settings
# ==============================================================================

# The partition's abstract has no antenna values, so the router's antenna
# check cannot see a gate inside a partition, nor a partition output that
# has no diffusion of its own on the top's side. One sg13g2_antennanp stands
# beside every partition input pin and beside every gate that a partition
# output drives, on the same net.
set block      [ord::get_db_block]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Diode on a net at a point in dbu
proc txbf_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------------
# An input's diode starts just outside the partition's edge nearest the pin,
# and the legalizer moves it past the keep-out to the nearest free site. An
# output's diodes start on the gates that it drives.
set inputs    0
set gates     0
set repeaters 0
set protected [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $row_height}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $row_height}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 4 * $site_width - 2 * $row_height}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $row_height}] $y]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] distance diode_x diode_y
    set diode_x [expr {($diode_x / $site_width) * $site_width}]
    set diode_y [expr {($diode_y / $row_height) * $row_height}]

    if {[$iterm isInputSignal]} {
      txbf_diode antenna_input_$inputs $net $diode_x $diode_y
      incr inputs

      # The router credits that diode to every gate of the net, but the
      # kit's deck counts it only for wire that joins it below the gate's
      # layer. A repeater on u_part1's bist_address[7] net, 710 um from the
      # diode, read a ratio of 200.4 there (run top-19e), so each other gate
      # of the net gets a diode of its own.
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock] ||
            [[$gate getMaster] getType] eq "CORE_ANTENNACELL" || [dict exists $protected $load]} {
          continue
        }
        txbf_diode antenna_repeater_$repeaters $net {*}[$gate getLocation]
        dict set protected $load 1
        incr repeaters
      }
      continue
    }

    # Every gate that the output drives
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$load eq $iterm || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      if {[[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      txbf_diode antenna_gate_$gates $net {*}[$gate getLocation]
      incr gates
    }
  }
}
utl::info FLW 1050 "Antenna diodes: $inputs at partition inputs, $repeaters at other gates of their nets, $gates at gates driven by partitions"

# ------------------------------------------------------------------------------
# Top inputs
# ------------------------------------------------------------------------------
# The router's antenna check leaves out the port's pin and the gate's Metal1
# pin, which the kit's deck counts. tdi passed the router at a ratio of 199.5
# and read 201.7 in the strict deck (run top-17e), so each input port's first
# gate gets a diode too.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    txbf_diode antenna_port_$ports $net {*}[$gate getLocation]
    incr ports
    break
  }
}
utl::info FLW 1051 "Antenna diodes: $ports at input ports"

global_connect
detailed_placement
check_placement -verbose

source $::env(TXBF_FLOW)/common/fastroute.tcl
