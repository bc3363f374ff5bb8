# ============================================================================
# place_checks.tcl  Timing, macro and supply reports after placement
# ============================================================================

set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $::env(STAGE_ODB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# The sign-off form of func: scan_en held at 0.
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

check_setup -verbose > $report_dir/check_setup.rpt
report_worst_slack -max -digits 3 > $report_dir/setup_slack.rpt
report_tns -digits 3 >> $report_dir/setup_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $report_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report_dir/hold_ends.rpt

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set findings [open $report_dir/place_checks.rpt w]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts $findings "macro_unfixed [$inst getName] [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $findings "macro_outside_core [$inst getName]"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        puts $findings "macro_off_grid [$inst getName]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts $findings "macro_overlap [[lindex $macros $first] getName] [[lindex $macros $second] getName]"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts $findings "supply_unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $findings "macros [llength $macros]"
close $findings
