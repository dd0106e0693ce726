# -----------------------------------------------------------------------------
# power_sources.tcl  Supply feed points at the met5 strap ends
# -----------------------------------------------------------------------------

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chip grid continues west and east of the block, so each met5 strap is
# fed 1 um inside both of its ends
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "power_sources: no net $name"
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($dbu) + 1}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($dbu) - 1}] $y]
        }
    }
    if {![llength $points]} {
        error "power_sources: $name has no met5 strap"
    }
    puts "sources.$name = \[\n    [join $points ",\n    "],\n\]"
}
