# ==============================================================================
# layer_rc.tcl  --  wire parasitics per corner, as sign-off extracts them
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Capacitance per corner
# ------------------------------------------------------------------------------
# Sign-off scales the extracted wire capacitance per corner (IHP: 1.12 at the
# slow corner, 0.88 at the fast one). The platform's estimates are scaled
# alike, so that placement, tree and route repair see the wire that sign-off
# times. WIRE_CAP_SCALE lists corner and factor pairs.
set scales {}
if {[info exists ::env(WIRE_CAP_SCALE)]} {
    set scales $::env(WIRE_CAP_SCALE)
}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner scale} $scales {
    if {[sta::find_scene $corner] eq "NULL"} continue
    foreach line $rc_lines {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
            set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
        }
    }
}

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------
# The IHP platform estimates 2 ohms a via, where its technology LEF and
# sign-off take 20 (Via1 to Via4). A cut layer with a resistance in the LEF
# takes that value (Liberty's resistance unit is the kilohm).
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set ohms [$layer getResistance]
    if {$ohms > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    }
}
