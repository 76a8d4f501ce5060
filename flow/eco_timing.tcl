# Buea-PFE ECO timing setup

# Run-time copy of a sequential Liberty with the clock gates' fall arc unconditioned
# The kit's ICG cells give the CLK to GCLK fall arc the condition "(ENA) + (!ENA * SE)", and OpenSTA
# then passes no clock through a gate whose ENA or SE is held at 1. In shift, test_mode holds SE at 1,
# so without the copy the AXI registers and the macros would go unclocked and untimed. Sign-off
# reads the gates this way.
proc gate_liberty {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy $::env(BACKEND_DIR)/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set copy $::env(BACKEND_DIR)/lib/[file tail $lib]
  }
  set channel [open $lib rb]
  set text [read $channel]
  close $channel
  if {[file extension $lib] eq ".gz"} {
    set text [zlib gunzip $text]
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$count == 0 && [string match {*clock_gating_integrated_cell*} $text]} {
    error "no clock gate fall arc with the ENA or SE condition in $lib"
  }
  # Each session writes its own file and renames it, since report sessions run side by side.
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] wb]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

# Load one corner, the design, its parasitics and one mode's constraints
# The parasitics are read ahead of the constraints, because at_mean_arrival picks each port
# budget's reference register by the clock arrivals it finds then, and with bare wires it picks
# another register than sign-off does. They are read again once the constraints are in, so that
# port loads set after an arrival query reach the reduced nets too.
proc load_timing {corner mode db spef} {
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  define_corners $corner
  foreach lib $::env(BACKEND_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner [gate_liberty $lib]
  }
  read_db $db
  set ::clock_tree_built 1
  puts "reading $spef"
  read_spef $spef
  read_mode_constraints $mode
  set_parasitics_model
  read_spef $spef
}

proc corner_label {corner} {
  return [dict get {slow SS typical TT fast FF} $corner]
}

# Time the database in every mode at the slow and fast corners
# One session a mode and corner, as sign-off times them: with several corners loaded, axi_clk
# would get another corner's latency up to its gate. A corner's three modes run side by side.
proc report_closing {output} {
  set figures {}
  foreach corner {slow fast} {
    set running {}
    foreach mode {func shift mbist} {
      set log $::env(BACKEND_DIR)/logs/eco_timing_${mode}_$corner.log
      set command [list env ECO_REPORT_MODE=$mode ECO_REPORT_CORNER=$corner ECO_REPORT_DB=$output.odb \
        ECO_REPORT_SPEF=$output.$corner.spef FLOW_THREADS=1 \
        openroad -no_init -threads 1 -exit $::env(FLOW_SCRIPTS)/eco_report.tcl >& $log]
      lappend running [list [open |$command w] $log]
    }
    foreach job $running {
      lassign $job channel log
      if {[catch {close $channel} message]} {
        error "timing session failed, see $log: $message"
      }
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach kind {timing electrical} {
        set found [regexp -all -inline -line "^ECO $kind .*\$" $text]
        if {[llength $found] != 1} {
          error "no $kind figures in $log"
        }
        lappend figures [lindex $found 0]
      }
    }
  }
  puts "ECO timing of [file tail $output].odb, one session a mode and corner:"
  foreach line $figures {
    puts $line
  }
}
