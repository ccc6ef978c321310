# The flow's floorplan and detailed placement steps set no dont-use list
# ahead of the repairs that run in them: the floorplan's setup repair and the
# bank's repair after detailed placement. Sourced before each of them, this
# gives them the level's list, which the flow's other steps set themselves.
set_dont_use $::env(DONT_USE_CELLS)
