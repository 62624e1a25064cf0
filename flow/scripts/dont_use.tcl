# CELLS THAT REPAIR MAY NOT PICK
# The flow bars them only in some steps. The floorplan's early repair and the repair after detailed placement
# would otherwise take the weaker cells and the other threshold voltages.
set_dont_use $::env(DONT_USE_CELLS)
