source scripts/design.tcl

# ACTIVITY
with_output_to_variable annotation { read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD) }
with_output_to_variable coverage { report_activity_annotation }
with_output_to_variable groups { report_power -format json }

set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"
puts $out $annotation
puts $out $coverage
puts $out $groups
close $out
