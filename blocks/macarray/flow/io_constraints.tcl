# Inputs on the left edge, outputs on the right
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
