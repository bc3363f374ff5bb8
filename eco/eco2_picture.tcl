# ============================================================================
# eco2_picture.tcl  Register unit of release 1.1 with its new cells
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS_DIR)/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the ECO added: not in the starting database, fill aside
set list [open $::env(START_CELLS)]
set start [dict create]
foreach name [split [string trim [read $list]] "\n"] {
    dict set start $name 1
}
close $list

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    lassign [$inst getOrigin] x y
    lappend xs $x
    lappend ys $y
}

# Cells only, so that the highlight stands out of the routing
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The central 90% of the new cells decide the view, so that the few placed
# far away by their loads do not shrink it.
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set low [expr {$count / 20}]
set high [expr {$count - 1 - $count / 20}]
set margin [expr {30 * $dbu}]
set area [list [expr {([lindex $xs $low] - $margin) / double($dbu)}] [expr {([lindex $ys $low] - $margin) / double($dbu)}] \
              [expr {([lindex $xs $high] + $margin) / double($dbu)}] [expr {([lindex $ys $high] + $margin) / double($dbu)}]]
puts "eco2_picture: area $area"
save_image -area $area -width 1600 $::env(PICTURE_PNG)
