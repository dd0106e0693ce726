# -----------------------------------------------------------------------------
# gplace.tcl  Scan flops, unit regions and global placement
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/geometry.tcl
read_stage
read_sdc flow/flow.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# =============================================================================
# Scan flops and ties
# =============================================================================
# Flops become scan flops now so that placement and repair see their size
# and timing, and the chains are stitched once they are placed
scan_replace

repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# =============================================================================
# Unit regions
# =============================================================================
# The middle channel cannot hold every unit, so the sample writer is fenced
# into the west upper channel and the output formatter into the north band
# and the east upper channel
set rows   [macro_rows $block]
set core   [to_microns $block [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set upper {}
foreach inst [dict get $rows upper] {
    lappend upper [list {*}[to_microns $block [$inst getBBox]] $inst]
}
set upper [lsort -real -index 0 $upper]
lassign [lindex $upper 0] - - west_x0
lassign [lindex $upper 1] west_x1 upper_y0 east_x0
lassign [lindex $upper 2] east_x1
set band_y0 [expr {max([lindex $upper 0 3], [lindex $upper 1 3], [lindex $upper 2 3])}]

proc fence {block name boxes units} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL"} continue
        foreach unit $units {
            if {[string match $unit/* [$inst getName]]} {
                $region addInst $inst
                incr count
            }
        }
    }
    puts "gplace: $count cells of $units in $name"
}

set band_x_split [expr {($west_x1 + $east_x0) / 2}]
fence $block sample_region \
    [list [list $west_x0 $upper_y0 $west_x1 $band_y0] [list $core_x0 $band_y0 $band_x_split $core_y1]] \
    {u_sample_buffer}

# The symbol port flops are meant to stand in the band east of the symbol
# pins, toward the pin site of the mirrored stepping, and the rest of the
# formatter west of them so the east end of the band stays free. Neither
# placer holds them there: the global placer ignores a region (run x13), as
# a placement group the fence made it diverge (GPL-0305: it counts all
# 82,390 um2 of fixed taps against the 13,530 um2 region), and flops moved
# into the fence after placement pulled the symbol queue's wires east
# across the band and raised the first global route's overflow from 693 to
# 12,080 (runs/flow_symbol_fence.rst). The region stays nominal: it names
# the flops for the tree stage, which gives them leaves of their own, and
# the mirrored-stepping ECO leaves them where they are.
set symbol_x1 0.0
set symbol_flops {}
foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    lassign [to_microns $block [[lindex [$bterm getBPins] 0] getBBox]] - - pin_x1
    set symbol_x1 [expr {max($symbol_x1, $pin_x1)}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend symbol_flops [$iterm getInst]
        }
    }
}
set symbol_x2 [expr {$symbol_x1 + $::env(SYMBOL_FLOP_SPAN)}]
set region [odb::dbRegion_create $block symbol_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($symbol_x1 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
    [expr {round($symbol_x2 * $dbu)}] [expr {round($core_y1 * $dbu)}]
foreach inst $symbol_flops {
    $region addInst $inst
}
puts "gplace: [llength $symbol_flops] symbol port flops east of x [format %.1f $symbol_x1]"

fence $block output_region \
    [list [list $east_x0 $upper_y0 $east_x1 $band_y0] [list $band_x_split $band_y0 $symbol_x1 $core_y1]] \
    {u_out_format}

# =============================================================================
# Density limits
# =============================================================================
# Partial blockages hold the placer below a density in the west end of the
# middle channel, in each half of the north band and in the two upper
# channels, and are removed before legalization.
# - West end: the ring, its crossings and the west end of the solver packed
#   the corner beside the ring and scan pins to 66%, and global route
#   overflowed there and over u_pilot.
# - North band and upper channels: on release run r1 the tree, the port
#   buffers, the repairs and the diodes raised the band's east half from
#   55% after global placement to 76% at global route (14,150 um2 of it
#   clock gates and their buffers), the channels from 53-55% to 62-68%,
#   and 2,663 of the final route's 3,260 overflow units in the congestion
#   report lay over the macros beside them, where nets pushed out of the
#   full band and channels have no capacity.
# The placer scales a blockage's maximum density by its own target density
# (the west end, set to 0.45 alone, placed at 28.3% on r1), so each limit is
# divided by PLACE_DENSITY; a limit of 1 or more places no blockage.
proc density_limit {block box density} {
    if {$density >= 1.0} {
        return {}
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity [expr {min(100.0, 100.0 * $density / $::env(PLACE_DENSITY))}]
    puts [format "gplace: density at most %.0f%% in (%.1f %.1f) - (%.1f %.1f)" \
        [expr {100.0 * $density}] $x0 $y0 $x1 $y1]
    return [list $blockage]
}
lassign [middle_channel $block] middle_x0 middle_y0 middle_x1 middle_y1
set limits {}
# - The ring's corner: the west end's south-west corner, from the top of the
#   lower row's lowest macro, holds the ring's registers beside the ring and
#   scan pins, and the tree stage's hold repair adds about 6,700 um2 of delay
#   cells beside them (ring_clk's hold uncertainty). On closure run r3 its
#   50 um squares stood at 95-97% at the groute stage and held about 960 of
#   the route's last markers. A lower limit there leaves the delay cells
#   room; the west end's limit covers the rest of the west end, so that the
#   two boxes do not overlap. A corner density of 1 or more sets no box.
set corner_x1 [expr {$middle_x0 + $::env(RING_CORNER_WIDTH)}]
set corner_y0 1e9
foreach inst [dict get $rows lower] {
    set corner_y0 [expr {min($corner_y0, [lindex [to_microns $block [$inst getBBox]] 3])}]
}
set corner_y1 [expr {$corner_y0 + $::env(RING_CORNER_HEIGHT)}]
set west_end_x1 [expr {$middle_x0 + $::env(WEST_END_WIDTH)}]
if {$::env(RING_CORNER_DENSITY) < 1.0} {
    lappend limits {*}[density_limit $block [list $middle_x0 $corner_y0 $corner_x1 $corner_y1] $::env(RING_CORNER_DENSITY)]
    lappend limits {*}[density_limit $block [list $middle_x0 $corner_y1 $corner_x1 $middle_y1] $::env(WEST_END_DENSITY)]
    lappend limits {*}[density_limit $block [list $corner_x1 $middle_y0 $west_end_x1 $middle_y1] $::env(WEST_END_DENSITY)]
} else {
    lappend limits {*}[density_limit $block [list $middle_x0 $middle_y0 $west_end_x1 $middle_y1] $::env(WEST_END_DENSITY)]
}
# - Boxes of the middle channel named in MIDDLE_LIMIT_BOXES, each
#   {x0 y0 x1 y1 density} in um
foreach box $::env(MIDDLE_LIMIT_BOXES) {
    lassign $box x0 y0 x1 y1 density
    lappend limits {*}[density_limit $block [list $x0 $y0 $x1 $y1] $density]
}
lappend limits {*}[density_limit $block [list $core_x0 $band_y0 $band_x_split $core_y1] $::env(BAND_WEST_DENSITY)]
lappend limits {*}[density_limit $block [list $band_x_split $band_y0 $core_x1 $core_y1] $::env(BAND_EAST_DENSITY)]
lappend limits {*}[density_limit $block [list $west_x0 $upper_y0 $west_x1 $band_y0] $::env(UPPER_CHANNEL_DENSITY)]
lappend limits {*}[density_limit $block [list $east_x0 $upper_y0 $east_x1 $band_y0] $::env(UPPER_CHANNEL_DENSITY)]

# =============================================================================
# Global placement
# =============================================================================
# One site each side for legalization only. Given to the global placer as
# well, it raised the placer's utilization from 58% to 80% and its target
# density to 0.80, and global route overflowed by 30,771 against 17,625.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement \
    -timing_driven \
    -density $::env(PLACE_DENSITY)

# =============================================================================
# Scan chains
# =============================================================================
source flow/scan_chains.tcl

# =============================================================================
# Hold padding of the ring
# =============================================================================
# ring_clk's 1.5 ns uncertainty holds for hold as for setup, so each ring
# path, functional or scan, needs about four delay cells. Added by the tree
# stage's repair, they packed the ring's corner from about 45% to 90-107%
# on closure run r2 (6,700 um2 of dlygate4sd3_1 in 300 x 125 um), and
# 1,768 of the route's last 5,934 markers lay there. With RING_HOLD_AT_PLACE
# the ring's hold paths are repaired here on ideal clocks, paths captured by
# core_clk set aside, and the placer spreads the ring with its delay cells
# in an incremental pass; the tree stage's repair then tops them up on the
# built tree.
# The repair places its cells, and the placer's incremental mode runs only
# if some are not placed, so the new cells are marked unplaced first. The
# timing-driven placer removes buffers: on trial T4 857 of the 869 new
# cells were gone after the incremental pass, so they are held with
# dont_touch through it. Off by default: on T4 (without dont_touch) the
# first global route overflowed by 2,192 against 253 (runs/flow_ring_hold.rst).
if {$::env(RING_HOLD_AT_PLACE)} {
    set_false_path -hold -to [get_clocks core_clk]
    estimate_parasitics -placement
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst setPlacementStatus NONE
            lappend added [$inst getName]
        }
    }
    puts "gplace: [llength $added] cells of the ring's hold repair to place"
    if {[llength $added]} {
        set_dont_touch [get_cells $added]
    }
    global_placement \
        -incremental \
        -timing_driven \
        -density $::env(PLACE_DENSITY)
    if {[llength $added]} {
        unset_dont_touch [get_cells $added]
    }
}
foreach blockage $limits {
    odb::dbBlockage_destroy $blockage
}

# =============================================================================
# Reports
# =============================================================================
set middle [middle_channel $block]
set density [placement_density $block $middle]
puts [format "gplace: middle channel %.1f x %.1f um, density %.1f%% (limit %.0f%%)" \
    [expr {[lindex $middle 2] - [lindex $middle 0]}] [expr {[lindex $middle 3] - [lindex $middle 1]}] \
    [expr {100 * $density}] [expr {100 * $::env(MIDDLE_DENSITY_MAX)}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Cells added by repair join the supply nets
global_connect

write_stage
