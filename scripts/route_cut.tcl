# -----------------------------------------------------------------------------
# route_cut.tcl  Guide use across the middle channel's vertical lines
# -----------------------------------------------------------------------------
# Counts the global route's guides on the horizontal layers met1 and met3
# that cross each line x = 300, 600, ... um inside the middle channel (moved
# to the nearest gcell edge), against
# the tracks that the global route offers over the channel's height after the
# layer adjustments of GRT_LAYER_ADJUST. Report only, written to stdout.

foreach name {IN_DB GRT_LAYER_ADJUST} {
    if {![info exists ::env($name)]} {
        error "route_cut: $name is not set"
    }
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Middle channel between the macro rows
set upper_bottom {}
set lower_top {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set wrapper [file dirname [$inst getName]]
    if {$wrapper in {u_smp_e0 u_smp_o0 u_smp_e1}} {
        lappend upper_bottom [$box yMin]
    } else {
        lappend lower_top [$box yMax]
    }
}
if {[llength $upper_bottom] != 3 || [llength $lower_top] != 4} {
    error "route_cut: expected three upper and four lower macros, found [llength $upper_bottom] and [llength $lower_top]"
}
set channel_y0 [tcl::mathfunc::max {*}$lower_top]
set channel_y1 [tcl::mathfunc::min {*}$upper_bottom]

# Tracks per layer over the channel's height
foreach layer_name {met1 met3} adjustment [list [lindex $::env(GRT_LAYER_ADJUST) 0] [lindex $::env(GRT_LAYER_ADJUST) 2]] {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "route_cut: no track grid on $layer_name"
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $channel_y0 && $y <= $channel_y1} {
            incr count
        }
    }
    set tracks($layer_name) [expr {$count * (1.0 - $adjustment)}]
}

# Each line is moved to the nearest gcell edge, so that a guide that only
# gives a pin access in the gcell beside the line is not counted
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "route_cut: $::env(IN_DB) has no gcell grid"
}
set gcell_x [$gcell_grid getGridX]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set lines {}
for {set x 300} {$x < $core_x1} {incr x 300} {
    set target [expr {$x * $dbu}]
    set edge [lindex $gcell_x 0]
    foreach grid_x $gcell_x {
        if {abs($grid_x - $target) < abs($edge - $target)} {
            set edge $grid_x
        }
    }
    lappend lines $x
    set line_dbu($x) $edge
    set guides($x,met1) 0
    set guides($x,met3) 0
}
set guide_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        incr guide_count
        set layer_name [[$guide getLayer] getName]
        if {$layer_name ni {met1 met3}} {
            continue
        }
        set box [$guide getBox]
        if {[$box yMax] <= $channel_y0 || [$box yMin] >= $channel_y1} {
            continue
        }
        foreach x $lines {
            if {[$box xMin] < $line_dbu($x) && [$box xMax] > $line_dbu($x)} {
                incr guides($x,$layer_name)
            }
        }
    }
}
if {$guide_count == 0} {
    error "route_cut: $::env(IN_DB) holds no global route guides"
}

puts [format "route_cut: middle channel y %.1f to %.1f um, tracks met1 %.0f met3 %.0f after adjustment" \
    [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] $tracks(met1) $tracks(met3)]
puts [format "%-10s  %-8s  %-12s  %-12s" "Line x um" "Edge um" "met1 guides" "met3 guides"]
foreach x $lines {
    puts [format "%-10d  %-8.1f  %5d %5.1f%%  %5d %5.1f%%" $x [expr {$line_dbu($x) / double($dbu)}] \
        $guides($x,met1) [expr {100.0 * $guides($x,met1) / $tracks(met1)}] \
        $guides($x,met3) [expr {100.0 * $guides($x,met3) / $tracks(met3)}]]
}
