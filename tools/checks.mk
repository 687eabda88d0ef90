# simulator of the scan flush and the reset check, in four states and with
# the cells' timing left out; {files} is a file list, {top} the top module
FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps -nospecify -f {files} --top {top}
