# Repair of the routed lane. The M5 supply straps run to the channel
# edge, where pins placed without regard to them stood on them in lane
# route 5. The straps are cut back clear of the pins, and every net that
# the router left a marker on is routed again from its guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[$block getDieArea] yMax]
set m5 [[ord::get_db_tech] findLayer M5]

# The last rail's vias stand at the core edge, 1.08 um below the die edge.
set strap_end [expr { $top - round(0.48 * $dbu) }]
set cut 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m5 || [$box yMax] != $top } {
        continue
      }
      odb::dbSBox_create $swire $m5 [$box xMin] [$box yMin] [$box xMax] $strap_end STRIPE
      odb::dbSBox_destroy $box
      incr cut
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] != $m5 || [$box yMax] != $top } {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif { [$box yMin] < $strap_end } {
          lappend boxes [list $m5 [$box xMin] [$box yMin] [$box xMax] $strap_end]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}
utl::info FLW 1021 "$cut M5 straps cut back to [expr { double($strap_end) / $dbu }] um"

# nets with router markers
source [file join [file dirname [info script]] .. repair_routed.tcl]
reroute_marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt

# Slew and timing repair on the extracted wires. Routed, about 40 pins of
# the receive descrambler came out up to 7% over the slew limit that the
# repair after global route had met with its 20% margin.
# load_design sets no dont-use list, and without it lane route 6 took
# seven HB4xp67 hold buffers that every other stage bars.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
repair_routed $::env(RESULTS_DIR)/5_2_route_drt.spef $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
