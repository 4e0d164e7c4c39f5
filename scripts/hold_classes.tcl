# Hold ends and hold buffers by class of end, for one layout database

foreach name {HOLD_CLASSES_DB HOLD_CLASSES_OUT} {
  if {![info exists ::env($name)]} {
    error "hold classes: $name is not set"
  }
}
set checkpoint $::env(HOLD_CLASSES_DB)
if {![file exists $checkpoint]} {
  error "hold classes: $checkpoint does not exist"
}
set spef ""
if {[info exists ::env(HOLD_CLASSES_SPEF)]} {
  set spef $::env(HOLD_CLASSES_SPEF)
  if {![file exists $spef]} {
    error "hold classes: $spef does not exist"
  }
}

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/hold_classes.tcl

# Parasitics of the routed wires when given, else placement estimates
if {$spef ne ""} {
  read_spef_all_corners $spef
  read_constraints hold_classes
  read_spef_all_corners $spef
} else {
  estimate_parasitics -placement
  read_constraints hold_classes
  estimate_parasitics -placement
}

set margin 0
if {[info exists ::env(HOLD_CLASSES_MARGIN)]} {
  set margin $::env(HOLD_CLASSES_MARGIN)
}
set out $::env(HOLD_CLASSES_OUT)
file mkdir [file dirname $out]
if {[write_hold_classes $out $margin] == 0} {
  file delete $out
  error "hold classes: $checkpoint has no hold buffer"
}
