# fault: constraint matches nothing
# view: mdp_subch_func.sdc
# The replay ports are looked up under a name that the partition lacks.
s/get_ports rp_\*/get_ports replay_*/
