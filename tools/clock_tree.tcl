# The tree builder balanced the tree on its own wire estimate, and the global
# route's wires leave the long gated branches late. The layout tool's own
# repair evens the tree out on those wires, round by round, keeping a round
# only where skew and slack gain.
repair_clock_tree -max_skew 20
