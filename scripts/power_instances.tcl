source scripts/design.tcl

# ACTIVITY AND POWER OF EVERY INSTANCE
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_power -instances [get_cells *] -format json -digits 6 > $::env(CHECK_OUT)
