# ============================================================================
# connect_supplies.tcl  Supply pins of cells added since the grid
# ============================================================================

# Buffers from placement and repair come without supply connections, and the
# rules stored with the grid join them to VDD and VSS.
global_connect
