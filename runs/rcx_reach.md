# How far a supply strap loads signal wiring in OpenRCX (ASAP7)

On the small block the final extraction found hold 0.012 to 0.024 ps worse than the start, and every net that
grew on the worsened paths was a clock trunk on M4 under an M7 strap, with M5 and M6 empty there. The batch-time
estimate charged crossings up to two layers away only, so it never saw them. We measured the reach with
`tclsh stages/rcx_reach.tcl OUT.tsv` (run at the commit that added it): each case is a 10 um victim wire,
extracted with the platform's OpenRCX rules once without and once with a 0.288 um supply strap over it.

| Case | Victim | Between | Strap | Victim (fF) | Added (fF) |
|---|---|---|---|---|---|
| crossing, three layers down | M4 | nothing | M7 | 0.6705 | +0.0077 |
| | M4 | M5 signal wire along the strap | M7 | 0.6757 | +0.0054 |
| | M4 | M6 signal wire over the victim | M7 | 0.6705 | +0.0077 |
| | M4 | five M6 signal tracks | M7 | 0.6705 | +0.0077 |
| | M4 | seven M5 and five M6 signal tracks | M7 | 0.6917 | 0 |
| | M4 | M5 supply wire, 24 nm | M7 | 0.6757 | +0.0054 |
| | M4 | M6 supply shape over the crossing | M7 | 0.7157 | 0 |
| crossing, five layers down | M2 | nothing | M7 | 0.6274 | 0 |
| crossing, one layer down | M6 | nothing | M7 | 0.9542 | +0.0083 |
| under the strap, two layers down | M5 | nothing | M7 | 0.6692 | +0.1696 |
| under the strap, four layers down | M3 | nothing | M7 | 0.6415 | +0.0354 |
| | M3 | M4 supply shape | M7 | 1.1326 | 0 |
| under the strap, six layers down | M1 | nothing | M7 | 1.0003 | 0 |
| under the strap, four layers down | M2 | nothing | M6 | 0.6274 | +0.2784 |
| | M2 | seven M4 tracks and ten M3 wires | M6 | 0.6724 | +0.2621 |

A supply shape is seen four routing layers away and no further. A supply shape between that covers the crossing
shields the victim completely, and a narrow wire between shields it in part. Signal wiring shields the victim only
where it fills the layer right above it: five M6 tracks over an M4 victim left its charge as it was, while full M5
and M6 tracks took it to zero. The M6 strap over M2 adds more than the M7 strap over M5, so the rule table, not
distance, sets the size. The 24 nm M5 blockers gave 0.0054 and 0.0065 fF in an earlier trial of the same geometry
with the nets created in another order, so OpenRCX's figure for a partly shielded crossing depends on the order of
the nets by about 0.001 fF.

The estimate now charges wires up to four layers off, over the calibration pattern's own figures for each layer
pair, and leaves out the length that a supply shape between covers across the strap's whole width. A partly
shielded crossing is charged in full, and so is one under dense signal wiring, which overcharges.
