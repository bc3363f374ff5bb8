# ============================================================================
# eco2.tcl  LAST_ERROR functional ECO on the kit-update database
# ============================================================================

# The setup, the do-not-use list and the first procedures follow
# eco/eco.tcl, and driver_of follows flow/scan_stitch.tcl. Those scripts are
# kept as release 1.0 signed them off, so this one carries its own copies.

set eco_dir      $::env(ECO_DIR)
set kit_dir      $::env(KIT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set step         $::env(ECO_STEP)
set flow_dir     [file normalize [file join [file dirname [info script]] .. flow]]
set prefix       eco2_

# ----------------------------------------------------------------------------
# Design, corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The flow's form of func, with scan_en free, so that shift paths are
# timed for hold too.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The kit's met1 to met3 values replace the platform's after it is read.
source $platform_dir/setRC.tcl
source $kit_dir/layer_rc.tcl

source $flow_dir/routing_layers.tcl
source $flow_dir/global_route.tcl
source $flow_dir/tie_padding.tcl

# ----------------------------------------------------------------------------
# Do-not-use list
# ----------------------------------------------------------------------------

set banned {}
set kit_list [open $kit_dir/dont_use.txt]
foreach line [split [read $kit_list] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
        lappend banned $name
    }
}
close $kit_list
if {[llength $banned] == 0} {
    error "ECO2: $kit_dir/dont_use.txt lists no cell"
}
set dont_use [concat $banned $::env(DONT_USE_CELLS)]
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Master, place and orientation of every instance, and the pins of every
# signal net, to find afterwards what an edit touched.
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_terms $net]
        }
    }
    return [list $cells $pins]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terms]
}

# Instances that are new or whose master or place changed since the snapshot
proc changed_cells {block before} {
    set cells [lindex $before 0]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Wires of the nets whose pins changed or moved are destroyed, so that the
# router routes them again from the updated guides.
proc clear_touched_wires {block before label} {
    set pins [lindex $before 1]
    set touched [dict create]
    foreach inst [changed_cells $block $before] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set name [$net getName]
            if {![dict exists $pins $name] || [dict get $pins $name] ne [net_terms $net]} {
                dict set touched $name $net
            }
        }
    }
    set cleared 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "ECO2 $label: [dict size $touched] nets touched, $cleared wires cleared"
    return [dict keys $touched]
}

# Start cells are locked, so that legalization moves only the new ones, and
# are set back to PLACED after it. New cells keep a free site on either side,
# because a cone packed into every gap left the router short of pin access.
proc legalize_new {block start_cells} {
    set locked {}
    set new {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend new $inst
        }
    }
    set_placement_padding -instances $new -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $new -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Start cells are locked and marked do-not-touch for the steps that may move
