# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/geometry.tcl

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "ok    $message"
}

foreach name {IN_DB CORE_UTIL_TARGET MACRO_EDGE_GAP MACRO_CHANNEL_MIN MACRO_HALO MIDDLE_DENSITY_MAX
              EAST_PIN_RESERVE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setting $name is missing"
        exit 1
    }
}
if {![file exists $::env(IN_DB)]} {
    puts "FAIL  no database $::env(IN_DB)"
    exit 1
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [to_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [to_microns $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set tolerance 0.01

# =============================================================================
# Utilization
# =============================================================================
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
    fail "utilization: the database carries no synthesized cell area"
} else {
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1
            set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
    set utilization [expr {[$property getValue] / $free_area}]
    set message [format "utilization %.1f%% of the core outside the macros (target %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTIL_TARGET)}]]
    if {$utilization > $::env(CORE_UTIL_TARGET) + 0.01} { fail $message } else { pass $message }
}

# =============================================================================
# Macros
# =============================================================================
set rows [macro_rows $block]
set middle [middle_channel $block]
if {[llength [dict get $rows upper]] != 3 || [llength [dict get $rows lower]] != 4} {
    fail "macros: expected 3 in the upper row and 4 in the lower, found [llength [dict get $rows upper]] and [llength [dict get $rows lower]]"
}

proc pin_box {block inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        return {}
    }
    return [to_microns $block [$iterm getBBox]]
}

# The face of the macro that a pin lies on
proc pin_face {block inst name} {
    lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_box $block $inst $name] px0 py0 px1 py1
    set distances [list south [expr {abs($py0 - $y0)}] north [expr {abs($y1 - $py1)}] \
                        west [expr {abs($px0 - $x0)}] east [expr {abs($x1 - $px1)}]]
    set best ""
    set least 1e9
    foreach {face distance} $distances {
        if {$distance < $least} {
            set least $distance
            set best $face
        }
    }
    return $best
}

# Space between a macro face and the core edge it looks at
proc edge_space {block inst face} {
    global core_x0 core_y0 core_x1 core_y1
    lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1
    switch $face {
        west  { return [expr {$x0 - $core_x0}] }
        east  { return [expr {$core_x1 - $x1}] }
        south { return [expr {$y0 - $core_y0}] }
        north { return [expr {$core_y1 - $y1}] }
    }
}

foreach row {upper lower} channel_face {south north} {
    foreach inst [dict get $rows $row] {
        set name [$inst getName]
        lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1

        # Port 0 toward the middle channel
        set face [pin_face $block $inst dout0\[0\]]
        if {$face ne $channel_face} {
            fail "orientation: $name ([$inst getOrient]) has port 0 facing $face, not the middle channel"
        } else {
            pass "orientation: $name ([$inst getOrient]) port 0 faces the middle channel"
        }

        # Port-0 control pins on a side face a channel, never the core edge
        set face [pin_face $block $inst csb0]
        if {$face in {west east} && [edge_space $block $inst $face] < $::env(MACRO_CHANNEL_MIN)} {
            fail "orientation: $name has its port-0 control pins facing the $face core edge"
        }

        # Port-1 pins facing a core edge keep the tie-off gap
        foreach pin {csb1 clk1} {
            set face [pin_face $block $inst $pin]
            set space [edge_space $block $inst $face]
            if {$space < $::env(MACRO_CHANNEL_MIN) && $space < $::env(MACRO_EDGE_GAP) - $tolerance} {
                fail [format "keep-out: %s %s faces the %s edge %.2f um away (at least %s)" $name $pin $face $space $::env(MACRO_EDGE_GAP)]
            }
        }

        # Top edge on the 6.9 um grid, 0.8 um above it
        set offset [expr {fmod($y1 - 0.8 + 1e-6, 6.9)}]
        if {$offset > $tolerance && $offset < 6.9 - $tolerance} {
            fail [format "macro grid: %s top edge %.3f um is not 0.8 um above a multiple of 6.9 um" $name $y1]
        }

        # Placed, fixed and inside the core
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
            fail "macros: $name lies outside the core"
        }
    }
}

# Channels between neighbours in a row
foreach row {upper lower} {
    set boxes {}
    foreach inst [dict get $rows $row] {
        lappend boxes [list {*}[to_microns $block [$inst getBBox]] [$inst getName]]
    }
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
        if {$gap < $::env(MACRO_CHANNEL_MIN) - $tolerance} {
            fail [format "keep-out: channel of %.1f um between %s and %s (at least %s)" $gap \
                [lindex $boxes [expr {$i - 1}] 4] [lindex $boxes $i 4] $::env(MACRO_CHANNEL_MIN)]
        }
    }
}

