# Write a layout database as DEF and Verilog
#
# The sign-off command and OpenROAD cannot read this tool's database, so
# layouts leave it as DEF.
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_VERILOG)
