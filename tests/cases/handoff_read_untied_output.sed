# fault: timing gaps: 1 lines, s_axi_bresp\[0\]
# level: a0/bracken_mdp
# view: bracken_mdp.v
# The tie cell of s_axi_bresp[0], or the buffer between the tie cell and the
# port, is cut off in a copy of the top's netlist, so the port is no longer
# constant and its missing arc must count as a gap.
/^ *TIELO[^ ]* [^ ]* *(\.L(s_axi_bresp\[0\]));/d
/^ *BUF[^ ]* [^ ]* *(\.A([^()]*),$/{N;s/(\.A([^()]*),\(\n *\.Y(s_axi_bresp\[0\]));\)$/(.A(s_axi_bresp_untied),\1/}
