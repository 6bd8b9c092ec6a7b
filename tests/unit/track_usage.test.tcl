# Track usage of the reserve windows (stages/track_usage.tcl) on hand-made M6 wiring

source [file join [file dirname [info script]] .. lib harness.tcl]
harness::start ""

# On asap7_tracks the M6 tracks lie at y 0.016 + 0.064k um and the gcells are
# 0.57 um. Spot A is one tile at x 10.26 to 10.83 um and y 9.69 to 10.26 um.
# A window centred on its track 156 (y 10.0 um) holds tracks 114 to 198:
#
#   VDD strap 0.288 um on track 156      7 tracks (wide spacing 0.072 um), 5 at the minimum spacing
#   signal wires on 146 to 116 and 166 to 196, every other track    32
#   obstruction on track 197, x 9 to 12 um                           1
#   V6 via metal on track 115, x 10.432 to 10.464 um                 1
#
# so the gcell at x 10.26 um counts 41 of 85 used (39 at the minimum spacing).
# The tool's 0.16 um strap on track 162 takes tracks 160 to 164, 5 of the 44
# free there. Spot B lies in wiring with all but five of 85 tracks used, and
# spot C among fourteen tool straps on the packed copy.

set header [join {rank net xlo ylo xhi yhi tiles start_mv end_mv straps vias action reason detail} "\t"]
set spots {
    a {1 VDD 10.260 9.690 10.830 10.260 1 1.000 1.000 1 0 patched {} {}}
    b {1 VSS 19.950 24.510 20.520 25.080 1 1.000 1.000 0 0 left no_track {}}
    c {1 VSS 29.640 9.690 30.210 10.260 1 1.000 1.000 14 0 patched {} {}}
}

proc record {name} {
    global header spots
    harness::write_text [harness::scratch $name.tsv] "$header\n[join [dict get $spots $name] "\t"]\n"
}

# Runs the script; returns {STATUS LAST_LINE} and leaves its folder in scratch/NAME
proc usage_run {case name {record ""}} {
    if {$record eq ""} {
        set record [record $name]
    }
    set ::env(TRACK_DB) [harness::case_file $case]
    set ::env(TRACK_HOTSPOTS) $record
    set ::env(TRACK_OUT) [harness::scratch $name]
    set status [catch {
        exec openroad -exit -no_init -no_splash -threads 1 [harness::repo stages track_usage.tcl] 2>@1
    } output options]
    set code 0
    if {$status} {
        set code -1
        set error [dict get $options -errorcode]
        if {[lindex $error 0] eq "CHILDSTATUS"} {
            set code [lindex $error 2]
        }
    }
    harness::write_text [harness::scratch $name.log] $output
    set last ""
    foreach line [split $output \n] {
        if {[string match "track_usage: *" $line]} { set last $line }
    }
    list $code $last
}

proc summary {name} {
    set values {}
    foreach line [split [string trim [harness::read_text [harness::scratch $name summary.tsv]]] \n] {
        lassign [split $line \t] key value
        dict set values $key $value
    }
    return $values
}

# Rows of a report whose columns match, as lists of the columns asked for
proc rows {name file match columns} {
    set found {}
    foreach row [harness::read_table [harness::scratch $name $file]] {
        set hit 1
        dict for {key value} $match {
            if {[dict get $row $key] ne $value} { set hit 0 }
        }
        if {$hit} {
            lappend found [lmap column $columns { dict get $row $column }]
        }
    }
    return $found
}

set counted [usage_run asap7_tracks a]

test track_usage_known_window_passes {
    set values [summary a]
    list $counted [dict get $values status] [dict get $values M6_usage_worst] [dict get $values M6_windows_above_bar]
} {{0 {track_usage: PASS}} passed 0.4824 0}

test track_usage_counts_wide_spacing_obstruction_and_via {
    rows a windows.tsv {layer M6 centre_um 10.000 along_lo_um 10.260} {tracks used used_min free}
} {{85 41 39 44}}

test track_usage_counts_only_the_gcells_a_shape_covers {
    list [rows a windows.tsv {layer M6 centre_um 10.000 along_lo_um 11.400} {used used_min}] \
        [rows a windows.tsv {layer M6 centre_um 10.000 along_lo_um 4.560} {used used_min}]
} {{{40 38}} {{39 37}}}

test track_usage_counts_via_metal_on_the_upper_layer {
    rows a windows.tsv {layer M7 centre_um 10.448 along_lo_um 6.840} {tracks used}
} {{85 1}}

test track_usage_takes_the_tool_strap_from_the_free_tracks {
    list [rows a windows.tsv {layer M6 centre_um 10.000 along_lo_um 10.260} {taken taken_share}] \
        [rows a windows.tsv {layer M6 centre_um 10.000 along_lo_um 14.250} {taken taken_share}] \
        [rows a straps.tsv {layer M6 along_lo_um 10.260} {used free taken state}]
} {{{5 0.1136}} {{0 0.0000}} {{38 47 5 ok}}}

# Breaking the bar
#
# Spot B's windows reach 80 of 85 tracks used (94.1%) and spot C's tool
# straps take 68 of a window's 85 free tracks (80%).

test track_usage_fails_above_the_bar {
    set result [usage_run asap7_tracks b]
    set values [summary b]
    list $result [dict get $values status] [dict get $values M6_usage_worst] \
        [expr {[dict get $values M6_windows_above_bar] > 0}]
} {{1 {track_usage: FAIL 924 of 1071 M6 windows above 92% at the start}} failed 0.9412 1}

test track_usage_fails_where_the_tool_takes_the_reserve {
    set result [usage_run asap7_tracks_packed c]
    set values [summary c]
    list [lindex $result 0] [string match "*across the tool's straps keep less than 25%*" [lindex $result 1]] \
        [dict get $values M6_strap_taken_share_worst] [expr {[dict get $values strap_windows_breached] > 0}] \
        [dict get $values M6_windows_above_bar]
} {1 1 0.8000 1 0}

test track_usage_refuses_a_record_without_rails {
    set path [harness::write_text [harness::scratch bad.tsv] \
        "rank\txlo\tylo\txhi\tyhi\taction\treason\n1\t10.26\t9.69\t10.83\t10.26\tpatched\t\n"]
    set result [usage_run asap7_tracks bad $path]
    list [expr {[lindex $result 0] != 0}] [file exists [harness::scratch bad summary.tsv]]
} {1 0}

harness::finish
