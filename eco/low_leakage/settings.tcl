# Threshold-voltage swap settings

# Setup guard at SS, in ps
# No repair follows the swap, and the router's timer reads up to 5 ps of
# setup differently from sign-off, so a path through a swapped cell keeps
# three times that.
set setup_guard_ps 15.0

# Hold margin at FF and SS, in ps
# The parent level's flat timing reads hold 4 to 6 ps worse than the block
# alone, so an endpoint that a swap reaches keeps the flow's margin.
set hold_margin_ps 6.0

# Flops may take a slower twin
set swap_flops 1
