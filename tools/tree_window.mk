# TOP CLOCK TREE WINDOW
# The viewer cannot read the schema of the layout tool's databases, so the
# layout tool runs the check on the top's routed database.
TREE_WINDOW_SESSION = $(LAYOUT) -exit
