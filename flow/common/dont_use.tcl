# Barred cells for the stock floorplan and placement repair
set_dont_use $::env(DONT_USE_CELLS)
