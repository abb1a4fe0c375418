# Repair of the routed top. The repair after global route worked on
# estimated wires, and the routed top can miss hold at the deskew macros'
# write data and the lanes' outputs, and slew on the longer nets. Nets
# with router markers are routed again too. Only new and resized cells
# move in the legalization, which in top route 5 moved enough
# neighbours to send 1,588 nets back to the router.
# A round reads ECO_ODB with its extraction ECO_SPEF and the router's
# markers ECO_MARKERS, and writes its own markers to ECO_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc

# The flow's stages bar their cells one by one, and load_design does not.
# Without the list, repair_design buffered a long wire of the deskew output
# registers with an HB1xp67 and left 824 ps of slew and -196.3 ps of setup
# at SS (top route 6).
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LTTPR_SDC)
set_propagated_clock [all_clocks]
# The round's incremental global route keeps the global route stage's
# layers and derating, and leaves what overflow it cannot clear in ten
# rounds to the detailed router. Without both, top route 11's first round
# was still in the global router's maze passes after 55 minutes on its 790
# nets.
source $::env(FASTROUTE_TCL)
set ::repair_routed_route_args {-congestion_iterations 10 -allow_congestion}
source [file join [file dirname [info script]] .. repair_routed.tcl]
reroute_marker_nets $::env(REPORTS_DIR)/$::env(ECO_MARKERS)
# The clock gates' scan enables hang on one buffer over the die, and with
# the gates copied by location its 16 leaf buffers took the enable 430 ps
# from the port to the gates, against 328 ps (top route 11, global route).
# Its loads get a level of branch buffers, each over a group of leaves at
# most 60 um across.
source [file join [file dirname [info script]] clock_leaves.tcl]
proc scan_enable_gate_branches { limit master } {
  set block [ord::get_db_block]
  set root [$block findInst scan_en_gates_buffer]
  if { $root == "NULL" } {
    utl::error FLW 1191 "no scan_en_gates_buffer in the database"
  }
  set root_net [[$root findITerm Y] getNet]
  set points {}
  foreach iterm [$root_net getITerms] {
    if { [string match scan_en_gates_branch_* [[$iterm getInst] getName]] } {
      return
    }
    if { ![$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  set groups [clock_leaf_groups $points $limit]
  if { [llength $groups] < 2 } {
    return
  }

  # Each branch stands at the leaf nearest its group's centre, since the
  # centre can fall on a lane. insert_buffer stopped there with a floating
  # point exception in the legalizer, so the cells are made in the database.
  set cell [[ord::get_db] findMaster $master]
  set count 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      set sum_x [expr { $sum_x + [lindex $point 1] }]
      set sum_y [expr { $sum_y + [lindex $point 2] }]
    }
    set x [expr { double($sum_x) / [llength $group] }]
    set y [expr { double($sum_y) / [llength $group] }]
    set nearest [lindex $group 0]
    foreach point $group {
      if { abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <
           abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y) } {
        set nearest $point
      }
    }
    set buffer [odb::dbInst_create $block $cell scan_en_gates_branch_$count]
    set net [odb::dbNet_create $block scan_en_gates_branch_net_$count]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  utl::info FLW 1192 "[llength $points] scan enable leaves of the clock gates under $count branch buffers"
}
set first {scan_enable_gate_branches 60.0 BUFx12f_ASAP7_75t_SL}

# the clock balance on the extracted wires, where the round asks for it
if { $::env(ECO_CLOCK_BALANCE) } {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set first "$first; balance_clock_routed 20.0 20.0 BUFx2_ASAP7_75t_L clock_balance"
}
repair_routed $::env(RESULTS_DIR)/$::env(ECO_SPEF) $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1 $first

# kept for a second detailed route after DRT-1231 (flow/lttpr/eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
