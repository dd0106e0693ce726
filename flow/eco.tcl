# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the detailed route, from its extracted parasitics
# -----------------------------------------------------------------------------
# Slew, capacitance, setup and hold are repaired on the parasitics that
# flow/extract.tcl wrote from the routed wires, hold alone when the base
# route ended with markers. Before the repair the core_clk tree is sized
# again on those wires (flow/clock_routed.tcl), and the nets of failing
# setup paths that the route stretched past the slew limit are picked for
# a new route. Only new and changed cells move; the nets that touch them
# and the picked nets lose their wires and are routed again, and every
# other wire stays as it was.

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
