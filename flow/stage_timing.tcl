# ============================================================================
# stage_timing.tcl  Sign-off modes timed on a saved stage
# ============================================================================

set report_dir $::env(REPORT_DIR)
set mode $::env(TIMING_MODE)
set corners $::env(TIMING_CORNERS)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_ODB)

# The sign-off form of each mode: scan_en held by case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

switch $::env(PARASITICS) {
    placement      {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extraction     {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
        write_spef $::env(REPORT_DIR)/extracted.spef
        read_spef $::env(REPORT_DIR)/extracted.spef
    }
}

set tag ${mode}_[join $corners _]
set summary [open $report_dir/timing_$tag.rpt w]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner $corners {
    foreach {side label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $summary [format "%-6s %-8s %-6s %s" $mode $corner $label $worst]
    }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Worst slew at a register or SRAM clock pin, over the corners loaded
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $summary [format "clock_pin_slew %.3f %s" $worst_slew $worst_pin]

# SRAM clock pins: early and late arrival of the rising edge
foreach corner $corners {
    foreach pin [get_pins -hierarchical *.macro/clk*] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            puts $summary [format "sram_clock %-8s %-48s %s %s" $corner [get_full_name $pin] $early $late]
        }
    }
}
close $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set slowest [lindex $corners 0]
set fastest [lindex $corners end]
report_checks -path_delay max -corner $slowest -group_path_count 10 -format end > $report_dir/setup_ends_$tag.rpt
report_checks -path_delay max -corner $slowest -group_path_count 3 -fields {slew cap fanout} > $report_dir/setup_paths_$tag.rpt
report_checks -path_delay min -corner $fastest -group_path_count 10 -format end > $report_dir/hold_ends_$tag.rpt
report_checks -path_delay min -corner $fastest -group_path_count 3 -fields {slew cap fanout} > $report_dir/hold_paths_$tag.rpt
set skew [open $report_dir/skew_$tag.rpt w]
close $skew
foreach corner $corners {
    report_clock_skew -corner $corner >> $report_dir/skew_$tag.rpt
    report_clock_latency -corner $corner >> $report_dir/skew_$tag.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$tag.rpt
