# ---------------------------------------------------------------------------
# floorplan.tcl : top outline, lane strips, frame queues and pins
# ---------------------------------------------------------------------------
# ===========================================================================
# Outline
# ===========================================================================
# The core is fixed since the RTL freeze, from the sizing for the flat utilization target, on the M7
# pitch and the row height. 2.16 um between die and core keep the pins clear of the rows.
set core_margin  2.160
set halo         {1.512 0.540}
set row_height   0.270

proc on_pitch {value pitch} {
  return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

lassign $floorplan(core,ctb_top) core_width core_height
if {$core_width != [on_pitch $core_width 0.064] || $core_height != [on_pitch $core_height $row_height]} {
  error "floorplan: core $core_width by $core_height is off the M7 pitch or the row height"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $tech(site) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source build/tech/tracks.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ===========================================================================
# Lane strips
# ===========================================================================
# Lanes 0 to 3 stand west to east from the north edge, abutting, on a multiple of the M5 pitch so
# their pins land on the top's tracks. Lanes 1 and 3 are mirrored, which puts the pins of each
# pair next to each other.
set lane_master [[ord::get_db] findMaster ctb_lane]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_pitch  [expr {ceil($lane_width / 0.048) * 0.048}]
set lane_bottom [on_pitch [expr {$core_top - $lane_height}] 0.048]

set lanes [lsort [lmap cell [get_cells -filter "ref_name == ctb_lane"] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  error "floorplan: expected four lanes, found [llength $lanes]"
}
foreach lane $lanes {
  set index [string index $lane end]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $lane -orientation $orientation \
    -location [list [on_pitch [expr {$core_left + $index * $lane_pitch}] 0.048] $lane_bottom]
}
set lanes_right [expr {$core_left + 4 * $lane_pitch}]

# ===========================================================================
# Frame queues
# ===========================================================================
# East column above the south channel, pins on the west edge facing the frame builders; stream 0
# to the north. Origins on the M4 pitch put the pins on tracks.
set queue_width  [lindex $tech(size,fakeram7_256x256) 0]
set queue_height [lindex $tech(size,fakeram7_256x256) 1]
set queue_x      [on_pitch [expr {$core_right - $queue_width}] 0.048]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set queue [$inst getName]
  regexp {g_stream\\?\[(\d)\\?\]} $queue -> stream
  set queue_y [on_pitch [expr {$core_top - ($stream + 1) * $queue_height - $stream * 2.0}] 0.048]
  place_macro -macro_name $queue -orientation R0 -location [list $queue_x $queue_y]
}

# ===========================================================================
# Pins
# ===========================================================================
source flow/ctb_top/pins.tcl
