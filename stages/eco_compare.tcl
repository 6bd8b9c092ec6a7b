# The owner's ECO on the start against the same ECO on the tool's result, and two ECO runs on one layout
#   tclsh stages/eco_compare.tcl pair BUILD_DIR SIGNOFF_PREFIX OUT_DIR KIT_FILE CHECKS
#   tclsh stages/eco_compare.tcl repeat FIRST_DIR SECOND_DIR OUT.tsv
# pair reads the ECO stages eco_start and eco_tool, their judges and those of start and tool, writes pair.tsv and
# detours.tsv into OUT_DIR and prints a PASS or FAIL line a bar. CHECKS are the ECO judges' checks, comma-separated,
# and name the DRC and antenna bars that apply. It exits with 1 when a bar fails or cannot be judged.

package require json

proc read_text {path} {
    if {![file exists $path]} { error "missing $path" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Rows of a TSV file with a header, each a dict keyed by the header
proc read_rows {path} {
    set lines [split [string trimright [read_text $path] \n] \n]
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "$path: '$line' has [llength $fields] fields" }
        lappend rows [dict create {*}[concat {*}[lmap column $header value $fields { list $column $value }]]]
    }
    return $rows
}

# Figure names to values
proc read_figures {path} {
    set figures {}
    foreach row [read_rows $path] {
        dict set figures [dict get $row figure] [dict get $row value]
    }
    return $figures
}

proc write_table {path rows} {
    set stream [open $path w]
    foreach row $rows { puts $stream [join $row \t] }
    close $stream
}

# DEF sections as sorted statements, for the repeat check
proc def_section {text section} {
    set first [string first "\n$section " $text]
    set last [string first "\nEND $section\n" $text $first]
    if {$first < 0 || $last < 0} { error "no $section section" }
    set body [string range $text [expr {[string first \n $text [expr {$first + 1}]] + 1}] $last]
    return [lsort [lmap statement [split [string map [list ";\n" \x01] $body] \x01] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} continue
        set statement
    }]]
}

if {[lindex $argv 0] eq "repeat"} {
    if {[llength $argv] != 4} {
        puts stderr "usage: tclsh stages/eco_compare.tcl repeat FIRST_DIR SECOND_DIR OUT.tsv"
        exit 2
    }
    lassign $argv mode first second out
    set rows [list [list item first second same]]

    foreach dir [list $first $second] {
        set design [file rootname [file tail [lindex [glob -directory $dir *.def] 0]]]
        set text [read_text [file join $dir $design.def]]
        set components [def_section $text COMPONENTS]
        lappend cells($dir) {*}[lmap statement $components { lrange [split $statement " "] 0 2 }]
        set placement($dir) $components
        set wires($dir) [def_section $text NETS]
        set supply($dir) [def_section $text SPECIALNETS]
        set figures($dir) [dict filter [read_figures [file join $dir eco.tsv]] script {name value} {
            expr {![string match *_seconds $name]}
        }]
        set changes($dir) [read_text [file join $dir eco_cells.tsv]]
        set nets($dir) [read_text [file join $dir eco_nets.tsv]]
        set database($dir) [file join $dir $design.odb]
    }
    foreach {item kind} {cells list placement list wires list supply list figures dict changes text nets text} {
        set a [set ${item}($first)]
        set b [set ${item}($second)]
        switch $kind {
            list { lappend rows [list $item [llength $a] [llength $b] [expr {$a eq $b ? "yes" : "no"}]] }
            dict { lappend rows [list $item [dict size $a] [dict size $b] [expr {$a eq $b ? "yes" : "no"}]] }
            text {
                lappend rows [list $item [expr {[llength [split $a \n]] - 2}] [expr {[llength [split $b \n]] - 2}] \
                    [expr {$a eq $b ? "yes" : "no"}]]
            }
        }
    }
    set equal [expr {[catch {exec cmp -s $database($first) $database($second)}] == 0}]
    lappend rows [list database [file size $database($first)] [file size $database($second)] \
        [expr {$equal ? "yes" : "no"}]]
    write_table $out $rows
    puts [join [lmap row $rows { join $row \t }] \n]
    set differing [lmap row [lrange $rows 1 end] { if {[lindex $row 3] eq "yes"} continue; lindex $row 0 }]
    if {[llength $differing]} {
        puts "the two ECO runs differ in: [join $differing {, }]"
    } else {
        puts "the two ECO runs give the same cells, placement, wires and supply"
    }
    exit 0
}

