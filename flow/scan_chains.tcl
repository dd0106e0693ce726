# -----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains stitched by placed location
# -----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master] || [string match *inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drop a net that has lost its loads, with the buffers and ties behind it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match *__buf_* $master] && ![string match *__conb_* $master]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unloaded $input
    }
}

# =============================================================================
# Scan flops by clock
# =============================================================================
set scan_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend scan_flops $clock $inst
}

# Eight core chains of equal length in curve order, one ring chain
set core_flops [curve_order $block [dict get $scan_flops core_clk]]
set core_count [llength $core_flops]
set chains {}
for {set k 0} {$k < 8} {incr k} {
    set first [expr {$k * $core_count / 8}]
    set last  [expr {($k + 1) * $core_count / 8 - 1}]
    lappend chains [list $k core_clk [lrange $core_flops $first $last]]
}
lappend chains [list 8 ring_clk [curve_order $block [dict get $scan_flops ring_clk]]]

# =============================================================================
# Stitching
# =============================================================================
set scan_enable [port_net $block scan_enable]
set chain_file [file dirname $::env(OUT_DB)]/reports/scan_chains.txt
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain clock length: flops from scan_in to scan_out"

foreach chain $chains {
    lassign $chain k clock flops

    # A chain must not end on a synchronizer's first stage, whose output
    # the crossing check treats as unstable
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [string match */stage1_q* [[lindex $flops $end] getName]]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan: chain $k holds only synchronizer first stages"
    }
    set flops [list {*}[lreplace $flops $end $end] [lindex $flops $end]]

    set previous [port_net $block "scan_in\[$k\]"]
    set index 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [net_of $block [$inst findITerm Q] scan_chain_${k}_[incr index]]
    }

    # The output leaves its tie cell for the last flop
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    $bterm connect $previous

    puts $out "chain $k $clock [llength $flops]"
    foreach inst $flops {
        puts $out "  [$inst getName]"
    }
    puts "scan: chain $k on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
}
close $out
