# -----------------------------------------------------------------------------
# clock_balance.tcl  core_clk tree balanced by sizing
# -----------------------------------------------------------------------------
# Sourced by the cts stage, which balances the tree that it builds on
# placement parasitics, and by the groute stage, which balances it again on
# the global route, where the trunk wires take their detours round the
# macros. Needs ::half_period (half the core_clk period, in ns).

# Clock pins below an instance, with the edge that clocks each (the SRAMs
# read on the fall)
proc tree_sinks {inst} {
    set sinks {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                if {[$master isBlock]} {
                    lappend sinks [list $pin fall]
                } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
                    lappend sinks [list $pin rise]
                } elseif {[$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
                    lappend next [[$load getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc latency_range {sinks} {
    set low Inf
    set high -Inf
    foreach sink $sinks {
        lassign $sink pin edge
        if {$edge eq "rise"} {
            set time [get_property $pin arrival_max_rise]
        } else {
            set time [expr {[get_property $pin arrival_max_fall] - $::half_period}]
        }
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list $low $high]
}

proc output_slew {inst} {
    set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Sizes to step through, fastest first, and the slew that each level may
# reach at ss. Buffers that drive registers keep 0.20 ns, which is 0.13 ns
# at tt (tt over ss is about 0.66 on these nets), under the 150 ps limit.
# Trunk drivers go no smaller than clkbuf_8: their nets are the tree's
# longest, and a clkbuf_4 there turns the route's detours into late sinks
# (closure run r7: clock_trunk_13, slowed to clkbuf_4 as early at the tree
# stage, drove 775 um of routed wire at 0.889 ns of slew, and its sinks read
# 3.791 to 4.100 ns on the extracted SPEF against the tree stage's latest of
# 3.252 ns).
proc clock_levels {trunks taps leaves stand_ins groups} {
    set buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    return [list \
        trunk    $trunks    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8} 0.6 \
        tap      $taps      $buffers 0.6 \
        leaf     $leaves    $buffers 0.6 \
        stand-in $stand_ins {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_1
                             sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1} 0.6 \
        group    $groups    [concat $buffers sky130_fd_sc_hd__clkbuf_2] 0.20]
}

# Sizes the levels of the tree, each {level insts ladder slew_max}, from
# the trunk down, toward a window of CLOCK_WINDOW below the latest sink
# under the trunk drivers, with the parasitics of estimate_parasitics
# ESTIMATE (-placement or -global_routing), in PASSES passes
proc balance_clock_tree {stage levels trunks estimate {passes 2}} {
    set node_sinks [dict create]
    set all_sinks {}
    foreach {level insts ladder slew_max} $levels {
        foreach inst $insts {
            dict set node_sinks $inst [tree_sinks $inst]
        }
    }
    foreach inst $trunks {
        lappend all_sinks {*}[dict get $node_sinks $inst]
    }
    lassign [latency_range $all_sinks] low latest
    set floor [expr {$latest - $::env(CLOCK_WINDOW)}]
    puts [format "$stage: before balancing, sinks %.3f to %.3f ns" $low $latest]

    # A swap is undone if the latest sink below then passes the latest of the
    # tree, or if the earliest comes no later, as when a smaller input speeds up
    # the cell ahead. A swap drops the parasitics of the nets that it touches,
    # so all swaps of a round are judged before any is undone, and each round
    # estimates them again. Smaller inputs also speed up the siblings, so the
    # pass runs PASSES times.
    for {set pass 1} {$pass <= $passes} {incr pass} {
        foreach {level insts ladder slew_max} $levels {
            set active $insts
            set swaps 0
            for {set round 0} {$round < 4 && [llength $active]} {incr round} {
                set moved {}
                foreach inst $active {
                    set step [lsearch $ladder [[$inst getMaster] getName]]
                    if {$step < 0 || $step + 1 >= [llength $ladder]} continue
                    lassign [latency_range [dict get $node_sinks $inst]] low high
                    if {$low >= $floor} continue
                    lappend moved [list $inst [$inst getMaster] $low [lindex $ladder [expr {$step + 1}]]]
                }
                foreach item $moved {
                    lassign $item inst old before slower
                    $inst swapMaster [[ord::get_db] findMaster $slower]
                }
                estimate_parasitics $estimate

                set active {}
                set undo {}
                foreach item $moved {
                    lassign $item inst old before
                    lassign [latency_range [dict get $node_sinks $inst]] low high
                    if {$high > $latest || $low <= $before || [output_slew $inst] > $slew_max} {
                        lappend undo $item
                    } else {
                        lappend active $inst
                        incr swaps
                    }
                }
                foreach item $undo {
                    lassign $item inst old
                    $inst swapMaster $old
                }
                if {[llength $undo]} {
                    estimate_parasitics $estimate
                }
            }
            lassign [latency_range $all_sinks] low high
            puts [format "$stage: pass %d, %-8s %3d swaps, sinks %.3f to %.3f ns" $pass $level $swaps $low $high]
        }
    }
}

# The tree's cells by level, found by the names that the cts stage gives
# them: trunk drivers, taps, leaves, stand-ins, and the buffers that drive
# registers or an SRAM clock pin (under a stand-in or a clock gate)
proc clock_tree_cells {block} {
    set cells [dict create trunk {} tap {} leaf {} stand-in {} group {}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_trunk_[0-9]+$} $name]} {
            dict lappend cells trunk $inst
        } elseif {[regexp {^clock_tap_[0-9]+$} $name]} {
            dict lappend cells tap $inst
        } elseif {[regexp {^clock_leaf_[0-9]+$} $name]} {
            dict lappend cells leaf $inst
        } elseif {[regexp {^(register|sram)_delay_[0-9]+$} $name]} {
            dict lappend cells stand-in $inst
        } elseif {[regexp {^(register|sram)_leaf_[0-9]+$} $name]} {
            dict lappend cells group $inst
        } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net eq "NULL"} continue
            # Antenna diodes on the gate's output are loads too
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getFirstOutput] ne "NULL"} {
                    dict lappend cells group [$iterm getInst]
                }
            }
        }
    }
    return $cells
}
