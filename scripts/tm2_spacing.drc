# ==============================================================================
# tm2_spacing.drc
# TopMetal2 space between wide lines on long runs
# ==============================================================================

# TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for more than 50 um. The kit's deck checks it as
# a separation from the wide shapes, which flagged nothing on release 1.0's
# trunk rows, 2 um apart over the whole strip. This check takes the space
# between two wide lines, which that case needs, and stops on any marker.
source($input, $topcell)
report("TopMetal2 wide line space", $report)
flat

top_metal2 = input(134, 0)
wide       = top_metal2.sized(-2.5.um).sized(2.5.um)
markers    = wide.space(5.0.um, projection_limits(50.001.um, nil))
markers.output("TM2.bR", "space of TopMetal2 lines wider than 5 um over a run of more than 50 um: 5.00 um")

puts "tm2_spacing: #{top_metal2.count} TopMetal2 polygons, #{wide.count} wide, #{markers.count} markers"
markers.each { |pair| puts "tm2_spacing: marker #{pair}" }
raise "tm2_spacing: #{markers.count} markers" if markers.count > 0 || top_metal2.count == 0
