# Global routing capacity by layer, read by the global router only. The spine's record,
# configuration and return signals, about 600 at stage B, run north and south in the spine
# column, since the tiles block M1 to M6 and M7 over a tile can be reached only from the
# channels. The vertical layers keep most of their tracks (runs/top_spine_column.rst).
# M2 keeps half, as in the tile, for the root region's pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.05

# core_clk trunk on M7 in the spine column, at double width and spacing on M7 only. With the
# rule on M6 as well, detailed routing left 51 Rect Only markers on the trunk's M6 wires. The layer range for
# clock nets binds the nets that drive no register (the trunk, its leaf chains and the upper
# levels of the root region's tree), so the tree's register nets keep M2 to M7.
# TRUNK_M7_SPACING (default 2) sets the rule's M7 spacing as a multiple of the layer's minimum.
set trunk_m7_spacing 2
if {[info exists ::env(TRUNK_M7_SPACING)]} { set trunk_m7_spacing $::env(TRUNK_M7_SPACING) }
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M7 *2} -spacing "M7 *$trunk_m7_spacing"
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match core_clk_trunk_* [$net getName]] || [string match core_clk_leaf_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_routing_layers -clock M6-M7
