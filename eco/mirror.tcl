# -----------------------------------------------------------------------------
# mirror.tcl  Symbol pins and port flops of the mirrored stepping
# -----------------------------------------------------------------------------

source flow/setup.tcl
set_thread_count $::env(ROUTE_CORES)
read_stage
set ::clock_tree_built 1
read_sdc constraints/func_eco.sdc
source $platform_dir/setRC.tcl

# Scan pins released as in flow/flow.sdc, so that hold repair also sees the
# moved flops' scan links
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_enable]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {![grt::have_routes]} {
    error "mirror: no global route in $::env(IN_DB)"
}

# =============================================================================
# Fill
# =============================================================================
# Fill and decaps come out so that the moved cells find free sites, and the
# final stage fills again. They go before any parasitics are estimated,
# since each removed cell disconnects supply pins, which the estimator
# takes as changed nets that repair then refuses (EST-0104).
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "mirror: $fill fill and decap cells removed"

# =============================================================================
# Parasitics
# =============================================================================
# Every net is estimated from its global route, and a corner with a base
# SPEF then takes the routed wires instead
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    set name BASE_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_spef -corner $corner $::env($name)
    } else {
        puts "mirror: no base SPEF for corner $corner, global route estimate only"
    }
}

# Worst slack of the whole design, into the symbol outputs, out of sym_ready
# and into the port flops
proc report_symbol_slack {when flops} {
    set outputs [get_ports {sym_valid sym_data[*] sym_first sym_last sym_user}]
    foreach delay {max min} {
        foreach corner $::env(CORNERS) {
            set line [format "mirror: %s, %-4s %-5s all %.3f" $when $corner [dict get {max setup min hold} $delay] \
                [worst_slack -corner $corner -$delay]]
            foreach {label through} [list outputs [list -to $outputs] sym_ready [list -from [get_ports sym_ready]] \
                                         flops [list -to $flops]] {
                set slack inf
                foreach path [find_timing_paths -corner $corner -path_delay $delay {*}$through -group_path_count 1] {
                    set slack [expr {min($slack, [get_property $path slack])}]
                }
                append line " $label " [expr {$slack eq "inf" ? "none" : [format %.3f $slack]}]
            }
            puts $line
        }
    }
}

# =============================================================================
# Port flops and buffers
# =============================================================================
proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each output is followed back through its buffers to its flop. A buffer
# whose net has pins besides the chain's own, other logic or the base's
# antenna diodes, stays where it is, since those pins stay too, and so does
# every buffer ahead of it: moved under the pin, such a buffer would send the
# signal east and back to the buffer that stays. The input buffer of
# sym_ready moves too.
set moves {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match sym_* $name]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[is_repeater [$iterm getInst]]} {
                lappend moves [list [$iterm getInst] $name]
            }
        }
        continue
    }
    set shared 0
    while {1} {
        set inst [net_driver $net]
        if {$inst eq "NULL"} {
            error "mirror: $name has no flop behind it"
        }
        if {[[$inst getMaster] isSequential]} {
            lappend moves [list $inst $name]
            break
        }
        if {![is_repeater $inst]} {
            error "mirror: $name is driven through [$inst getName], neither a buffer nor a flop"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set shared 1
        }
        if {!$shared} {
            lappend moves [list $inst $name]
        }
        set net [input_net $inst]
    }
}

set moved [dict create]
foreach move $moves {
    set inst [lindex $move 0]
    dict set moved [$inst getName] $inst
}
set flops {}
foreach cell [all_registers -cells] {
    if {[dict exists $moved [[sta::sta_to_db_inst $cell] getName]]} {
        lappend flops $cell
    }
}
puts "mirror: [llength $flops] port flops and [expr {[dict size $moved] - [llength $flops]}] buffers to move"
report_symbol_slack "base" $flops

