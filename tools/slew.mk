# TRANSITION CORRELATION
# Each extraction is timed by the layout tool in a session of its own.
SLEW_SESSION = $(LAYOUT) -exit
