# -----------------------------------------------------------------------------
# clock_routed.tcl  core_clk tree sized again on the routed wires
# -----------------------------------------------------------------------------
# Sourced by the eco stage after the routed parasitics are read. The tree
# stage and the global route balance the tree on estimated wires; the
# detailed route then stretches some of its nets. Here the trunk drivers,
# taps and leaf buffers on the way to the latest sink are stepped one size
# faster, and those on the way to the earliest one size slower, one swap a
# round, while the swap lowers the tree's cost, twice the mean of its
# latest TAIL sinks less its earliest (insertion counts first, skew next),
# and leaves its latest sink no later. The mean, rather than the single
# latest sink, lets a round shorten one of two branches that end within a
# few picoseconds of each other. A swap keeps the
# parasitics of the extracted wires and changes only the pins' loads and
# drive, so each trial is timed on the routed wires as they stand.
# Needs flow/clock_balance.tcl (tree_sinks, latency_range, output_slew) and
# ::half_period.

# Cells that may change size, with the sizes that each may take, slowest
# first. Trunk drivers stay no smaller than clkbuf_8 (flow/clock_balance.tcl).
proc routed_ladder {inst} {
    set name [$inst getName]
    if {[regexp {^(clock_trunk_[0-9]+|core_clk_relay_east)$} $name]} {
        return {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    }
    if {[regexp {^clock_(tap|leaf)_[0-9]+$} $name]} {
        return {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    }
    return {}
}

# The sink with the latest (which max) or earliest (min) arrival
proc extreme_sink {sinks which} {
    set best ""
    set best_time [expr {$which eq "max" ? -Inf : Inf}]
    foreach sink $sinks {
        lassign $sink pin edge
        if {$edge eq "rise"} {
            set time [get_property $pin arrival_max_rise]
        } else {
            set time [expr {[get_property $pin arrival_max_fall] - $::half_period}]
        }
        if {($which eq "max" && $time > $best_time) || ($which eq "min" && $time < $best_time)} {
            set best $pin
            set best_time $time
        }
    }
    return $best
}

# The tree's buffers between a sink pin and the clock port, sink end first
proc clock_path_cells {pin} {
    set cells {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
                break
            }
        }
        if {$driver eq ""} break
        lappend cells $driver
        set iterm ""
        foreach it [$driver getITerms] {
            if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
                set iterm $it
                break
            }
        }
        if {$iterm eq ""} break
    }
    return $cells
}

proc routed_cost {sinks tail} {
    set times {}
    foreach sink $sinks {
        lassign $sink pin edge
        if {$edge eq "rise"} {
            lappend times [get_property $pin arrival_max_rise]
        } else {
            lappend times [expr {[get_property $pin arrival_max_fall] - $::half_period}]
        }
    }
    set times [lsort -real -decreasing $times]
    set top 0.0
    foreach time [lrange $times 0 [expr {$tail - 1}]] {
        set top [expr {$top + $time}]
    }
    set low [lindex $times end]
    set high [lindex $times 0]
    return [list [expr {2.0 * $top / min($tail, [llength $times]) - $low}] $low $high]
}

# Swaps at most ROUNDS cells, each for a cost gain of at least GAIN_MIN ns,
# with the mean of the latest TAIL sinks.
# Returns the swapped cells.
proc size_routed_clock_tree {sinks rounds gain_min {tail 50}} {
    lassign [routed_cost $sinks $tail] cost low high
    puts [format "clock: routed tree, sinks %.3f to %.3f ns" $low $high]
    set swapped {}
    set db [ord::get_db]
    for {set round 1} {$round <= $rounds} {incr round} {
        set trials {}
        foreach {which step} {max 1 min -1} {
            foreach inst [clock_path_cells [extreme_sink $sinks $which]] {
                set ladder [routed_ladder $inst]
                set at [lsearch $ladder [[$inst getMaster] getName]]
                if {$at < 0} continue
                set to [expr {$at + $step}]
                if {$to < 0 || $to >= [llength $ladder]} continue
                lappend trials [list $inst [lindex $ladder $to]]
            }
        }
        set best ""
        set best_cost $cost
        foreach trial $trials {
            lassign $trial inst master
            set old [$inst getMaster]
            $inst swapMaster [$db findMaster $master]
            lassign [routed_cost $sinks $tail] trial_cost trial_low trial_high
            $inst swapMaster $old
            if {$trial_high <= $high && $trial_cost < $best_cost - $gain_min} {
                set best $trial
                set best_cost $trial_cost
            }
        }
        if {$best eq ""} {
            puts "clock: round $round, no swap gains $gain_min ns"
            break
        }
        lassign $best inst master
        set from [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster $master]
        lappend swapped $inst
        lassign [routed_cost $sinks $tail] cost low high
        puts [format "clock: round %d, %s %s to %s, slew %.3f ns, sinks %.3f to %.3f ns" $round \
            [$inst getName] [string map {sky130_fd_sc_hd__ ""} $from] [string map {sky130_fd_sc_hd__ ""} $master] \
            [output_slew $inst] $low $high]
    }
    return $swapped
}
