# -----------------------------------------------------------------------------
# pins.tcl  Port pins over the channels that lead to their logic
# -----------------------------------------------------------------------------

source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc macro_box {block name} {
    set box [[$block findInst $name/u_macro] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Bus bits in index order, ports in the order given
proc port_list {names} {
    set ports {}
    foreach name $names {
        set bits [lsort -dictionary [lmap port [get_ports -quiet $name] {get_full_name $port}]]
        if {![llength $bits]} {
            error "pins: no port matches $name"
        }
        lappend ports {*}$bits
    }
    return $ports
}

set pitch 1.84

# North pins on met2, west pins on met3. The first pin of a group is put on
# a track and the pitches are whole tracks, so every pin of a group keeps
# exactly the same pitch, which the mirrored-stepping ECO relies on.
proc north_pins {names first_x y pitch} {
    set x [expr {round(($first_x - 0.23) / 0.46) * 0.46 + 0.23}]
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}
proc west_pins {names first_y pitch} {
    set y [expr {round(($first_y - 0.34) / 0.68) * 0.68 + 0.34}]
    foreach name $names {
        place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {2.0 0.3} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    return $y
}

# =============================================================================
# North edge
# =============================================================================
set sample_pins [port_list {smp_valid smp_ready smp_i[*] smp_q[*] smp_first smp_last smp_mod}]
set clock_pins  [port_list {core_clk core_rst_n}]
set symbol_pins [port_list {sym_valid sym_ready sym_data[*] sym_first sym_last sym_user}]
set record_pins [port_list {est_valid est_ready est_data[*]}]

# Samples over the west upper channel, which carries them down
lassign [macro_box $block u_smp_e0] - - west_x0
lassign [macro_box $block u_smp_o0] west_x1
set span [expr {([llength $sample_pins] - 1) * $pitch}]
set next_x [north_pins $sample_pins [expr {($west_x0 + $west_x1 - $span) / 2}] $die_y1 $pitch]

# Clock and reset over the same channel, midway between the last sample pin
# and u_smp_o0. Over the macro itself every clock trunk into the middle
# channel had to go round it (340 um or more on closure run r5).
set last_sample_x [expr {$next_x - $pitch}]
north_pins $clock_pins [expr {($last_sample_x + $west_x1) / 2 - $pitch}] $die_y1 [expr {2 * $pitch}]

# Symbols over the east upper channel, the record straight after them
lassign [macro_box $block u_smp_o0] - - east_x0
lassign [macro_box $block u_smp_e1] east_x1
set span [expr {([llength $symbol_pins] - 1) * $pitch}]
set next_x [north_pins $symbol_pins [expr {($east_x0 + $east_x1 - $span) / 2}] $die_y1 $pitch]
north_pins $record_pins [expr {$next_x + 4 * $pitch}] $die_y1 $pitch

# =============================================================================
# West edge
# =============================================================================
# Ring and scan pins enter the west end of the middle channel
set ring_pins [port_list {ring_clk ring_rst_n ring_id[*] ring_in_frame ring_in_data[*] ring_out_frame ring_out_data[*]}]
set scan_pins [port_list {scan_enable scan_mode scan_in[*] scan_out[*]}]

lassign [macro_box $block u_pilot] - - - channel_y0
lassign [macro_box $block u_smp_e0] - channel_y1
set west_pitch 2.72
set span [expr {([llength $ring_pins] + [llength $scan_pins]) * $west_pitch}]
set next_y [west_pins $ring_pins [expr {($channel_y0 + $channel_y1 + $span) / 2}] $west_pitch]
west_pins $scan_pins [expr {$next_y - $west_pitch}] $west_pitch

# Every port must have a pin now
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: [get_full_name $port] has no place"
    }
}

write_stage
