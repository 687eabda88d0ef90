`verilator_config

// tiles 0 and 3 have no tile further out, so their feedthrough outputs are open
lint_off -rule PINCONNECTEMPTY -file "*/rtl/sch_top.sv" -match "*'ft_*_out'*"

// ignored by the slave: every beat is a single access
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_top.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_top.sv" -match "*'ahb_hprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_ahb_slave.sv" -match "*'ahb_htrans'*"

// no register field lies above bit 15
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_ahb_slave.sv" -match "*'ahb_hwdata'*"

// the top's own chains are connected when they are stitched
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_top.sv" -match "*'scan_in'*"

// count bits 63:4 fill 60 bits of the word, the rest is written as zero
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_count.sv" -match "*'ram_rdata'*"

// the slave passes only mapped addresses, whose bits 15:14 are zero
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sch_reg_bank.sv" -match "*'xfer_addr'*"
