# ============================================================================
# pins.tcl  Port placement by the pin tables of each edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------

# Each table lists its edge's ports in placement order, west to east on the
# north and south edges and south to north on the east and west edges.
set table_dir [file join [file dirname [info script]] pins]
set edges {north south east west}

set design_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend design_ports [$bterm getName]
    }
}

set table_of [dict create]
foreach edge $edges {
    set path [file join $table_dir $edge.csv]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set columns {}
    set line_number 0
    dict set table $edge {}
    foreach line $lines {
        incr line_number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [lmap field [split $line ","] {string trim $field}]
        if {$columns eq ""} {
            set columns $fields
            foreach column {port group layer row} {
                if {$column ni $columns} {
                    error "pins: $edge.csv has no column $column"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "pins: $edge.csv line $line_number has [llength $fields] fields, not [llength $columns]"
        }
        set entry {}
        foreach column $columns field $fields {
            dict set entry $column $field
        }
        set port [dict get $entry port]
        if {[dict exists $table_of $port]} {
            error "pins: $port is in [dict get $table_of $port].csv and in $edge.csv"
        }
        if {$port ni $design_ports} {
            error "pins: $edge.csv line $line_number names $port, which the design lacks"
        }
        dict set table_of $port $edge
        dict lappend table $edge $entry
    }
}

foreach port $design_ports {
    if {![dict exists $table_of $port]} {
        error "pins: port $port is in no pin table"
    }
}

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
# Rows: centre and pitch
# ----------------------------------------------------------------------------

# The cell stream enters between the store and the hard-bit buffer, where it
# splits west to the store and east to the extractor.
dict set rows north split centre [expr {($store_right + [lindex $hardbit 0]) / 2}]
dict set rows north split pitch 4.6

# LLR ports leave through the three gaps of the store's south row, so that
# the formatter's beats run straight down from the read channel.
for {set gap 1} {$gap <= 3} {incr gap} {
    set west_bank [lindex $south_row [expr {$gap - 1}]]
    set east_bank [lindex $south_row $gap]
    dict set rows south gap$gap centre [expr {([lindex $west_bank 1] + [lindex $east_bank 0]) / 2}]
    dict set rows south gap$gap pitch 1.38
}

# Hard-bit ports sit under the buffer's write port, PLP ports under the
# extractor, east of the map.
dict set rows south hard-bit centre [expr {([lindex $hardbit 0] + [lindex $hardbit 1]) / 2}]
dict set rows south hard-bit pitch 4.6
dict set rows south extractor centre [expr {([lindex $plp_map 1] + $die_right) / 2}]
dict set rows south extractor pitch 4.6

set middle [expr {($die_top + $die_bottom) / 2}]
dict set rows east middle centre $middle
dict set rows east middle pitch 10.2
dict set rows west middle centre $middle
dict set rows west middle pitch 20.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each row is centred on its landmark in table order. The positions must rise
# along the edge through the whole table, so that the table order is the
# order on silicon.
foreach edge $edges {
    set done {}
    set row ""
    set last -1e9
    foreach entry [dict get $table $edge] {
        if {[dict get $entry row] ne $row} {
            set row [dict get $entry row]
            if {![dict exists $rows $edge $row]} {
                error "pins: $edge.csv names an unknown row $row"
            }
            if {$row in $done} {
                error "pins: the $row row of $edge.csv is split by another row"
            }
            lappend done $row
            set count 0
            foreach other [dict get $table $edge] {
                if {[dict get $other row] eq $row} {
                    incr count
                }
            }
            set pitch [dict get $rows $edge $row pitch]
            set position [expr {[dict get $rows $edge $row centre] - ($count - 1) * $pitch / 2.0}]
        }

        set port [dict get $entry port]
        if {$position <= $last} {
            error "pins: $port at [format %.3f $position] um is not past the pin before it on the $edge edge"
        }
        switch $edge {
            north {set location [list $position $die_top]}
            south {set location [list $position $die_bottom]}
            east  {set location [list $die_right $position]}
            west  {set location [list $die_left $position]}
        }
        place_pin -pin_name $port -layer [dict get $entry layer] -location $location -force_to_die_boundary
        set last $position
        set position [expr {$position + $pitch}]
    }
}
