# -----------------------------------------------------------------------------
# geometry.tcl  Macro rows, channels and densities by query
# -----------------------------------------------------------------------------

proc to_microns {block box} {
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Macros below the core's middle form the lower row, the others the upper row
proc macro_rows {block} {
    lassign [to_microns $block [$block getCoreArea]] - core_y0 - core_y1
    set middle [expr {($core_y0 + $core_y1) / 2}]
    set rows [dict create lower {} upper {}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [to_microns $block [$inst getBBox]] x0 y0 x1 y1
        set row [expr {($y0 + $y1) / 2 < $middle ? "lower" : "upper"}]
        dict lappend rows $row $inst
    }
    return $rows
}

# Between the tallest macro of the lower row and the upper row, edge to edge
proc middle_channel {block} {
    lassign [to_microns $block [$block getCoreArea]] core_x0 - core_x1
    set rows [macro_rows $block]
    set y0 0.0
    foreach inst [dict get $rows lower] {
        set y0 [expr {max($y0, [lindex [to_microns $block [$inst getBBox]] 3])}]
    }
    set y1 1e9
    foreach inst [dict get $rows upper] {
        set y1 [expr {min($y1, [lindex [to_microns $block [$inst getBBox]] 1])}]
    }
    return [list $core_x0 $y0 $core_x1 $y1]
}

# Standard-cell area centred in the box over the row area inside it
proc placement_density {block box} {
    lassign $box x0 y0 x1 y1
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        lassign [to_microns $block [$inst getBBox]] ix0 iy0 ix1 iy1
        set cx [expr {($ix0 + $ix1) / 2}]
        set cy [expr {($iy0 + $iy1) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cell_area [expr {$cell_area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [to_microns $block [$row getBBox]] rx0 ry0 rx1 ry1
        set width  [expr {min($rx1, $x1) - max($rx0, $x0)}]
        set height [expr {min($ry1, $y1) - max($ry0, $y0)}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + $width * $height}]
        }
    }
    if {$row_area <= 0} {
        return 0.0
    }
    return [expr {$cell_area / $row_area}]
}

# Position along a Hilbert curve over an n x n grid
proc hilbert_index {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

# Curve order over the core, as two squares side by side: the west curve
# ends at its south-east corner, where the east one starts
proc curve_order {block insts} {
    lassign [to_microns $block [$block getCoreArea]] x0 y0 x1 y1
    set side [expr {max($y1 - $y0, ($x1 - $x0) / 2.0)}]
    set n 1024
    set keyed {}
    foreach inst $insts {
        lassign [to_microns $block [$inst getBBox]] ix0 iy0 ix1 iy1
        set x [expr {($ix0 + $ix1) / 2 - $x0}]
        set y [expr {($iy0 + $iy1) / 2 - $y0}]
        set square [expr {$x >= $side}]
        set gx [expr {min($n - 1, int(($x - $square * $side) / $side * $n))}]
        set gy [expr {min($n - 1, int($y / $side * $n))}]
        lappend keyed [list [expr {$square * $n * $n + [hilbert_index $n $gx $gy]}] $inst]
    }
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
