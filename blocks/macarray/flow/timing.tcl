# Setup and hold of a macarray layout on sign-off's own parasitics, one fresh OpenROAD session per corner.
# Usage: tclsh timing.tcl SIGNOFF_OUT [REPORT]
#   SIGNOFF_OUT is the --out folder of a signoff run that timed the layout (layout/final.odb, parasitics/CORNER.spef).
# The session reads the database, as sign-off does, not the netlist: the SDC's port budgets take the register
# nearest the tree's mean arrival, and only with the database can the SDC helper tell the SRAMs' clock pins from
# registers and leave them out of that mean. Read from the netlist in sta, the SRAMs counted, another register was
# taken, and the fast corner's worst setup slack came out 0.023 ps above sign-off's on the start.
# Prints and writes one line per corner: corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps, to 0.001 ps.

set flow [file dirname [file normalize [info script]]]

if {[info commands read_liberty] eq ""} {
  if {[llength $argv] < 1} {
    puts stderr "usage: tclsh timing.tcl SIGNOFF_OUT \[REPORT\]"
    exit 2
  }
  set out [file normalize [lindex $argv 0]]
  set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$out/timing.tsv"}]
  set odb $out/layout/final.odb
  if {![file exists $odb]} {
    puts stderr "timing.tcl: no $odb"
    exit 1
  }

  # Corners by sign-off's parasitics files
  set lines [list "corner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"]
  foreach corner {slow fast} {
    set spef [lindex [lsort [glob -nocomplain -directory $out/parasitics $corner*.spef]] 0]
    if {$spef eq ""} {
      puts stderr "timing.tcl: no $corner corner parasitics in $out/parasitics"
      exit 1
    }
    set ::env(MACARRAY_CORNER) $corner
    set ::env(MACARRAY_ODB) $odb
    set ::env(MACARRAY_SPEF) $spef
    if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} log]} {
      puts stderr $log
      puts stderr "timing.tcl: the $corner corner's session failed"
      exit 1
    }
    if {![regexp -line {^MACARRAY_TIMING (.*)$} $log -> figures]} {
      puts stderr $log
      puts stderr "timing.tcl: no figures from the $corner corner"
      exit 1
    }
    lappend lines [join [concat $corner $figures] "\t"]
  }

  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  exit 0
}

# Inside sta: one corner
set corner $::env(MACARRAY_CORNER)
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set condition [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $libs/sg13g2_stdcell_${corner}_[lindex $condition 0].lib
read_liberty $libs/RM_IHPSG13_1P_1024x16_c2_bm_bist_${corner}_[lindex $condition 1].lib

read_db $::env(MACARRAY_ODB)

# Parasitics before the SDC, as sign-off reads them: the port budgets count from the tree's mean arrival,
# which the SDC measures while it is read.
read_spef $::env(MACARRAY_SPEF)
set ::clock_tree_built 1
read_sdc $flow/macarray.sdc

# Seconds to ps, at the 0.001 ps to which sign-off gives its figures
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "MACARRAY_TIMING %.3f %.3f %.3f %.3f" $setup_wns $setup_tns $hold_wns $hold_tns]
