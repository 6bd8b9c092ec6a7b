# Hot spots of a gridpatch run counted by action and reason, per rail
#   tclsh stages/hotspot_counts.tcl HOTSPOTS.tsv OUT.tsv

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh hotspot_counts.tcl HOTSPOTS.tsv OUT.tsv"
    exit 2
}
lassign $argv in_path out_path

set channel [open $in_path]
gets $channel header
set columns [split $header "\t"]
foreach column {net action reason} {
    set position($column) [lsearch -exact $columns $column]
    if {$position($column) < 0} {
        puts stderr "hotspot_counts: $in_path has no $column column"
        exit 1
    }
}

# Counts
set counts {}
set rails {}
set number 1
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
        puts stderr "hotspot_counts: $in_path line $number has [llength $fields] fields, the header [llength $columns]"
        exit 1
    }
    set net [lindex $fields $position(net)]
    set action [lindex $fields $position(action)]
    set reason [lindex $fields $position(reason)]
    if {$action ni {patched left} || ($action eq "left" && $reason eq "") || $net eq ""} {
        puts stderr "hotspot_counts: $in_path line $number: action \"$action\", reason \"$reason\", net \"$net\""
        exit 1
    }
    if {$reason eq ""} {
        set reason -
    }
    dict incr counts [list $action $reason] 0
    dict set rails $net 1
    dict incr counts [list $action $reason $net]
}
close $channel
if {![dict size $rails]} {
    puts stderr "hotspot_counts: $in_path holds no hot spot"
    exit 1
}
set rails [lsort [dict keys $rails]]

# Rows: patched first, then the reasons for leaving a hot spot, most frequent first
set keys {}
dict for {key value} $counts {
    if {[llength $key] == 2} {
        set total 0
        foreach net $rails {
            if {[dict exists $counts [list {*}$key $net]]} {
                incr total [dict get $counts [list {*}$key $net]]
            }
        }
        lappend keys [list {*}$key $total]
    }
}
set keys [lsort -index 1 $keys]
set keys [lsort -integer -decreasing -index 2 $keys]
set keys [lsort -index 0 -decreasing $keys]

set out [open $out_path w]
puts $out [join [list action reason {*}$rails total] "\t"]
set sums [lrepeat [llength $rails] 0]
foreach key $keys {
    lassign $key action reason total
    set row [list $action $reason]
    set index 0
    foreach net $rails {
        set count 0
        if {[dict exists $counts [list $action $reason $net]]} {
            set count [dict get $counts [list $action $reason $net]]
        }
        lappend row $count
        lset sums $index [expr {[lindex $sums $index] + $count}]
        incr index
    }
    lappend row $total
    puts $out [join $row "\t"]
}
puts $out [join [list all - {*}$sums [tcl::mathop::+ {*}$sums]] "\t"]
close $out
