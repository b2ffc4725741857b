# Engineering change edits

# No edit stands. The flow now times the removal of the reset pins at the reset
# synchronizers and repairs it before routing, so the delay cells that this
# file once put on their RESETN pins are no longer needed. Add eco_size,
# eco_buffer or eco_repair calls here for a later change, and hand off with
# FINAL_STAGE = 13_eco.