# Each cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# =============================================================================
# Symbol pins
# =============================================================================
# The bus keeps its order from the west, layer, size and pitch, and moves by
# a whole number of pitches to the middle of the reserved east end of the
# north edge, so every pin stays on its track
set die [$block getDieArea]
set symbol_pins {}
foreach bterm [$block getBTerms] {
    if {[string match sym_* [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMax] != [$die yMax]} {
            error "mirror: [$bterm getName] is not on the north edge"
        }
        lappend symbol_pins [list [$box xMin] $bterm $box]
    }
}
set symbol_pins [lsort -integer -index 0 $symbol_pins]

set pitch [expr {[lindex $symbol_pins 1 0] - [lindex $symbol_pins 0 0]}]
foreach previous [lrange $symbol_pins 0 end-1] next [lrange $symbol_pins 1 end] {
    if {[lindex $next 0] - [lindex $previous 0] != $pitch} {
        error "mirror: [[lindex $next 1] getName] is off the bus pitch of [expr {double($pitch) / $dbu}] um"
    }
}

set span_x0    [lindex $symbol_pins 0 0]
set span_x1    [[lindex $symbol_pins end 2] xMax]
set reserve    [expr {round($::env(EAST_PIN_RESERVE) * $dbu)}]
set reserve_x0 [expr {[$die xMax] - $reserve}]
set target_x0  [expr {$reserve_x0 + ($reserve - ($span_x1 - $span_x0)) / 2}]
set shift      [expr {round(double($target_x0 - $span_x0) / $pitch) * $pitch}]
if {$span_x0 + $shift < $reserve_x0 || $span_x1 + $shift > [$die xMax]} {
    error "mirror: the symbol bus does not fit the reserved east [expr {double($reserve) / $dbu}] um"
}

foreach bterm [$block getBTerms] {
    if {[string match sym_* [$bterm getName]]} continue
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[$box yMax] == [$die yMax] && [$box xMax] > $span_x0 + $shift && [$box xMin] < $span_x1 + $shift} {
            error "mirror: [$bterm getName] stands where the symbol bus goes"
        }
    }
}

global_route -start_incremental

# The global router follows moved cells, but a moved pin alone leaves its net
# on the old route, so each pin is disconnected and connected again
set pin_x [dict create]
foreach pin $symbol_pins {
    lassign $pin - bterm box
    set name  [$bterm getName]
    set layer [[$box getTechLayer] getName]
    set slot  [list $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    lassign $slot - x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]] \
        -force_to_die_boundary
    set placed [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[list [[$placed getTechLayer] getName] [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $slot} {
        error "mirror: $name was placed off its slot"
    }
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    dict set pin_x $name [expr {($x0 + $x1) / 2}]
}
puts [format "mirror: %d symbol pins moved east by %.2f um to x %.2f to %.2f on %s" [llength $symbol_pins] \
    [expr {double($shift) / $dbu}] [expr {double($span_x0 + $shift) / $dbu}] [expr {double($span_x1 + $shift) / $dbu}] $layer]

# =============================================================================
# Moves
# =============================================================================
# The port flops stay where the base placed them, in the symbol fence east
# of the old pins and toward the new ones, on the clock leaves of their own
# that the frozen tree gives them. Moved, they would drag those leaf nets
# along: on run x16, whose fence held no flop, the moved flops' leaves
# reached 6.3 ns of clock pin slew. Each buffer of a symbol output or of
# sym_ready goes under its pin in its own row, and legalization finds it a
# free site; repair then buffers the longer nets between the flops and the
# buffers.
set core [$block getCoreArea]
set relocated [dict create]
foreach move $moves {
    lassign $move inst name
    if {[[$inst getMaster] isSequential]} continue
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        $region removeInst $inst
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] - y
    set x [expr {[dict get $pin_x $name] - $width / 2}]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] $y
    dict set relocated [$inst getName] $inst
}
puts "mirror: [dict size $relocated] buffers moved under their pins, [llength $flops] port flops kept in place"

