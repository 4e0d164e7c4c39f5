# Scan flops in place of plain ones

# Each DFFHQNxN becomes the SDFHxN of the same threshold voltage. Both offer
# only QN, so the logic keeps its polarity and the chains invert at every
# stage. SE and SI stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: [$master getName] has no scan twin $twin_name"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set twin_iterm [$scan findITerm $pin]
    if {$twin_iterm eq "NULL"} {
      error "scan: $twin_name has no pin $pin"
    }
    $twin_iterm connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Registers of any other kind would be left out of the chains.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops"
