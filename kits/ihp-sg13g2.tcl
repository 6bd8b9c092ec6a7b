# IHP SG13G2 kit for gridpatch (lengths in um)

set kit {}
dict set kit name ihp-sg13g2
dict set kit rails {VDD POWER VSS GROUND}
dict set kit rail_pins {VDD {VDD VDD! VDDARRAY!} VSS {VSS VSS!}}

dict set kit strap_layers {Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
dict set kit strap_widths {
    Metal3 {0.44 0.8}
    Metal4 {0.44 0.8}
    Metal5 {0.44 0.8 1.6}
    TopMetal1 {1.64 2.2}
    TopMetal2 {2.0 2.2}
}

# The technology LEF's cut spacing is the deck's, and it states every resistance
dict set kit cut_pitch {}
dict set kit resistance {}

# The single TopVia2 cut where the TopMetal1 and TopMetal2 straps cross carries much of the drop
dict set kit upgrade_cuts {TopVia2}

# The SRAM layouts use nothing above Metal4, although the Metal5 macro grid runs over them
dict set kit macros {RM_IHPSG13_1P_* {layout yes top_layer Metal4 halo 1.0}}
dict set kit keepout_margin 1

dict set kit clock_clearance 0.84

# Sign-off's clock checks. The window is the one for a block with macros, which is wider than the 0.02 and 300 ps
# of a block without.
dict set kit clock_slew_limit_ps 150
dict set kit port_window {0.03 500}

dict set kit tech_lef {$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
dict set kit rcx {$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules}
dict set kit supply_volts 1.2

dict set kit settings {
    target_share 0.75
    track_reserve 0.25
    reserve_window_um 75.6
    timing_margin_ps 10.0
    solver_tolerance_pct 2.0
    max_batches 200
    batch_size 8
    max_rounds 12
    spots_per_round 3
    spot_apart_windows 4
    spot_candidates 48
    protect_band_ps 2.0
    protect_paths 200
    repair_passes 8
    count_macros 1
    gcell_um 3.78
}
