[options]
mode prove
timeout 1800

[engines]
abc pdr

[script]
read_slang --top staging -j 1 afc_buffer_carrier.sv staging.sv
prep -top staging
flatten
setundef -init -zero
opt_clean

[files]
src/afc_buffer_carrier.sv
staging.sv
