# CHIP-LEVEL SESSION OF THE HAND-OFF VIEWS
# Revision, level, corner, views folder, output folder
define handoff_session
REVISION=$(1) LEVEL=$(2) CORNER=$(3) VIEWS=$(4) OUT=$(5) NETLIST=$(5)/chip_$(2).v THREADS=$(HANDOFF_READ_THREADS) \
  $(LAYOUT) -exit scripts/handoff_read.tcl > $(5)/session_$(3).log 2>&1
endef
