# PATCH PLACEMENT
set eco_place_rounds 20              ;# averaging rounds for cells whose neighbours are new too

# REPAIR
# Only real misses are repaired, so that the base's passing paths keep their cells.
set eco_repair_setup_margin 0.0
set eco_repair_hold_margin 0.0
