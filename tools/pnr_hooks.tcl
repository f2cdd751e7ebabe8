# The tree builder spends skew on setup unless -max_skew bounds it, and copies clock gates unless told
# not to, so each gate stays one cell on the tree.
set clock_tree_options [list -max_skew $clock_skew_limit -no_gate_clones]
