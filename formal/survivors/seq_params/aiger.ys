read_json gold.json
read_json gate.json
read_verilog -sv -formal miter.sv
prep -top miter
flatten
async2sync
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit miter.aig
