# Settings of revision 1.2's metal-only change

# The derivative's layout settings hold. These are read over them by the
# flow's ECO stage and by the change's own scripts.

# ECO after routing
# The stage may resize and add nothing on a metal-only change. It times both
# modes as before and fails on any repair it would make, which is then made
# by another choice of spare cells or a spare buffer in the change list.
set eco_max_changes 0
