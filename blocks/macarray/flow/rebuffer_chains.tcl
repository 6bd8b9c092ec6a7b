# Strings of rebuffer cells
# repair_timing can string dozens of rebuffer cells on one side path and then fail on it, and the chain's own delay
# becomes the worst path. Every chain of three or more is removed, and the path keeps its driver.

proc rebuffer_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
  }
  return ""
}

proc remove_rebuffer_chains {{shortest 3}} {
  set next {}
  set fed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set load [rebuffer_load $inst]
    if {$load eq ""} continue
    dict set next [$inst getName] [$load getName]
    dict set fed [$load getName] 1
  }

  set names {}
  set chains 0
  dict for {head load} $next {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] < $shortest} continue
    lappend names {*}$chain
    incr chains
  }
  puts "rebuffer chains: $chains of $shortest or more, [llength $names] cells"

  # An empty list would strip every buffer, the clock tree's too.
  if {[llength $names]} { remove_buffers {*}$names }
  return [llength $names]
}
