# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the detailed route, from its extracted parasitics
# -----------------------------------------------------------------------------
# Slew, capacitance, setup and hold are repaired on the parasitics that
# flow/extract.tcl wrote from the routed wires, hold alone when the base
# route ended with markers. Before the repair the core_clk tree is sized
# again on those wires (flow/clock_routed.tcl), and the nets of failing
# setup paths that the route stretched past the slew limit are picked for
# a new route; those whose global route strays far beyond their pins get a
# buffer at each far group of loads, and with it a new global route. Only
# new and changed cells move; the nets that touch them and the picked nets
# lose their wires and are routed again. Then the gate pins that the base's
# route left over an antenna ratio get a diode beside them, on the shortest
# such nets up to a length bound, and those nets are routed again inside
# their guides. Every other wire stays as it was.

source flow/setup.tcl
set_thread_count $::env(ROUTE_CORES)
read_stage
set ::clock_tree_built 1
read_sdc flow/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_cell_padding

if {![grt::have_routes]} {
    error "eco: no global route in $::env(IN_DB)"
}
foreach corner $::env(CORNERS) {
    set spef $::env(SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        error "eco: no parasitics $spef for corner $corner"
    }
    read_spef -corner $corner $spef
}

proc report_slack {when} {
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s, %-4s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $when $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}
report_slack "extracted"
report_check_types -max_slew -max_capacitance -max_fanout

# Nets on the failing setup paths at ss whose routed wire leaves a load pin
# over REROUTE_SLEW_MIN ns of slew: the unfinished route took such nets the
# long way round its markers (closure run r8: u_solver/net4493, a buf_12 net
# of 13 loads over 1,288 um, routed over 4,367 um to 4.2 ns of slew, gave
# the worst setup path). They lose their wires and are routed again with
# the changed cells' nets.
proc slow_path_nets {corner slew_min} {
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $slew_min} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![dict exists $nets [$net getName]]} {
                puts [format "eco: %s reaches %s at %.3f ns of slew on a failing setup path" \
                    [$net getName] [get_full_name $pin] $slew]
            }
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set slow_nets [slow_path_nets slow $::env(REROUTE_SLEW_MIN)]
puts "eco: [dict size $slow_nets] nets on failing setup paths over $::env(REROUTE_SLEW_MIN) ns of slew"

# Antenna violations of the base's route, before any cell changes
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports
set base_antenna_nets [check_antennas -report_file $reports/eco_antennas_base.rpt]

# =============================================================================
# Detoured nets and antenna diodes
# =============================================================================
# Destroying a net's wires does not give it a new global route: the
# incremental global route routes again only nets whose pins changed, and
# keeps the guides of the rest. On closure run r10 the stage rerouted
# u_solver/net4493 on the guides of the groute stage, which ran from its
# driver at x 624 um to the die's west edge, along its south edge below the
# SRAMs and back up into the band (4,351 um of wire, 1,910 of them on met1,
# 0.811 pF), and setup at ss kept -2.310 ns. Nets on failing setup paths
# whose guides reach more than SPLIT_DETOUR_MIN um beyond their pins get a
# buffer at each group of loads that lies more than SPLIT_SPAN um from the
# driver (a load joins a group within SPLIT_SPAN um of one of its members),
# so that their pins change and the global route takes them again.

# How far a net's guides reach beyond the box of its pins, in um
proc guide_detour {block net} {
    set dbu [$block getDbUnitsPerMicron]
    set guides [$net getGuides]
    if {![llength $guides]} {
        return 0.0
    }
    set px0 Inf; set py0 Inf; set px1 -Inf; set py1 -Inf
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set px0 [expr {min($px0, $x)}]; set px1 [expr {max($px1, $x)}]
        set py0 [expr {min($py0, $y)}]; set py1 [expr {max($py1, $y)}]
    }
    set detour 0.0
    foreach guide $guides {
        set box [$guide getBox]
        set detour [expr {max($detour, $px0 - [$box xMax], [$box xMin] - $px1, \
                              $py0 - [$box yMax], [$box yMin] - $py1)}]
    }
    return [expr {$detour / $dbu}]
}

