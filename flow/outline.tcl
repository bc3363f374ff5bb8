# ============================================================================
# outline.tcl  Die and core of the 4:1 strip
# ============================================================================

# The outline is sized from the synthesized netlist at a starting utilization
# of 45%, counted as cells, taps and macros over the core. Flip-flops count at
# the area of their scan twin, since they are swapped in this stage.
#
#   A_core = (A_cells + A_macros * (1 - f_tap)) / (0.45 - f_tap)
#   W = sqrt(4 * A_core), H = W / 4
#
# f_tap is the share of row area that the taps take: one 0.46 um tap every
# 28 um of row at a tap distance of 14 um. Rows end where the macros begin,
# so only the rows' area carries taps.

set block [ord::get_db_block]
set db [ord::get_db]

set target_utilization 0.45
set aspect_ratio 4.0
set tap_share [expr {0.46 / 28.0}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> kind]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
set core_width  [expr {sqrt($aspect_ratio * $core_area)}]
set core_height [expr {$core_width / $aspect_ratio}]

# Snap to whole sites and rows; the margin holds the pins' access.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, die %s" \
    $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]
