# ==============================================================================
# taps_cases.tcl
# Layouts for the supply tap check's self-test
# ==============================================================================

# Run as openroad -no_init -exit with TAPS_CASES naming the output folder
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

set db         [ord::get_db]
set tech       [$db getTech]
set dbu        [$tech getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2   [$tech findVia TopVia2EWNS]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ------------------------------------------------------------------------------
# Good layout
# ------------------------------------------------------------------------------
# The top's rows and taps at a smaller scale, in um. VDD_tap1 and VSS_tap1
# stand 5 um apart, so the VDD row's piece ends at VDD_tap1's east edge.
set die      {0.00 0.00 400.00 200.00}
set vss_row  {10.00 140.00 390.00 160.00}
set vdd_row  {20.00 162.00 380.00 182.00}
set vdd_feed {136.00 20.00 150.00 182.00}
set row_via  {207.00 172.00}

set good [dict create \
  cuts {{125.00 155.00} {280.00 310.00}} \
  taps {
    VDD_tap0 {net VDD x0  80.00 x1 100.00}
    VSS_tap0 {net VSS x0 130.00 x1 150.00}
    VDD_tap1 {net VDD x0 260.00 x1 280.00}
    VSS_tap1 {net VSS x0 285.00 x1 305.00}
  } \
  wire {} \
  fill {}]

# Fill squares on a grid from the north west corner, kept from all other
# TopMetal2 as the flow's fill is
set fill_size    8.00
set fill_pitch  12.00
set fill_space   4.90
set fill_margin  2.00

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
proc supply_net {block name type} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  return [odb::dbSWire_create $net ROUTED]
}

proc strap {swire layer box} {
  lassign $box x0 y0 x1 y1
  odb::dbSBox_create $swire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

proc pin {net name box} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $bpin $::top_metal2 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
}

# The case's options replace those of the good layout. A tap's pin runs from
# its row's south edge and its metal from the row's north edge, both to the
# die's north edge, unless the tap says otherwise.
proc draw_case {name {options {}}} {
  set case [dict merge $::good $options]
  set chip  [odb::dbChip_create $::db $::tech]
  set block [odb::dbBlock_create $chip $name]
  $block setDieArea [odb::new_Rect {*}[lmap value $::die {dbu $value}]]
  set die_top [lindex $::die 3]

  set swires [dict create \
    VSS [supply_net $block VSS GROUND] \
    VDD [supply_net $block VDD POWER]]
  set rows  [dict create VSS $::vss_row VDD $::vdd_row]
  set metal [list $::vss_row $::vdd_row]

  # Rows
  strap [dict get $swires VSS] $::top_metal2 $::vss_row
  lassign $::vdd_row row_x0 row_y0 row_x1 row_y1
  foreach cut [dict get $case cuts] {
    strap [dict get $swires VDD] $::top_metal2 [list $row_x0 $row_y0 [lindex $cut 0] $row_y1]
    set row_x0 [lindex $cut 1]
  }
  strap [dict get $swires VDD] $::top_metal2 [list $row_x0 $row_y0 $row_x1 $row_y1]
  strap [dict get $swires VDD] $::top_metal1 $::vdd_feed
  odb::dbSBox_create [dict get $swires VDD] $::top_via2 {*}[lmap value $::row_via {dbu $value}] STRIPE

  # Taps
  dict for {tap shape} [dict get $case taps] {
    set row   [dict get $rows [dict get $shape net]]
    set shape [dict merge [dict create pin_net [dict get $shape net] \
                                       pin_y0 [lindex $row 1] metal_y0 [lindex $row 3] \
                                       metal_y1 $die_top pin_y1 $die_top] $shape]
    dict with shape {
      strap [dict get $swires $net] $::top_metal2 [list $x0 $metal_y0 $x1 $metal_y1]
      pin [$block findNet $pin_net] $tap [list $x0 $pin_y0 $x1 $pin_y1]
      lappend metal [list $x0 $metal_y0 $x1 $metal_y1]
    }
  }

  # Signal wire, as steps of the wire encoder
  set wire [dict get $case wire]
  if {[llength $wire] > 0} {
    set net     [odb::dbNet_create $block trigger]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set xs {}
    set ys {}
    foreach step $wire {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        path  {
          set layer $values
          $encoder newPath [$::tech findLayer $layer] ROUTED
        }
        point {
          $encoder addPoint {*}[lmap value $values {dbu $value}]
          set last $values
          if {$layer eq "TopMetal2"} {
            lappend xs [lindex $values 0]
            lappend ys [lindex $values 1]
          }
        }
        via   {
          set layer TopMetal2
          $encoder addTechVia $::top_via2
          lappend xs [lindex $last 0]
          lappend ys [lindex $last 1]
        }
        rect  { $encoder addRect {*}[lmap value $values {dbu $value}] }
      }
    }
    $encoder end
    lappend metal [list [expr {[tcl::mathfunc::min {*}$xs] - 1.00}] [expr {[tcl::mathfunc::min {*}$ys] - 1.00}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + 1.00}] [expr {[tcl::mathfunc::max {*}$ys] + 1.00}]]
  }

  # Fill
  set fill [dict get $case fill]
  lassign $::die die_x0 die_y0 die_x1 die_y1
  for {set x [expr {$die_x0 + $::fill_margin}]} {$x + $::fill_size <= $die_x1 - $::fill_margin} {set x [expr {$x + $::fill_pitch}]} {
    for {set y [expr {$die_y1 - $::fill_margin - $::fill_size}]} {$y >= $die_y0 + $::fill_margin} {set y [expr {$y - $::fill_pitch}]} {
      set keepout [list [expr {$x - $::fill_space}] [expr {$y - $::fill_space}] \
                        [expr {$x + $::fill_size + $::fill_space}] [expr {$y + $::fill_size + $::fill_space}]]
      if {[lsearch -exact [lmap box $metal {overlaps $box $keepout}] 1] < 0} {
        lappend fill [list $x $y [expr {$x + $::fill_size}] [expr {$y + $::fill_size}]]
      }
    }
  }
  foreach box $fill {
    lassign $box x0 y0 x1 y1
    odb::dbFill_create $block 0 0 $::top_metal2 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }

  write_db [file join $::env(TAPS_CASES) $name.odb]
  puts "taps cases: wrote $name.odb with [dict size [dict get $case taps]] taps and [llength $fill] fill shapes"
  odb::dbChip_destroy $chip
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
file mkdir $::env(TAPS_CASES)
set taps [dict get $good taps]