# From here on the moved cells are the relocated buffers alone: the kept
# flops' other nets (data inputs, clock leaves) keep their base wires and
# parasitics, and repair leaves them alone. On x16 a kept flop's data net
# carried diodes of the base's antenna round that its global route did not
# reach, and repair stopped on it (RSZ-0074).
set moved $relocated

# Only the named cells move; every other placed cell is held
proc legalize {block free} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {1000 250}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize $block $relocated
global_route -end_incremental -allow_congestion

# A copy of a SPEF without the named nets, in a temporary file
proc spef_without {spef nets} {
    set in [open $spef]
    set out [file tempfile copy]
    set names [dict create]
    set dropped 0
    set skip 0
    while {[gets $in line] >= 0} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
            dict set names $key [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            set skip [dict exists $nets $name]
            incr dropped $skip
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && [string trim $line] eq "*END"} {
            set skip 0
        }
    }
    close $in
    close $out
    puts "mirror: $dropped of [dict size $nets] changed nets left out of $spef"
    return $copy
}

# The moved cells' nets, clock leaves included, take new parasitics from
# their global routes, and every other net keeps the base's routed wires
set moved_nets [dict create]
foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set moved_nets [string map {\\ {}} [$net getName]] 1
        }
    }
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    set name BASE_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set copy [spef_without $::env($name) $moved_nets]
        read_spef -corner $corner $copy
        file delete $copy
    }
}
report_symbol_slack "moved" $flops

# =============================================================================
# Repair of the touched paths
# =============================================================================
# Repair may change the moved cells, their signal nets and the cells on those
# nets. Everything else, the clock tree and the macros included, is held
# dont_touch for the repair only.
set free_nets [dict create]
set free_insts $moved
foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set free_nets [$net getName] $net
        }
    }
}
foreach net [dict values $free_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set clocked 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked && ![[$inst getMaster] isBlock]} {
            dict set free_insts [$inst getName] $inst
        }
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "mirror: repair free on [dict size $free_insts] cells and [dict size $free_nets] nets"

repair_design -slew_margin 10 -cap_margin 10

# Pin swaps and clones would connect to held nets, which the database
# refuses (ODB-0373), and buffer removal crashed (signal 11 in UnbufferMove)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# New, resized and moved cells are legalized
proc changed_insts {block before} {
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set changed $name $inst
        }
    }
    return $changed
}
global_route -start_incremental
legalize $block [changed_insts $block $before]
set changed [changed_insts $block $before]
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# =============================================================================
# Wires of the changed nets
# =============================================================================
set nets [dict create]
foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name [dict keys $pin_x] {
    set net [[$block findBTerm $name] getNet]
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "mirror: [dict size $changed] cells new or changed, $removed removed, [dict size $nets] nets to route again"
global_connect
global_route -end_incremental -allow_congestion

# =============================================================================
# Guides over the macros
# =============================================================================
# The global route reads the band over u_smp_e1 as full, since it counts
# the base's guides there, and sends some of the rerouted nets over the
# macro instead, where the obstructions leave no track on met1 to met4; the
# detailed route then lays wires on the macro's own metal (closure run r8:
# 11 nets with guides over u_smp_e1, 796 faults at its edge in LVS). Each
# rerouted net whose guides cross a macro is given guides along the band
# instead: met1 in the gcell of each pin, met2 from there to a row of the
# band, and met1 and met3 along that row between its pins. The rows are
# dealt out in turn over the band's height; a net with no pin in the band
# runs along the row of its highest pin instead. A pin below the band leaves
# by the nearest column whose way to that row crosses no macro. A guide crosses a macro where it
# reaches more than half a gcell inside it (a gcell at the macro's edge is
# shared with the band). A net keeps its own guides if any new guide would
# cross a macro.
proc gcell_index {lines coord} {
    set i [lsearch -bisect -integer $lines $coord]
    return [expr {max(0, min($i, [llength $lines] - 2))}]
}

proc macro_boxes {block margin} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bb [$inst getBBox]
            lappend boxes [list [expr {[$bb xMin] + $margin}] [expr {[$bb yMin] + $margin}] \
                               [expr {[$bb xMax] - $margin}] [expr {[$bb yMax] - $margin}]]
        }
    }
    return $boxes
}

