# -----------------------------------------------------------------------------
# check_clock.tcl  Insertion delay and skew of core_clk
# -----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

foreach name {IN_DB MAX_LATENCY MAX_SKEW} {
    if {![info exists ::env($name)]} {
        puts "FAIL  setting $name is missing"
        exit 1
    }
}
if {![file exists $::env(IN_DB)]} {
    puts "FAIL  no file $::env(IN_DB)"
    exit 1
}
set clock_name core_clk
set sdc constraints/func.sdc

# The slow corner alone, as sign-off times it
set ::env(CORNERS) slow
source flow/setup.tcl
read_stage
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Parasitics: a SPEF when given, else the global route's when the database
# has one, else placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# =============================================================================
# Sinks
# =============================================================================
# Every clock pin that the port reaches through buffers, inverters and clock
# gates: flops, latches and the SRAMs
proc is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

set port [lindex [get_property [get_clocks $clock_name] sources] 0]
set root [[$block findBTerm [get_full_name $port]] getNet]
set sinks {}
set tree_cells 0
set gates 0
set nets [list $root]
set seen {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
                if {[$iterm isClocked] || [$master isBlock]} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                } else {
                    fail "sinks: $clock_name reaches data pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                continue
            }
            if {[is_gate $inst]} {
                incr gates
            } else {
                incr tree_cells
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set nets $next
}
set macros [llength [lsearch -all -glob $sinks */u_macro/*]]
puts "check_clock: $clock_name reaches [llength $sinks] sinks ($macros SRAM clock pins) through $tree_cells tree cells and $gates clock gates"
puts "check_clock: corner slow, parasitics $parasitics"
if {!$tree_cells} {
    fail "tree: no clock buffer between $clock_name and its sinks, so no tree is built"
}
if {$macros != 7} {
    fail "sinks: $macros SRAM clock pins on $clock_name, 7 expected"
}

# =============================================================================
# Latency of each sink
# =============================================================================
# The late arrival of the sink's active edge over propagated clocks, from
# the port's edge; a sink without one is a failure
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

proc late_latency {pin edge clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set latency ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        if {$clock ne $clock_name} continue
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {[$path arrival] - $edge_time}]
        if {$latency eq "" || $time > $latency} {
            set latency $time
        }
    }
    $paths finish
    return $latency
}

sta::worst_slack_cmd max
set latencies {}
set untimed 0
foreach name $sinks {
    set pin [get_pins $name]
    set edge [active_edge $pin]
    if {$edge eq ""} {
        fail "sinks: $name has no clock-to-output arc to time"
        incr untimed
        continue
    }
    set latency [late_latency $pin $edge $clock_name]
    if {$latency eq ""} {
        fail "sinks: $name has no propagated arrival of $clock_name"
        incr untimed
        continue
    }
    lappend latencies [list $name [expr {$latency * 1e9}]]
}

# =============================================================================
# Insertion and skew
# =============================================================================
if {[llength $latencies]} {
    set sorted [lsort -real -index 1 $latencies]
    lassign [lindex $sorted end] late_name insertion
    lassign [lindex $sorted 0] early_name earliest
    set skew [expr {$insertion - $earliest}]
    set sram_times {}
    foreach item $sorted {
        if {[string match */u_macro/* [lindex $item 0]]} {
            lappend sram_times [lindex $item 1]
        }
    }
    puts [format "check_clock: insertion %.3f ns (limit %.2f) at %s" $insertion $::env(MAX_LATENCY) $late_name]
    puts [format "check_clock: skew %.3f ns (limit %.2f), earliest %.3f ns at %s" $skew $::env(MAX_SKEW) $earliest $early_name]
    if {[llength $sram_times]} {
        puts [format "check_clock: SRAM clock pins %.3f to %.3f ns" \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts "check_clock: latest sinks"
    foreach item [lrange [lreverse $sorted] 0 4] {
        puts [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }
    puts "check_clock: earliest sinks"
    foreach item [lrange $sorted 0 4] {
        puts [format "  %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }
    if {$insertion > $::env(MAX_LATENCY)} {
        fail [format "insertion %.3f ns over %.2f" $insertion $::env(MAX_LATENCY)]
    }
    if {$skew > $::env(MAX_SKEW)} {
        fail [format "skew %.3f ns over %.2f" $skew $::env(MAX_SKEW)]
    }
} else {
    fail "sinks: no sink of $clock_name could be timed"
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_clock: $failures failures, $untimed of [llength $sinks] sinks untimed"
    exit 1
}
puts "check_clock: pass, [llength $sinks] sinks timed"
exit 0
