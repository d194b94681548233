# ----------------------------------------------------------------
# spares.tcl
# Spare count of the block
# ----------------------------------------------------------------

# The count follows the squares that hold rows and the control units'
# density, so it is held as a floor: release 1.6's 84 clusters.
set spare_cell_minimum     1470
