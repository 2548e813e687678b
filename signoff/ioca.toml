include = ["signoff/ioca.limits.toml", "signoff/ioca_common.toml"]
design = "design.json"
# Timing audits search twice from each of the 1,200 port bits alone, about three seconds a bit in func and mbist,
# which takes over two hours.
patience = 4

# The build folder is the flow's own; another can be named for a trial layout (-D build=build/NAME).
[vars]
build = "build/ioca"

[files]
synth = "$build/1_synth.v"
def = "$build/9_eco.def"
gds = "$build/10_final.gds"

# STRUCTURE
# CTRL is the only writable register and holds three bits, and the agent counts each burst's beats from
# axi_awlen, so these inputs are unread by design (the register table and the AXI port table say so).
[[allow]]
what = "unread_input"
names = ["axi_wlast", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "ignored by the specification: CTRL bits 31:3 and WLAST, whose beat count comes from AWLEN"
