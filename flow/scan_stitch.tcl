# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

# Chains 0 to 6 hold the clk flip-flops in seven bands of equal count from
# north to south, and chain 7 the apb_clk flip-flops. Each chain runs east
# along the upper half of its band and back west along the lower half, so
# that both ends lie near its ports on the west edge.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]
}

proc centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A first stage of l1p_sync or l1p_reset_sync.
proc first_stage {inst} {
    regexp {(^|\.)meta(\[\d+\])?(\$|$)} [$inst getName]
}

# Snake order of one band: east along its upper half, west along the lower.
# Falling-edge flops go first, so that each takes the bit before the rising
# ones shift.
proc chain_order {flops} {
    set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set placed [lsort -real -decreasing -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set upper [lsort -real -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set lower [lsort -real -decreasing -index 1 [lrange $placed $half end]]
    set order [lmap entry [concat $upper $lower] {lindex $entry 0}]
    set early {}
    set late {}
    foreach inst $order {
        if {[$inst findITerm CLK_N] ne "NULL"} {
            lappend early $inst
        } else {
            lappend late $inst
        }
    }
    set order [concat $early $late]

    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set tail [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $tail
    }
    return $order
}

# A buffer at a scan port, placed in the core beside the pin.
proc port_buffer {name input output location} {
    upvar block block buffer_master master dbu dbu
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    switch [clock_root $clock_pin] {
        clk     {lappend core_flops $inst}
        apb_clk {lappend apb_flops $inst}
        default {error "scan_stitch: no clock port found for [$inst getName]"}
    }
}

set core_flops [lmap entry [lsort -real -decreasing -index 2 \
    [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $apb_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set inside [expr {[$core xMin] / double($dbu) + 5.0}]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Head of the chain, behind the input port's buffer.
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $in_net
    }
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm X] getNet]
    } else {
        foreach load $loads {
            $load disconnect
        }
        set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        set pin_y [lindex [centre [lindex [$scan_in getBPins] 0]] 1]
        port_buffer "scan_in_${chain}_buffer" $in_net $previous [list $inside $pin_y]
    }

    foreach inst [lindex $chains $chain] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Tail of the chain, into the output port's buffer.
    set out_net [$scan_out getNet]
    set driver ""
    if {$out_net ne "NULL"} {
        set driver [driver_of $out_net]
    }
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$out_net ne "NULL"} {
            $scan_out disconnect
        }
        set old $out_net
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out connect $out_net
        set pin_y [lindex [centre [lindex [$scan_out getBPins] 0]] 1]
        port_buffer "scan_out_${chain}_buffer" $previous $out_net [list $inside $pin_y]
    }

    # The tie cell that held the port low is left without loads.
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        set tie_loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr tie_loads
            }
        }
        if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]] && $tie_loads == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }

    puts [format "scan_stitch: chain %d, %s, %d flip-flops" $chain \
        [expr {$chain < $core_chains ? "clk" : "apb_clk"}] [llength [lindex $chains $chain]]]
}

# The port buffers take their supplies from the grid's connection rules.
global_connect
