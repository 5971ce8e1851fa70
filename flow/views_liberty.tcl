# Liberty view of the final database at one corner, run by `make views` (flow/views.mk) once for each corner.
# One corner a session: with several loaded, write_timing_model gives the fast view the slow clock-to-output.
# VIEWS_CORNER names the corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C), VIEWS_ODB the database,
# VIEWS_SPEF its parasitics at that corner, VIEWS_SDC the functional SDC without set_driving_cell (flow/views_sdc.py)
# and VIEWS_LIB the file to write. It writes VIEWS_LIB.func (the functional model), VIEWS_LIB.test (the same with the
# case analysis on scan_en and scan_mode taken off, for those two pins' arcs) and VIEWS_LIB.arrival (each clock's
# mean register arrival); flow/views_lib.py joins the two models into VIEWS_LIB.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corner.tcl]
set corner $::env(VIEWS_CORNER)
views_open $corner $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)

set out $::env(VIEWS_LIB)
set file [open $out.arrival w]
foreach clock {core_clk ctrl_clk} {
  puts $file [format "%s %s %.4f" $corner $clock [mean_clock_arrival $clock]]
}
close $file

write_timing_model -library_name fescue_rdp_$corner -cell_name fescue_rdp $out.func
unset_case_analysis [get_ports {scan_en scan_mode}]
write_timing_model -library_name fescue_rdp_$corner -cell_name fescue_rdp $out.test
puts "views: $out.func, $out.test"