# No row within a halo of a macro, nor in a tie-off gap at a core edge
set row_faults 0
foreach inst [concat [dict get $rows upper] [dict get $rows lower]] {
    lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1
    set halo [expr {$::env(MACRO_HALO) - $tolerance}]
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach face {west east south} index {0 2 1} edge [list $core_x0 $core_x1 $core_y0] {
        if {[edge_space $block $inst $face] < $::env(MACRO_CHANNEL_MIN)} {
            lset keepout $index $edge
        }
    }
    lassign $keepout kx0 ky0 kx1 ky1
    foreach row [$block getRows] {
        lassign [to_microns $block [$row getBBox]] rx0 ry0 rx1 ry1
        if {$rx0 < $kx1 - $tolerance && $rx1 > $kx0 + $tolerance && $ry0 < $ky1 - $tolerance && $ry1 > $ky0 + $tolerance} {
            incr row_faults
            if {$row_faults <= 5} {
                fail "keep-out: row [$row getName] enters the keep-out of [$inst getName]"
            }
        }
    }
}
if {$row_faults == 0} {
    pass "keep-out: no row within $::env(MACRO_HALO) um of a macro or in a tie-off gap"
}

# =============================================================================
# Pins
# =============================================================================
set north_groups {smp_* {core_clk core_rst_n} sym_* est_*}
set west_groups  {ring_* scan_*}

proc group_of {name groups} {
    set index 0
    foreach group $groups {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                return $index
            }
        }
        incr index
    }
    return -1
}

set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        fail "pins: $name is not placed"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [to_microns $block $box] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set side [expr {abs($y1 - $die_y1) < 0.01 ? "north" : abs($x0 - $die_x0) < 0.01 ? "west" : abs($x1 - $die_x1) < 0.01 ? "east" : "south"}]

    if {![regexp {^met([1-4])$} $layer]} {
        fail "layers: pin $name is on $layer"
    }
    if {[group_of $name $north_groups] >= 0} {
        if {$side ne "north"} {
            fail "pins: $name is on the $side edge, not the north"
            continue
        }
        lappend north [list $cx $name [group_of $name $north_groups]]
        if {$cx > $die_x1 - $::env(EAST_PIN_RESERVE)} {
            fail [format "pins: %s at x %.1f lies in the reserved east %s um of the north edge" $name $cx $::env(EAST_PIN_RESERVE)]
        }
    } elseif {[group_of $name $west_groups] >= 0} {
        if {$side ne "west"} {
            fail "pins: $name is on the $side edge, not the west"
        } elseif {$cy < [lindex $middle 1] || $cy > [lindex $middle 3]} {
            fail [format "pins: %s at y %.1f does not enter the middle channel" $name $cy]
        }
    } else {
        fail "pins: $name belongs to no pin group"
    }
}

# North groups in order from the west
set previous 0
set previous_name ""
foreach pin [lsort -real -index 0 $north] {
    lassign $pin x name group
    if {$group < $previous} {
        fail [format "pin order: %s at x %.1f stands west of %s" $name $x $previous_name]
    }
    set previous $group
    set previous_name $name
}
if {[llength $north]} {
    pass [format "pins: %d on the north edge, the last at x %.1f of %.1f" [llength $north] [lindex [lsort -real -index 0 $north] end 0] $die_x1]
}

# The clock pins over an upper channel, so that the tree's root wires run
# straight down it into the middle channel
foreach name {core_clk core_rst_n} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    lassign [to_microns $block [lindex [$bpin getBoxes] 0]] x0 - x1
    set x [expr {($x0 + $x1) / 2}]
    set over {}
    foreach inst [dict get $rows upper] {
        lassign [to_microns $block [$inst getBBox]] macro_x0 - macro_x1
        if {$x > $macro_x0 && $x < $macro_x1} {
            lappend over [$inst getName]
        }
    }
    if {[llength $over]} {
        fail [format "pins: %s at x %.1f stands over %s, not over an upper channel" $name $x [join $over]]
    } else {
        pass [format "pins: %s at x %.1f stands over an upper channel" $name $x]
    }
}

