# -----------------------------------------------------------------------------
# mode_sdc.tcl  SDC of one mode for the hand-off
# -----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints turn into a -reference_pin, so every view corner's
# parasitics are loaded before the constraints are read and written out.

foreach name {IN_DB CORNERS MODE VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "mode_sdc: setting $name is missing"
    }
}

source flow/setup.tcl

set mode $::env(MODE)
set out  $::env(VIEWS_OUT)
set sdc  constraints/$mode.sdc
if {![file exists $sdc]} {
    error "mode_sdc: no constraints $sdc for mode $mode"
}

read_stage

# =============================================================================
# Parasitics
# =============================================================================
foreach corner $::env(CORNERS) {
    set spef $out/cce_$corner.spef
    if {![file exists $spef]} {
        error "mode_sdc: no parasitics $spef for corner $corner; flow/views.tcl writes them"
    }
    read_spef -corner $corner $spef
}

# =============================================================================
# Constraints
# =============================================================================
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $out/cce_$mode.sdc

foreach clock [all_clocks] {
    puts [format "mode_sdc: %s, clock %s, period %.3f ns" $mode [get_full_name $clock] [get_property $clock period]]
}
puts "mode_sdc: $mode constraints in $out/cce_$mode.sdc"
