# Buea-PFE netlists, scan chains and BIST macros

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(VIEWS_DATABASE)
set handoff $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set source_label $::env(VIEWS_DATABASE)

# Write the netlist for timing, without the fill and tap cells
# They have no Liberty view and no signal pin, and a timer stops on an unknown cell.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/buea_pfe.v
puts "saved $handoff/buea_pfe.v (without [llength $physical_only] physical-only cell types)"

# Write the netlist for LVS with every cell and its supply pins
write_verilog -include_pwr_gnd $handoff/buea_pfe.pg.v
puts "saved $handoff/buea_pfe.pg.v"

# Trace one chain step: the scan flops whose SI a net reaches through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $loads
}

# Find the port that a net reaches through buffers and inverters, with the inversions on the way
proc port_reached {net} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current inverted
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list [plain_name $bterm] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return {}
}

# Trace the 12 chains from scan_in to scan_out
# Every SDFH stores its SI and drives only QN, so each flop inverts the chain once.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set parity 0
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] inst inverted
    set stored [expr {$parity ^ $inverted}]
    set parity [expr {!$stored}]
    lassign [$inst getLocation] x y
    lappend flops [list [plain_name $inst] [[$inst getMaster] getName] $stored \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > $scan_flops} {
      error "chain $index loops"
    }
  }
  lassign [port_reached $net] output inverted
  if {$output ne "scan_out\[$index\]"} {
    error "chain $index from scan_in\[$index\] ends on '$output' after [llength $flops] flops, not on scan_out\[$index\]"
  }
  lappend chains [list $index [llength $flops] [expr {$parity ^ $inverted}] $flops]
  incr index
}
set traced [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
if {[llength $chains] != 12 || $traced != $scan_flops} {
  error "[llength $chains] chains of $traced flops traced, 12 chains of $scan_flops scan flops expected"
}

# Write the chain description
# The header gives each chain, then a line a flop, from scan_in to scan_out.
set handle [open $handoff/buea_pfe_scan.txt w]
puts $handle "# Buea-PFE scan chains, traced from $source_label by flow/views_netlist.tcl"
puts $handle "# shift: test_mode = 1, scan_en = 1, clk at up to 100 MHz (scan_clk, 10 ns); flops shift on the rising edge"
puts $handle "# chain: index, scan input, scan output, flops, output parity (1: scan_out gives the inverse of the bit shifted in)"
foreach chain $chains {
  lassign $chain index length parity
  puts $handle [format "chain %2d scan_in\[%d\] scan_out\[%d\] %4d %d" $index $index $index $length $parity]
}
puts $handle "# flop: chain, position from scan_in, instance, cell, stored (1: the flop holds the inverse of the bit shifted in), x, y (um)"
foreach chain $chains {
  lassign $chain index length parity flops
  set position 0
  foreach flop $flops {
    lassign $flop name cell stored x y
    puts $handle "flop $index $position $name $cell $stored $x $y"
    incr position
  }
}
close $handle
set lengths [lmap chain $chains {lindex $chain 1}]
puts [format "scan chains: 12 chains of %d to %d flops, %d scan flops, saved %s" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $traced $handoff/buea_pfe_scan.txt]

# Number the register-file macros as BIST_RESULT does
# Stream way w holds bits 2w (tag) and 2w + 1 (statistics), dedupe way d bit 16 + d. Group A
# holds bits 0 to 9 and runs first.
set macros {}
foreach inst [register_file_macros] {
  set name [plain_name $inst]
  if {[regexp {^u_stream\.g_way\[(\d+)\]\.u_(tag|stat)\.} $name -> way kind]} {
    set bit [expr {2 * $way + ($kind eq "stat")}]
  } elseif {[regexp {^u_dedupe\.g_way\[(\d+)\]\.u_ram\.} $name -> way]} {
    set bit [expr {16 + $way}]
  } else {
    error "register file $name has no BIST_RESULT bit"
  }
  if {[dict exists $macros $bit]} {
    error "BIST_RESULT bit $bit is given to two macros"
  }
  set box [$inst getBBox]
  dict set macros $bit [list $name [expr {$bit < 10 ? "A" : "B"}] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [format %.3f [expr {double([$box xMax]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]] \
    [$inst getOrient]]
}
set expected {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend expected $bit
}
if {[lsort -integer [dict keys $macros]] ne $expected} {
  error "BIST_RESULT bits [lsort -integer [dict keys $macros]] found, 0 to 19 expected"
}

# Write the macro table
set handle [open $handoff/buea_pfe_bist.txt w]
puts $handle "# Buea-PFE register-file macros by BIST_RESULT bit, from $source_label by flow/views_netlist.tcl"
puts $handle "# bit, group, instance, placed box x0 y0 x1 y1 (um), orientation"
foreach bit [lsort -integer [dict keys $macros]] {
  lassign [dict get $macros $bit] name group x0 y0 x1 y1 orient
  puts $handle [format "%2d %s %-36s %8s %8s %8s %8s %s" $bit $group $name $x0 $y0 $x1 $y1 $orient]
}
close $handle
puts "bist macros: 20 numbered, saved $handoff/buea_pfe_bist.txt"

# List the spare cells with their groups and places
# A group is the cells whose names share spare_NN_, and its ties drive the nets spare_NN_high
# and spare_NN_low.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> group]} {
    continue
  }
  if {![$inst isFixed]} {
    error "spare cell $name is not fixed in place"
  }
  set box [$inst getBBox]
  lappend spares [list $group $name [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient]]
}
if {[llength $spares] == 0} {
  error "no spare cell in the database"
}
set handle [open $handoff/buea_pfe_spares.txt w]
puts $handle "# Buea-PFE spare cells by group, from $source_label by flow/views_netlist.tcl"
puts $handle "# Inputs are tied to the group's TIEHI (net spare_NN_high) or TIELO (spare_NN_low), outputs are open,"
puts $handle "# and each flip-flop's CLK is on a leaf of the clk tree."
puts $handle "# group, instance, cell, x, y (um, lower left), orientation"
foreach spare [lsort -index 1 $spares] {
  puts $handle [format "%s %-26s %-22s %8s %8s %s" {*}$spare]
}
close $handle
puts "spare cells: [llength $spares] in [llength [lsort -unique [lmap spare $spares {lindex $spare 0}]]] groups, saved $handoff/buea_pfe_spares.txt"
