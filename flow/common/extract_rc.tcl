# ==============================================================================
# extract_rc.tcl  --  extraction as sign-off sets it up
# ==============================================================================

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------
# ASAP7's technology LEF gives the cut layers no resistance, so extraction
# would take none. They get the platform's estimate, which sign-off uses too.
proc set_cut_resistance {} {
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $rc_file] "\n"] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer ne "NULL" && [$layer getResistance] == 0} {
            $layer setResistance [expr {$kilohms * 1000.0}]
            utl::info FLW 960 "extraction: $name [expr {$kilohms * 1000.0}] ohm a cut"
        }
    }
    close $rc_file
}

# ------------------------------------------------------------------------------
# Corner copies
# ------------------------------------------------------------------------------
# Each corner named in WIRE_CAP_SCALE gets a copy STEM_CORNER.spef whose
# capacitance unit carries sign-off's factor for that corner.
proc write_corner_spefs {stem} {
    set scales {}
    if {[info exists ::env(WIRE_CAP_SCALE)]} {
        set scales $::env(WIRE_CAP_SCALE)
    }
    foreach {corner scale} $scales {
        set source [open $stem.spef]
        set text [read $source]
        close $source
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
            error "extract_rc: no '*C_UNIT 1 PF' line in $stem.spef"
        }
        set target [open ${stem}_$corner.spef w]
        puts -nonewline $target $text
        close $target
        utl::info FLW 961 "extraction: [file tail ${stem}_$corner.spef] with capacitance times $scale"
    }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
proc extract_corners {stem} {
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    write_corner_spefs $stem
}
