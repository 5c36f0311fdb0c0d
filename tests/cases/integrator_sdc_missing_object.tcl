# -----------------------------------------------------------------------------
# tests/cases/integrator_sdc_missing_object.tcl     SDC naming an absent port
# -----------------------------------------------------------------------------

lassign $argv good bad

set source [open $good/vfv_func_ss.sdc]
set text [read $source]
close $source

file delete $bad/vfv_func_ss.sdc
set out [open $bad/vfv_func_ss.sdc w]
puts -nonewline $out $text
puts $out {set_load -pin_load 4.0000 [get_ports {m_axis_tspare}]}
close $out
