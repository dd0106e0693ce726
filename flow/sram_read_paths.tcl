# -----------------------------------------------------------------------------
# sram_read_paths.tcl  Worst read path of each SRAM at ss on extracted wires
# -----------------------------------------------------------------------------
# The SRAMs launch read data after the falling edge of clk0, so dout0 has
# half a period to its capture register. This reports the worst path from
# each macro's dout0 pins at the slow corner in mode func, on the routed
# layout's extracted SPEF. The figures are estimates: the SRAM views are
# typical only, and mode func's SDC gives their cell delays a 10% derate.
# A macro with no timed read path is an error, not a blank line.

set ::env(CORNERS) slow
source flow/setup.tcl
foreach name {IN_DB SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sram_read_paths: $name is not set"
    }
}
read_stage
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(REPORT) w]
puts $out "SRAM read paths at ss, mode func, extracted parasitics ($::env(SPEF))"
puts $out "estimates: typical-only SRAM views with the 10% cell derate of mode func"
puts $out [format "%-10s %-48s %10s" macro capture slack_ns]
set count 0
foreach inst [lsort [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    set unit [lindex [split $inst /] 0]
    set pins [get_pins -quiet $inst/dout0*]
    if {![llength $pins]} {
        close $out
        error "sram_read_paths: $inst has no dout0 pins"
    }
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        close $out
        error "sram_read_paths: no timed path from $inst/dout0"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set capture [get_full_name [get_property $path endpoint]]
    puts $out [format "%-10s %-48s %10.3f" $unit $capture $slack]
    incr count
}
close $out
if {$count != 7} {
    error "sram_read_paths: $count macros reported, 7 expected"
}
puts "sram_read_paths: $count macros written to $::env(REPORT)"