if {[lindex $argv 0] ne "pair" || [llength $argv] != 6} {
    puts stderr "usage: tclsh stages/eco_compare.tcl pair BUILD_DIR SIGNOFF_PREFIX OUT_DIR KIT_FILE CHECKS"
    exit 2
}
lassign $argv mode build prefix out kit checks
set checks [split $checks ,]
file mkdir $out
set layouts {start tool}
set stages {start eco_start tool eco_tool}

# Inputs. One that cannot be read is kept as its error, and every figure or bar that needs it fails.
proc input {name script} {
    global inputs
    if {[catch { uplevel #0 $script } value]} {
        dict set inputs $name [list error $value]
    } else {
        dict set inputs $name [list ok $value]
    }
}

proc get {name} {
    global inputs
    if {![dict exists $inputs $name]} { error "no input $name" }
    lassign [dict get $inputs $name] state value
    if {$state ne "ok"} { error $value }
    return $value
}

input reserve_window {
    if {![regexp {\mreserve_window_um\s+([0-9.]+)} [read_text $kit] -> window]} {
        error "$kit gives no reserve_window_um"
    }
    set window
}
foreach layout $layouts {
    set eco [file join $build eco_$layout]
    input figures,$layout [list read_figures [file join $eco eco.tsv]]
    input cells,$layout [list read_rows [file join $eco eco_cells.tsv]]
    input nets,$layout [list read_rows [file join $eco eco_nets.tsv]]
    foreach when {before after} {
        input supply_$when,$layout [format {
            lrange [split [string trimright [read_text %s] \n] \n] 1 end
        } [list [file join $eco supply_$when.tsv]]]
    }
}
foreach stage $stages {
    input report,$stage [format {json::json2dict [read_text %s]} [list $prefix-$stage/report.json]]
    input timing,$stage [format {
        set table {}
        foreach row [read_rows %s] { dict set table [dict get $row corner] $row }
        set table
    } [list [file join $build judged $stage.timing.tsv]]]
    input drop,$stage [format {
        set table {}
        foreach row [read_rows %s] { dict set table [dict get $row net] [dict get $row drop_mv] }
        set table
    } [list [file join $build judged $stage.drop.tsv]]]
}

proc figure {layout name} {
    set figures [get figures,$layout]
    if {![dict exists $figures $name]} { error "eco_$layout/eco.tsv gives no $name" }
    dict get $figures $name
}

# Leading count of a sign-off item's text, or its status where it has none
proc item {stage check name} {
    set report [get report,$stage]
    if {![dict exists $report checks $check items]} { error "$check was not run on $stage" }
    foreach entry [dict get $report checks $check items] {
        if {[dict get $entry name] eq $name} {
            if {[regexp {^(-?[0-9.]+)} [dict get $entry text] -> count]} { return $count }
            return [dict get $entry status]
        }
    }
    error "no $check item $name on $stage"
}

proc status {stage check} {
    set report [get report,$stage]
    if {![dict exists $report checks $check status]} { error "$check was not run on $stage" }
    dict get $report checks $check status
}

proc signoff_figure {stage name} {
    set report [get report,$stage]
    if {![dict exists $report figures $name]} { error "no figure $name on $stage" }
    dict get $report figures $name
}

# The tool's own shapes: supply lines of its input that the start's input lacks
input tool_shapes {
    foreach line [get supply_before,start] { set in_start($line) 1 }
    lmap line [get supply_before,tool] { if {[info exists in_start($line)]} continue; set line }
}
input tool_shapes_kept {
    foreach line [get supply_after,tool] { set in_tool_after($line) 1 }
    llength [lmap line [get tool_shapes] { if {![info exists in_tool_after($line)]} continue; set line }]
}
input start_shapes_gone {
    foreach line [get supply_before,tool] { set in_tool($line) 1 }
    llength [lmap line [get supply_before,start] { if {[info exists in_tool($line)]} continue; set line }]
}

# Supply lines that differ before and after the ECO, read from the shapes themselves
proc supply_changes {layout} {
    set before [get supply_before,$layout]
    set after [get supply_after,$layout]
    foreach line $before { set kept($line) 1 }
    foreach line $after { set present($line) 1 }
    set changed [llength [lmap line $before { if {[info exists present($line)]} continue; set line }]]
    incr changed [llength [lmap line $after { if {[info exists kept($line)]} continue; set line }]]
    return $changed
}

# ECO nets of two pins or more without a wire, read from the net table
proc unrouted_nets {layout} {
    llength [lmap row [get nets,$layout] {
        if {[dict get $row pins] < 2 || [dict get $row vias] > 0 || [dict get $row routed_um] > 0} continue
        dict get $row net
    }]
}

# Changes that both runs made alike
input common {
    foreach row [get cells,start] { set change_start([dict values [dict filter $row key instance change master_after]]) 1 }
    set common 0
    foreach row [get cells,tool] {
        if {[info exists change_start([dict values [dict filter $row key instance change master_after]])]} { incr common }
    }
    set common
}

# sign-off's corners, in the order of its figures
input corners {
    set corners [lmap name [dict keys [dict get [get report,start] figures]] {
        if {![regexp {^setup_slack_func_(.+)_ns$} $name -> corner]} continue
        set corner
    }]
    if {[llength $corners] < 2} { error "sign-off's report of the start gives [llength $corners] corners" }
    set corners
}

# Table. A figure that cannot be read shows as "missing", and the comparison then fails.
set missing_figures {}
proc cell {script} {
    global missing_figures
    if {[catch { uplevel 1 $script } value]} {
        lappend missing_figures $value
        return missing
    }
    return $value
}
set rows [list [list figure start start_eco tool tool_eco]]
proc row {name args} {
    upvar rows rows
    lappend rows [list $name {*}$args]
}
foreach name {cells_added cells_resized cells_removed cells_moved cells_reconnected} {
    row $name - [cell { figure start $name }] - [cell { figure tool $name }]
}
row changes_alike_in_both - [cell { get common }] - [cell { get common }]
foreach name {eco_nets eco_nets_access eco_nets_unrouted eco_wire_length_um eco_vias eco_global_length_um eco_hpwl_um
        route_violations route_attempts overflow} {
    row $name - [cell { figure start $name }] - [cell { figure tool $name }]
}
row eco_routed_over_global {*}[concat {*}[lmap layout $layouts {
    list - [cell { format %.4f [expr {[figure $layout eco_wire_length_um] / \
        max(1e-9, [figure $layout eco_global_length_um] + 0.0)}] }]
}]]
foreach {check name} {routing status routing rules routing opens routing shorts routing inside lvs status lvs shorts
        lvs opens lvs gds/wires} {
    row ${check}_$name {*}[lmap stage $stages {
        cell { expr {$name eq "status" ? [status $stage $check] : [item $stage $check $name]} }
    }]
}
if {"drc" in $checks} {
    row drc_status {*}[lmap stage $stages { cell { status $stage drc } }]
    row drc_violations {*}[lmap stage $stages { cell { signoff_figure $stage drc_violations } }]
}
if {"antenna" in $checks} {
    row antenna_nets {*}[lmap stage $stages { cell { item $stage antenna nets } }]
}
foreach name {wire_length_um vias} {
    row signoff_$name {*}[lmap stage $stages { cell { signoff_figure $stage $name } }]
}
row supply_shapes {*}[concat {*}[lmap layout $layouts {
    list [cell { llength [get supply_before,$layout] }] [cell { llength [get supply_after,$layout] }]
}]]
row supply_shapes_changed - [cell { supply_changes start }] - [cell { supply_changes tool }]
row tool_shapes - - [cell { llength [get tool_shapes] }] [cell { get tool_shapes_kept }]
foreach corner [cell { get corners }] {
    foreach check {setup hold} {
        row ${check}_wns_${corner}_ps {*}[lmap stage $stages {
            cell { format %.3f [expr {1000.0 * [signoff_figure $stage ${check}_slack_func_${corner}_ns]}] }
        }]
    }
}
foreach corner {slow fast} {
    foreach column {setup_tns_ps hold_tns_ps} {
        row ${corner}_$column {*}[lmap stage $stages { cell { dict get [get timing,$stage] $corner $column } }]
    }
}
foreach net {VDD VSS} {
    row drop_${net}_mv {*}[lmap stage $stages { cell { dict get [get drop,$stage] $net } }]
}
write_table [file join $out pair.tsv] $rows
puts [join [lmap row $rows { join $row \t }] \n]

# Reserve windows of the tool's straps: the kit's window across each strap, along its whole span
proc reserve_windows {} {
    set half [expr {[get reserve_window] / 2.0}]
    set windows {}
    foreach line [get tool_shapes] {
        lassign [split $line \t] net layer via xlo ylo xhi yhi
        if {$via ne "-"} continue
        lassign [lmap value [list $xlo $ylo $xhi $yhi] { expr {$value / 1000.0} }] xlo ylo xhi yhi
        if {$xhi - $xlo >= $yhi - $ylo} {
            set middle [expr {($ylo + $yhi) / 2.0}]
            lappend windows [list $layer $xlo [expr {$middle - $half}] $xhi [expr {$middle + $half}]]
        } else {
            set middle [expr {($xlo + $xhi) / 2.0}]
            lappend windows [list $layer [expr {$middle - $half}] $ylo [expr {$middle + $half}] $yhi]
        }
    }
    return $windows
}

proc near_strap {windows row} {
    foreach window $windows {
        lassign $window layer xlo ylo xhi yhi
        if {[dict get $row xhi_um] >= $xlo && [dict get $row xlo_um] <= $xhi
                && [dict get $row yhi_um] >= $ylo && [dict get $row ylo_um] <= $yhi} { return 1 }
    }
    return 0
}

# Detours: ECO nets with a global route, by run and by whether their pins span a reserve window
proc detours {out} {
    set windows [reserve_windows]
    set table [list [list run near_straps nets hpwl_um global_um routed_um vias routed_over_global routed_over_hpwl]]
    foreach layout {start tool} {
        foreach near {1 0} { set sums($near) {nets 0 hpwl 0 global 0 routed 0 vias 0} }
        foreach row [get nets,$layout] {
            if {[dict get $row global_um] eq "" || [dict get $row pins] < 2} continue
            set near [near_strap $windows $row]
            dict incr sums($near) nets
            foreach {key column} {hpwl hpwl_um global global_um routed routed_um vias vias} {
                dict set sums($near) $key [expr {[dict get $sums($near) $key] + [dict get $row $column]}]
            }
        }
        foreach near {1 0} {
            set sum $sums($near)
            lappend table [list eco_$layout [expr {$near ? "yes" : "no"}] [dict get $sum nets] \
                {*}[lmap key {hpwl global routed} { format %.3f [dict get $sum $key] }] [dict get $sum vias] \
                [format %.4f [expr {[dict get $sum routed] / max(1e-9, [dict get $sum global])}]] \
                [format %.4f [expr {[dict get $sum routed] / max(1e-9, [dict get $sum hpwl])}]]]
        }
    }
    write_table [file join $out detours.tsv] $table
    puts "[llength $windows] reserve windows of the tool's straps"
    puts [join [lmap row $table { join $row \t }] \n]

    # The same ECO net on both layouts: routed longer, shorter or alike on the tool's result
    foreach row [get nets,start] { set start_routed([dict get $row net]) [dict get $row routed_um] }
    set differing [list [list net near_straps global_um start_routed_um tool_routed_um]]
    foreach near {1 0} { set pairs($near) {longer 0 shorter 0 alike 0 change 0.0} }
    foreach row [get nets,tool] {
        set name [dict get $row net]
        if {![info exists start_routed($name)] || [dict get $row pins] < 2} continue
        set near [near_strap $windows $row]
        set change [expr {[dict get $row routed_um] - $start_routed($name)}]
        dict incr pairs($near) [expr {$change > 0.0005 ? "longer" : $change < -0.0005 ? "shorter" : "alike"}]
        dict set pairs($near) change [expr {[dict get $pairs($near) change] + $change}]
        if {abs($change) > 0.0005} {
            lappend differing [list $name [expr {$near ? "yes" : "no"}] [dict get $row global_um] \
                $start_routed($name) [dict get $row routed_um]]
        }
    }
    write_table [file join $out net_pairs.tsv] $differing
    puts ""
    puts "near_straps\tlonger_on_tool\tshorter_on_tool\talike\tlength_change_um"
    foreach near {1 0} {
        set sum $pairs($near)
        puts [join [list [expr {$near ? "yes" : "no"}] {*}[dict values [dict filter $sum key longer shorter alike]] \
            [format %.3f [dict get $sum change]]] \t]
    }
}
puts ""
if {[catch { detours $out } message]} { puts "detours not traced: $message" }

# Bars
set failed 0
proc bar {name body} {
    global failed
    if {[catch { uplevel 1 $body } result]} {
        incr failed
        puts "FAIL $name (not judged: $result)"
        return
    }
    lassign $result ok text
    if {!$ok} { incr failed }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name ($text)"
}

# A count that is 0 on the tool's result, or not 0 on the start either
proc clean {start tool} {
    list [expr {$start != 0 || $tool == 0}] "$tool on the tool's result, $start on the start"
}

puts ""
bar clean_route_violations { clean [figure start route_violations] [figure tool route_violations] }
foreach {check name} {routing rules routing opens routing shorts lvs shorts lvs opens} {
    bar clean_${check}_$name { clean [item eco_start $check $name] [item eco_tool $check $name] }
}
if {"drc" in $checks} {
    bar clean_drc_violations {
        clean [signoff_figure eco_start drc_violations] [signoff_figure eco_tool drc_violations]
    }
}
if {"antenna" in $checks} {
    bar clean_antenna_nets { clean [item eco_start antenna nets] [item eco_tool antenna nets] }
}
bar every_eco_net_routed {
    set unrouted [lmap layout $layouts { expr {max([figure $layout eco_nets_unrouted], [unrouted_nets $layout])} }]
    list [expr {[lindex $unrouted 0] == 0 && [lindex $unrouted 1] == 0}] \
        "[join $unrouted { and }] unrouted of [figure start eco_nets] and [figure tool eco_nets]"
}
bar supply_untouched {
    set changed [lmap layout $layouts { expr {max([figure $layout supply_shapes_changed], [supply_changes $layout])} }]
    list [expr {[lindex $changed 0] == 0 && [lindex $changed 1] == 0}] "[join $changed { and }] supply shapes changed"
}
bar tool_shapes_exact {
    set shapes [llength [get tool_shapes]]
    if {!$shapes} { error "the tool's result has no shape of its own" }
    set kept [get tool_shapes_kept]
    set gone [get start_shapes_gone]
    list [expr {$kept == $shapes && $gone == 0
        && [llength [get supply_after,tool]] == [llength [get supply_before,tool]]}] \
        "$kept of $shapes tool shapes kept, $gone stock shapes missing from the tool's input"
}

# Gains of the ECO on each layout; less gain on the tool's result is traced in detours.tsv
proc gain {layout name} {
    if {$name eq "slow_setup_tns"} {
        return [expr {[dict get [get timing,eco_$layout] slow setup_tns_ps] \
            - [dict get [get timing,$layout] slow setup_tns_ps]}]
    }
    set figure setup_slack_func_[string range $name 10 end]_ns
    expr {1000.0 * ([signoff_figure eco_$layout $figure] - [signoff_figure $layout $figure])}
}
foreach name [concat [lmap corner [cell { get corners }] { set _ setup_wns_$corner }] slow_setup_tns] {
    if {[catch {
        set start [gain start $name]
        set tool [gain tool $name]
        puts [format "gain %s: %.3f ps on the start, %.3f ps on the tool's result%s" $name $start $tool \
            [expr {$tool < $start ? ", less (see detours.tsv)" : ""}]]
    } message]} {
        puts "gain $name: not computed ($message)"
    }
}
if {[llength $missing_figures]} {
    puts "incomplete: [llength $missing_figures] figures of pair.tsv are missing, the first for\
        [lindex $missing_figures 0]"
    exit 1
}
exit [expr {$failed > 0}]