# Box of the gcells from (gx0, gy0) to (gx1, gy1), in database units
proc gcell_box {xs ys gx0 gy0 gx1 gy1} {
    return [list [lindex $xs $gx0] [lindex $ys $gy0] [lindex $xs [expr {$gx1 + 1}]] [lindex $ys [expr {$gy1 + 1}]]]
}

proc over_macro {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
            return 1
        }
    }
    return 0
}

proc redraw_band_guides {block nets band_y0 band_y1} {
    set tech   [[ord::get_db] getTech]
    set grid   [$block getGCellGrid]
    set xs     [$grid getGridX]
    set ys     [$grid getGridY]
    set die    [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set boxes [macro_boxes $block [expr {([lindex $xs 1] - [lindex $xs 0]) / 2}]]
    set rows {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        if {[lindex $ys $j] >= $band_y0 && [lindex $ys [expr {$j + 1}]] <= $band_y1} {
            lappend rows $j
        }
    }
    if {![llength $rows]} {
        error "mirror: no gcell row inside the band"
    }
    set layers [dict create]
    foreach name {met1 met2 met3} {
        dict set layers $name [$tech findLayer $name]
    }
    set redrawn 0
    set kept 0
    foreach net $nets {
        set crosses 0
        set on_macro 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set on_macro 1
            }
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {met1 met2 met3 met4}} continue
            set b [$guide getBox]
            if {[over_macro $boxes [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
                set crosses 1
                break
            }
        }
        if {!$crosses || $on_macro} continue
        # Gcells of the pins
        set cells {}
        foreach iterm [$net getITerms] {
            set b [$iterm getBBox]
            lappend cells [list [gcell_index $xs [expr {([$b xMin] + [$b xMax]) / 2}]] \
                                [gcell_index $ys [expr {([$b yMin] + [$b yMax]) / 2}]]]
        }
        foreach bterm [$net getBTerms] {
            set b [$bterm getBBox]
            lappend cells [list [gcell_index $xs [expr {([$b xMin] + [$b xMax]) / 2}]] \
                                [gcell_index $ys [expr {([$b yMin] + [$b yMax]) / 2}]]]
        }
        set row [lindex $rows [expr {($redrawn + $kept) % [llength $rows]}]]
        # A net with no pin in the band runs along the row of its highest pin
        set top [tcl::mathfunc::max {*}[lmap c $cells {lindex $c 1}]]
        if {$top < [lindex $rows 0]} {
            set row $top
        }
        # {layer via_layer gx0 gy0 gx1 gy1}, gcell indices, both ends inside.
        # A pin below the band leaves by the nearest column whose way up to
        # the band's row, and whose way along the pin's row to it, cross no
        # macro (a vertical channel between the macros).
        set new {}
        set columns {}
        set clean 1
        foreach c $cells {
            lassign $c gx gy
            lappend new [list met1 met1 $gx $gy $gx $gy] [list met1 met2 $gx $gy $gx $gy]
            set found ""
            for {set d 0} {$d < [llength $xs] && $found eq ""} {incr d} {
                foreach gc [list [expr {$gx - $d}] [expr {$gx + $d}]] {
                    if {$gc < 0 || $gc > [llength $xs] - 2} continue
                    set up   [gcell_box $xs $ys $gc [expr {min($gy, $row)}] $gc [expr {max($gy, $row)}]]
                    set side [gcell_box $xs $ys [expr {min($gx, $gc)}] $gy [expr {max($gx, $gc)}] $gy]
                    if {![over_macro $boxes {*}$up] && ![over_macro $boxes {*}$side]} {
                        set found $gc
                        break
                    }
                }
            }
            if {$found eq ""} {
                set clean 0
                break
            }
            set gc $found
            lappend columns $gc
            if {$gc != $gx} {
                lappend new [list met1 met1 [expr {min($gx, $gc)}] $gy [expr {max($gx, $gc)}] $gy] \
                            [list met3 met3 [expr {min($gx, $gc)}] $gy [expr {max($gx, $gc)}] $gy] \
                            [list met2 met3 $gx $gy $gx $gy] [list met1 met2 $gc $gy $gc $gy] \
                            [list met2 met3 $gc $gy $gc $gy]
            }
            lappend new [list met2 met2 $gc [expr {min($gy, $row)}] $gc [expr {max($gy, $row)}]] \
                        [list met2 met3 $gc $row $gc $row] [list met1 met2 $gc $row $gc $row]
        }
        if {$clean} {
            set gx0 [tcl::mathfunc::min {*}$columns]
            set gx1 [tcl::mathfunc::max {*}$columns]
            lappend new [list met3 met3 $gx0 $row $gx1 $row] [list met1 met1 $gx0 $row $gx1 $row]
        }
        set rects {}
        foreach item $new {
            if {!$clean} break
            lassign $item layer via gx0_ gy0_ gx1_ gy1_
            set x0 [lindex $xs $gx0_]
            set y0 [lindex $ys $gy0_]
            set x1 [lindex $xs [expr {$gx1_ + 1}]]
            set y1 [lindex $ys [expr {$gy1_ + 1}]]
            if {[over_macro $boxes $x0 $y0 $x1 $y1]} {
                set clean 0
                break
            }
            lappend rects [list $layer $via $x0 $y0 $x1 $y1]
        }
        if {!$clean} {
            incr kept
            puts "mirror: [$net getName] keeps its guides over a macro, a band guide would cross one too"
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach rect [lsort -unique $rects] {
            lassign $rect layer via x0 y0 x1 y1
            odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr redrawn
    }
    puts "mirror: $redrawn rerouted nets given guides along the band in place of guides over a macro, $kept kept"
}
set core [$block getCoreArea]
set band_y0 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
    }
}
redraw_band_guides $block [dict values $nets] $band_y0 [$core yMax]

