[options]
mode prove
depth 1
timeout 1800

[engines]
smtbmc z3

[script]
read_slang --top estimator_drift -j 1 afc_estimator.sv afc_estimator_cordic.sv afc_regs_file.sv afc_revision.sv tie_cells.sv estimator_drift.sv
prep -top estimator_drift
flatten
memory_map
setundef -init -zero
opt_clean

[files]
src/afc_estimator.sv
src/afc_estimator_cordic.sv
src/afc_regs_file.sv
src/afc_revision.sv
tie_cells.sv
estimator_drift.sv
