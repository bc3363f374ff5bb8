# ============================================================================
# macros.tcl  SRAM placement, halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set banks {}
set hardbit_buffer ""
set plp_map ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {![regexp {\[(\d+)\\?\]} $name -> index]} {
            error "macros: no bank index in $name"
        }
        lappend banks [list $index $inst]
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        if {[regexp -nocase {hard|hb_} $name]} {
            set hardbit_buffer $inst
        } elseif {[regexp -nocase {map} $name]} {
            set plp_map $inst
        } else {
            error "macros: $name is neither the hard-bit buffer nor the PLP map"
        }
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8 || $hardbit_buffer eq "" || $plp_map eq ""} {
    error "macros: expected eight store banks, the hard-bit buffer and the PLP map"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Port 0 (write) pins sit on the south and west faces of an unturned macro,
# port 1 (read) pins on the north and east faces.
set write_channel   40.0
set south_channel   60.0
set west_channel    30.0
set macro_gap       60.0
set east_gap       360.0
set halo            10.0

# A top edge 0.8 um above a multiple of 6.9 um lets the router reach the
# macro's pins on met4 without overflow at its edge.
set top_pitch  6.9
set top_offset 0.8

# Sizes from the macros' masters, so that a changed view moves the channels
# with it instead of overlapping them.
proc master_size {inst} {
    upvar dbu dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $hardbit_buffer] small_width small_height
if {[master_size $plp_map] ne [list $small_width $small_height]} {
    error "macros: the hard-bit buffer and the PLP map differ in size"
}
puts [format "macros: banks %.2f x %.2f um, buffer and map %.2f x %.2f um" \
    $bank_width $bank_height $small_width $small_height]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc top_at_or_below {limit} {
    upvar top_pitch pitch top_offset offset
    expr {floor(($limit - $offset) / $pitch) * $pitch + $offset}
}

proc top_at_or_above {limit} {
    upvar top_pitch pitch top_offset offset
    expr {ceil(($limit - $offset) / $pitch) * $pitch + $offset}
}

proc snap_site {x} {
    upvar core_left left site_width site
    expr {$left + ceil(($x - $left) / $site) * $site}
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Cell store
# ----------------------------------------------------------------------------

# Banks 0 to 3 form the north row, mirrored (MX) so that the write port faces
# the north channel and the read port the read channel. Banks 4 to 7 form the
# south row, unturned, with the read port facing north.
set north_top    [top_at_or_below [expr {$core_top - $write_channel}]]
set north_bottom [expr {$north_top - $bank_height}]
set south_top    [top_at_or_above [expr {$core_bottom + $south_channel + $bank_height}]]
set south_bottom [expr {$south_top - $bank_height}]

set x [snap_site [expr {$core_left + $west_channel}]]
for {set column 0} {$column < 4} {incr column} {
    place [lindex $banks $column] $x $north_bottom MX
    place [lindex $banks [expr {$column + 4}]] $x $south_bottom R0
    set store_right [expr {$x + $bank_width}]
    set x [snap_site [expr {$store_right + $macro_gap}]]
}

puts [format "macros: read channel %.1f um, write channel %.1f um, south channel %.1f um" \
    [expr {$north_bottom - $south_top}] [expr {$core_top - $north_top}] [expr {$south_bottom - $core_bottom}]]

# ----------------------------------------------------------------------------
# East part
# ----------------------------------------------------------------------------

# The hard-bit buffer sits at the south edge beside the hard-bit pins, its
# write port facing them. The map sits between parser and extractor, with
# the parser's write controls on its west face and the extractor's read
# controls on its east face.
set hardbit_left [snap_site [expr {$store_right + $east_gap}]]
set hardbit_top  [top_at_or_above [expr {$core_bottom + $south_channel + $small_height}]]
place $hardbit_buffer $hardbit_left [expr {$hardbit_top - $small_height}] R0

set map_left [snap_site [expr {$hardbit_left + $small_width + $east_gap}]]
set map_top  [top_at_or_below [expr {($core_top + $core_bottom + $small_height) / 2}]]
place $plp_map $map_left [expr {$map_top - $small_height}] R0

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

proc soft_blockage {x1 y1 x2 y2} {
    upvar block block dbu dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# The placer would fill the gaps between banks with logic, and global routing
# then overflows at their mouths. Soft blockages keep global placement out
# while repair may still use them.
foreach row [list [lrange $banks 0 3] [lrange $banks 4 7]] {
    set first [[lindex $row 0] getBBox]
    soft_blockage $core_left [expr {[$first yMin] / double($dbu)}] \
        [expr {[$first xMin] / double($dbu)}] [expr {[$first yMax] / double($dbu)}]
    for {set column 0} {$column < 3} {incr column} {
        set west [[lindex $row $column] getBBox]
        set east [[lindex $row [expr {$column + 1}]] getBBox]
        soft_blockage [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
            [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]
    }
}
