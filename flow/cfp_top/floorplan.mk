# tile channels and the ends of the spine, in um, and the utilization that sizes the spine
export TILE_CHANNEL = 10
export SPINE_END = 20
export SPINE_UTILIZATION = 0.5
