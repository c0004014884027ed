# ============================================================================
# supplies.tcl - join cells added by a stage to VDD and VSS
# ============================================================================

# Buffers from placement and repair arrive without supply connections, and
# the rules set with the power grid are kept in the database.
global_connect
