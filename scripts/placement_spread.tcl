# -----------------------------------------------------------------------------
# placement_spread.tcl  Unit spread and net crossings of a placement
# -----------------------------------------------------------------------------

proc fail {message} {
    puts stderr "placement_spread: $message"
    exit 1
}

if {![info exists ::env(IN_DB)] || $::env(IN_DB) eq ""} {
    fail "IN_DB is not set"
}
if {![file exists $::env(IN_DB)]} {
    fail "no database $::env(IN_DB)"
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The unit of an instance is the first level of its name
proc unit_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {$first eq $name ? "top" : $first}]
}

# Nearest-rank percentile of a sorted list
proc percentile {values fraction} {
    return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

# =============================================================================
# Cell spread by unit
# =============================================================================
set xs [dict create]
set ys [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box  [$inst getBBox]
    set unit [unit_of [$inst getName]]
    dict lappend xs $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend ys $unit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set units [lsort [lsearch -all -inline -not -exact [dict keys $xs] top]]
if {![llength $units]} {
    fail "no standard cell of $::env(IN_DB) lies in a unit"
}

set lines {}
lappend lines "Placement spread of $::env(IN_DB)"
lappend lines ""
lappend lines "Standard cells by unit, 5% to 95% of cell centres (um)"
lappend lines ""
lappend lines [format "%-18s %7s %8s %8s %8s %8s" unit cells x_5% x_95% y_5% y_95%]
foreach unit [concat $units top] {
    if {![dict exists $xs $unit]} continue
    set x [lsort -real [dict get $xs $unit]]
    set y [lsort -real [dict get $ys $unit]]
    lappend lines [format "%-18s %7d %8.0f %8.0f %8.0f %8.0f" $unit [llength $x] \
        [percentile $x 0.05] [percentile $x 0.95] [percentile $y 0.05] [percentile $y 0.95]]
}

# =============================================================================
# Net crossings
# =============================================================================
# A vertical line every 300 um across the die
set step 300
set cuts {}
for {set x $step} {$x * $dbu < [$die xMax]} {incr x $step} {
    lappend cuts $x
}

# Clock nets are known by their pins before the tree stage sets net types
proc is_clock {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc add_counts {a b} {
    return [lmap x $a y $b {expr {$x + $y}}]
}

# Crossing counts of each owner, one for each line
set crossings [dict create]
set skipped   0
set counted   0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [is_clock $net]} {
        incr skipped
        continue
    }
    set x0 1e30
    set x1 -1e30
    set owners {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        dict set owners [unit_of [[$iterm getInst] getName]] 1
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        dict set owners top 1
    }
    if {$x1 < $x0} continue
    incr counted

    set hits {}
    set any 0
    foreach cut $cuts {
        set hit [expr {$x0 < $cut && $x1 > $cut}]
        lappend hits $hit
        incr any $hit
    }
    if {!$any} continue

    # Nets of a single unit are the unit's own, every other net is top-level
    set owner [expr {[dict size $owners] == 1 ? [lindex [dict keys $owners] 0] : "top"}]
    if {$owner eq "top"} {
        set bus [regsub {\\?\[[0-9]+\\?\]$} [$net getName] {}]
        set key [list bus $bus]
    } else {
        set key [list unit $owner]
    }
    if {![dict exists $crossings $key]} {
        dict set crossings $key [lrepeat [llength $cuts] 0]
    }
    dict set crossings $key [add_counts [dict get $crossings $key] $hits]
}

# Units' own rows, and top-level nets summed by bus
set unit_rows {}
set bus_rows {}
foreach key [dict keys $crossings] {
    lassign $key kind name
    set counts [dict get $crossings $key]
    if {$kind eq "unit"} {
        lappend unit_rows [list $name $counts]
    } else {
        lappend bus_rows [list $name [tcl::mathop::+ {*}$counts] $counts]
    }
}
set unit_rows  [lsort -index 0 $unit_rows]
set bus_rows   [lsort -integer -decreasing -index 1 [lsort -index 0 $bus_rows]]
set largest    [lrange $bus_rows 0 9]
set rest       [lrange $bus_rows 10 end]

set zero [lrepeat [llength $cuts] 0]
set top_level $zero
foreach bus $bus_rows {
    set top_level [add_counts $top_level [lindex $bus 2]]
}
set rest_sum $zero
foreach bus $rest {
    set rest_sum [add_counts $rest_sum [lindex $bus 2]]
}
set all $top_level
foreach unit $unit_rows {
    set all [add_counts $all [lindex $unit 1]]
}

set header [format "%-30s" owner]
foreach cut $cuts {
    append header [format " %6d" $cut]
}
proc table_row {label counts} {
    set row [format "%-30s" $label]
    foreach count $counts {
        append row [format " %6d" $count]
    }
    return $row
}

lappend lines ""
lappend lines "Signal nets whose pin box crosses x (um), by owner"
lappend lines "$counted signal nets, $skipped power, ground and clock nets skipped"
lappend lines ""
lappend lines $header
foreach unit $unit_rows {
    lappend lines [table_row [lindex $unit 0] [lindex $unit 1]]
}
lappend lines [table_row top-level $top_level]
foreach bus $largest {
    lappend lines [table_row "  [lindex $bus 0]" [lindex $bus 2]]
}
lappend lines [table_row "  [llength $rest] other buses and nets" $rest_sum]
lappend lines [table_row all $all]

# =============================================================================
# Output
# =============================================================================
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set out [open $::env(REPORT) w]
    puts $out [join $lines \n]
    close $out
} else {
    puts [join $lines \n]
}
