[options]
mode prove
depth 1
timeout 1800

[engines]
smtbmc z3

[script]
read_slang --top prefix_search -j 1 afc_prefix_search.sv afc_prefix_search_shared.sv prefix_search.sv
prep -top prefix_search
flatten
memory_map
setundef -init -zero
opt_clean

[files]
src/afc_prefix_search.sv
src/afc_prefix_search_shared.sv
prefix_search.sv
