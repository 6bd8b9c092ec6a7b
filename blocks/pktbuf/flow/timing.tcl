# Setup and hold of a pktbuf layout on sign-off's own parasitics, one fresh sta per corner.
# Usage: tclsh timing.tcl SIGNOFF_OUT [REPORT]
#   SIGNOFF_OUT is the --out folder of a signoff run that timed the layout (layout/final.v, parasitics/CORNER.spef).
# Prints and writes one line per corner: corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps.

set flow [file dirname [file normalize [info script]]]

if {[info commands read_liberty] eq ""} {
  if {[llength $argv] < 1} {
    puts stderr "usage: tclsh timing.tcl SIGNOFF_OUT \[REPORT\]"
    exit 2
  }
  set out [file normalize [lindex $argv 0]]
  set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$out/timing.tsv"}]
  set netlist $out/layout/final.v
  if {![file exists $netlist]} {
    puts stderr "timing.tcl: no $netlist"
    exit 1
  }

  # Corners by sign-off's parasitics files
  set lines [list "corner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"]
  foreach {corner pattern} {slow {{SS,WC,slow}*.spef} fast {{FF,BC,fast}*.spef}} {
    set spef [lindex [lsort [glob -nocomplain -directory $out/parasitics $pattern]] 0]
    if {$spef eq ""} {
      puts stderr "timing.tcl: no $corner corner parasitics in $out/parasitics"
      exit 1
    }
    set ::env(PKTBUF_CORNER) $corner
    set ::env(PKTBUF_NETLIST) $netlist
    set ::env(PKTBUF_SPEF) $spef
    set log [exec sta -no_init -exit [info script] 2>@1]
    if {![regexp -line {^PKTBUF_TIMING (.*)$} $log -> figures]} {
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
set corner $::env(PKTBUF_CORNER)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    foreach lib [glob -directory $libs asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $libs/fakeram7_256x32.lib

read_verilog $::env(PKTBUF_NETLIST)
regexp -line {^module\s+(\S+)} [exec grep -m1 {^module } $::env(PKTBUF_NETLIST)] -> top
link_design $top

# Parasitics before the SDC, as sign-off reads them: the port budgets count from the tree's mean arrival,
# which the SDC measures while it is read.
read_spef $::env(PKTBUF_SPEF)
set ::clock_tree_built 1
# A block version with its own period names its SDC
read_sdc [expr {[info exists ::env(PKTBUF_JUDGE_SDC)] ? $::env(PKTBUF_JUDGE_SDC) : "$flow/pktbuf.sdc"}]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "PKTBUF_TIMING %.3f %.3f %.3f %.3f" $setup_wns $setup_tns $hold_wns $hold_tns]
