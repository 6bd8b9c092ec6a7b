# Kit files

namespace eval gridpatch::kit {
    variable current {}
    variable sha256 {}
    variable file {}

    variable required {name strap_layers strap_widths macros clock_clearance settings}
    variable known {name rails rail_pins strap_layers strap_widths cut_pitch cut_enclosure spanning_cuts upgrade_cuts clock_slew_limit_ps port_window
        resistance macros keepout_margin clock_clearance settings tech_lef rcx supply_volts}
    variable defaults {target_share 0.75 track_reserve 0.25}
    # Settings that depend on the kit's grid, timing or macros, so that no default holds for every kit
    variable per_kit {reserve_window_um gcell_um timing_margin_ps count_macros}
    # Rail kinds that the kit file gives, by the kit's own rail names
    variable kinds {}
}

proc gridpatch::kit::load {path} {
    variable current
    variable sha256
    variable file
    variable required
    variable known
    variable defaults

    if {![file readable $path]} {
        error "gridpatch: kit file $path cannot be read"
    }

    # The kit is evaluated in its own interpreter so that it can only set variables.
    set child [interp create]
    try {
        if {[catch {$child eval [list source $path]} message]} {
            error "gridpatch: kit file $path: $message"
        }
        if {![$child eval {info exists kit}]} {
            error "gridpatch: kit file $path does not set the dict kit"
        }
        set kit [$child eval {set kit}]
    } finally {
        interp delete $child
    }

    if {[catch {dict size $kit}]} {
        error "gridpatch: kit file $path: kit is not a dict"
    }
    foreach key $required {
        if {![dict exists $kit $key]} {
            error "gridpatch: kit file $path lacks the key $key"
        }
    }
    foreach key [dict keys $kit] {
        if {$key ni $known} {
            error "gridpatch: kit file $path has an unknown key $key"
        }
    }
    if {[dict exists $kit rails]} {
        if {[catch {dict size [dict get $kit rails]}]} {
            error "gridpatch: kit file $path: rails is {NAME KIND ...}"
        }
        dict for {net kind} [dict get $kit rails] {
            if {$kind ni {POWER GROUND}} {
                error "gridpatch: kit file $path gives the rail $net the kind $kind, where POWER or GROUND is meant"
            }
        }
    }
    foreach layer [dict get $kit strap_layers] {
        if {![dict exists $kit strap_widths $layer]} {
            error "gridpatch: kit file $path gives no strap widths for $layer"
        }
    }

    # Defaults
    set settings $defaults
    foreach {key value} [dict get $kit settings] {
        dict set settings $key $value
    }
    dict set kit settings $settings
    foreach {key value} {rail_pins {} cut_pitch {} cut_enclosure {} spanning_cuts {} upgrade_cuts {} resistance {} keepout_margin 1} {
        if {![dict exists $kit $key]} {
            dict set kit $key $value
        }
    }
    variable kinds [expr {[dict exists $kit rails] ? [dict get $kit rails] : {}}]
    if {[dict get $kit rail_pins] eq {}} {
        foreach net [dict keys $kinds] {
            dict set kit rail_pins $net [list $net]
        }
    }

    set current $kit
    set sha256 [gridpatch::sha256_file $path]
    set file [file normalize $path]
    return $kit
}

# Layers and widths of the kit against the technology view
proc gridpatch::kit::validate {} {
    variable current
    variable file
    if {$current eq {}} {
        return
    }
    foreach layer [dict get $current strap_layers] {
        if {![gridpatch::tech::exists $layer] || [gridpatch::tech::get $layer type] ne "ROUTING"} {
            error "gridpatch: kit file $file names $layer, which is no routing layer of the technology"
        }
        set table [gridpatch::tech::get $layer width_table]
        foreach width [dict get $current strap_widths $layer] {
            set dbu [gridpatch::tech::um2dbu $width]
            if {$dbu < [gridpatch::tech::get $layer min_width] || ([llength $table] && $dbu ni $table)} {
                error "gridpatch: kit file $file gives $layer a strap width of $width um, which its width rules do not allow"
            }
        }
    }
    foreach cut [dict keys [dict get $current cut_pitch]] {
        if {![gridpatch::tech::exists $cut] || [gridpatch::tech::get $cut type] ne "CUT"} {
            error "gridpatch: kit file $file gives a cut pitch for $cut, which is no cut layer"
        }
    }
    dict for {cut sides} [dict get $current cut_enclosure] {
        if {![gridpatch::tech::exists $cut] || [gridpatch::tech::get $cut type] ne "CUT"} {
            error "gridpatch: kit file $file gives an enclosure for $cut, which is no cut layer"
        }
        foreach {side pair} $sides {
            if {$side ni {below above} || [llength $pair] != 2} {
                error "gridpatch: kit file $file: the enclosure of $cut is {below {A B} above {A B}}, not {$sides}"
            }
        }
    }
    foreach cut [dict get $current spanning_cuts] {
        if {![gridpatch::tech::exists $cut] || [gridpatch::tech::get $cut type] ne "CUT"} {
            error "gridpatch: kit file $file names $cut under spanning_cuts, which is no cut layer"
        }
    }
    foreach cut [dict get $current upgrade_cuts] {
        if {![gridpatch::tech::exists $cut] || [gridpatch::tech::get $cut type] ne "CUT"
                || [gridpatch::tech::get $cut below] eq "" || [gridpatch::tech::get $cut above] eq ""} {
            error "gridpatch: kit file $file names $cut under upgrade_cuts, which is no cut layer between two routing layers"
        }
    }
    dict for {pattern rule} [dict get $current macros] {
        if {[dict exists $rule top_layer] && ![gridpatch::tech::exists [dict get $rule top_layer]]} {
            error "gridpatch: kit file $file names an unknown top layer for $pattern"
        }
    }
}

