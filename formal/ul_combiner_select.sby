[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top ul_combiner thames_pkg.sv ul_combiner.sv ul_combiner_select.sv
prep -top ul_combiner

[files]
thames_pkg.sv ${FORMAL_RTL}/thames_pkg.sv
ul_combiner.sv ${FORMAL_RTL}/ul_combiner.sv
formal/ul_combiner_select.sv
