# Buea-PFE spare cell ties

# Sourced by the placement stage once the tie repair has run, so that the repair never splits a
# group's pair. Each group's tie site gives way to a TIEHI and a TIELO, and every input of the
# group goes to one of them: NOR and OR-AND inputs high, the rest low.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set tie_high_master [$spare_db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low_master [$spare_db findMaster TIELOx1_ASAP7_75t_L]
set spare_ties {}
set spare_tie_cells {}

# Replace each tie site by the pair
foreach site [$spare_block getInsts] {
  if {![regexp {^spare_(\d+)_tie_site_0$} [$site getName] -> group]} {
    continue
  }
  lassign [$site getLocation] x y
  set orient [$site getOrient]
  odb::dbInst_destroy $site
  set x_next $x
  foreach {kind master port} [list high $tie_high_master H low $tie_low_master L] {
    set tie [odb::dbInst_create $spare_block $master spare_${group}_tie${kind}]
    $tie setOrient $orient
    $tie setLocation $x_next $y
    $tie setPlacementStatus FIRM
    set net [odb::dbNet_create $spare_block spare_${group}_${kind}]
    [$tie findITerm $port] connect $net
    dict set spare_ties $group $kind $net
    lappend spare_tie_cells $tie
    incr x_next [$master getWidth]
  }
}

# Tie every input of each group
set tied 0
foreach inst [$spare_block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $spare_ties $group]} {
    error "spare group $group has no tie pair"
  }
  set level [expr {[regexp {^(nor|oa)} $kind] ? "high" : "low"}]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      $iterm connect [dict get $spare_ties $group $level]
      incr tied
    }
  }
  $inst setDoNotTouch $kept
}

# Connect the ties' supplies, then keep repair off them and their nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach tie $spare_tie_cells {
  $tie setDoNotTouch 1
}
dict for {group levels} $spare_ties {
  dict for {level net} $levels {
    $net setDoNotTouch 1
  }
}
puts "spare ties: [llength $spare_tie_cells] cells in [dict size $spare_ties] groups, $tied inputs tied"
