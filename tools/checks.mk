# simulator of the scan flush and the reset check, in four states and with
# the cells' timing left out; {files} is a file list, {top} the top module
FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps -nospecify -f {files} --top {top}

# simulator of the top's unit bench, in four states from unknown; the bench
# gives its delays in picoseconds
UNIT_SIM := poppy sim --timescale 1ps/1ps -f {files} --top {top}

# static drop of a merged top (flow/flat_ir.tcl) by OpenROAD's analysis, the
# one that sign-off runs. laypnr's spreads a block's current over all of the
# block's supply pins and read 2.52% where sign-off reads 5.09%
# (logs/flat-ir-calibration.txt), so it only serves for comparison.
FLAT_IR_ANALYSIS = openroad -no_splash -no_init -threads $(THREADS) -exit flow/flat_ir.tcl
FLAT_IR_PNR_ANALYSIS = $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/flat_ir.tcl
