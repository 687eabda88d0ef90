source $::env(FLOW_DIR)/setup.tcl
load_stage 3_pdn

# every flop becomes its scan twin with the shift enable on scan_en; scan
# inputs are joined by location after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }

  # the scan flop has two more pins, so the instance is made anew under its name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect
save_stage 4_scan
