# ============================================================================
# eco.tcl  Kit-update ECO on the frozen routed database
# ============================================================================

set eco_dir      $::env(ECO_DIR)
set kit_dir      $::env(KIT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set step         $::env(ECO_STEP)
set flow_dir     [file normalize [file join [file dirname [info script]] .. flow]]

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
    error "ECO: $kit_dir/dont_use.txt lists no cell"
}
set_dont_use [concat $banned $::env(DONT_USE_CELLS)]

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
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return [list $cells $pins]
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
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $terms]} {
            dict set touched $name $net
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
    puts "ECO $label: [dict size $touched] nets touched, $cleared wires cleared"
}

# Unchanged cells are locked, so that legalization moves only the new and
# resized ones, and are set back to PLACED after it.
proc legalize_changed {block before label} {
    set changed [dict create]
    foreach inst [changed_cells $block $before] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set cells [lindex $before 0]
    set moved 0
    set total 0.0
    set worst 0.0
    set worst_name ""
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [changed_cells $block $before] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            continue
        }
        lassign [dict get $cells $name] master x y
        lassign [$inst getOrigin] new_x new_y
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
        if {$distance > 0} {
            incr moved
            set total [expr {$total + $distance}]
            if {$distance > $worst} {
                set worst $distance
                set worst_name $name
            }
        }
    }
    set mean [expr {$moved ? $total / $moved : 0.0}]
    puts [format "ECO %s: %d of %d changed cells moved, mean %.2f um, worst %.2f um (%s)" \
        $label $moved [dict size $changed] $mean $worst $worst_name]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        set line "ECO $label: $corner"
        foreach {side name} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            append line [format " %s %.3f" $name [get_property [lindex $paths 0] slack]]
        }
        puts $line
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {
    place {
        # Banned instances
        set counts [dict create]
        foreach name $banned {
            dict set counts $name 0
        }
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[dict exists $counts $master]} {
                dict incr counts $master
            }
        }
        set table [open $eco_dir/banned_before.tsv w]
        puts $table "cell\tinstances"
        set total 0
        foreach name [lsort $banned] {
            set count [dict get $counts $name]
            puts $table "$name\t$count"
            incr total $count
        }
        puts $table "total\t$total"
        close $table
        puts "ECO place: $total banned instances"

        # Filler cells and metal fill come back after routing.
        remove_fillers
        set fills 0
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
            incr fills
        }
        puts "ECO place: $fills metal fill shapes removed"

        # Replacement masters by query
        # An AOI or OAI cell takes the smallest allowed drive of its own
        # family. A delay cell takes the allowed dly cell of the same function
        # with the longest delay at the fast corner, measured in place on the
        # first instance, and hold repair mends what it lacks.
        estimate_parasitics -placement
        set dont_use [concat $banned $::env(DONT_USE_CELLS)]
        set db [ord::get_db]
        set replacement [dict create]
        foreach name $banned {
            if {[dict get $counts $name] == 0} {
                continue
            }
            set output ""
            set input_name ""
            foreach pin [get_lib_pins -quiet */$name/*] {
                switch [get_property $pin direction] {
                    output {set output $pin}
                    input  {set input_name [get_name $pin]}
                }
            }
            set output_name [get_name $output]
            set function [get_property $output function]
            set family [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $name ""] ""]
            set delay_cell [string match dly* $family]
            if {$delay_cell} {
                set pattern */sky130_fd_sc_hd__dly*
                set sample ""
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] getName] eq $name} {
                        set sample $inst
                        break
                    }
                }
            } else {
                set pattern */sky130_fd_sc_hd__${family}_*
            }
            set best ""
            set best_figure 0.0
            set candidate_names {}
            foreach cell [get_lib_cells -quiet $pattern] {
                lappend candidate_names [get_name $cell]
            }
            foreach candidate_name [lsort -unique $candidate_names] {
                if {[lsearch -exact $dont_use $candidate_name] >= 0} {
                    continue
                }
                set candidate_pin [lindex [get_lib_pins -quiet */$candidate_name/$output_name] 0]
                if {$candidate_pin eq "" || [get_property $candidate_pin function] ne $function} {
                    continue
                }
                if {$delay_cell} {
                    set master [$sample getMaster]
                    $sample swapMaster [$db findMaster $candidate_name]
                    set arc [get_timing_edges -from [get_pins [$sample getName]/$input_name] \
                                 -to [get_pins [$sample getName]/$output_name]]
                    set figure [get_property $arc delay_min_rise]
                    $sample swapMaster $master
                    set better [expr {$figure > $best_figure}]
                } else {
                    set figure [get_property [lindex [get_lib_cells */$candidate_name] 0] area]
                    set better [expr {$figure < $best_figure}]
                }
                if {$best eq "" || $better} {
                    set best $candidate_name
                    set best_figure $figure
                }
            }
            if {$best eq ""} {
                error "ECO: no allowed cell replaces $name"
            }
            puts "ECO place: $name -> $best ($best_figure)"
            dict set replacement $name $best
        }

        # Replacement
        set before [snapshot $block]
        set swapped [dict create]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[dict exists $replacement $master]} {
                set new_master [$db findMaster [dict get $replacement $master]]
                if {![$inst swapMaster $new_master]} {
                    error "ECO: [$inst getName] did not take [$new_master getName]"
                }
                dict lappend swapped "$master\t[dict get $replacement $master]" [$inst getName]
            }
        }
        set table [open $eco_dir/replaced.tsv w]
        puts $table "banned\treplacement\tinstances"
        dict for {pair names} $swapped {
            puts $table "$pair\t[llength $names]"
        }
        close $table

        global_route -start_incremental
        legalize_changed $block $before place
        clear_touched_wires $block $before place
        global_route -end_incremental -congestion_report_file $eco_dir/congestion_place.rpt
        estimate_parasitics -global_routing
        report_slack place
    }

    repair {
        set before [snapshot $block]
        global_route -start_incremental
        estimate_parasitics -global_routing
        report_slack before_repair

        # Setup repair skips its last pass, which before detailed routing
        # resizes thousands of cells on paths that meet. The hold margin is
        # the flow's.
        repair_design
        repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_size_down
        repair_timing -hold -hold_margin 0.1

        legalize_changed $block $before repair
        clear_touched_wires $block $before repair
        global_route -end_incremental -congestion_report_file $eco_dir/congestion_repair.rpt
        estimate_parasitics -global_routing
        report_slack repair
        report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $eco_dir/setup_paths_repair.rpt
        report_checks -path_delay min -corner fast -group_path_count 5 > $eco_dir/hold_paths_repair.rpt
    }

    route {
        # Antennas are repaired on the global routes with the flow's margin.
        set before [snapshot $block]
        global_route -start_incremental
        repair_antennas -iterations 5 -ratio_margin 30
        legalize_changed $block $before antennas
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
        error "ECO: unknown step $step"
    }
}

write_db $::env(ECO_OUT)
