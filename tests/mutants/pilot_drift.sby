[options]
mode prove
depth 2
timeout 1800

[engines]
smtbmc z3

[script]
read_slang --top pilot_drift -j 1 pilot_store_box.sv afc_pilot.sv afc_pilot_multiply.sv afc_pilot_queue.sv afc_sram_128x64.sv pilot_drift.sv
prep -top pilot_drift
flatten
memory_map
setundef -undriven -anyseq
setundef -init -zero
opt_clean

[files]
pilot_store_box.sv
src/afc_pilot.sv
src/afc_pilot_multiply.sv
src/afc_pilot_queue.sv
src/afc_sram_128x64.sv
pilot_drift.sv
