# Supply connection of repair buffers

# Connect the supplies of the buffers that repair_design has just added, by the rules the grid step stored.
global_connect