# =============================================================================
# Symbol port flops
# =============================================================================
# The flops behind the sym_* outputs stand east of the symbol pins, in the
# north band above the upper macro row, toward the pin site of the mirrored
# stepping. Each output is followed back through its buffers to its flop.
proc output_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set net $next
    }
    return NULL
}
set band_y0 0.0
foreach inst [dict get $rows upper] {
    set band_y0 [expr {max($band_y0, [lindex [to_microns $block [$inst getBBox]] 3])}]
}
set symbol_x1 0.0
set symbol_outputs {}
foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]]} continue
    lassign [to_microns $block [[lindex [$bterm getBPins] 0] getBBox]] - - pin_x1
    set symbol_x1 [expr {max($symbol_x1, $pin_x1)}]
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend symbol_outputs $bterm
    }
}
# A miss of this item that signoff/pending lists under symbol_flops is
# printed as MISS and does not fail the check; any other miss fails it.
proc pending_row {key} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set in [open signoff/pending]
    set found 0
    while {[gets $in line] >= 0} {
        if {[lindex [split [string trim $line]] 0] eq $key} {
            set found 1
        }
    }
    close $in
    return $found
}
set symbol_flops 0
set symbol_west {}
foreach bterm $symbol_outputs {
    set flop [output_flop [$bterm getNet]]
    if {$flop eq "NULL"} {
        fail "symbol flops: no flop found behind [$bterm getName]"
        continue
    }
    incr symbol_flops
    lassign [to_microns $block [$flop getBBox]] x0 y0
    if {$x0 < $symbol_x1 - $tolerance || $y0 < $band_y0 - $tolerance} {
        lappend symbol_west [format "%s behind %s at (%.1f, %.1f)" [$flop getName] [$bterm getName] $x0 $y0]
    }
}
if {[llength $symbol_outputs] == 0} {
    fail "symbol flops: no sym_* output"
} elseif {[llength $symbol_west] == 0} {
    pass [format "symbol flops: %d behind %d sym_* outputs, all in the band east of x %.1f" \
        $symbol_flops [llength $symbol_outputs] $symbol_x1]
} else {
    set message [format "symbol flops: %d of %d not in the band east of x %.1f, first %s" \
        [llength $symbol_west] $symbol_flops $symbol_x1 [lindex $symbol_west 0]]
    if {[pending_row symbol_flops]} {
        puts "MISS  $message (listed in signoff/pending as symbol_flops)"
    } else {
        fail $message
    }
}

# =============================================================================
# Routing layers
# =============================================================================
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail "layers: signals are set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 9} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} {
            fail "layers: signal net [$net getName] uses met5"
            break
        }
    }
}
foreach name {VPWR VGND} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "layers: no supply pin $name"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne "met5"} {
        fail "layers: supply pin $name is on [lsort -unique $layers], not met5 alone"
    } else {
        pass "layers: supply pin $name on met5"
    }
}

# =============================================================================
# Middle channel
# =============================================================================
set density [placement_density $block $middle]
set message [format "density: middle channel %.1f%% (at most %.0f%%)" [expr {100 * $density}] [expr {100 * $::env(MIDDLE_DENSITY_MAX)}]]
if {$density > $::env(MIDDLE_DENSITY_MAX)} { fail $message } else { pass $message }

# =============================================================================
# Scan
# =============================================================================
# Every flop has a scan twin and lies on one of nine chains
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?df} $master] || [regexp {^sky130_fd_sc_hd__s?edf} $master]} {
        if {[regexp {^sky130_fd_sc_hd__s} $master]} {
            incr scan
        } else {
            incr plain
            if {$plain <= 5} {
                fail "scan: [$inst getName] is a plain $master"
            }
        }
    }
}
if {$plain == 0} {
    pass "scan: all $scan flops are scan flops"
} else {
    fail "scan: $plain flops without scan"
}
# Chains by connection: each SCD pin is traced back across buffers to the
# flop or scan input that drives it, and the chains are read from there
proc scan_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || ![string match *buf* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

set successors [dict create]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    dict lappend successors [scan_driver [$scd getNet]] $inst
}

set on_chain [dict create]
set core_lengths {}
foreach index {0 1 2 3 4 5 6 7 8} {
    set flops {}
    set clocks [dict create]
    set end ""
    set current "scan_in\[$index\]"
    while {$end eq ""} {
        set next [expr {[dict exists $successors $current] ? [dict get $successors $current] : {}}]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            set end "a fork of [llength $next] chains after $current"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain [$inst getName]]} {
            set end "a loop at [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $index
        lappend flops $inst
        dict set clocks [clock_port $inst] 1
        set current [$inst getName]
    }
    set out_driver [scan_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set expected [expr {$index < 8 ? "core_clk" : "ring_clk"}]
    if {$end ne ""} {
        fail "scan: chain $index stops at $end"
    } elseif {![llength $flops] || $out_driver ne [[lindex $flops end] getName]} {
        fail "scan: chain $index does not end on scan_out\[$index\]"
    } elseif {[dict keys $clocks] ne [list $expected]} {
        fail "scan: chain $index is clocked by [dict keys $clocks], not $expected alone"
    } elseif {[string match */stage1_q* [[lindex $flops end] getName]]} {
        fail "scan: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    } else {
        pass "scan: chain $index, [llength $flops] flops on $expected"
    }
    if {$index < 8} {
        lappend core_lengths [llength $flops]
    }
}
if {[dict size $on_chain] != $scan} {
    fail "scan: [dict size $on_chain] of $scan scan flops are on a chain"
} else {
    pass "scan: every scan flop is on a chain"
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set message "scan: core chain lengths differ by $spread (at most 1)"
if {$spread > 1} { fail $message } else { pass $message }

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
exit 0
