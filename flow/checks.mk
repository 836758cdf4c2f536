# OWN CHECKS
# Each runs from the project root on the newest database of its stage: scan and macro
# pins on 6_final.odb, else 3_place.odb; clocks on 6_final.odb, else 4_cts.odb; x
# propagation and size on the synthesized netlist; the SRAM windows on 6_final.gds. --db,
# --netlist or --gds in CHECK_ARGS picks another. The SRAM pin and driver checks read the
# RTL in rtl/, and --rtl picks another folder.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD = openroad -python -no_splash -exit

.PHONY: checks check-scan check-xprop check-macro-pins check-clocks check-cells check-sram-pins check-self-test
.PHONY: check-rtl-drivers check-drc-windows eco-check-sram-pins eco-check-rtl-drivers

checks: check-scan check-xprop check-macro-pins check-clocks check-cells check-sram-pins check-rtl-drivers \
  check-drc-windows

check-scan:
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/scan_shift.py -- $(CHECK_ARGS)

check-xprop:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xprop.py $(CHECK_ARGS)

check-macro-pins:
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/check_macro_pins.py -- $(CHECK_ARGS)

check-clocks:
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/check_clocks.py -- $(CHECK_ARGS)

check-cells:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_cells.py $(CHECK_ARGS)

check-sram-pins:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/sram_pins.py $(CHECK_ARGS)

check-rtl-drivers:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/rtl_drivers.py $(CHECK_ARGS)

# The sign-off's DRC takes the kit's SRAMs as black boxes, so their own vias and wells
# are held to the block's shapes here, with the kit's deck on a window around each.
check-drc-windows:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/drc_windows.py $(CHECK_ARGS)

# The ECO revision's RTL, patched afresh
eco-check-sram-pins: eco-src
	$(MAKE) --no-print-directory check-sram-pins CHECK_ARGS="--rtl $(ECO_SRC)/rtl --work build/sram_pins/eco"

eco-check-rtl-drivers: eco-src
	$(MAKE) --no-print-directory check-rtl-drivers CHECK_ARGS="--rtl $(ECO_SRC)/rtl --work build/checks/eco_rtl_drivers"

# SELF-TESTS
# Every check runs clean first, then on a damaged copy under build/checks (the SRAM
# pin check under build/sram_pins), and the target fails unless the clean run passes
# and the copy fails.
check-self-test:
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/scan_shift.py -- --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/xprop.py --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/check_macro_pins.py -- --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD) scripts/check_clocks.py -- --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/check_cells.py --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/sram_pins.py --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/rtl_drivers.py --self-test
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/drc_windows.py --self-test
