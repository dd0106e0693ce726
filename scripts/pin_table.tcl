# -----------------------------------------------------------------------------
# pin_table.tcl  Pin table of one revision as a reStructuredText table
# -----------------------------------------------------------------------------
# IN_DB names the database. The table goes to OUT when it is set, else to
# standard output. TARGET names the make target that runs this script, for
# the generated file's first line.
#
# One row a pin, or one row a run of bus bits that stand next to each other
# on one edge in index order, on one layer and at one size. Bits out of
# index order get rows of their own, so every bit's position can be read.
# Supply pins are left out; the power section of the integration notes
# describes them.

foreach name {IN_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "pin_table: setting $name is missing"
        exit 1
    }
}
if {![file exists $::env(IN_DB)]} {
    puts stderr "pin_table: no database $::env(IN_DB)"
    exit 1
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Pins
# =============================================================================
# Each pin's edge, its place along the edge (x on the north and south edges,
# y on the west and east ones) and the key that orders the edge: from the
# west on the north and south edges, from the north on the west and east ones
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        puts stderr "pin_table: $name has [llength $bpins] pin shapes, one expected"
        exit 1
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {![llength $boxes]} {
        puts stderr "pin_table: $name is not placed"
        exit 1
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set dx [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    set dy [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    if {[$box yMax] == [$die yMax]} {
        lassign [list north $cx $cx [format "%.2f x %.2f" $dx $dy]] edge place key size
    } elseif {[$box yMin] == [$die yMin]} {
        lassign [list south $cx $cx [format "%.2f x %.2f" $dx $dy]] edge place key size
    } elseif {[$box xMin] == [$die xMin]} {
        lassign [list west $cy [expr {-$cy}] [format "%.2f x %.2f" $dy $dx]] edge place key size
    } elseif {[$box xMax] == [$die xMax]} {
        lassign [list east $cy [expr {-$cy}] [format "%.2f x %.2f" $dy $dx]] edge place key size
    } else {
        puts stderr "pin_table: $name does not touch the die edge"
        exit 1
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bit [scan $bit %d]
    } else {
        lassign [list $name ""] bus bit
    }
    lappend pins [dict create name $name bus $bus bit $bit edge $edge place $place key $key layer $layer size $size]
}

# =============================================================================
# Rows
# =============================================================================
proc um {value} {
    regexp {^(-?)(\d+)(\.\d+)$} [format %.2f $value] -> sign whole fraction
    set groups ""
    while {[string length $whole] > 3} {
        set groups ",[string range $whole end-2 end]$groups"
        set whole [string range $whole 0 end-3]
    }
    return $sign$whole$groups$fraction
}

# A bit extends the run when it is the next bit of the same bus, in the
# direction the run took, on the same layer at the same size
proc extends {run pin} {
    set last [lindex $run end]
    if {[dict get $pin bit] eq "" || [dict get $last bit] eq ""} { return 0 }
    foreach key {bus layer size} {
        if {[dict get $pin $key] ne [dict get $last $key]} { return 0 }
    }
    set step [expr {[dict get $pin bit] - [dict get $last bit]}]
    if {[llength $run] == 1} {
        return [expr {abs($step) == 1}]
    }
    return [expr {$step == [dict get $last bit] - [dict get [lindex $run end-1] bit]}]
}

proc row {run edge order} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    set count [llength $run]
    if {$count == 1} {
        set name  [dict get $first name]
        set where [um [dict get $first place]]
        set span  $order
    } else {
        set bits [list [dict get $first bit] [dict get $last bit]]
        set name  "[dict get $first bus]\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
        set where "\[[dict get $first bit]\] [um [dict get $first place]] to \[[dict get $last bit]\] [um [dict get $last place]]"
        set span  "$order-[expr {$order + $count - 1}]"
    }
    return [list $name $edge $span $where [dict get $first layer] [dict get $first size]]
}

set rows {}
set counts {}
foreach edge {north west south east} {
    set on_edge {}
    foreach pin $pins {
        if {[dict get $pin edge] eq $edge} {
            lappend on_edge $pin
        }
    }
    if {![llength $on_edge]} continue
    set on_edge [lsort -command {apply {{a b} {
        expr {[dict get $a key] < [dict get $b key] ? -1 : [dict get $a key] > [dict get $b key]}
    }}} $on_edge]
    lappend counts "[llength $on_edge] on the $edge edge"
    set order 1
    set run {}
    foreach pin $on_edge {
        if {[llength $run] && ![extends $run $pin]} {
            lappend rows [row $run $edge $order]
            incr order [llength $run]
            set run {}
        }
        lappend run $pin
    }
    lappend rows [row $run $edge $order]
}

# =============================================================================
# Table
# =============================================================================
set header {Pin Edge Order {Position (um)} Layer {Size (um)}}
set widths {}
foreach column [lsort -integer [lsearch -all $header *]] {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
proc line {cells widths} {
    set text {}
    foreach cell $cells width $widths {
        lappend text [format "%-*s" $width $cell]
    }
    return [string trimright [join $text "  "]]
}
set rule [line [lmap width $widths {string repeat = $width}] $widths]

set database $::env(IN_DB)
if {[info exists ::env(PROJECT_ROOT)] && [string first $::env(PROJECT_ROOT)/ $database] == 0} {
    set database [string range $database [string length $::env(PROJECT_ROOT)/] end]
}
set by "scripts/pin_table.tcl"
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
    append by " (make $::env(TARGET))"
}

set text {}
lappend text ".. Generated by $by from $database. Do not edit; run the target again."
lappend text ".. [llength $pins] signal pins: [join $counts {, }]. Position is the pin centre along its edge,"
lappend text "   x on the north and south edges and y on the west and east ones; order runs from the west on"
lappend text "   the north and south edges and from the north on the west and east ones. Size is along the"
lappend text "   edge by into the die."
lappend text ""
lappend text $rule
lappend text [line $header $widths]
lappend text $rule
foreach row $rows {
    lappend text [line $row $widths]
}
lappend text $rule

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    set file [open $::env(OUT).new w]
    puts $file [join $text \n]
    close $file
    file rename -force $::env(OUT).new $::env(OUT)
    puts "pin_table: [llength $rows] rows for [llength $pins] pins in $::env(OUT)"
} else {
    puts [join $text \n]
}