# or size cells on their own (repair, antenna diodes); repair would otherwise
# shift placed neighbours to make room for its buffers.
proc hold_start_cells {block start_cells} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc release_start_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        set line "ECO2 $label: $corner"
        foreach {side name} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            append line [format " %s %.3f" $name [get_property [lindex $paths 0] slack]]
        }
        puts $line
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net and the nets that start buffers repeat it on, each with its driver's
# centre. New buffers are not followed, or a new buffer could be given its
# own output as input.
proc repeated_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [driver_of $current]
        if {$driver eq ""} {
            set ports [$current getBTerms]
            if {[llength $ports] == 0} {
                continue
            }
            set bbox [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
            set place [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        } else {
            set place [centre [$driver getInst]]
        }
        lappend found [list $current $place]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [dict exists $::start_names [$inst getName]] &&
                [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# The copy of a net nearest to a place
proc nearest_copy {net place} {
    set best $net
    set best_distance ""
    foreach entry [repeated_nets $net] {
        lassign $entry copy copy_place
        set d [distance $place $copy_place]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $copy
            set best_distance $d
        }
    }
    return $best
}

# Whether a clock net carries clk unchanged: through buffers and an even
# number of inverters, with no clock gate
proc ungated_clock {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "clk" && !$inverted}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(clkinv|inv|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sky130_fd_sc_hd__(clkbuf|buf)_\d+$} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# The kit-update rule: an AOI or OAI cell takes the smallest allowed drive of
# its own family.
proc replacement_of {name dont_use} {
    set output_pin ""
    foreach pin [get_lib_pins -quiet */$name/*] {
        if {[get_property $pin direction] eq "output"} {
            set output_pin $pin
        }
    }
    set function [get_property $output_pin function]
    set output_name [get_name $output_pin]
    set family [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $name ""] ""]
    if {![regexp {^[ao][0-9b]*(oi|ai)$} $family]} {
        error "ECO2: no kit-update rule replaces $name"
    }
    set best ""
    set best_area 0.0
    set candidates {}
    foreach cell [get_lib_cells -quiet */sky130_fd_sc_hd__${family}_*] {
        lappend candidates [get_name $cell]
    }
    foreach candidate [lsort -unique $candidates] {
        if {[lsearch -exact $dont_use $candidate] >= 0} {
            continue
        }
        set pin [lindex [get_lib_pins -quiet */$candidate/$output_name] 0]
        if {$pin eq "" || [get_property $pin function] ne $function} {
            continue
        }
        set area [get_property [lindex [get_lib_cells */$candidate] 0] area]
        if {$best eq "" || $area < $best_area} {
            set best $candidate
            set best_area $area
        }
    }
    if {$best eq ""} {
        error "ECO2: no allowed cell replaces $name"
    }
    return $best
}

# Brackets inside a name are escaped, as the netlist reader stores them for
# the start cells. Unescaped, a name such as r[0]$_DFF_ reads as a bus bit
# in the netlist and SPEF, and its pins lose their parasitics.
proc database_name {name} {
    string map {"[" "\\[" "]" "\\]"} $name
}

# The next drive of a cell's own family, with the same function, or ""
proc next_drive {name dont_use} {
    set family [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $name ""] ""]
    set area [get_property [lindex [get_lib_cells */$name] 0] area]
    set output ""
    foreach pin [get_lib_pins -quiet */$name/*] {
        if {[get_property $pin direction] eq "output"} {
            set output $pin
        }
    }
    set best ""
    set best_area 0.0
    set candidates [lsort -unique [lmap cell [get_lib_cells -quiet */sky130_fd_sc_hd__${family}_*] {get_name $cell}]]
    foreach candidate $candidates {
        set candidate_area [get_property [lindex [get_lib_cells */$candidate] 0] area]
        set pin [lindex [get_lib_pins -quiet */$candidate/[get_name $output]] 0]
        if {[lsearch -exact $dont_use $candidate] >= 0 || $candidate_area <= $area || $pin eq "" ||
            [get_property $pin function] ne [get_property $output function]} {
            continue
        }
        if {$best eq "" || $candidate_area < $best_area} {
            set best $candidate
            set best_area $candidate_area
        }
    }
    return $best
}

# New gates whose output still breaks the slew limit take the next drive of
# their family. repair_design buffers their loads instead, which leaves a
# weak gate such as a2111oi_0 over the limit on its own output.
proc upsize_slow_gates {block start_cells dont_use} {
    set limit [sta::max_slew_check_limit]
    set db [ord::get_db]
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [$inst findITerm CLK] ne "NULL" || [string first "\\" $name] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] <= $limit} {
                continue
            }
            set master [next_drive [[$inst getMaster] getName] $dont_use]
            if {$master ne "" && [$inst swapMaster [$db findMaster $master]]} {
                incr resized
            }
        }
    }
    return $resized
}

