# -----------------------------------------------------------------------------
# cts.tcl  Clock trees, propagated budgets and timing repair
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/geometry.tcl
read_stage
read_sdc flow/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_cell_padding

# Source net of a clock, from its port
proc clock_net {block clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    return [[$block findBTerm [get_full_name $port]] getNet]
}

# =============================================================================
# Clock gates cloned by region
# =============================================================================
# A gate whose registers spread over the middle channel gets a deep tree of
# its own, which sets the insertion delay of the whole clock. Each gate is
# split into gates that each drive one compact group of registers directly,
# at most GATE_SINKS_MAX sinks within GATE_SPAN_MAX um, so that no gated net
# needs a tree below its gate.
set gate_sinks_max $::env(GATE_SINKS_MAX)
set gate_span_max  [expr {$::env(GATE_SPAN_MAX) * [$block getDbUnitsPerMicron]}]

# Halve a group across its longer side until it is small and compact enough
proc split_group {insts sinks_max span_max} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $insts] <= $sinks_max && max($width, $height) <= $span_max} {
        return [list $insts]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $sinks_max $span_max] \
                   [split_group [lrange $sorted $half end] $sinks_max $span_max]]
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Every gate at the stronger drive, since each now drives its group directly
set gate_master [[ord::get_db] findMaster $::env(GATE_CELL)]
foreach gate $gates {
    $gate swapMaster $gate_master
}

set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks [$iterm getInst] $iterm
        }
    }
    set count [dict size $sinks]
    set parts [split_group [dict keys $sinks] $gate_sinks_max $gate_span_max]
    set groups [llength $parts]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lindex $parts $group]
        if {$group == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region$group]
            set net [odb::dbNet_create $block [$gated_net getName]_region$group]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach inst $members {
                foreach iterm [dict get $sinks $inst] {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            incr clones
        }

        # Centre of the group
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $clone setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $clone setPlacementStatus PLACED
    }
    if {$groups > 1} {
        puts "cts: [$gate getName] clocks $count sinks, split into $groups gates"
    }
}
puts "cts: $clones clock gates added"

# A clock buffer under each gate drives its group: the gate alone, at up to
# 24 registers within 100 um, gives 0.33 ns of slew at tt
set leaf_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $::env(GATE_BUFFER_CELL) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name gate_leaf_[incr leaf_buffers] -net_name gate_leaf_net
}
puts "cts: $leaf_buffers clock buffers under the gates"
global_connect

# The enable and scan enable nets now reach many more gates
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {1000 250}

# =============================================================================
# core_clk tree by location
# =============================================================================
# The tree builder puts the gates and the free registers on trees of their
# own and then delays the register tree by 1.5 ns to match them. Here every
# register sits at the same depth instead: root, trunk driver, tap, leaf,
# a clock gate or a delay cell standing in for one, and the buffer that
# drives the registers.
set core_net [clock_net $block core_clk]
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc add_buffer {block master name x y loads} {
    set from [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc box_centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc input_pin {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no input on [$net getName]"
}

# Macro rows
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set top_row {}
set bottom_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $core_middle} {
        lappend top_row $box
    } else {
        lappend bottom_row $box
    }
}
set band_y0   [tcl::mathfunc::max {*}[lmap box $top_row {$box yMax}]]
set top_y0    [tcl::mathfunc::min {*}[lmap box $top_row {$box yMin}]]
set bottom_y1 [tcl::mathfunc::min {*}[lmap box $bottom_row {$box yMax}]]

proc macros_west_of {row x} {
    set count 0
    foreach box $row {
        if {[$box xMax] <= $x} {
            incr count
        }
    }
    return $count
}

# The north band, each channel and the middle channel are clustered apart,
# so that no cluster spans a macro
proc region_of {inst} {
    global band_y0 top_y0 bottom_y1 top_row bottom_row dbu
    lassign [$inst getLocation] x y
    if {$y >= $band_y0} {
        return band
    }
    if {$y > $top_y0} {
        return top_[macros_west_of $top_row $x]
    }
    if {$y < $bottom_y1 - 2 * $dbu} {
        return bottom_[macros_west_of $bottom_row $x]
    }
    return middle
}

