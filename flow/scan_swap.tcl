# ============================================================================
# scan_swap.tcl  Flip-flops swapped for their scan twins
# ============================================================================

# Each flip-flop becomes the kit's scan flip-flop of the same kind and drive,
# under the same name so that the equivalence check pairs it. The scan input
# is tied to the flop's own output until the chains are stitched after global
# placement, and the scan enable goes to scan_en.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Clock gates need their test enable on scan_en, or the registers behind
# them stop shifting.
set gates 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne $scan_enable} {
            error "scan_swap: clock gate [$inst getName] has its test enable off scan_en"
        }
        incr gates
    } elseif {[string match sky130_fd_sc_hd__dlclkp_* [[$inst getMaster] getName]]} {
        error "scan_swap: clock gate [$inst getName] has no test enable"
    }
}

puts "scan_swap: $swapped flip-flops swapped, $gates clock gates on scan_en"
