# Verilog netlist of a stage's database
read_db $::env(IN)
write_verilog $::env(OUT)
