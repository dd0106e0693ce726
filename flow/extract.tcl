# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of the detailed route, one corner a session
# -----------------------------------------------------------------------------
# The timing ECO reads these. Extraction drops the router's patches from the
# database in memory, so it runs in a session of its own and writes nothing
# but the SPEF.

source flow/setup.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "extract: one corner per session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

read_stage

# The slow corner with the maximum and the fast corner with the minimum of
# the kit's rules, as sign-off extracts them
set rc [dict get {slow max fast min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_SPEF)
puts "extract: $corner parasitics in $::env(OUT_SPEF)"
