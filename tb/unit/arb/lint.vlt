`verilator_config

// scan inputs are connected when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_arb.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_arb.sv" -match "*'scan_in'*"

// the package serves every level
lint_off -rule UNUSEDPARAM -file "*/rtl/sch_pkg.sv"

// cell model, not design code
lint_off -file "*/tb/models/*"
