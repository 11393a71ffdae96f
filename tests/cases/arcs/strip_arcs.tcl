# ==============================================================================
# strip_arcs.tcl
# Copy of a Liberty model without one pin's timing arcs
# ==============================================================================

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh strip_arcs.tcl MODEL PIN OUTPUT"
  exit 1
}
lassign $argv model pin output

set input [open $model]
set lines [split [read $input] "\n"]
close $input

# Brace depth of the pin group and of a timing group inside it
set pin_depth    -1
set timing_depth -1
set depth        0
set removed      0
set kept         {}
foreach line $lines {
  set opens  [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]

  if {$pin_depth < 0 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $name eq $pin} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set timing_depth $depth
    incr removed
  }

  if {$timing_depth < 0} {
    lappend kept $line
  }
  incr depth [expr {$opens - $closes}]

  if {$timing_depth >= 0 && $depth == $timing_depth} {
    set timing_depth -1
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    set pin_depth -1
  }
}

if {$removed == 0} {
  puts stderr "strip_arcs: $model has no timing group on pin $pin"
  exit 1
}
set stream [open $output w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "strip_arcs: $removed timing groups of pin $pin removed"
