# After detailed placement: cells that placement added join the supply nets
global_connect