proc build_level {block net master prefix insts sinks_max span_max} {
    set regions [dict create]
    foreach inst $insts {
        dict lappend regions [region_of $inst] $inst
    }
    set built {}
    dict for {region members} $regions {
        foreach cluster [split_group $members $sinks_max $span_max] {
            lassign [box_centre $cluster] x y
            lappend built [add_buffer $block $master ${prefix}_[expr {[llength $built] + 1}] $x $y \
                [lmap inst $cluster {input_pin $inst $net}]]
        }
    }
    return $built
}

# Delay cells in place of a gate
# -----------------------------------------------------------------------------
# Free registers are grouped as the gated ones are, each group behind a
# buffer and a delay cell. The fenced symbol port flops are grouped apart to
# keep leaves of their own. Each SRAM clock pin gets the same pair, 10 um
# out from the macro edge that holds the pin.
set free {}
set fenced {}
set sram_clocks {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks $iterm
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    } elseif {[$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq "symbol_region"} {
        lappend fenced $iterm
    } else {
        lappend free $iterm
    }
}
set group_master [[ord::get_db] findMaster $::env(GATE_BUFFER_CELL)]
set stand_in_master [[ord::get_db] findMaster $::env(REGISTER_DELAY_CELL)]
set stand_ins {}
set group_buffers {}
set register_groups 0
foreach pins [list $free $fenced] {
    if {![llength $pins]} continue
    set pin_of [dict create]
    foreach iterm $pins {
        dict set pin_of [$iterm getInst] $iterm
    }
    foreach members [split_group [dict keys $pin_of] $gate_sinks_max $gate_span_max] {
        lassign [box_centre $members] x y
        set buffer [add_buffer $block $group_master register_leaf_[incr register_groups] $x $y \
            [lmap inst $members {dict get $pin_of $inst}]]
        lappend group_buffers $buffer
        lappend stand_ins [add_buffer $block $stand_in_master register_delay_$register_groups $x $y \
            [list [$buffer findITerm A]]]
    }
}
puts "cts: [llength $free] free and [llength $fenced] fenced registers in $register_groups groups"

# SRAM clock pins
set step [expr {10 * $dbu}]
set index 0
foreach iterm $sram_clocks {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - x y
    set edges [list \
        [list [expr {abs($y - [$box yMax])}] 0 $step] [list [expr {abs($y - [$box yMin])}] 0 -$step] \
        [list [expr {abs($x - [$box xMax])}] $step 0] [list [expr {abs($x - [$box xMin])}] -$step 0]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    set buffer [add_buffer $block $group_master sram_leaf_[incr index] $x $y [list $iterm]]
    lappend group_buffers $buffer
    lappend stand_ins [add_buffer $block $stand_in_master sram_delay_$index $x $y [list [$buffer findITerm A]]]
}
puts "cts: $index SRAM clock pins behind a stand-in"

# Buffers under the gates, sized with the others below
foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm CLK] getNet] ne $core_net} continue
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend group_buffers [$iterm getInst]
        }
    }
}

# Leaves and taps
# -----------------------------------------------------------------------------
set leaf_sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend leaf_sinks [$iterm getInst]
    }
}
set clock_leaves [build_level $block $core_net $clock_master clock_leaf $leaf_sinks \
    $::env(LEAF_SINKS_MAX) [expr {$::env(LEAF_SPAN_MAX) * $dbu}]]
set clock_taps [build_level $block $core_net $clock_master clock_tap $clock_leaves \
    $::env(TAP_LEAVES_MAX) [expr {$::env(TAP_SPAN_MAX) * $dbu}]]
