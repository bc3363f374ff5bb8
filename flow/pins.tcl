# ============================================================================
# pins.tcl  Port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Landmarks from the placed macros
# ----------------------------------------------------------------------------

set south_row {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [$inst getOrient] eq "R0"} {
        lappend south_row [list $left $right]
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        if {[regexp -nocase {hard|hb_} [$inst getName]]} {
            set hardbit [list $left $right]
        } else {
            set plp_map [list $left $right]
        }
    }
}
set south_row [lsort -real -index 0 $south_row]
set store_right [lindex $south_row end 1]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Bits of a bus from bit 0 up, as the database names them.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places the ports in order, from the given start along the edge.
proc place_row {ports edge start pitch} {
    upvar die_left left die_right right die_bottom bottom die_top top
    set layer [expr {$edge in {north south} ? "met2" : "met3"}]
    set position $start
    foreach port $ports {
        switch $edge {
            north {set location [list $position $top]}
            south {set location [list $position $bottom]}
            east  {set location [list $right $position]}
            west  {set location [list $left $position]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Start of a row of ports centred on a point.
proc centred {center count pitch} {
    expr {$center - ($count - 1) * $pitch / 2.0}
}

# ----------------------------------------------------------------------------
# North: cell input and bootstrap, with the core clock and reset
# ----------------------------------------------------------------------------

# The cell stream enters between the store and the hard-bit buffer, where it
# splits west to the store and east to the extractor.
set north_ports [concat clk rst_n cell_valid cell_ready cell_frame_start cell_preamble \
    cell_subframe_start [bus cell_data 32] bs_valid [bus bs_l1b_mode 3]]
set north_pitch 4.6
set split [expr {($store_right + [lindex $hardbit 0]) / 2}]
place_row $north_ports north [centred $split [llength $north_ports] $north_pitch] $north_pitch

# ----------------------------------------------------------------------------
# South: LLR link, hard-bit link and PLP cell output
# ----------------------------------------------------------------------------

# LLR ports leave through the three gaps of the store's south row, a third in
# each, so that the formatter's beats run straight down from the read channel.
set llr_ports [concat llr_valid llr_ready llr_add llr_first llr_last llr_code llr_abort \
    [bus llr_mask 8] [bus llr_addr 11] [bus llr_data 48]]
set llr_pitch 1.38
set per_gap [expr {int(ceil([llength $llr_ports] / 3.0))}]
for {set gap 0} {$gap < 3} {incr gap} {
    set center [expr {([lindex $south_row $gap 1] + [lindex $south_row [expr {$gap + 1}] 0]) / 2}]
    set ports [lrange $llr_ports [expr {$gap * $per_gap}] [expr {($gap + 1) * $per_gap - 1}]]
    place_row $ports south [centred $center [llength $ports] $llr_pitch] $llr_pitch
}

# Hard-bit ports sit under the buffer's write port.
set hb_ports [concat hb_valid hb_ready hb_last [bus hb_data 32]]
set hb_pitch 4.6
set center [expr {([lindex $hardbit 0] + [lindex $hardbit 1]) / 2}]
place_row $hb_ports south [centred $center [llength $hb_ports] $hb_pitch] $hb_pitch

# PLP ports sit under the extractor, east of the map.
set plp_ports [concat plp_valid plp_ready plp_first plp_last [bus plp_slot 2] [bus plp_data 32]]
set plp_pitch 4.6
set center [expr {([lindex $plp_map 1] + $die_right) / 2}]
place_row $plp_ports south [centred $center [llength $plp_ports] $plp_pitch] $plp_pitch

# ----------------------------------------------------------------------------
# East: APB with its clock and reset
# ----------------------------------------------------------------------------

set apb_ports [concat [bus apb_prdata 32] apb_pready apb_pslverr apb_irq apb_psel apb_penable \
    apb_pwrite apb_clk apb_rst_n [bus apb_paddr 12] [bus apb_pwdata 32]]
set apb_pitch 10.2
set center [expr {($die_top + $die_bottom) / 2}]
place_row $apb_ports east [centred $center [llength $apb_ports] $apb_pitch] $apb_pitch

# ----------------------------------------------------------------------------
# West: test and scan
# ----------------------------------------------------------------------------

# Chains run from north to south, each chain's input beside its output.
set west_ports {}
for {set chain 7} {$chain >= 0} {incr chain -1} {
    lappend west_ports "scan_out\[$chain\]" "scan_in\[$chain\]"
    if {$chain == 4} {
        lappend west_ports scan_en test_mode
    }
}
set west_pitch 20.4
place_row $west_ports west [centred $center [llength $west_ports] $west_pitch] $west_pitch
