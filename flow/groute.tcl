# -----------------------------------------------------------------------------
# groute.tcl  Global route and routed timing
# -----------------------------------------------------------------------------

source flow/setup.tcl
read_stage
set ::clock_tree_built 1
read_sdc flow/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
# The router holds to the clock range only the nets that drive no register
# clock pin (trunk, gate inputs and gate outputs); leaf nets take the signal
# range. With the trunk allowed on met1 and met2 the overflow rose from 277
# to 1,002.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_cell_padding

# =============================================================================
# Layer adjustments
# =============================================================================
# Set here only, since the placer reads them too
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Regions named in GRT_REGION_ADJUST, each {x0 y0 x1 y1 layer adjustment}
# in um, keep more of a layer's tracks free than the layer's own adjustment
foreach region $::env(GRT_REGION_ADJUST) {
    lassign $region x0 y0 x1 y1 layer adjustment
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    puts "groute: $layer adjustment $adjustment in ($x0 $y0) - ($x1 $y1)"
}

# =============================================================================
# Global route
# =============================================================================
file mkdir [file dirname $::env(OUT_DB)]/reports
set congestion [file dirname $::env(OUT_DB)]/reports/congestion_groute.rpt
# With the SDC read, the router's default gives the nets of worst slack
# priority, and they took the short paths through the north band and the
# channel mouths: 949 overflow against 277 without it on the same tree.
# Slack is repaired below on the routed parasitics instead.
global_route \
    -critical_nets_percentage 0 \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $congestion \
    -allow_congestion \
    -verbose

# =============================================================================
# Antennas
# =============================================================================
# Diodes and jumpers go in ahead of the timing repair, so that the repair
# sees their load: placed after it, 5,885 diodes cost 0.28 ns of setup
# (x6 -0.724 ns against x8 -0.447 ns at ss).
#
# The core_clk tree takes jumpers to a higher layer and no diodes. On
# closure run r5 its nets carried 197 diodes, 55 of them on one trunk,
# which the tree stage could not see. The repair and the check skip
# special nets, so nets that they must leave alone are marked special for
# the while.
proc clock_tree_nets {block clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
    set nets [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} continue
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [dict keys $nets]
}

proc with_nets_special {nets script} {
    set marked {}
    foreach net $nets {
        if {![$net isSpecial]} {
            $net setSpecial
            lappend marked $net
        }
    }
    set result [uplevel 1 $script]
    foreach net $marked {
        $net clearSpecial
    }
    return $result
}

set tree_nets [clock_tree_nets $block core_clk]
puts "groute: [llength $tree_nets] core_clk tree nets kept out of the diode repair"
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion
with_nets_special $tree_nets {
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion
}
global_connect

# =============================================================================
# Timing repair on the global route's parasitics
# =============================================================================
# Detours around the busiest tiles give some nets four times the wire that
# placement estimated (u_eq_lane1/place5833: 0.235 pF placed, 1.068 pF
# routed, -3.8 ns at ss), so slew, capacitance and setup are repaired again
# on the routed wires.
# Each repair is legalized and only the nets that it touched are rerouted.
proc report_slack {when} {
    foreach corner $::env(CORNERS) {
        puts [format "groute: %s, %-4s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $when $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

proc reroute_changed {report} {
    global_route -start_incremental
    detailed_placement -max_displacement {1000 250}
    global_route -end_incremental -congestion_report_file $report -allow_congestion
}

set reports [file dirname $::env(OUT_DB)]/reports

# =============================================================================
# core_clk tree balanced again on the global route
# =============================================================================
# The cts stage balances the tree on placement parasitics, which take each
# trunk wire straight from the pin to its taps. The route takes the wires
# to the taps in the middle and lower channels round the upper row's middle
# macro, and the antenna repair hangs diodes on them: on closure run r5
# clock_trunk_6_net carried 0.264 pF at the tree stage and 0.592 pF routed
# (55 diodes), and clock_tap_28 below it, slowed to clkbuf_4 at the tree
# stage as an early branch, led to the latest sinks (3.734 ns at ss against
# 3.050 ns at the tree stage). Here, after the antenna repair, the trunk
# drivers, taps, leaves and stand-ins go back to their first sizes and the
# tree is balanced again on the route's parasitics, the diodes included,
# ahead of the timing repairs, which then see the balanced tree. On trial
# TG the sinks read 2.777 to 3.338 ns after the balance and 2.793 to
# 3.400 ns on the final route; balanced on the final route instead (TG4),
# 2.790 to 3.388 ns, with setup at ss -1.091 ns against TG's -0.574 ns.
# The setting is off: on closure run r6 the balance did not hold on the
# routed layout (flow/config.mk).
if {$::env(CLOCK_BALANCE_AT_GROUTE)} {
    source flow/clock_balance.tcl
    set ::half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    set cells [clock_tree_cells $block]
    set first [dict create trunk sky130_fd_sc_hd__clkbuf_16 tap sky130_fd_sc_hd__clkbuf_16 \
        leaf sky130_fd_sc_hd__clkbuf_16 stand-in $::env(REGISTER_DELAY_CELL)]
    dict for {level master} $first {
        foreach inst [dict get $cells $level] {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    dict for {level insts} $cells {
        puts "groute: [llength $insts] tree cells at level $level"
    }
    estimate_parasitics -global_routing
    set levels [clock_levels [dict get $cells trunk] [dict get $cells tap] [dict get $cells leaf] \
        [dict get $cells stand-in] [dict get $cells group]]
    balance_clock_tree groute $levels [dict get $cells trunk] -global_routing

    # The resized cells are legalized and the design routed again in full:
    # after an incremental route some of the tree's nets had no guides left
    # (trial TG3: clock_tap_27 at 0.011 pF for five leaves)
    detailed_placement -max_displacement {1000 250}
    global_route \
        -critical_nets_percentage 0 \
        -congestion_iterations $::env(GRT_ITERATIONS) \
        -congestion_report_file $reports/congestion_groute_clock.rpt \
        -allow_congestion \
        -verbose
    # The swaps leave the estimator with nets marked invalid, which only a
    # placement estimate clears; without it repair_design stops on EST-0104
    estimate_parasitics -placement
}

estimate_parasitics -global_routing
report_slack "before repair"
repair_design -slew_margin 10 -cap_margin 10
reroute_changed $reports/congestion_groute_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
reroute_changed $reports/congestion_groute_setup.rpt

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
reroute_changed $reports/congestion_groute_hold.rpt
check_placement -verbose

# =============================================================================
# Final global route
# =============================================================================
# On x11 the incremental routes after the repairs left 1,635 overflow where
# the first route had 277, so the repaired netlist is routed again in full
# before the guides are written.
global_route \
    -critical_nets_percentage 0 \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $reports/congestion_groute_final.rpt \
    -allow_congestion \
    -verbose

# The full route drops the jumpers, so the tree takes them again on its
# final guides, and its nets are then checked at the rule's own ratio.
# Every other net keeps its guides as routed.
set tree_nets [clock_tree_nets $block core_clk]
set tree [dict create]
foreach net $tree_nets {
    dict set tree $net 1
}
set other_nets [lmap net [$block getNets] {if {[dict exists $tree $net]} continue; set net}]
set tree_violations [with_nets_special $other_nets {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $::env(ANTENNA_MARGIN) -allow_congestion
    check_antennas -verbose
}]
set tree_diodes 0
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            incr tree_diodes
        }
    }
}
puts "groute: core_clk tree, [llength $tree_nets] nets, $tree_diodes diodes, $tree_violations nets over the antenna ratio"

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
report_slack "routed"

report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_stage
