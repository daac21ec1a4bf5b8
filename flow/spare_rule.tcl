# The rule by which a script that swaps, stitches, counts or times registers or endpoints
# leaves a spare cell out: only while it is unused, that is, while every input, its clock pin
# included, is still on its own group's tie net, driven by its own group's tie cell. A spare
# that a change has joined to the design is a register or gate like any other.

proc spare_group_of {inst} {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    return $group
  }
  return ""
}

proc unused_spare {inst} {
  set group [spare_group_of $inst]
  if {$group eq ""} {
    return 0
  }
  set block [$inst getBlock]
  set tie [$block findInst spare_g${group}_tie]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
    return 0
  }
  set tie_net [[$tie getFirstOutput] getNet]
  if {$tie_net eq "NULL"} {
    return 0
  }
  if {$inst eq $tie} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] ne $tie_net} {
      return 0
    }
  }
  return 1
}
