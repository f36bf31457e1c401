# fault: setup
# The ECO's summary reports a setup miss at the slow corner.
s/^b0_setup_wns_ps .*/b0_setup_wns_ps -12.5/
