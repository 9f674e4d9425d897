# The router's tree builder spends skew on data paths unless it is bounded. 30 ps of tree skew
# leaves room for routing and keeps the port registers well inside the 53 ps window.
lappend tree_limits -max_skew 30
