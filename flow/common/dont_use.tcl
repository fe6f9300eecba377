# The stock floorplan and detailed placement steps repair without the barred cells
set_dont_use $::env(DONT_USE_CELLS)