draw_case taps_good

# Pin and metal of VDD_tap0 end 10 um short of the north edge
set short_taps $taps
dict set short_taps VDD_tap0 pin_y1   190.00
dict set short_taps VDD_tap0 metal_y1 190.00
draw_case taps_pin_short [dict create taps $short_taps]

# A fill square 1 um east of VSS_tap1, inside its 2 um margin
draw_case taps_fill_in_corridor {fill {{306.00 186.00 312.00 194.00}}}

# No cut under VSS_tap1, so the VDD row crosses its corridor
draw_case taps_row_not_cut {cuts {{125.00 155.00}}}

# Metal of VSS_tap1 ends 10 um below the top of its pin
set bare_taps $taps
dict set bare_taps VSS_tap1 metal_y1 190.00
draw_case taps_pin_not_metal [dict create taps $bare_taps]

# VSS_tap0 drawn only from the VDD row's south edge up, 2 um clear of its row
set floating_taps $taps
dict set floating_taps VSS_tap0 pin_y0   162.00
dict set floating_taps VSS_tap0 metal_y0 162.00
draw_case taps_not_joined [dict create taps $floating_taps]

draw_case taps_missing_pin [dict create taps [dict remove $taps VSS_tap1]]

# A TopMetal2 wire of another net across VDD_tap0's corridor
draw_case taps_signal_wire {wire {{path TopMetal2} {point 60.00 191.00} {point 120.00 191.00}}}

# ------------------------------------------------------------------------------
# Cases the check misses
# ------------------------------------------------------------------------------
# The same wire reached from TopMetal1 through a TopVia2
draw_case taps_signal_via {wire {
  {path TopMetal1} {point 60.00 100.00} {point 60.00 191.00} {via} {point 120.00 191.00}
}}

# A TopMetal2 patch of the wire, over VDD_tap0, given relative to its point
draw_case taps_signal_patch {wire {
  {path TopMetal2} {point 40.00 191.00} {point 60.00 191.00} {rect 25.00 -1.00 30.00 1.00}
}}

# VDD_tap1 1 um west of its row's piece, which the cut ends at x 259 um
set gap_taps $taps
dict set gap_taps VDD_tap1 metal_y0 162.00
draw_case taps_row_gap [dict create cuts {{125.00 155.00} {259.00 310.00}} taps $gap_taps]

# Pin VSS_tap0 on the VDD net, drawn in VSS metal
set swapped_taps $taps
dict set swapped_taps VSS_tap0 pin_net VDD
draw_case taps_pin_on_other_net [dict create taps $swapped_taps]
