# The bars on a judged block: the tool's stage against the start, the owner's script and the noise.
#   tclsh tests/compare.tcl ?-em? JUDGED_DIR SIGNOFF_TOOL_OUT
# JUDGED_DIR holds STAGE.drop.tsv and STAGE.timing.tsv of the stages start, baseline and tool,
# and of rerun where it was made. Prints PASS or FAIL a bar, then the count of bars judged.
# The exit status is 1 when a bar could not be judged, whatever the others gave.
# -em adds the current density bar from STAGE.em.tsv of the start and the tool (IHP blocks).

package require json

set em [expr {[lindex $argv 0] eq "-em"}]
if {$em} { set argv [lrange $argv 1 end] }
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/compare.tcl ?-em? JUDGED_DIR SIGNOFF_TOOL_OUT"
    exit 2
}
lassign $argv judged signoff

# Bars expected
set figures {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps}
set expected {}
foreach net {VDD VSS} {
    lappend expected drop_cut_$net drop_vs_owner_$net no_worse_drop_$net
}
lappend expected routing lvs drc
foreach corner {slow fast} {
    foreach figure $figures { lappend expected ${figure}_$corner }
}
if {$em} {
    foreach net {VDD VSS} { lappend expected em_violations_$net }
}

# Judged tables, read once each. A missing file, a short line or a repeated key makes every
# figure asked of that table an error, so its bars are not judged.
proc table {name} {
    global judged tables
    if {[info exists tables($name)]} {
        lassign $tables($name) code value
        return -code $code $value
    }
    set code [catch {
        set path [file join $judged $name]
        if {![file exists $path]} { error "missing $name" }
        set stream [open $path]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        set header [split [lindex $lines 0] \t]
        if {[llength $lines] < 2} { error "$name has no rows" }
        set rows {}
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            set fields [split $line \t]
            if {[llength $fields] != [llength $header]} {
                error "line $number of $name has [llength $fields] fields, its header [llength $header]"
            }
            set key [lindex $fields 0]
            if {[dict exists $rows $key]} { error "$name has two rows $key" }
            dict set rows $key [dict create {*}[concat {*}[lmap column $header value $fields { list $column $value }]]]
        }
        set rows
    } value]
    set tables($name) [list $code $value]
    return -code $code $value
}

proc figure {name key column} {
    set rows [table $name]
    if {![dict exists $rows $key $column]} { error "no $column of $key in $name" }
    set value [dict get $rows $key $column]
    if {![string is double -strict $value]} { error "$column of $key in $name is '$value'" }
    return $value
}

# Figures to the thousandth as integers, so that the comparisons are exact
proc thousandths {value} {
    expr {round($value * 1000.0)}
}

proc print {thousandths} {
    format %.3f [expr {$thousandths / 1000.0}]
}

# A bar's body returns {ok text}; an error in it leaves the bar not judged
proc bar {name body} {
    global printed unjudged
    if {$name in $printed} { error "bar $name judged twice" }
    lappend printed $name
    if {[catch { uplevel 1 $body } result]} {
        lappend unjudged $name
        puts "FAIL $name (not judged: $result)"
        return
    }
    lassign $result ok text
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name ($text)"
}

set printed {}
set unjudged {}

# Static drop
foreach net {VDD VSS} {
    bar drop_cut_$net {
        set start [figure start.drop.tsv $net drop_mv]
        set tool [figure tool.drop.tsv $net drop_mv]
        if {$start <= 0} { error "start drop of $start mV" }
        list [expr {$tool <= 0.8 * $start}] \
            "$tool mV against $start mV at the start, [format %.1f [expr {100.0 * (1 - $tool / $start)}]]% less"
    }
    bar drop_vs_owner_$net {
        set owner [figure baseline.drop.tsv $net drop_mv]
        set tool [figure tool.drop.tsv $net drop_mv]
        list [expr {[thousandths $tool] <= [thousandths $owner]}] "$tool mV against $owner mV after the owner's script"
    }
    bar no_worse_drop_$net {
        set start [figure start.drop.tsv $net drop_mv]
        set tool [figure tool.drop.tsv $net drop_mv]
        list [expr {[thousandths $tool] <= [thousandths $start]}] "$tool mV against $start mV at the start"
    }
}

# Shorts, opens and DRC from the tool stage's own sign-off
set report_problem ""
set path [file join $signoff report.json]
if {![file exists $path]} {
    set report_problem "missing $path"
} elseif {[catch {
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
} message]} {
    set report_problem "unreadable $path: $message"
}
foreach check {routing lvs drc} {
    bar $check {
        if {$report_problem ne ""} { error $report_problem }
        if {![dict exists $report checks $check status]} { error "$check was not run" }
        set status [dict get $report checks $check status]
        list [expr {$status eq "pass"}] $status
    }
}

# Timing at 0.001 ps, against the start less the noise of an unedited rerun
set have_rerun [file exists [file join $judged rerun.timing.tsv]]
foreach corner {slow fast} {
    foreach figure $figures {
        bar ${figure}_$corner {
            set start [thousandths [figure start.timing.tsv $corner $figure]]
            set tool [thousandths [figure tool.timing.tsv $corner $figure]]
            set noise 0
            if {$have_rerun} { set noise [expr {abs([thousandths [figure rerun.timing.tsv $corner $figure]] - $start)}] }
            list [expr {$tool >= $start - $noise}] "[print $tool] ps against [print $start] ps, noise [print $noise] ps"
        }
    }
}

# Current density violations against the start's
if {$em} {
    foreach net {VDD VSS} {
        bar em_violations_$net {
            set start [figure start.em.tsv $net violations]
            set tool [figure tool.em.tsv $net violations]
            list [expr {$tool <= $start}] "$tool violations against $start at the start"
        }
    }
}

# Count
foreach name $expected {
    if {$name ni $printed} {
        lappend unjudged $name
        puts "FAIL $name (not judged)"
    }
}
set judged_count [expr {[llength $expected] - [llength $unjudged]}]
puts "$judged_count of [llength $expected] bars judged"
exit [expr {[llength $unjudged] > 0}]
