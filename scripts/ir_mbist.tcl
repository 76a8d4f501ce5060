# Static IR drop in MBIST

set supply_volts 0.63
set limit_pct 1.5
set macro_master fakeregfile_128x64
set macro_floor_watts 2.0e-3
set bench_scope ir_mbist_tb/dut
set simulation_timeout 1800
set annotated_limit_pct 95.0

proc fail_now {message} {
  puts "FAIL $message"
  puts "IR MBIST FAIL"
  exit 1
}

foreach name {IR_DB IR_BUILD IR_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set build [file normalize $::env(IR_BUILD)]
file mkdir $build
foreach path [concat [list $::env(IR_DB)] $::env(IR_SDC)] {
  if {![file exists $path]} {
    fail_now "missing $path"
  }
}

# Read the libraries and the database
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail_now "no single $group $vt Liberty in $library_dir"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library_dir/$macro_master.lib
read_db $::env(IR_DB)
set block [ord::get_db_block]

# Take the core period from the constraints, so the activity is simulated at the grade's clock
foreach sdc $::env(IR_SDC) {
  read_sdc $sdc
}
set clocks [get_clocks -quiet clk]
if {[llength $clocks] != 1} {
  fail_now "the constraints define no clock clk"
}
set period_ns [expr {[get_property $clocks period] / 1000.0}]
puts [format "ir_mbist: clk period %.3f ns from the constraints" $period_ns]

# Simulate MBIST on the database's netlist for its activity
# A VCD named in IR_VCD is used as it stands, and must come from this bench's scope.
if {[info exists ::env(IR_VCD)] && $::env(IR_VCD) ne ""} {
  set activity $::env(IR_VCD)
  if {![file exists $activity]} {
    fail_now "missing $activity"
  }
} else {
  foreach tool {python3 iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
      fail_now "$tool not found"
    }
  }
  set netlist $build/netlist.v
  set models [list $root/tb/fakeregfile_128x64.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv]
  set activity $build/mbist.vcd
  write_verilog $netlist
  puts "ir_mbist: making cell models"
  if {[catch {exec python3 $root/scripts/make_cell_models.py $netlist --out $build/cells.v --models {*}$models \
        >& $build/cells.log}]} {
    fail_now "cell models: see $build/cells.log"
  }
  puts "ir_mbist: compiling the MBIST bench"
  if {[catch {exec iverilog -g2012 -o $build/mbist.vvp -s ir_mbist_tb $root/scripts/ir_mbist.sv $netlist \
        $build/cells.v {*}$models >& $build/compile.log}]} {
    fail_now "iverilog: see $build/compile.log"
  }
  puts "ir_mbist: simulating March C- on the netlist"
  file delete -force $activity
  catch {exec timeout $simulation_timeout vvp -n $build/mbist.vvp +vcd=$activity +period_ns=$period_ns >& $build/simulation.log}
  set handle [open $build/simulation.log]
  set simulation [read $handle]
  close $handle
  if {![regexp {IR MBIST window [^\n]*} $simulation window] || ![file exists $activity]} {
    fail_now "MBIST simulation gave no activity: see $build/simulation.log"
  }
  puts "ir_mbist: $window"
}

# Estimate power over the MBIST window
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
estimate_parasitics -placement
read_vcd -scope $bench_scope $activity

# Check that the activity reached the cells
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail_now "activity annotation report not understood"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_pct < $annotated_limit_pct} {
  fail_now [format "the VCD annotates %.1f%% of the pins, below %.0f%%" $annotated_pct $annotated_limit_pct]
}
report_power

