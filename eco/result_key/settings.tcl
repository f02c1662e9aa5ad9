# Result score change settings

# Placement of the new cells
# Decaps and fill this far around a new cell's start point, in um and rows,
# are taken out so that the legalizer finds free sites next to it.
set result_key_clear_x 8.64
set result_key_clear_rows 3
