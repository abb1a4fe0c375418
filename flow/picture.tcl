read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $::env(PICTURE_BOXES) w]

proc put { channel kind box } {
  global dbu
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr { double([$box xMin]) / $dbu }] \
    [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

put $boxes die [$block getDieArea]
foreach blockage [$block getBlockages] {
  put $boxes blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "lane" } {
    put $boxes lane [$inst getBBox]
  } elseif { [$master isBlock] } {
    put $boxes macro [$inst getBBox]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    put $boxes cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put $boxes pin $box
    }
  }
}
close $boxes
