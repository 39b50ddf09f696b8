[tasks]
offset0
offset1
offset2
offset3
caught

[options]
mode prove
depth 1
timeout 1800

[engines]
smtbmc z3

[script]
offset0: read_slang --top prefix_sums -G MUTATED_OFFSET=0 -j 1 afc_prefix.sv afc_prefix_accumulator.sv afc_prefix_accumulator_caught.sv afc_prefix_lane.sv afc_prefix_search.sv prefix_sums.sv
offset1: read_slang --top prefix_sums -G MUTATED_OFFSET=1 -j 1 afc_prefix.sv afc_prefix_accumulator.sv afc_prefix_accumulator_caught.sv afc_prefix_lane.sv afc_prefix_search.sv prefix_sums.sv
offset2: read_slang --top prefix_sums -G MUTATED_OFFSET=2 -j 1 afc_prefix.sv afc_prefix_accumulator.sv afc_prefix_accumulator_caught.sv afc_prefix_lane.sv afc_prefix_search.sv prefix_sums.sv
offset3: read_slang --top prefix_sums -G MUTATED_OFFSET=3 -j 1 afc_prefix.sv afc_prefix_accumulator.sv afc_prefix_accumulator_caught.sv afc_prefix_lane.sv afc_prefix_search.sv prefix_sums.sv
caught: read_slang --top prefix_sums -G MUTATED_OFFSET=-1 -G CAUGHT=1 -j 1 afc_prefix.sv afc_prefix_accumulator.sv afc_prefix_accumulator_caught.sv afc_prefix_lane.sv afc_prefix_search.sv prefix_sums.sv
prep -top prefix_sums
flatten
memory_map
setundef -init -zero
opt_clean

[files]
src/afc_prefix.sv
src/afc_prefix_accumulator.sv
src/afc_prefix_accumulator_caught.sv
src/afc_prefix_lane.sv
src/afc_prefix_search.sv
prefix_sums.sv
