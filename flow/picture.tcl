read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros and placed cells only: the wires and the fill cells would hide them
save_image -width 800 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Nets/Scan false} \
  -display_option [list "Instances/Physical/Fill cell" false] -display_option [list "Instances/Physical/Welltap" false] \
  $::env(PICTURE_PNG)
