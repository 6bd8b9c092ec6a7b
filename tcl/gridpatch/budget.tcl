# Time budget of the final checks

# Seconds of the final checks for the committed units, by part
proc gridpatch::job::final_budget {units} {
    variable costs
    set write [dict get $costs write]
    set budget [dict create checker 0.0 boxes 0 area 0.0 processes 0]
    if {[llength $units]} {
        set plan [drc_plan [drc_boxes $units]]
        dict set budget checker [expr {$write + [dict get $plan seconds]}]
        dict set budget boxes [llength [dict get $plan boxes]]
        dict set budget area [tcl::mathop::+ {*}[dict get $plan areas]]
        dict set budget processes [llength [dict get $plan groups]]
    }
    # Each pass writes a copy, extracts, and annotates the session while the judge times it, and the start's own
    # extraction is annotated once first
    variable verification
    set pass 0.0
    set annotate 0.0
    set passes 3
    if {[dict get $costs timing]} {
        set annotate [dict get $costs annotate]
        set judge [expr {[dict exists $costs judge] ? [dict get $costs judge] : 0.0}]
        set pass [expr {$write + [dict get $costs extract] + max($annotate, $judge)}]
    }
    # With round checks the start's extraction is already in hand, and one pass covers a last round that the
    # solve or the router's checker left unchecked, since a repair that does not fit goes back to the last
    # checked shapes
    if {[dict exists $verification on] && [dict get $verification on]} {
        set annotate 0.0
        set passes 1
    }
    dict set budget pass $pass
    dict set budget passes $passes
    dict set budget extraction [expr {$passes * $pass + $annotate}]
    dict set budget solve [expr {[dict get $costs solve] + $write}]
    dict set budget connectivity [dict get $costs connect]
    # The DEF takes about half as long again as the database
    dict set budget outputs [expr {3.0 * $write}]
    dict set budget margin 30.0
    dict set budget total [expr {[dict get $budget checker] + [dict get $budget extraction] + 3 * [dict get $budget solve] \
        + [dict get $budget connectivity] + [dict get $budget outputs] + [dict get $budget margin]}]
    return $budget
}

proc gridpatch::job::budget_text {budget} {
    set parts {}
    if {[dict get $budget boxes]} {
        lappend parts [format "router's checker %.0f s (%d boxes, %.0f um2 checked, %d processes a design)" \
            [dict get $budget checker] [dict get $budget boxes] [dict get $budget area] [dict get $budget processes]]
    } else {
        lappend parts "router's checker 0 s (nothing committed)"
    }
    if {[dict get $budget pass] > 0 && [dict get $budget passes] > 1} {
        lappend parts [format "%d extractions at %.0f s and the start's annotation" [dict get $budget passes] [dict get $budget pass]]
    } elseif {[dict get $budget pass] > 0} {
        lappend parts [format "1 extraction at %.0f s" [dict get $budget pass]]
    }
    lappend parts [format "3 solves at %.0f s" [dict get $budget solve]]
    foreach {key name} {connectivity "end connectivity" outputs outputs margin margin} {
        lappend parts [format "%s %.0f s" $name [dict get $budget $key]]
    }
    join $parts {, }
}

proc gridpatch::job::spent_text {spent} {
    set parts {}
    foreach {key name} {checker "router's checker" extraction "extraction and repair" solves "solves after a repair"
        connectivity "end connectivity" outputs outputs} {
        lappend parts [format "%s %.0f s" $name [dict get $spent $key]]
    }
    join $parts {, }
}

# What follows a final timing repair: both rails solved, the end connectivity and the outputs. Nothing is
# known when the repair runs outside a whole run.
proc gridpatch::job::after_repair_seconds {} {
    variable costs
    if {![dict exists $costs solve]} {
        return 0.0
    }
    expr {[dict get $costs solve] + 4.0 * [dict get $costs write] + [dict get $costs connect]}
}

# Seconds that the extraction itself took. It runs beside the start's solve and is collected after it, so its
# children's logs tell when it ended.
proc gridpatch::job::extraction_seconds {extraction} {
    set ended 0
    foreach spef [dict values [dict get $extraction jobs]] {
        set ended [expr {max($ended, [file mtime [file rootname $spef].log])}]
    }
    # Modification times are whole seconds
    set seconds [expr {$ended + 1 - [dict get $extraction started] / 1000.0}]
    expr {min($gridpatch::timing::extract_seconds, max(0.0, $seconds))}
}