# Kit lookups with defaults, so that the rules run without a kit too

proc gridpatch::kit::get {key {default {}}} {
    variable current
    if {[dict exists $current $key]} {
        return [dict get $current $key]
    }
    return $default
}

proc gridpatch::kit::setting {key} {
    variable current
    variable defaults
    if {[dict exists $current settings $key]} {
        return [dict get $current settings $key]
    }
    if {[dict exists $defaults $key]} {
        return [dict get $defaults $key]
    }
    error "gridpatch: the kit sets no $key"
}

# The rails of a run, NETS of the loaded design, checked against the kit's rail kinds where it gives them. Returns
# KIT with its rails {NET KIND ...} and its rail pins filed under the run's nets by kind, and makes them current.
proc gridpatch::kit::take_rails {kit nets} {
    variable current
    variable kinds
    variable file
    set block [ord::get_db_block]
    if {![llength $nets]} {
        error "gridpatch: no rails were given"
    }
    set rails {}
    foreach net $nets {
        set found [$block findNet $net]
        if {$found eq "NULL" || $found eq ""} {
            error "gridpatch: the design has no net $net to take as a rail"
        }
        set kind [$found getSigType]
        if {$kind ni {POWER GROUND}} {
            error "gridpatch: $net is a $kind net, so it cannot be a rail"
        }
        if {[dict size $kinds] && $kind ni [dict values $kinds]} {
            error "gridpatch: $net is a $kind rail, and kit file $file has rails of the kinds [lsort -unique [dict values $kinds]] only"
        }
        dict set rails $net $kind
    }
    foreach kind [lsort -unique [dict values $kinds]] {
        if {$kind ni [dict values $rails]} {
            error "gridpatch: the kit's rails include a $kind rail, and none of [join $nets {, }] is one"
        }
    }

    # Pins that the kit joins to a rail of each kind
    set pins {}
    dict for {net kind} $rails {
        set names {}
        dict for {name pin_list} [dict get $kit rail_pins] {
            if {[dict exists $kinds $name] && [dict get $kinds $name] eq $kind} {
                lappend names {*}$pin_list
            }
        }
        dict set pins $net [expr {[llength $names] ? [lsort -unique $names] : [list $net]}]
    }
    dict set kit rails $rails
    dict set kit rail_pins $pins
    dict set current rails $rails
    dict set current rail_pins $pins
    return $kit
}

# The rails of the run, else the kit's rails where the loaded design has them all, else the design's supply nets
# of the kit's kinds
proc gridpatch::kit::rails {} {
    variable current
    variable kinds
    set block [ord::get_db_block]
    if {[dict exists $current rails]} {
        set nets [dict keys [dict get $current rails]]
        set missing 0
        foreach net $nets {
            if {$block ne "NULL" && $block ne "" && [$block findNet $net] eq "NULL"} { incr missing }
        }
        if {!$missing} {
            return $nets
        }
    }
    set wanted [expr {[dict size $kinds] ? [dict values $kinds] : {POWER GROUND}}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in $wanted && [$net getSigType] in {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return [lsort $nets]
}

# Macro rule of a master: {layout yes|no top_layer LAYER halo UM} or empty
proc gridpatch::kit::macro_rule {master} {
    variable current
    if {![dict exists $current macros]} {
        return {}
    }
    foreach pattern [lsort [dict keys [dict get $current macros]]] {
        if {[string match $pattern $master]} {
            return [dict get $current macros $pattern]
        }
    }
    return {}
}

# A path from the kit with $FLOW_HOME and $PDK_ROOT expanded, or empty
proc gridpatch::kit::path {key} {
    set value [get $key ""]
    if {$value eq ""} {
        return ""
    }
    set map {}
    foreach name {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($name)]} {
            lappend map \$$name $::env($name) "\${$name}" $::env($name)
        }
    }
    return [string map $map $value]
}

# Locate a kit file by name beside the package
proc gridpatch::kit::find {name} {
    set path [file normalize [file join $::gridpatch::home .. .. kits $name.tcl]]
    if {![file exists $path]} {
        error "gridpatch: no kit file for $name at $path"
    }
    return $path
}