puts "cts: [llength $leaf_sinks] gates and stand-ins under [llength $clock_leaves] leaves and [llength $clock_taps] taps"

# Trunk drivers and root buffers
# -----------------------------------------------------------------------------
# Each trunk driver drives its own wire to a few taps on one side, the band
# and the lower core apart. A group whose wire would pass TRUNK_LENGTH_MAX
# gets a driver for each tap.
#
# The root buffers stand at the pin. The lower core's drivers stand at the
# foot of the upper channel nearer their taps, the west half's below the
# pin and the east half's below the east channel, so that each trunk starts
# inside the middle channel. With the drivers at the pin, the trunks to the
# middle channel went round u_smp_o0 and took antenna diodes on the way
# (clock_trunk_6_net: 0.262 pF at the tree stage, 0.537 pF routed, r5).
#
# The side whose channel is not the pin's gets a relay, a clkbuf_16 at the
# head of its channel in the band: the lower core's drivers of that side
# and the drivers of the band taps beyond the channel stand at the relay
# and hang on it, and only the band taps between the pin and the channel
# keep drivers at the pin. No net of the tree then runs more than the
# distance from the pin to a channel. On closure run r7 the east half hung
# on two nets of 1,300 um from the pin: the router took both round the
# crowded band through the middle channel (core_clk_root_east_net 2,422 um
# routed, clock_trunk_14_net 3,371 um for 1,326 um between its pins, 0.771
# pF at 1.155 ns of slew), which the tree stage had balanced on straight
# wires, and the record FIFO's registers came 1.2 ns late. With the relay
# the global route of the same placement read 2.605 to 3.486 ns at the
# sinks against r7's 2.655 to 4.156 ns (runs/flow_closure_r8.rst).
set pin_box [[lindex [[$block findBTerm [$core_net getName]] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 5 * $dbu}]

# Upper channels from the west: the pin's x in its own, else the middle
set spans [lsort -integer -index 0 [lmap box $top_row {list [$box xMin] [$box xMax]}]]
set channel_xs {}
for {set index 1} {$index < [llength $spans]} {incr index} {
    set x0 [lindex $spans [expr {$index - 1}] 1]
    set x1 [lindex $spans $index 0]
    lappend channel_xs [expr {$pin_x > $x0 && $pin_x < $x1 ? $pin_x : ($x0 + $x1) / 2}]
}
if {[llength $channel_xs] != 2} {
    error "cts: [llength $channel_xs] upper channels, two expected"
}
if {$pin_x ni $channel_xs} {
    error "cts: the core_clk pin at x [expr {$pin_x / double($dbu)}] stands over an upper macro, not over a channel"
}
# 15 um below the upper row, so that a cell there clears the 8 um halo
set foot_y [expr {$top_y0 - 15 * $dbu}]

proc trunk_length {insts x0 y0} {
    set xs [list $x0]
    set ys [list $y0]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Band taps take the side of the pin that they stand on, the others the
# side of the nearer channel
set channel_split [expr {([lindex $channel_xs 0] + [lindex $channel_xs 1]) / 2}]
set sides [dict create]
foreach tap $clock_taps {
    lassign [$tap getLocation] x y
    set in_band [expr {$y >= $band_y0}]
    set split [expr {$in_band ? $pin_x : $channel_split}]
    dict lappend sides [expr {$x < $split ? "west" : "east"}] [list $in_band $tap]
}
set clock_trunks {}
set roots [dict create]
set relayed [dict create]
dict for {side items} $sides {
    set channel_x [lindex $channel_xs [expr {$side eq "west" ? 0 : 1}]]
    set relay_side [expr {$channel_x != $pin_x}]

    # Groups of taps, each {driver_x driver_y relayed taps}
    set groups {}
    set band_near {}
    set band_far {}
    set lower {}
    foreach item $items {
        lassign $item in_band tap
        set x [lindex [$tap getLocation] 0]
        if {!$in_band} {
            lappend lower $tap
        } elseif {$relay_side && (($side eq "east" && $x >= $channel_x) || ($side eq "west" && $x <= $channel_x))} {
            lappend band_far $tap
        } else {
            lappend band_near $tap
        }
    }
    lappend groups [list $channel_x $foot_y $relay_side $lower]
    lappend groups [list $pin_x $root_y 0 $band_near]
    lappend groups [list $channel_x $root_y $relay_side $band_far]

    foreach group $groups {
        lassign $group driver_x driver_y relay members
        if {![llength $members]} continue
        foreach cluster [split_group $members $::env(TRUNK_TAPS_MAX) [expr {$::env(TRUNK_SPAN_MAX) * $dbu}]] {
            if {[trunk_length $cluster $driver_x $driver_y] > $::env(TRUNK_LENGTH_MAX) * $dbu} {
                set parts [lmap inst $cluster {list $inst}]
            } else {
                set parts [list $cluster]
            }
            foreach part $parts {
                set trunk [add_buffer $block $clock_master clock_trunk_[expr {[llength $clock_trunks] + 1}] \
                    $driver_x $driver_y [lmap inst $part {input_pin $inst $core_net}]]
                lappend clock_trunks $trunk
                dict lappend [expr {$relay ? "relayed" : "roots"}] $side $trunk
            }
        }
    }
}

# A relay at the head of each channel that is not the pin's
dict for {side trunks} $relayed {
    set channel_x [lindex $channel_xs [expr {$side eq "west" ? 0 : 1}]]
    set relay [add_buffer $block $clock_master core_clk_relay_$side $channel_x $root_y \
        [lmap inst $trunks {input_pin $inst $core_net}]]
    dict lappend roots $side $relay
    puts [format "cts: relay core_clk_relay_%s at (%.1f %.1f) drives %d trunk drivers" $side \
        [expr {$channel_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $trunks]]
}

# One root buffer for each side
dict for {side trunks} $roots {
    add_buffer $block $clock_master core_clk_root_$side $pin_x $root_y [lmap inst $trunks {input_pin $inst $core_net}]
}
puts "cts: [llength $clock_trunks] trunk drivers under [dict size $roots] root buffers"
puts [format "cts: root buffers at (%.1f %.1f), the lower core's trunk drivers at x %.1f and %.1f, y %.1f" \
    [expr {$pin_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
    [expr {[lindex $channel_xs 0] / double($dbu)}] [expr {[lindex $channel_xs 1] / double($dbu)}] [expr {$foot_y / double($dbu)}]]

# =============================================================================
# ring_clk tree
# =============================================================================
# CTS_ARGS must name ring_clk alone. No non-default rules: with them repair
# stops on ODB-0445 and routing on GRT-0183.
if {[string match *core_clk* $::env(CTS_ARGS)]} {
    error "cts: CTS_ARGS ($::env(CTS_ARGS)) names core_clk, whose tree is built above"
}
clock_tree_synthesis \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    {*}$::env(CTS_ARGS)

# Root buffer at the pin: the SDC's buf_2 driver takes 0.8 ns and 1.1 ns of
# slew to reach the tree's root on its own
set net [clock_net $block ring_clk]
set box [[lindex [[$block findBTerm [$net getName]] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {min([$box yMin], [$core yMax]) / double($dbu)}]
set x [expr {max($x, [$core xMin] / double($dbu) + 5)}]
insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x [expr {max($y - 5, [$core yMin] / double($dbu))}]] \
    -buffer_name ring_clk_root -net_name ring_clk_trunk
puts "cts: root buffer ring_clk_root at [format {%.1f %.1f} $x $y]"

# =============================================================================
# Symbol port flops on their own leaves
# =============================================================================
# Other sinks of a leaf: clock pins, macros and cells that pass the clock
# on; the tree's dummy loads drive nothing and do not count
proc other_sinks {net names} {
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $names} continue
        set drives 0
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set drives 1
            }
        }
        if {[$iterm isClocked] || [[$inst getMaster] isBlock] || $drives} {
            incr others
        }
    }
    return $others
}

proc leaf_nets {block names} {
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isClocked]} {
                dict lappend nets [[$iterm getNet] getName] "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $nets
}

# A leaf shared with other sinks gets a buffer for the fenced flops alone
set symbol_flops {}
foreach inst [[$block findRegion symbol_region] getRegionInsts] {
    lappend symbol_flops [$inst getName]
}
set split 0
dict for {net pins} [leaf_nets $block $symbol_flops] {
    set others [other_sinks [$block findNet $net] $symbol_flops]
    if {!$others} continue
    insert_buffer -net $net -load_pins [get_pins $pins] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -buffer_name symbol_leaf_[incr split] -net_name symbol_leaf_net
    puts "cts: [llength $pins] symbol port flops split off $net, which has $others other sinks"
}
set shared 0
set leaves [leaf_nets $block $symbol_flops]
dict for {net pins} $leaves {
    if {[other_sinks [$block findNet $net] $symbol_flops]} {
        incr shared
    }
}
puts "cts: [llength $symbol_flops] symbol port flops on [dict size $leaves] leaves, $shared shared"


# =============================================================================
# core_clk tree balanced by sizing
# =============================================================================
# The depth is the same everywhere but the wires are not. Slower sizes, from
# the trunk down, bring the sinks toward a window of CLOCK_WINDOW below the
# latest one.
detailed_placement -max_displacement {1000 250}
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]