# Count each macro at no less than the floor
# The SRAM view is abstract, so a macro counts at the larger of its Liberty power over the
# window and the floor for both ports active. The grid analysis draws every instance's Liberty
# power itself and adds a power set on an instance to it, so a macro is given only what its
# Liberty power lacks of the floor. Setting the whole figure counted each macro twice.
set macros 0
set macro_total 0.0
set counted_watts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set liberty_watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set counted [expr {max($liberty_watts, $macro_floor_watts)}]
  set added [expr {$counted - $liberty_watts}]
  if {$added > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $added
  }
  dict set counted_watts [$inst getName] $counted
  puts [format "ir_mbist: %-40s Liberty %.3f mW, counted %.3f mW" [get_full_name $cell] \
    [expr {$liberty_watts * 1e3}] [expr {$counted * 1e3}]]
  incr macros
  set macro_total [expr {$macro_total + $counted}]
}
if {$macros == 0} {
  fail_now "no $macro_master in the database"
}
puts [format "ir_mbist: %d macros counted at %.2f mW together" $macros [expr {$macro_total * 1e3}]]

# Give cells without Liberty power (taps, fill) a negligible one
# The analysis writes its network only when every supply pin has a current.
set physical 0
set has_liberty {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $has_liberty [$master getName]]} {
    dict set has_liberty [$master getName] [expr {[$master isBlock] || [llength [get_lib_cells -quiet [$master getName]]] > 0}]
  }
  if {![dict get $has_liberty [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1e-15
    incr physical
  }
}
puts "ir_mbist: $physical cells without Liberty power given 1e-15 W"

# Analyze each rail
set sources {}
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set sources [list -vsrc $::env(IR_SOURCES)]
}
set failures 0
set limit_volts [expr {$supply_volts * $limit_pct / 100.0}]
foreach {net level} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $level
  set voltages $build/$net.voltage.csv
  file delete -force $voltages
  analyze_power_grid -net $net -voltage_file $voltages {*}$sources
  if {![file exists $voltages]} {
    fail_now "no voltage file for $net"
  }

  # Read back each macro's current from the analysis's own network
  # The sink at a macro's supply pin must carry its counted power, within 1%.
  set deck $build/$net.sp
  file delete -force $deck
  write_pg_spice -net $net {*}$sources $deck
  if {![file exists $deck]} {
    fail_now "no network written for $net"
  }
  set handle [open $deck]
  set sink ""
  set checked 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\* Sink for (.*)/[A-Z]+$} $line -> sink]} {
      continue
    }
    if {$sink ne "" && [dict exists $counted_watts $sink]} {
      if {![regexp {^I\S+ \S+ 0 DC (\S+)$} $line -> amperes]} {
        fail_now "$deck: sink of $sink not understood: $line"
      }
      set expected [expr {[dict get $counted_watts $sink] / $supply_volts}]
      if {abs($amperes - $expected) > 0.01 * $expected} {
        fail_now [format "%s draws %.3f mA in the analysis, counted %.3f mA" $sink \
          [expr {$amperes * 1e3}] [expr {$expected * 1e3}]]
      }
      incr checked
    }
    set sink ""
  }
  close $handle
  if {$checked != $macros} {
    fail_now "$deck: $checked of $macros macro sinks found"
  }
  puts "ir_mbist: $net sinks of all $macros macros carry their counted current"
  set handle [open $voltages]
  gets $handle header
  set worst 0.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      fail_now "$voltages: line not understood: $line"
    }
    set worst [expr {max($worst, abs($voltage - $level))}]
    incr nodes
  }
  close $handle
  if {$nodes == 0} {
    fail_now "$voltages holds no node"
  }
  set ok [expr {$worst <= $limit_volts}]
  puts [format "%s %s worst drop %.2f mV (%.2f%%) over %d pins, limit %.2f mV (%.1f%% of %.2f V)" \
    [expr {$ok ? "ok  " : "FAIL"}] $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_volts}] $nodes \
    [expr {$limit_volts * 1e3}] $limit_pct $supply_volts]
  incr failures [expr {!$ok}]
}

if {$failures} {
  puts "IR MBIST FAIL"
  exit 1
}
puts "IR MBIST PASS"
