# fill and decap cells in every free site, on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
