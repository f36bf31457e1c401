# fault: corner order:
# view: mdp_subch_fast.lib
# from: mdp_subch_slow.lib
# The fast view is a copy of the slow one under the fast library's name, as a
# view written with the slow corner loaded would be.
s/^library (mdp_subch_slow)/library (mdp_subch_fast)/
