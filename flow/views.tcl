# -----------------------------------------------------------------------------
# views.tcl  Timing model and parasitics of one corner
# -----------------------------------------------------------------------------

foreach name {IN_DB CORNERS MODE VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: setting $name is missing"
    }
}

source flow/setup.tcl

# With several corners loaded, the fast model takes the slow corner's
# clock-to-output, so each corner gets a session of its own
if {[llength $::env(CORNERS)] != 1} {
    error "views: one corner per session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set out $::env(VIEWS_OUT)
set mode $::env(MODE)
set library [expr {[info exists ::env(LIBRARY)] && $::env(LIBRARY) ne "" ? $::env(LIBRARY) : "cce"}]
file mkdir $out

read_stage

# =============================================================================
# Constraints
# =============================================================================
# The models are timed without the SDC's driving cell, which would be counted
# into every arc, since a top brings drivers of its own
set ::clock_tree_built 1
set file [open constraints/$mode.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] {}]
close $file
set file [file tempfile sdc_copy]
puts $file $constraints
close $file
read_sdc $sdc_copy
file delete $sdc_copy

# =============================================================================
# Parasitics
# =============================================================================
# Sign-off extracts the slow corner with the maximum and the fast corner with
# the minimum of the kit's rules; the typical corner, a view corner only,
# takes the nominal rules. The database is not written after this, since
# extraction drops the router's patches.
set rc [dict get {slow max typical nom fast min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $out/cce_$corner.spef
read_spef $out/cce_$corner.spef
report_parasitic_annotation

# =============================================================================
# Views
# =============================================================================
write_timing_model -library_name ${library}_$corner $out/cce_$corner.lib

puts [format "views: %s, mode %s, setup wns %.3f tns %.3f hold wns %.3f" $corner $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
