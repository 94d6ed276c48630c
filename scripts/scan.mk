# Scan shift simulation of the flow's netlists

# Stage final reads 6_final.v, stage place writes the netlist from 3_place.odb.
SCAN_STAGE ?= final
SCAN_SHIFT = bash scripts/scan_shift.sh

.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

scan-shift-slice:
	$(SCAN_SHIFT) slice --stage $(SCAN_STAGE) $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR))

scan-shift-top:
	$(SCAN_SHIFT) top --stage $(SCAN_STAGE) $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR))

# Break one slice chain in a copy of the netlist and require the run to fail on it
scan-shift-bad:
	$(SCAN_SHIFT) slice --stage $(SCAN_STAGE) --break $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR))
