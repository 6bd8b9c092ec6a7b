# ASAP7 kit for gridpatch (lengths in um)

set kit {}
dict set kit name asap7
dict set kit rails {VDD POWER VSS GROUND}
dict set kit rail_pins {VDD {VDD} VSS {VSS}}

dict set kit strap_layers {M4 M5 M6 M7}
dict set kit strap_widths {
    M4 {0.12 0.216}
    M5 {0.12 0.216}
    M6 {0.16 0.288}
    M7 {0.16 0.288}
}

# The DRC deck wants 45 nm between V6 cuts, where the technology LEF asks for 34 nm
dict set kit cut_pitch {V6 {0.077 0.077}}

# Overhangs on two opposite sides of each cut that the DRC deck asks beyond the
# LEF, whose bar cut classes allow none (the deck's one-sided 5 nm on the metal
# above V2 is taken on two sides)
dict set kit cut_enclosure {
    V2 {below {0.005 0} above {0.005 0}}
    V3 {below {0.005 0} above {0.011 0}}
    V4 {below {0.011 0}}
    V5 {below {0.011 0}}
    V6 {below {0.011 0}}
    V7 {below {0.011 0}}
}

# The deck also wants each cut between the wide supply wires of M5 to M7 exactly
# as wide as the M6 or M7 wire it lands on, which the LEF's bar cut classes of
# 0.16 and 0.288 um (and wider) provide. The platform's own M6 to M7 arrays of
# square cuts break the rule, so it binds new vias only.
dict set kit spanning_cuts {V5 V6}

# The technology LEF states no resistance at all, so sign-off takes the
# platform's setRC figures, with M8, M9 and their cuts as the layers below
dict set kit resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}

# fakeram7 ships no layout, and its abstract obstructs M1 to M4 over the whole footprint
dict set kit macros {fakeram7_* {layout no halo 0.3}}
dict set kit keepout_margin 1

dict set kit clock_clearance 0.128

# Sign-off's clock checks
dict set kit clock_slew_limit_ps 60
dict set kit port_window {0.05 30}

dict set kit tech_lef {$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
dict set kit rcx {$FLOW_HOME/platforms/asap7/rcx_patterns.rules}
dict set kit supply_volts 0.7

dict set kit settings {
    target_share 0.75
    track_reserve 0.25
    reserve_window_um 5.4
    timing_margin_ps 3.0
    solver_tolerance_pct 2.0
    max_batches 200
    batch_size 8
    max_rounds 6
    spots_per_round 3
    spot_apart_windows 4
    spot_candidates 48
    protect_band_ps 2.0
    protect_paths 200
    repair_passes 8
    count_macros 0
    gcell_um 0.54
}