# Loads of a net in groups, each load {pin x y} in um: a load joins every
# group that has a member within SPAN um of it
proc load_groups {loads span} {
    set groups {}
    foreach load $loads {
        lassign $load - x y
        set merged [list $load]
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                lassign $member - mx my
                if {abs($mx - $x) + abs($my - $y) <= $span} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend merged {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [linsert $rest end $merged]
    }
    return $groups
}

# A buffer of CELL at the centre of each group of the net's loads that lies
# more than SPAN um from its driver; returns the number inserted
proc split_far_loads {block net span cell} {
    set dbu [$block getDbUnitsPerMicron]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $pin $x $y]
        }
    }
    if {![llength $driver]} {
        puts "eco: [$net getName] has no driving cell, left as it is"
        return 0
    }
    lassign $driver dx dy
    set inserted 0
    foreach group [load_groups $loads $span] {
        set near 0
        set pins {}
        set sx 0.0; set sy 0.0
        foreach member $group {
            lassign $member pin x y
            if {abs($x - $dx) + abs($y - $dy) <= $span} {
                set near 1
            }
            lappend pins $pin
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        }
        if {$near} continue
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        insert_buffer -load_pins $pins -buffer_cell $cell -location [list $cx $cy] \
            -buffer_name split_buffer_[incr ::split_buffers] -net_name split_net
        puts [format "eco: [$net getName]: %d loads at %.0f %.0f um on a buffer (driver at %.0f %.0f um)" \
            [llength $pins] $cx $cy $dx $dy]
        incr inserted
    }
    return $inserted
}

# Routed length of a net on its guides, in um (each guide's long side)
proc guide_length {block net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# One diode at each gate pin that the base's route leaves over an antenna
# ratio, from check_antennas' report: the diode stands on the gate's place
# and the legalizer moves it to the nearest free site. A net gets diodes
# only if no pin of it is over RATIO_MAX, the ratio that one diode_2 lifts
# a gate's limit above (about 2,770 on met3 in the kit's rule), and none of
# its guides meets the box AVOID {x0 y0 x1 y1} in um, and the nets are
# taken from the shortest on their guides up to WIRE_MAX um in all, since
# each loses its wires to the detailed route (below). Nets of
# the core_clk tree are left out: their wires stay (the tree is sized on
# them above), and the groute stage gives them jumpers only. Returns the
# diodes, the count of nets in the report, and the nets left out for the
# tree, for their ratio, for the box and for the length bound.
proc antenna_diodes {block report cell ratio_max avoid wire_max} {
    set master [[ord::get_db] findMaster $cell]
    set stream [open $report]
    set net ""
    set pin ""
    set partial 0.0
    set cumulative 0.0
    set violating [dict create]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Net:\s+(\S+)$} $line - name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s} $line - name]} {
            set pin $name
        } elseif {[regexp {^\s+Partial area ratio:\s+(\S+)$} $line - value]} {
            set partial $value
        } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)$} $line - value]} {
            set cumulative $value
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net eq "" || $pin eq ""} {
                close $stream
                error "eco: antenna report line outside a net's pin: $line"
            }
            if {[string match "*(Cumulative*" $line]} {
                set ratio $cumulative
            } else {
                set ratio $partial
            }
            set worst 0.0
            if {[dict exists $violating $net $pin]} {
                set worst [dict get $violating $net $pin]
            }
            dict set violating $net $pin [expr {max($worst, $ratio)}]
        }
    }
    close $stream
    set dbu [$block getDbUnitsPerMicron]
    lassign $avoid ax0 ay0 ax1 ay1
    set ax0 [expr {round($ax0 * $dbu)}]; set ay0 [expr {round($ay0 * $dbu)}]
    set ax1 [expr {round($ax1 * $dbu)}]; set ay1 [expr {round($ay1 * $dbu)}]
    set clock {}
    set over_ratio {}
    set in_box {}
    set candidates {}
    dict for {name pins} $violating {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: antenna report names no net $name"
        }
        if {[$net getSigType] eq "CLOCK" || [string match clock_* $name] || [string match gate_* $name]} {
            lappend clock $name
        } elseif {[tcl::mathfunc::max {*}[dict values $pins]] > $ratio_max} {
            lappend over_ratio $name
        } else {
            set inside 0
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                lappend in_box $name
            } else {
                lappend candidates [list $name [guide_length $block $net]]
            }
        }
    }
    set diodes {}
    set over_length {}
    set total 0.0
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate name length
        if {$total + $length > $wire_max} {
            lappend over_length $name
            continue
        }
        set total [expr {$total + $length}]
        set net [$block findNet $name]
        foreach pin_name [dict keys [dict get $violating $name]] {
            set split [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: antenna report names no cell for $pin_name"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco: antenna report names no pin $pin_name"
            }
            # At the pin, not at the cell's origin: closure run r11 set the
            # diode of u_smp_o1's wmask0[3] at the macro's lower left corner,
            # and the net's new route ran through the macro to it
            set box [$iterm getBBox]
            set diode [odb::dbInst_create $block $master eco_antenna_[expr {[llength $diodes] + 1}]]
            $diode setOrient [$inst getOrient]
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
        }
    }
    puts [format "eco: antenna nets with diodes on %.0f um of guides" $total]
    return [list $diodes [dict size $violating] $clock $over_ratio $in_box $over_length]
}

