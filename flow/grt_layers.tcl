# Global routing capacity. Usage over the block is about a quarter of the tracks, and the overflow of
# runs r03 to r05 sat in a few hot spots of the spine on the horizontal layers M4 and M6, so M4 to M7
# keep 0.15 of their tracks back. M2 and M3 hold the pins' access wires and vias, and the detailed router
# of run r09 found most of its first-iteration violations there (M2 end-of-line keep-out 9,156 and M2
# and M3 together 23,000 of 31,439, guides with 0.25 kept back). They keep 0.45 and 0.35 back, which
# moves a quarter of the M2 demand and an eighth of the M3 demand upward: a global route of run r09's
# tree database ended with no overflow either way (26.6% of the resources against 24.3%).
# Set here, not in the floorplan, so that the placer does not read it.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
