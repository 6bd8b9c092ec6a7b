# Small test harness, run inside openroad

namespace eval harness {
    variable passed 0
    variable failed 0
    variable here [file dirname [file normalize [info script]]]
    variable root [file normalize [file join $here .. ..]]
    variable children 0
}

proc harness::build {args} {
    variable root
    if {[info exists ::env(GRIDPATCH_TEST_BUILD)]} {
        set dir $::env(GRIDPATCH_TEST_BUILD)
    } else {
        set dir [file join $root build tests]
    }
    file join $dir {*}$args
}

proc harness::repo {args} {
    variable root
    file join $root {*}$args
}

proc harness::case_file {name {extension odb}} {
    build cases $name.$extension
}

proc harness::kit_file {kit} {
    repo kits $kit.tcl
}

# Scratch folder of one test file, emptied at its start
proc harness::scratch {args} {
    variable scratch
    file join $scratch {*}$args
}

# Setup
#
# The package and the case are loaded once per file. A failure is printed
# and the file goes on, so every test that needs them fails on its own.

proc harness::start {case} {
    variable scratch
    set name [file rootname [file rootname [file tail [info script]]]]
    set scratch [build scratch $name]
    file delete -force $scratch
    file mkdir $scratch

    if {[catch {
        lappend ::auto_path [repo tcl]
        package require gridpatch
    } message]} {
        puts "setup: package gridpatch: $message"
    }
    if {$case ne "" && [catch { load $case } message]} {
        puts "setup: case $case: $message"
    }
}

proc harness::load {case} {
    set path [case_file $case]
    if {![file exists $path]} {
        error "no database $path; the cases are built by tests/run.sh"
    }
    read_db $path
}

# Tests

proc test {name body expected} {
    # Bodies run at global level, so they see the file's variables.
    set code [catch { uplevel #0 $body } result options]
    if {$code == 1} {
        set result "error: $result"
    } elseif {$code != 0 && $code != 2} {
        set result "error: body ended with code $code"
    }
    set ok [expr {$result eq $expected}]
    if {$ok} {
        incr ::harness::passed
        puts "PASS $name"
        flush stdout
    } else {
        incr ::harness::failed
        puts "FAIL $name"
        puts "    expected: [harness::clip $expected]"
        puts "    got:      [harness::clip $result]"
        if {$code == 1 && [dict exists $options -errorinfo]} {
            foreach line [lrange [split [dict get $options -errorinfo] \n] 1 6] {
                puts "    | $line"
            }
        }
        flush stdout
    }
}

proc harness::clip {text} {
    set text [string map {\n " "} $text]
    if {[string length $text] > 600} {
        set text "[string range $text 0 596] ..."
    }
    return $text
}

proc harness::finish {} {
    variable passed
    variable failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Errors that mean the code under test is missing or broken, never that it
# refused its input on purpose.
proc harness::broken {message} {
    foreach pattern {
        {invalid command name*} {wrong # args*} {can't read*} {no such variable*}
        {can't find package*} {expected integer but got*} {expected floating-point*}
        {syntax error in expression*} {missing close-*} {unknown option*}
        {can't use non-numeric*} {key "*" not known in dictionary*} {list index out of range*}
    } {
        if {[string match $pattern $message]} { return 1 }
    }
    return 0
}

# Runs a command that must be refused. Returns refused, accepted or broken
# with the message, so a missing command never counts as a refusal.
proc harness::refused {script} {
    set code [catch { uplevel 1 $script } message]
    if {$code != 1} { return accepted }
    if {[broken $message]} { return "broken: $message" }
    return refused
}

# Child processes
#
# A child is a fresh openroad with the package and, if given, a case loaded.
# It returns the value of its script or raises the child's error.

proc harness::child {case script} {
    variable children
    variable here
    set file [scratch child[incr children].tcl]
    set stream [open $file w]
    puts $stream [list source [file join $here harness.tcl]]
    puts $stream [list set harness::scratch [scratch]]
    puts $stream {lappend ::auto_path [harness::repo tcl]}
    puts $stream {if {[catch { package require gridpatch } message]} { puts "setup: $message" }}
    if {$case ne ""} {
        if {[file extension $case] eq ".odb"} {
            puts $stream [list read_db $case]
        } else {
            puts $stream [list harness::load $case]
        }
    }
    set answer [scratch child$children.result]
    file delete $answer
    puts $stream [list set harness::script $script]
    puts $stream [list set harness::answer $answer]
    puts $stream {
        set harness::code [catch { uplevel #0 $harness::script } harness::result]
        harness::write_text $harness::answer [list $harness::code $harness::result]
        exit 0
    }
    close $stream
    set log [scratch child$children.log]
    catch { exec openroad -exit -no_init -no_splash -threads 1 $file >& $log }
    if {![file exists $answer]} {
        set text [read_text $log]
        error "child ended without a result: [clip [string range $text end-400 end]]"
    }
    lassign [read_text $answer] code result
    if {$code == 1} { error $result }
    return $result
}

proc harness::read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

# A database read beside the loaded one, for comparisons
proc harness::open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    [$db getChip] getBlock
}

proc harness::sha256_file {path} {
    lindex [exec sha256sum $path] 0
}

proc harness::write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}

# Independent views of the loaded design
#
# These read the database directly, so a test of "design unchanged" does not
# rest on the fingerprint of the code under test.

proc harness::box_text {net box} {
    if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
            set params [$via getViaParams]
            set shape "[[$params getCutLayer] getName] [$params getNumCutRows]x[$params getNumCutCols]\
                [$params getXCutSize]x[$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing]"
        } elseif {$via ne "NULL"} {
            set shape "via [$via getName]"
        } else {
            set shape "via [[$box getTechVia] getName]"
        }
    } else {
        set shape [[$box getTechLayer] getName]
    }
    return "$net $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc harness::supply_shapes {{nets {VDD VSS}} {block ""}} {
    if {$block eq ""} { set block [ord::get_db_block] }
    set lines {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] { lappend lines [box_text $name $box] }
        }
    }
    lsort $lines
}

proc harness::signal_shapes {} {
    set block [ord::get_db_block]
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layer [expr {$via eq "NULL" ? "via" : [$via getName]}]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend lines "[$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { lappend lines [box_text [$net getName] $box] }
        }
    }
    lsort $lines
}

