# ==============================================================================
# scan_cells.tcl  --  scan twins, scan pins and flops kept out of scan
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan twins by kit
# ------------------------------------------------------------------------------
# ASAP7's SDFH has only QN, like the DFFHQN that synthesis maps to, so the
# function keeps its polarity and the chain inverts at every stage.
set ::scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}  {SDFHx\1_ASAP7_75t_\2}
    {^sg13g2_dfrbpq_([12])$}               {sg13g2_sdfrbpq_\1}
    {^sg13g2_dfrbp_([12])$}                {sg13g2_sdfrbp_\1}
}
set ::scan_pins [dict create \
    asap7 {enable SE input SI data D output QN clock CLK reset {}} \
    ihp   {enable SCE input SCD data D output Q clock CLK reset RESET_B}]

# Modules whose flops stay out of scan
set ::unscanned_modules {sync_cell reset_sync}

proc scan_twin {master_name} {
    foreach {pattern twin} $::scan_twins {
        if {[regsub $pattern $master_name $twin result]} {
            return $result
        }
    }
    return ""
}

proc scan_pin {role} {
    return [dict get $::scan_pins $::env(KIT) $role]
}

# ------------------------------------------------------------------------------
# Instance paths of the unscanned modules, from the synthesized netlist
# ------------------------------------------------------------------------------
proc unscanned_paths {netlist} {
    set file [open $netlist]
    set modules {}
    set children {}
    set current ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
            set current $name
            lappend modules $name
            dict set children $name {}
        } elseif {$current ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
            dict lappend children $current [list $type $instance]
        }
    }
    close $file

    set found {}
    set queue [list [list $::env(DESIGN_NAME) ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] module prefix
        set queue [lrange $queue 1 end]
        foreach child [dict get $children $module] {
            lassign $child type instance
            if {$type ni $modules} continue
            set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
            if {[lindex [split $type {$}] 0] in $::unscanned_modules} {
                lappend found $path
            } else {
                lappend queue [list $type $path]
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------------------
# A flop is swapped unless it sits in a synchronizer, has no scan twin, or has
# a reset pin driven by logic rather than a tie cell.
proc scan_candidates {block unscanned} {
    set reset_pin [scan_pin reset]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set inside 0
        foreach path $unscanned {
            if {[string first "$path/" $name] == 0} { set inside 1; break }
        }
        if {$inside} continue
        if {$reset_pin ne "" && ![reset_is_tied $inst $reset_pin]} continue
        lappend found [list $inst $twin]
    }
    return $found
}

proc reset_is_tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match -nocase "*tie*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------
# The clock pin is traced back through clock gates, buffers and inverters to
# the clock port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A I}} { set next $pin; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
