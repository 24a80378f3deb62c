set block [ord::get_db_block]
set core [$block getCoreArea]
puts "core: [ord::dbu_to_microns [$core dx]] um wide, [ord::dbu_to_microns [$core dy]] um tall"

# The FIFO banks lie between the filter in the west third and the engine register at the
# east edge. A trial placement held 80% of the bank registers between 31% and 91% of the
# core width, with the banks interleaved, since fencing each bank into a band of its own
# more than doubled the wire length. The grid is denser over this span.
odb::dbIntProperty_create $block fifo_west [expr {[$core xMin] + int(0.31 * [$core dx])}]
odb::dbIntProperty_create $block fifo_east [expr {[$core xMin] + int(0.91 * [$core dx])}]
