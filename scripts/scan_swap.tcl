# ==============================================================================
# scan_swap.tcl  --  replace plain flops by their scan twins
# ==============================================================================

source scripts/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# odb cannot swap to a master with more pins, so each flop is created again
# under its own name with the nets of the old one.
set swapped 0
foreach candidate [scan_candidates $block [unscanned_paths $::env(RESULTS_DIR)/1_2_yosys.v]] {
    lassign $candidate old twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "scan twin $twin_name not found"
    }
    set name [$old getName]
    set nets {}
    foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $old rename "${name}__plain"
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm [scan_pin enable]] connect $scan_enable
    odb::dbInst_destroy $old
    incr swapped
}
utl::info FLW 902 "scan swap: $swapped flops replaced by scan twins"