# =============================================================================
# Repair
# =============================================================================
# Each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every placed cell that the stage found, unless since resized, is LOCKED
# through each legalization and set back to PLACED after it.
# detailed_placement places every movable cell again, and it moves each one
# that it finds out of place, such as a diode inside a neighbour's padding.
# On closure run r6 the call that readied the legalizer moved 413 cells that
# no repair had touched, and the reroute of their 496 nets took the markers
# from 3,677 to 6,016.
proc legalize_changed {block before} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {1000 250}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# On an unfinished route hold alone is repaired. There the slew,
# capacitance and setup repair rests on detoured wires, and the reroute of
# its nets doubled the markers and left setup worse: sign-off setup after it
# was -3.635 ns on closure run r3 and -17.375 ns on r4 (through a clkbuf_1
# of its own at 1,272 fF), against -1.233 and -2.841 ns extracted before it.
set base_markers [read_route_markers [file dirname $::env(IN_DB)]/reports/droute_markers.txt]

global_route -start_incremental
# Nothing is free to move yet. The call readies the legalizer, which
# insert_buffer needs for a single load pin.
legalize_changed $block $before

# The core_clk tree sized again on the routed wires (flow/clock_routed.tcl),
# ahead of the hold repair, which then sees the new clock arrivals
source flow/clock_balance.tcl
source flow/clock_routed.tcl
set ::half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set clock_sinks {}
foreach inst [dict get [clock_tree_cells $block] trunk] {
    lappend clock_sinks {*}[tree_sinks $inst]
}
set clock_swaps [size_routed_clock_tree $clock_sinks $::env(CLOCK_ROUTED_ROUNDS) $::env(CLOCK_ROUTED_GAIN)]
puts "eco: [llength $clock_swaps] clock buffers sized again on the routed wires"

# Detoured nets of failing setup paths: buffers at their far loads
set ::split_buffers 0
dict for {name net} $slow_nets {
    set detour [guide_detour $block $net]
    if {$detour <= $::env(SPLIT_DETOUR_MIN)} {
        puts [format "eco: %s guides reach %.0f um beyond its pins, no split" $name $detour]
        continue
    }
    puts [format "eco: %s guides reach %.0f um beyond its pins" $name $detour]
    if {![split_far_loads $block $net $::env(SPLIT_SPAN) $::env(SPLIT_BUFFER_CELL)]} {
        puts "eco: $name has no load group far from its driver, left on its guides"
    }
}
puts "eco: $::split_buffers buffers at the far loads of detoured nets"
if {$base_markers == 0} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
    puts "eco: the base route left $base_markers markers, hold repair only"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

