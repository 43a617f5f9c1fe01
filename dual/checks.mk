# HGE_DUAL OWN CHECKS
# Release 2.2's own checks on release 3.0, with hge_dual as the top. The derivative's
# registers are seen only through apb_prdata, so the reset simulation reads back the six
# words from ID to EPOCH_BEATS after each reset as well.
DUAL_FINAL := $(DUAL_BUILD)/7_final.odb

.PHONY: dual-checks
dual-checks: $(DUAL_BUILD)/7_final.gds $(DUAL_RELEASE)/manifest.sha256
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(DUAL_FINAL)
	$(OPENROAD_PYTHON) scripts/check_straps.py $(DUAL_FINAL)
	cd $(DUAL_RELEASE) && sha256sum --check --strict --quiet manifest.sha256
	$(PYTHON_EXE) scripts/check_layers.py $(DUAL_RELEASE)/hge_dual.gds
	$(OPENROAD_PYTHON) scripts/check_pin_order.py $(DUAL_RELEASE)/hge_dual_pins.csv $(DUAL_FINAL) $(DUAL_RELEASE)/hge_dual.lef
	for corner in $(VIEW_CORNERS); do $(PYTHON) scripts/check_timing_model.py $(DUAL_RELEASE) $$corner hge_dual || exit 1; done
	BUILD=$(DUAL_BUILD) TOP=hge_dual SCAN_WORK=build/checks/scan_dual scripts/scan_shift.sh \
	  $(DUAL_BUILD)/views/hge_dual.v $(DUAL_BUILD)/scan_chains.json
	BUILD=$(DUAL_BUILD) TOP=hge_dual RESET_REGISTERS=6 RESET_WORK=build/checks/reset_dual scripts/reset_sim.sh \
	  $(DUAL_BUILD)/views/hge_dual.v
	$(OPENROAD_PYTHON) dual/scripts/check_floorplan.py --floorplan $(DUAL_BUILD)/2_floorplan.odb --placed $(DUAL_FINAL) \
	  --chains $(DUAL_BUILD)/scan_chains.json --spares 'spare_*'
	$(OPENROAD_PYTHON) eco/spares.py report $(DUAL_FINAL) $(DUAL_BUILD)/spares.csv
	$(OPENROAD_PYTHON) dual/scripts/check_spares.py $(DUAL_FINAL) --limit 20
