set level $::env(CHECK_LEVEL)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc area { box } {
  lassign $box x0 y0 x1 y1
  return [expr { max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0) }]
}

proc clip { box limit } {
  lassign $box x0 y0 x1 y1
  lassign $limit left bottom right top
  return [list [expr { max($x0, $left) }] [expr { max($y0, $bottom) }] [expr { min($x1, $right) }] [expr { min($y1, $top) }]]
}

proc corners { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# true when value is a whole multiple of step, to a nanometre
proc on_grid { value step } {
  set count [expr { round($value / $step) }]
  return [expr { abs($value - $count * $step) < 0.001 }]
}

if { ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL: no database at $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die - - die_width die_height
puts "database $::env(CHECK_ODB)"

# keep-out: the hard placement blockage in the south-east corner
set keepout {}
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  if { ![$blockage isSoft] && abs([lindex $box 2] - $die_width) < 0.001 && [lindex $box 1] < 0.001 } {
    set keepout $box
  }
}

# cells
set cell_area 0.0
set tap_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  if { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [string match TAPCELL* $name] } {
    set tap_area [expr { $tap_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt_cells
  }
}

# utilization: core less macros with their halos and less the keep-out,
# none of which overlap
lassign [expr { [info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : {0 0} }] halo_x halo_y
set free_area [area $core]
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set box [list [expr { $x0 - $halo_x }] [expr { $y0 - $halo_y }] [expr { $x1 + $halo_x }] [expr { $y1 + $halo_y }]]
  set free_area [expr { $free_area - [area [clip $box $core]] }]
}
if { $keepout != {} } {
  set free_area [expr { $free_area - [area [clip $keepout $core]] }]
}
set utilization [expr { $cell_area / $free_area }]
set limits [dict create lane {0.48 0.66} lttpr {0.48 0.66}]
lassign [dict get $limits $level] low high
set line [format "utilization %.1f%%: %.1f um2 of cells (%.1f of them taps) in %.1f um2 of free core, halo %.2f um" \
  [expr { 100 * $utilization }] $cell_area $tap_area $free_area $halo_x]
if { $utilization < $low || $utilization > $high } {
  fail [format "%s, outside %.0f%% to %.0f%%" $line [expr { 100 * $low }] [expr { 100 * $high }]]
} else {
  puts "ok: $line"
}

# threshold voltage
set share [expr { $cells > 0 ? double($slvt_cells) / $cells : 0.0 }]
set line [format "SLVT share %.1f%%: %d of %d cells" [expr { 100 * $share }] $slvt_cells $cells]
if { $share > 0.28 } {
  fail "$line, above 28%"
} else {
  puts "ok: $line"
}

# outline
set line [format "outline %.3f x %.3f um" $die_width $die_height]
if { $level == "lane" } {
  # mirrored copies stay on the top's tracks and rails only on this grid
  if { ![on_grid $die_width 1.728] || ![on_grid $die_height 2.16] } {
    fail "$line, not on 1.728 x 2.16 um"
  } else {
    puts "ok: $line, on 1.728 x 2.16 um"
  }
} else {
  if { abs($die_width / $die_height - 2.0) > 0.01 } {
    fail "$line, not 2:1"
  } elseif { ![on_grid $die_width 0.54] } {
    fail "$line, width not on 0.54 um"
  } else {
    puts "ok: $line, 2:1"
  }
}

if { $level == "lttpr" } {
  # keep-out: a fifth of the width by a third of the height, within a site and a row
  if { $keepout == {} } {
    fail "no placement blockage in the south-east corner"
  } else {
    lassign $keepout keepout_west - - keepout_north
    set keepout_width [expr { $die_width - $keepout_west }]
    set line [format "keep-out %.3f x %.3f um" $keepout_width $keepout_north]
    if { abs($keepout_width - $die_width / 5.0) > 0.054 || abs($keepout_north - $die_height / 3.0) > 0.27 } {
      fail [format "%s, planned %.3f x %.3f" $line [expr { $die_width / 5.0 }] [expr { $die_height / 3.0 }]]
    } else {
      puts "ok: $line"
    }
  }

  # channels between lane columns and rows, and from the array to the keep-out
  set lanes {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "lane" } {
      lappend lanes [corners [$inst getBBox]]
    }
  }
  if { [llength $lanes] != 4 } {
    fail "[llength $lanes] lanes placed, not 4"
  }
  set channels {}
  foreach a $lanes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $lanes {
      lassign $b bx0 by0 bx1 by1
      if { $ay0 < $by1 && $by0 < $ay1 && $ax1 <= $bx0 } {
        lappend channels [list "between lane columns" [expr { $bx0 - $ax1 }]]
      }
      if { $ax0 < $bx1 && $bx0 < $ax1 && $ay1 <= $by0 } {
        lappend channels [list "between lane rows" [expr { $by0 - $ay1 }]]
      }
    }
  }
  set array_east 0.0
  foreach a $lanes {
    lassign $a - ay0 ax1
    if { $keepout != {} && $ay0 < $keepout_north } {
      set array_east [expr { max($array_east, $ax1) }]
    }
  }
  if { $array_east > 0.0 } {
    lappend channels [list "from lane array to keep-out" [expr { $keepout_west - $array_east }]]
  }
  set widest {}
  foreach channel $channels {
    lassign $channel name width
    if { ![dict exists $widest $name] } {
      dict set widest $name [list $width $width]
    }
    lassign [dict get $widest $name] narrow wide
    dict set widest $name [list [expr { min($narrow, $width) }] [expr { max($wide, $width) }]]
  }
  foreach name {"between lane columns" "between lane rows" "from lane array to keep-out"} {
    if { ![dict exists $widest $name] } {
      fail "no channel $name"
      continue
    }
    lassign [dict get $widest $name] narrow wide
    set line [format "channel %s %.3f to %.3f um" $name $narrow $wide]
    if { $narrow <= 0.0 || $wide > 12.0 } {
      fail "$line, outside 0 to 12 um"
    } else {
      puts "ok: $line"
    }
  }
}

if { $failures > 0 } {
  puts "check_area $level: $failures failures"
  exit 1
}
puts "check_area $level: passed"
