# -----------------------------------------------------------------------------
# final.tcl  Fill, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set final [file rootname $::env(OUT_DB)]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# Fill named in a checker report
proc marked_fill {block report masters} {
    set found {}
    set file [open $report]
    foreach {- name} [regexp -all -inline {inst:(\S+)} [read $file]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $masters} {
            dict set found $name $inst
        }
    }
    close $file
    return [dict values $found]
}

# Decap swapped for fill cells
proc replace_decap {block decap} {
    set db [ord::get_db]
    set site [[$decap getMaster] getSite]
    set sites [expr {[[$decap getMaster] getWidth] / [$site getWidth]}]
    lassign [$decap getLocation] x y
    set orient [$decap getOrient]
    set name [$decap getName]
    odb::dbInst_destroy $decap
    set part 0
    foreach width {8 4 2 1} {
        while {$sites >= $width} {
            set fill [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_$width] ${name}_$part]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            incr x [[$fill getMaster] getWidth]
            incr sites -$width
            incr part
        }
    }
}

proc count_masters {block masters} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            incr count
        }
    }
    return $count
}

# =============================================================================
# Fill
# =============================================================================
# Decaps take every gap of three sites or more. fill_8 and fill_4 are left
# out, since the placer would take them as often as decaps of equal width.
filler_placement [concat $decap_cells sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1]

# =============================================================================
# Fill against the routing
# =============================================================================
# A decap's li1 covers most of the cell, and the router never saw it. Each
# decap that the checker names is replaced by fill cells, which carry only
# the rails, and the layout is checked again.
drt::check_drc -output_file $reports/drc_fill.rpt -marker_name fill_check
set marked [marked_fill $block $reports/drc_fill.rpt $decap_cells]
foreach decap $marked {
    replace_decap $block $decap
}
puts "final: [llength $marked] decaps on wires replaced by fill cells"

set report $reports/drc_fill.rpt
if {[llength $marked]} {
    set report $reports/drc_refill.rpt
    drt::check_drc -output_file $report -marker_name refill_check
}
set marked [marked_fill $block $report [concat $decap_cells $fill_cells]]
if {[llength $marked]} {
    error "final: [llength $marked] fill cells break the router's rules, see $report"
}

# Markers stay in the reports only
foreach name {fill_check refill_check} {
    set category [$block findMarkerCategory $name]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
puts "final: [count_masters $block $decap_cells] decaps, [count_masters $block $fill_cells] fill cells"

# =============================================================================
# Supplies and placement
# =============================================================================
global_connect
check_placement -verbose
report_design_area

# =============================================================================
# Database, DEF and netlist
# =============================================================================
write_stage
write_def $final.def

# The netlist leaves out the cells without signal pins (fill, decap, taps).
# Antenna diodes stay, since the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getName] in [concat $decap_cells $fill_cells] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v
