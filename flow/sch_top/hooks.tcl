# steps and options that belong to the layout tool in use are kept with the
# tools; each stage calls the hook at its named points, and a point that the
# tool needs nothing at passes
proc hook {point} {
  set ::hook_args {}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set ::hook_point $point
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
  return $::hook_args
}