proc read_list {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

proc write_list {path names} {
    set file [open $path w]
    foreach name $names {
        puts $file $name
    }
    close $file
}

# Names of the instances of the starting database
proc start_cells {eco_dir} {
    set cells [dict create]
    foreach name [read_list $eco_dir/start_cells.txt] {
        dict set cells $name 1
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {
    place {
        set start [dict create]
        foreach inst [$block getInsts] {
            dict set start [$inst getName] 1
        }
        write_list $eco_dir/start_cells.txt [lsort [dict keys $start]]
        set ::start_names $start

        # Filler cells and metal fill come back after routing.
        remove_fillers
        set fills 0
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
            incr fills
        }
        puts "ECO2 place: $fills metal fill shapes removed"
        set before [snapshot $block]
        global_route -start_incremental

        # Cones from the edit list
        set added {}
        set flops {}
        set clocks {}
        set old_data {}
        set changed {}
        set chains {}
        set edits [open $eco_dir/edits.txt]
        foreach line [split [read $edits] "\n"] {
            if {$line eq ""} {
                continue
            }
            set words [split $line " "]
            switch [lindex $words 0] {
                cell - flop {
                    lassign $words kind name master
                    set name [database_name $name]
                    if {$kind eq "flop"} {
                        # New registers are scan flip-flops from the start.
                        set master [regsub {^sky130_fd_sc_hd__} $master sky130_fd_sc_hd__s]
                        lappend flops $name
                    }
                    if {[$block findInst $name] ne "NULL"} {
                        error "ECO2: $name is already in the database"
                    }
                    set cell [$db findMaster $master]
                    if {$cell eq "NULL"} {
                        error "ECO2: no master $master"
                    }
                    odb::dbInst_create $block $cell $name
                    lappend added $name
                }
                pin - data {
                    lassign $words kind name pin side net_name
                    set inst [$block findInst $name]
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL"} {
                        error "ECO2: $name has no pin $pin"
                    }
                    set net [$block findNet $net_name]
                    if {$net eq "NULL"} {
                        if {$side eq "start"} {
                            error "ECO2: no net $net_name in the starting database"
                        }
                        set net [odb::dbNet_create $block [database_name $net_name]]
                    }
                    if {$kind eq "data"} {
                        lappend changed $inst
                        lappend old_data [$iterm getNet]
                        $iterm disconnect
                    }
                    $iterm connect $net
                }
                clock {
                    lappend clocks [lrange $words 1 2]
                }
                chain {
                    lappend chains [lrange $words 2 end]
                }
                default {
                    error "ECO2: unknown edit: $line"
                }
            }
        }
        close $edits
        puts "ECO2 place: [llength $added] cells added, [llength $flops] of them flip-flops"

        # Dead gates of the old cones
        set swept {}
        set free_places {}
        set queue {}
        foreach net $old_data {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend queue [[$driver getInst] getName]
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue name]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $start $name]} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set outputs {}
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                lappend outputs $net
                if {[llength [$net getBTerms]]} {
                    set live 1
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match sky130_fd_sc_hd__diode_* [[[$load getInst] getMaster] getName]]} {
                        set live 1
                    }
                }
            }
            if {$live || [llength $outputs] == 0} {
                continue
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} {
                    lappend inputs $net
                }
            }
            foreach net $outputs {
                foreach load [$net getITerms] {
                    set diode [$load getInst]
                    if {$diode ne $inst} {
                        lappend swept [$diode getName]
                        odb::dbInst_destroy $diode
                    }
                }
            }
            lappend swept $name
            lappend free_places [centre $inst]
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            foreach net $inputs {
                set driver [driver_of $net]
                if {$driver ne ""} {
                    lappend queue [[$driver getInst] getName]
                }
            }
        }
        write_list $eco_dir/swept.txt [lsort $swept]
        puts "ECO2 place: [llength $swept] dead cells swept"

        # Kit update: banned masters of the copied cones
        set replaced [dict create]
        foreach name $added {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[lsearch -exact $banned $master] < 0} {
                continue
            }
            if {![dict exists $replaced $master]} {
                dict set replaced $master [list [replacement_of $master $dont_use] 0]
            }
            lassign [dict get $replaced $master] new_master count
            if {![$inst swapMaster [$db findMaster $new_master]]} {
                error "ECO2: $name did not take $new_master"
            }
            dict set replaced $master [list $new_master [incr count]]
        }
        set table [open $eco_dir/replaced.tsv w]
        puts $table "banned\treplacement\tinstances"
        dict for {master entry} $replaced {
            puts $table "$master\t[join $entry \t]"
            puts "ECO2 place: [lindex $entry 1] $master -> [lindex $entry 0]"
        }
        close $table

        # Start places: the centre of each new cell's fixed pins and new
        # neighbours, from the centre of the changed registers. Nets of more
        # than 16 start pins are left out, since their copies near the cell
        # are chosen after legalization.
        set x_sum 0
        set y_sum 0
        set count 0
        foreach inst $changed {
            lassign [centre $inst] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            incr count
        }
        set home [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        set index [dict create]
        set number 0
        foreach name $added {
            dict set index $name $number
            incr number
        }
        set fixed {}
        set neighbours {}
        set places {}
        foreach name $added {
            set inst [$block findInst $name]
            set points {}
            set others {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set start_pins {}
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    set other_name [$other_inst getName]
                    if {[dict exists $index $other_name]} {
                        lappend others [dict get $index $other_name]
                    } else {
                        lappend start_pins [centre $other_inst]
                    }
                }
                if {[llength $start_pins] <= 16} {
                    lappend points {*}$start_pins
                }
            }
            lappend fixed $points
            lappend neighbours $others
            lappend places $home
        }
        for {set round 0} {$round < 60} {incr round} {
            set next {}
            for {set cell 0} {$cell < [llength $added]} {incr cell} {
                set x_sum 0.0
                set y_sum 0.0
                set count 0
                foreach point [lindex $fixed $cell] {
                    set x_sum [expr {$x_sum + [lindex $point 0]}]
                    set y_sum [expr {$y_sum + [lindex $point 1]}]
                    incr count
                }
                foreach other [lindex $neighbours $cell] {
                    set point [lindex $places $other]
                    set x_sum [expr {$x_sum + [lindex $point 0]}]
                    set y_sum [expr {$y_sum + [lindex $point 1]}]
                    incr count
                }
                if {$count == 0} {
                    lappend next [lindex $places $cell]
                } else {
                    lappend next [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
                }
            }
            set places $next
        }
        # Each cell then takes the nearest place that a swept cell left, so
        # that the new cones spread over the footprint of the old ones.
        set taken [dict create]
        for {set cell 0} {$cell < [llength $added]} {incr cell} {
            set place [lindex $places $cell]
            set best ""
            set best_distance ""
            for {set slot 0} {$slot < [llength $free_places]} {incr slot} {
                if {[dict exists $taken $slot]} {
                    continue
                }
                set d [distance $place [lindex $free_places $slot]]
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $slot
                    set best_distance $d
                }
            }
            if {$best ne ""} {
                dict set taken $best 1
                lset places $cell [lindex $free_places $best]
            }
        }
        for {set cell 0} {$cell < [llength $added]} {incr cell} {
            set inst [$block findInst [lindex $added $cell]]
            set master [$inst getMaster]
            lassign [lindex $places $cell] x y
            $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
            $inst setPlacementStatus PLACED
        }
        legalize_new $block $start

        # Repeated start nets: each new pin takes the copy nearest to it.
        set moved_pins 0
        foreach name $added {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [string match $prefix* [$net getName]]} {
                    continue
                }
                set copy [nearest_copy $net [centre $inst]]
                if {$copy ne $net} {
                    $iterm disconnect
                    $iterm connect $copy
                    incr moved_pins
                }
            }
        }
        puts "ECO2 place: $moved_pins pins moved to nearer copies of their nets"

        # Clock: the ungated leaf of the nearest clk flip-flop
        set leaves {}
        foreach entry $clocks {
            lassign $entry name pin
            set inst [$block findInst $name]
            set place [centre $inst]
            set best ""
            set best_distance ""
            foreach chain $chains {
                foreach flop_name $chain {
                    set flop [$block findInst $flop_name]
                    set d [distance $place [centre $flop]]
                    if {$best_distance ne "" && $d >= $best_distance} {
                        continue
                    }
                    set net [[$flop findITerm CLK] getNet]
                    if {$net ne "NULL" && [ungated_clock $net]} {
                        set best $net
                        set best_distance $d
                    }
                }
            }
            if {$best eq ""} {
                error "ECO2: no clock leaf for $name"
            }
            [$inst findITerm $pin] connect $best
            lappend leaves "$name\t[$best getName]"
        }
        write_list $eco_dir/clock_leaves.tsv $leaves

        # Scan: each new flip-flop joins the shortest chain, in front of its
        # nearest flip-flop there, so that the chains stay balanced and keep
        # their ends.
        set lengths [lmap chain $chains {llength $chain}]
        set used [dict create]
        set insertions {}
        foreach name [lsort $flops] {
            set inst [$block findInst $name]
            set place [centre $inst]
            set shortest [lindex [lsort -integer $lengths] 0]
            set best_chain ""
            set best ""
            set best_distance ""
            for {set chain 0} {$chain < [llength $chains]} {incr chain} {
                if {[lindex $lengths $chain] != $shortest} {
                    continue
                }
                foreach flop_name [lrange [lindex $chains $chain] 1 end] {
                    if {[dict exists $used $flop_name]} {
                        continue
                    }
                    set flop [$block findInst $flop_name]
                    if {[$flop findITerm CLK] eq "NULL"} {
                        continue
                    }
                    set d [distance $place [centre $flop]]
                    if {$best_distance eq "" || $d < $best_distance} {
                        set best_chain $chain
                        set best $flop
                        set best_distance $d
                    }
                }
            }
            if {$best eq ""} {
                error "ECO2: no place in a chain for $name"
            }
            dict set used [$best getName] 1
            set scan_data [$best findITerm SCD]
            set previous [$scan_data getNet]
            $scan_data disconnect
            $scan_data connect [[$inst findITerm Q] getNet]
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
            lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
            lappend insertions "$name\t$best_chain\t[$best getName]\t[format %.1f [expr {double($best_distance) / $dbu}]]"
        }
        write_list $eco_dir/scan_insertions.tsv $insertions
        puts "ECO2 place: chain lengths [join $lengths {, }]"

        # Every pin of a new cell is connected, and no input to the cell's
        # own output.
        global_connect
        foreach name $added {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                        error "ECO2: $name/[[$iterm getMTerm] getName] is not connected"
                    }
                    continue
                }
                set driver [driver_of $net]
                if {![$net isSpecial] && ![$iterm isOutputSignal] && $driver ne "" && [$driver getInst] eq $inst} {
                    error "ECO2: $name/[[$iterm getMTerm] getName] is driven by its own cell"
                }
            }
        }
        write_list $eco_dir/added.txt [lsort $added]

        clear_touched_wires $block $before place
        global_route -end_incremental -congestion_report_file $eco_dir/congestion_place.rpt
        estimate_parasitics -global_routing
        report_slack place
    }

    repair {
        # Start cells are not touched: repair sizes and buffers new cells and
        # nets only.
        set start [start_cells $eco_dir]
        set before [snapshot $block]
        set held [hold_start_cells $block $start]
        global_route -start_incremental
        estimate_parasitics -global_routing
        report_slack before_repair

        # Setup repair skips its last pass, which before detailed routing
        # resizes thousands of cells on paths that meet. The hold margin is
        # the flow's.
        repair_design
        repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_size_down
        repair_timing -hold -hold_margin 0.1

        legalize_new $block $start
        release_start_cells $held
        clear_touched_wires $block $before repair
        global_route -end_incremental -congestion_report_file $eco_dir/congestion_repair.rpt
        estimate_parasitics -global_routing
        report_slack repair

        # Further rounds on the new global routes mend what legalization and
        # the routes left. A slew margin on the first round instead buffered
        # hundreds of start nets that were near their limits.
        for {set round 1} {$round <= 3} {incr round} {
            set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
            puts "ECO2 repair: round $round, $violations slew and capacitance violations"
            if {$violations == 0} {
                break
            }
            set before [snapshot $block]
            set held [hold_start_cells $block $start]
            global_route -start_incremental
            puts "ECO2 repair: [upsize_slow_gates $block $start $dont_use] new gates take a larger drive"
            repair_design
            legalize_new $block $start
            release_start_cells $held
            clear_touched_wires $block $before repair_$round
            global_route -end_incremental -congestion_report_file $eco_dir/congestion_repair.rpt
            estimate_parasitics -global_routing
        }
        report_slack repair
        report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $eco_dir/setup_paths_repair.rpt
        report_checks -path_delay min -corner fast -group_path_count 5 > $eco_dir/hold_paths_repair.rpt
    }

    route {
        # Antennas are repaired on the global routes with the flow's margin.
        set start [start_cells $eco_dir]
        set before [snapshot $block]
        set held [hold_start_cells $block $start]
        global_route -start_incremental
        repair_antennas -iterations 5 -ratio_margin 30
        legalize_new $block $start
        release_start_cells $held
        clear_touched_wires $block $before antennas
        global_route -end_incremental -congestion_report_file $eco_dir/congestion_route.rpt

        detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $eco_dir/antennas.rpt
    }

    finish {
        filler_placement $::env(FILL_CELLS)
        check_placement -verbose
        density_fill -rules $platform_dir/fill.json
        global_connect
    }

    default {
        error "ECO2: unknown step $step"
    }
}

write_db $::env(ECO_OUT)