proc harness::placements {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    lsort $lines
}

proc harness::snapshot {} {
    list [supply_shapes] [signal_shapes] [placements]
}

# Shape records are {id layer xlo ylo xhi yhi kind owner origin}.
proc harness::record_rect {record} {
    lrange $record 2 5
}

proc harness::inside {inner outer} {
    lassign $inner xlo ylo xhi yhi
    lassign $outer left bottom right top
    expr {$xlo >= $left && $ylo >= $bottom && $xhi <= $right && $yhi <= $top}
}

proc harness::overlaps {first second} {
    lassign $first xlo ylo xhi yhi
    lassign $second left bottom right top
    expr {$xlo <= $right && $left <= $xhi && $ylo <= $top && $bottom <= $yhi}
}

# The rule names of a check_shape verdict, sorted, or the verdict itself when
# it is not of the documented form.
proc harness::verdict {answer} {
    if {[llength $answer] != 2 || [lindex $answer 0] ni {legal illegal}} {
        return "malformed: $answer"
    }
    lassign $answer state reasons
    if {$state eq "legal"} {
        return [expr {[llength $reasons] ? "malformed: $answer" : "legal"}]
    }
    set rules {}
    foreach reason $reasons { lappend rules [lindex $reason 0] }
    return [list illegal [lsort -unique $rules]]
}

# True when the verdict is illegal and names the rule.
proc harness::names {answer rule} {
    set verdict [verdict $answer]
    expr {[lindex $verdict 0] eq "illegal" && $rule in [lindex $verdict 1]}
}

# Tab-separated report with a header row, as a list of dicts
proc harness::read_table {path} {
    set rows {}
    set lines [split [string trimright [read_text $path] \n] \n]
    set header [split [lindex $lines 0] \t]
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} continue
        set row {}
        foreach key $header value [split $line \t] { dict set row $key $value }
        lappend rows $row
    }
    return $rows
}

proc harness::dbu {um} {
    expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The kit file read here, apart from the package, so geometry that depends
# on a kit figure is placed from the file itself.
proc harness::kit_values {kit} {
    set file [kit_file $kit]
    if {![file exists $file]} { error "no kit file $file" }
    namespace eval ::harness::kit [list variable kit {}]
    namespace eval ::harness::kit [list source $file]
    set values [set ::harness::kit::kit]
    namespace delete ::harness::kit
    return $values
}

proc harness::kit_macro {values master} {
    dict for {pattern rule} [dict get $values macros] {
        if {[string match $pattern $master]} { return $rule }
    }
    error "the kit names no macro rule for $master"
}

proc harness::kit_setting {values key} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    if {[dict exists $values settings $key]} { return [dict get $values settings $key] }
    error "the kit has no $key"
}

# Chains from the tracer

proc harness::layers_touch {upper lower} {
    set tech [ord::get_db_tech]
    set first [$tech findLayer $upper]
    set second [$tech findLayer $lower]
    if {$first eq "NULL" || $second eq "NULL"} { return 0 }
    foreach {cut other} [list $first $second $second $first] {
        if {[$cut getType] ne "CUT"} continue
        foreach neighbour [list [$cut getLowerLayer] [$cut getUpperLayer]] {
            if {$neighbour ne "NULL" && [$neighbour getName] eq [$other getName]} { return 1 }
        }
    }
    return 0
}

# Empty when every record follows from the one before it and none repeats,
# else the first fault found.
proc harness::chain_fault {records} {
    if {![llength $records]} { return "empty chain" }
    set seen {}
    set previous ""
    foreach record $records {
        if {[llength $record] != 9} { return "malformed record $record" }
        set id [lindex $record 0]
        if {$id in $seen} { return "record $id repeats" }
        lappend seen $id
        if {$previous ne ""} {
            set same [expr {[lindex $previous 1] eq [lindex $record 1]}]
            if {!$same && ![layers_touch [lindex $previous 1] [lindex $record 1]]} {
                return "layers [lindex $previous 1] and [lindex $record 1] do not meet"
            }
            if {![overlaps [record_rect $previous] [record_rect $record]]} {
                return "records [lindex $previous 0] and $id do not touch"
            }
        }
        set previous $record
    }
    return ""
}

proc harness::owner_changes {records} {
    set changes {}
    for {set index 1} {$index < [llength $records]} {incr index} {
        if {[lindex $records $index 7] ne [lindex $records $index-1 7]} { lappend changes $index }
    }
    return $changes
}

# The origins around each "<- net changes" mark of a report: the shape
# before the change and the shape where it happens.
proc harness::report_changes {path} {
    set found {}
    set previous ""
    foreach line [split [read_text $path] \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] >= 9 && [string is integer -strict [lindex $fields 0]]} {
            set origin [lindex $fields 8]
            if {[string match "*<- net changes*" $line]} {
                lappend found [list $previous $origin]
            }
            set previous $origin
        } else {
            set previous ""
        }
    }
    return $found
}
