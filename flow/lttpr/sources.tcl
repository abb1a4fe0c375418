# feed points every 25 um along each M9 strap, as in the drop analysis
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 25.0

set stream [open $::env(SOURCES_FILE) w]
puts $stream "# Written by flow/lttpr/sources.tcl (make lttpr-sources) from the top's final"
puts $stream "# database: a feed point every 25 um along each M9 strap of each rail."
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
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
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
