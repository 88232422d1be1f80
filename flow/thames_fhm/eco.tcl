# repair margins on the routed database, in ps
set eco_setup_margin 0
set eco_hold_margin 15

# instances resized or buffered by hand, as {instance master} pairs
set eco_resize {}