# Slack once the new and resized cells stand at their legal sites, on the
# new global routes of the changed nets
set rerouted [dict create]
foreach name [dict keys $nets] {
    dict set rerouted [string map {\\ {}} $name] 1
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    set name BASE_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set copy [spef_without $::env($name) $rerouted]
        read_spef -corner $corner $copy
        file delete $copy
    }
}
report_symbol_slack "repaired and legalized" $flops

# The tie cells' padding serves legalization only. The base's antenna
# repair placed diodes against six of them, which the ECO leaves in place,
# so the padding is cleared before the placement check.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# =============================================================================
# Detailed route of the changed nets
# =============================================================================
# The ECO's own antenna rounds run only on a route that ended without
# markers: on run x16 a round's route stopped with DRT-0352 (route guides
# congested) once the diodes stood in the cut base route
#
# Over an unfinished base route the mirrored stepping's route runs up to
# MIRROR_DROUTE_UNFINISHED_END_ITER (flow/config.mk), three iterations. With
# the guides redrawn along the band above, three iterations on closure run
# r8's base left no marker inside a macro (r8, whose guides crossed
# u_smp_e1, left 236 there after six) and LVS read no SRAM edge fault.
set base_markers [read_route_markers [file dirname $::env(IN_DB)]/reports/eco_markers.txt]
set bound [expr {$base_markers == 0 ? $::env(ECO_DROUTE_END_ITER) : $::env(MIRROR_DROUTE_UNFINISHED_END_ITER)}]
puts "mirror: the base route left $base_markers markers, the ECO routes up to iteration $bound"
route_with_antennas mirror $::env(ECO_ANTENNA_ROUNDS) $bound

report_design_area
write_stage
