# Metal-only ECO edits on the routed top: spares reconnected, loads moved, touched wires dropped
source flow/sdfec_top/metal_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
load_design metal_eco_start.odb metal_eco_start.sdc
set block [ord::get_db_block]

# edits
global_route -start_incremental
set touched [dict create]
set used {}
set used_ties {}
set spares 0
set file [open $::env(RESULTS_DIR)/metal_eco_edits.txt]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "metal-eco: cell [lindex $fields 1] is not in the database"
  }
  switch $kind {
    use {
      if {[[$inst getMaster] getName] ne [lindex $fields 2]} {
        error "metal-eco: [$inst getName] is no [lindex $fields 2]"
      }
      incr spares
      # Spare gates and their tie nets are dont_touch, and the database refuses to reconnect
      # them; both are marked again after the route.
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend used $inst
      }
      regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
      set tie [$block findNet ${group}_low]
      if {$tie ne "NULL" && [$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend used_ties $tie
      }
    }
    register {}
    connect - move {
      set iterm [$inst findITerm [lindex $fields 2]]
      if {$iterm eq "NULL"} {
        error "metal-eco: [$inst getName] has no pin [lindex $fields 2]"
      }
      set old [$iterm getNet]
      set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
      if {$kind eq "move"} {
        set expected [lindex $fields 3]
        set target [lindex $fields 4]
      } else {
        regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
        set expected [expr {[$iterm isOutputSignal] ? "" : "${group}_low"}]
        set target [lindex $fields 3]
      }
      if {$old_name ne $expected} {
        error "metal-eco: [$inst getName]/[lindex $fields 2] is on '$old_name', not on '$expected'"
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched $old_name 1
      }
      $iterm connect [metal_eco_net $block $target]
      dict set touched $target 1
    }
    default {
      error "metal-eco: unknown edit '$line'"
    }
  }
}
close $file

# Dead base gates stay in place with their outputs left open.
set freed {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set iterm [lindex [$net getITerms] 0]
  if {![$iterm isOutputSignal]} continue
  $iterm disconnect
  dict unset touched $name
  odb::dbNet_destroy $net
  lappend freed $name
}

# every touched net loses its wire and is routed again
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal-eco: $spares spares used, [dict size $touched] nets to route, [llength $freed] dead outputs left open"
global_route -end_incremental

# touched nets, for the route session
set file [open $::env(RESULTS_DIR)/metal_eco_touched.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file

set file [open $::env(RESULTS_DIR)/metal_eco_removed.txt w]
puts $file [join $freed "\n"]
close $file

# Guides of every net: the touched nets' new ones, and the base's for the nets that the route
# session leaves routable beside them
set file [open $::env(RESULTS_DIR)/metal_eco_guides.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {$guides eq {} && ![dict exists $touched [$net getName]]} continue
  puts $file "[$net getName]\n("
  foreach guide $guides {
    set box [$guide getBox]
    puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $file ")"
}
close $file

write_db $::env(RESULTS_DIR)/metal_eco_edited.odb
write_def $::env(RESULTS_DIR)/metal_eco_edited.def
