# fault: timing gaps: 1 lines, s_axi_bresp\[0\]
# level: a0/bracken_mdp
# view: bracken_mdp.v
# The tie cell of s_axi_bresp[0] is taken out of a copy of the top's netlist, so the
# port is no longer constant and its missing arc must count as a gap.
/^ *TIELO[^ ]* [^ ]* *(\.L(s_axi_bresp\[0\]));/d
