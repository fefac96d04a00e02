# Supply bumps of the slice
# Each rail has a bump every 50 um in both directions. The two rails share
# the rows and alternate along them 25 um apart, and the array is centred
# on the die, so both rails reach control at the south edge and the north
# band alike. pdn.tcl runs three M9 straps of the rail under every column,
# all within the pad, since M9 may be at most 2 um wide.
#
# Run alone, the file prints the feed points for the sign-off configuration:
#   tclsh flow/llc_slice/bumps.tcl 565.056 515.16

set ::bump_pitch 50.0
set ::bump_origin {VDD {20.0 32.5} VSS {45.0 32.5}}
set ::bump_pad 16.0
set ::bump_layer M9
set ::bump_strap 1.96
set ::bump_strap_offsets {-5.0 0.0 5.0}

# {x y} of each bump of a rail inside a die of the given size, in um
proc bump_sites {net width height} {
  global bump_pitch bump_origin bump_pad
  lassign [dict get $bump_origin $net] x0 y0
  set sites {}
  for {set x $x0} {$x + $bump_pad / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $bump_pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# A bump feeds every strap under its pad along the pad's whole height, so
# each one gives five points 4 um apart on each strap's centre line.
proc bump_feed_points {net width height} {
  global bump_pad bump_strap_offsets
  set points {}
  foreach site [bump_sites $net $width $height] {
    lassign $site x y
    foreach offset $bump_strap_offsets {
      for {set step -2} {$step <= 2} {incr step} {
        lappend points [list [expr {$x + $offset}] [expr {$y + $step * $bump_pad / 4}]]
      }
    }
  }
  return $points
}

if {[info exists ::argv0] && [file tail $::argv0] eq "bumps.tcl"} {
  lassign $argv width height
  foreach net {VDD VSS} {
    set points [lmap point [bump_feed_points $net $width $height] {
      format {["%s", %.3f, %.3f]} $::bump_layer {*}$point
    }]
    puts "sources.$net = \[[join $points {, }]\]"
  }
}
