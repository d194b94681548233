# ----------------------------------------------------------------
# spares.tcl
# Spare count of the compact derivative
# ----------------------------------------------------------------

# The count follows the squares that hold rows and the control units'
# density, so it is held as a floor: release 1.4's 1,523 cells.
set spare_cell_minimum     1523
