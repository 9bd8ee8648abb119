# Shared procedures of the top's metal-only ECO on its routed database

# physical cells (fill, decap, taps) stay out of the netlists
proc metal_eco_physical {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc metal_eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
