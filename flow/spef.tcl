read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# The technology LEF gives the cuts no resistance, so each via layer takes
# the platform's figure from its RC settings, as the sign-off extraction does.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

# one corner a session; the platform's rules hold a single model
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

# the date of writing goes, so that one layout always gives the same file
set file [open $::env(SPEF_FILE)]
set text [read $file]
close $file
set file [open $::env(SPEF_FILE) w]
puts -nonewline $file [regsub {\*DATE "[^"]*"} $text {*DATE ""}]
close $file
