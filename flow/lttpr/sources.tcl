# Feed points of the chip grid above the core: a feed every 25 um along
# each M9 strap of each rail. A feed is pad-wide, as the plan has it: the
# chip grid's strap crosses the M9 strap over feed_width um, and the feed
# is given as points 1 um apart across that width. Single points, as
# written before, made the strap's own resistance next to each point part
# of the drop.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 25.0
set feed_width 5.0

set stream [open $::env(SOURCES_FILE) w]
puts $stream "# Written by flow/lttpr/sources.tcl (make lttpr-sources) from the top's final"
puts $stream "# database: a feed every 25 um along each M9 strap of each rail, each feed"
puts $stream "# $feed_width um wide along the strap, given as points 1 um apart."
puts $stream "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == "M9" } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set points {}
  foreach strap [lsort -unique $straps] {
    lassign $strap x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2.0 / $dbu }]
    for { set y [expr { double($y0) / $dbu + $pitch / 2 }] } { $y < double($y1) / $dbu } { set y [expr { $y + $pitch }] } {
      for { set offset [expr { -$feed_width / 2 }] } { $offset <= $feed_width / 2 + 0.001 } { set offset [expr { $offset + 1.0 }] } {
        set point_y [expr { $y + $offset }]
        if { $point_y > double($y0) / $dbu && $point_y < double($y1) / $dbu } {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 1125 "no M9 strap on $net to feed"
  }
  puts $stream "sources.$net = \["
  foreach point $points {
    puts $stream "  $point,"
  }
  puts $stream "\]"
}
close $stream
utl::info FLW 1126 "feed points written to $::env(SOURCES_FILE)"
