# Global routing capacity. Usage over the block is about a third of the tracks (placed database of run
# r05), and the overflow sits in a few hot spots of the spine on the horizontal layers M4 and M6. The
# platform reserves a quarter of every layer for detailed routing; M2 and M3 keep that for pin access,
# and M4 to M7 keep 0.15. Set here, not in the floorplan, so that the placer does not read it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
