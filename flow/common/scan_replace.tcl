# ==============================================================================
# scan_replace.tcl
# Scan flop replacement and scan enable hookup
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------
# scan_replace skips dont_touch instances, so flops that stay off the chains
# are held for its duration only.
set held {}
foreach pattern [expr {[info exists ::env(TXBF_SCAN_EXCLUDE)] ? $::env(TXBF_SCAN_EXCLUDE) : {}}] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] &&
        [regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
      lappend held $inst
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}

scan_replace

foreach inst $held {
  $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdfrbpq?_[12]$} $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
    incr plain_flops
  }
}

puts "Scan replacement: $scan_flops scan flops, $plain_flops plain flops left off the chains"
if {$plain_flops != [llength $held]} {
  utl::error FLW 901 "[expr {$plain_flops - [llength $held]}] flops were not replaced by scan flops"
}