# Hold misses that the repair leaves (RSZ-0064 at global route: scan links
# such as u_sample_buffer/skid_head[15] to u_eq_lane0/tag_line[58]/SCD,
# between registers on far apart clock leaves) get a delay cell at the
# load pin, where setup has at least HOLD_DELAY_SETUP_MIN ns to spare
set delays 0
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
    # Endpoint names first, since a new cell ends the paths' validity
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        lappend misses [get_full_name [get_property $path endpoint]]
    }
    foreach name $misses {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < $::env(HOLD_DELAY_SETUP_MIN)} {
            puts [format "eco: hold miss at %s left, setup slack %.3f ns" $name $setup]
            continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_DELAY_CELL) \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_delay_[incr delays] -net_name hold_delay_net
    }
}
puts "eco: $delays delay cells for the hold misses left by repair"


# Cells new, resized or moved since the stage began
proc changed_insts {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}
report_slack "repaired, changed nets estimated"

# New and resized cells are legalized
legalize_changed $block $before
set changed [changed_insts $block $before]
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# The nets of every new, resized or moved cell are routed again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set nets [dict merge $nets $slow_nets]
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new or changed, $removed removed, [dict size $nets] nets to route again (with the [dict size $slow_nets] for their slew)"
global_connect
global_route -end_incremental -allow_congestion

# Diodes at the gate pins over the antenna ratio on the base's route, placed
# after the global route, so that their nets keep their guides: an
# incremental global route of the 393 nets with diodes on r10's base, in one
# session with the split nets, gave 123 of them guides over 100 um beyond
# their pins, and u_solver/net4493's split nets guides round the die again.
# Only the diodes move in their legalization. Their nets lose their wires
# and the detailed route routes them again inside their guides: with the
# wires kept, a trial's route on r10's base joined none of the diodes to
# them. Rerouted so, all 393 nets (209 mm of wire) took the continued
# route's first iteration from 5,795 markers to 16,133 and its eighth from
# 3,474 to 4,426, for 95 nets left over the ratio against 408. The 66
# shortest (12,000 um of guides) still raised its fifth from 4,435 to
# 4,818; hence the box of antenna_diodes over the middle channel's centre,
# where the unfinished route's markers gather.
lassign [antenna_diodes $block $reports/eco_antennas_base.rpt sky130_fd_sc_hd__diode_2 \
             $::env(ANTENNA_DIODE_RATIO_MAX) $::env(ANTENNA_DIODE_AVOID) $::env(ANTENNA_DIODE_WIRE_MAX)] \
    antenna_diodes antenna_net_count antenna_clock antenna_over_ratio antenna_in_box antenna_over_length
if {$antenna_net_count != $base_antenna_nets} {
    error "eco: check_antennas counted $base_antenna_nets nets, its report names $antenna_net_count"
}
set antenna_left [expr {[llength $antenna_clock] + [llength $antenna_over_ratio] + [llength $antenna_in_box] + [llength $antenna_over_length]}]
puts "eco: [llength $antenna_diodes] diodes on [expr {$antenna_net_count - $antenna_left}] of $antenna_net_count nets over the antenna ratio; left: [llength $antenna_clock] core_clk tree nets ($antenna_clock), [llength $antenna_over_ratio] over $::env(ANTENNA_DIODE_RATIO_MAX), [llength $antenna_in_box] with guides in the box, [llength $antenna_over_length] past the length bound"
set diode_names [dict create]
foreach diode $antenna_diodes {
    dict set diode_names [$diode getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diode_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {1000 250}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set diode_nets [dict create]
foreach diode $antenna_diodes {
    set net [[$diode findITerm DIODE] getNet]
    dict set diode_nets [$net getName] $net
}
foreach net [dict values $diode_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $diode_nets] nets with new diodes to route again on their guides"
global_connect

# The padding serves legalization only. Cells of the base that stand inside
# it, such as diodes of an antenna repair, are now held where they are, so
# the padding is cleared before the placement check (DPL-0011 otherwise).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach master $::env(PIN_ACCESS_MASTERS) {
    set_placement_padding -masters sky130_fd_sc_hd__$master -left 0 -right 0
}
check_placement -verbose

# =============================================================================
# Detailed route of the changed nets
# =============================================================================
route_with_antennas eco $::env(DROUTE_ANTENNA_ROUNDS) \
    [eco_route_bound [file dirname $::env(IN_DB)]/reports/droute_markers.txt]

report_design_area
write_stage
