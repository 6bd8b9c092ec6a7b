# Pins beside the logic band
# The SRAMs take 784 um of the top and bottom edges, so inputs go on the left edge and outputs on the right, between
# the macros' halos.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set low [expr {([$core yMin] + round(158.78 * $units)) / double($units)}]
set high [expr {([$core yMax] - round(158.78 * $units)) / double($units)}]
set_io_pin_constraint -direction input -region left:$low-$high
set_io_pin_constraint -direction output -region right:$low-$high
