# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows and tracks from the synthesized area
# -----------------------------------------------------------------------------

source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(IN_DB)
link_design $::env(DESIGN_NAME)
keep_out_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Synthesized area
# =============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_size([$master getName]) [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Every flop becomes its scan twin before placement, so the starting area
# counts the twins that scan_replace picks
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfrtp_1  sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfstp_1  sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxbp_1
}
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
    if {![dict exists $scan_twins [$master getName]]} {
        error "floorplan: no scan twin for [$master getName]"
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area [expr {$cell_area + $scan_area}]
puts [format "floorplan: scan twins add %.0f um2, starting area %.0f um2" $scan_area $cell_area]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# =============================================================================
# Outline
# =============================================================================
# The core keeps the outline of the RTL freeze. It must still hold the lower
# macro row with its channels and both rows with the band and the middle
# channel.
lassign $macro_size(sky130_sram_2kbyte_1rw1r_32x512_8) big_width big_height
lassign $macro_size(sky130_sram_1kbyte_1rw1r_32x256_8) small_width small_height

set edge_gap $::env(MACRO_EDGE_GAP)
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

set lower_row_width [expr {3 * $small_width + $big_width + 2 * $edge_gap + 3 * $::env(MACRO_CHANNEL_MIN) + 4 * 0.46}]
set upper_row_width [expr {3 * $big_width + 2 * $edge_gap + 2 * $::env(MACRO_CHANNEL_MIN)}]
set rows_height [expr {$edge_gap + $big_height + $big_height + $::env(NORTH_BAND) + $::env(MIDDLE_CHANNEL_MIN)}]
if {$core_width < max($lower_row_width, $upper_row_width) || $core_height < $rows_height} {
    error [format "floorplan: core %.2f x %.2f um cannot hold the macro rows (%.2f x %.2f um)" \
        $core_width $core_height [expr {max($lower_row_width, $upper_row_width)}] $rows_height]
}

set site_width  0.46
set site_height 2.72
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $site_height - 1e-6) * $site_height}]

set margin [expr {ceil($::env(DIE_MARGIN) / $site_height) * $site_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the area outside the macros" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan \
    -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# =============================================================================
# Tracks
# =============================================================================
source $platform_dir/make_tracks.tcl

write_stage
