# CHIP-LEVEL SESSION OF THE HAND-OFF VIEWS
# Revision, level, mode, corner, views folder, output folder
define handoff_session
REVISION=$(1) LEVEL=$(2) MODE=$(3) CORNER=$(4) VIEWS=$(5) OUT=$(6) NETLIST=$(6)/chip_$(2).v THREADS=$(HANDOFF_READ_THREADS) \
  $(LAYOUT) -exit scripts/handoff_read.tcl > $(6)/session_$(3)_$(4).log 2>&1
endef
