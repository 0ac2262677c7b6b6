# Takes one context table off VDD
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
