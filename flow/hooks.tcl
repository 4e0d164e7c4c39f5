# Stage hooks that hold commands of one particular router

# Sources $HOOKS/NAME.tcl at the global level when the folder holds it.
proc source_hook {name} {
  if {![info exists ::env(HOOKS)]} {
    return
  }
  set hook $::env(HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