# With GROUP_BUFFER_SIZING each buffer that drives registers or an SRAM
# clock pin first takes the smallest size that keeps its output slew at ss
# within 0.20 ns. At GATE_BUFFER_CELL alone the 1,125 buffers under the
# gates and the groups' buffers were 1,418 clkbuf_16 (35,500 um2) on
# closure run r2, most driving eight registers or fewer, in a middle
# channel that the route could not finish.
proc group_buffer_sizing {insts sizes slew_max} {
    set pending $insts
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        foreach inst $pending {
            $inst swapMaster $master
        }
        estimate_parasitics -placement
        set over {}
        foreach inst $pending {
            set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_max} {
                lappend over $inst
            }
        }
        puts "cts: [expr {[llength $pending] - [llength $over]}] group buffers at $size"
        set pending $over
        if {![llength $pending]} break
    }
}
if {$::env(GROUP_BUFFER_SIZING)} {
    group_buffer_sizing $group_buffers \
        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} 0.20
}

source flow/clock_balance.tcl

set levels [clock_levels $clock_trunks $clock_taps $clock_leaves $stand_ins $group_buffers]
balance_clock_tree cts $levels $clock_trunks -placement

# Tree cells by master
set masters [dict create]
foreach inst [concat $clock_trunks $clock_taps $clock_leaves $stand_ins $group_buffers] {
    dict incr masters [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}
puts "cts: core_clk tree cells $masters"

# =============================================================================
# Scan chains by clock leaf
# =============================================================================
# The chains were stitched by placement before the tree existed, and a
# link between far-apart leaves needs hold buffers. Restitching by leaf is
# a setting: on run x16 it cut links across leaves from 5,361 to 1,724 but
# saved 7 of 902 hold buffers, and raised the first global route's overflow
# from 693 to 1,087 with its longer scan wires.
if {$::env(SCAN_RESTITCH)} {
    source flow/scan_restitch.tcl
}

# =============================================================================
# Budgets on the built tree and repair
# =============================================================================
set ::clock_tree_built 1
read_sdc flow/flow.sdc

estimate_parasitics -placement
report_clock_skew
foreach corner $::env(CORNERS) {
    puts [format "cts: before repair, %-4s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

detailed_placement -max_displacement {1000 250}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement -max_displacement {1000 250}
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "cts: after repair, %-4s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_clock_skew
report_design_area

# Cells added by the tree and repair join the supply nets
global_connect

write_stage

