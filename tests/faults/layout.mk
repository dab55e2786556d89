include Makefile

FAULT_DB = $(FINAL)/$(DESIGN).odb

.PHONY: clock-delay-cell reset-delay-cells

clock-delay-cell reset-delay-cells:
	FAULT_DB=$(FAULT_DB) $(LAYOUT) tests/faults/$(subst -,_,$@).tcl
