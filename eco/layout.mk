# REV B LAYOUT
# Rev B is the base's final database with the logic of the patched RTL rebuilt in place. The patched copy is
# synthesized by the base's own synthesis step, the ECO stage edits and routes the base database, and the base
# flow's timing ECO, final, GDS and picture stages then run on the result as RUN=scmb_revb.
REVB_RUN = $(DESIGN)_revb
REVB_OUT = build/$(REVB_RUN)
BASE_OUT ?= build/$(DESIGN)
REVB_SRC ?= build/revb/src
REVB_THREADS = 4
REVB_RTL_FILES = $(addprefix $(REVB_SRC)/,$(shell cat rtl/files.f))
REVB_MAKE = $(MAKE) --no-print-directory RUN=$(REVB_RUN) THREADS=$(REVB_THREADS) BASE_OUT=$(BASE_OUT) \
  RTL_FILES="$(REVB_RTL_FILES)"

.PHONY: revb-layout revb-equiv revb-scan-sim revb-reset-sim revb-own-checks
revb-layout: revb
	$(MAKE) --no-print-directory layout
	$(REVB_MAKE) layout

revb-equiv: revb-layout
	$(REVB_MAKE) equiv-rtl equiv-synth

revb-scan-sim: revb-layout
	$(REVB_MAKE) scan-sim

revb-reset-sim: revb-layout
	$(REVB_MAKE) reset-sim

# Liberty functions for the difference script, at the slow corner.
ECO_LIBERTY = '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*' '$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'

ifeq ($(RUN),$(REVB_RUN))
# ECO STAGE
# The difference script compares the revised netlist with the base's synthesis and final netlists and writes the
# patch that the stage applies. The stage writes 9_route, so the base's timing ECO follows it unchanged.
$(eval $(call stamp,9_revb,$(OUT)/1_synth.v $(BASE_OUT)/1_synth.v $(BASE_OUT)/10_final.v $(BASE_OUT)/10_final.odb \
  $(TIMING_SCRIPTS) flow/revb_eco.tcl flow/eco_procs.tcl scripts/eco_difference.py,$(CELL_FLAVOURS)))

$(OUT)/9_route.odb: $(OUT)/9_revb.hash
	$(PYTHON) scripts/eco_difference.py --prove-cuts "$(SAT_SOLVER)" --base-synth $(BASE_OUT)/1_synth.v --base-final $(BASE_OUT)/10_final.v \
	  --revised $(OUT)/1_synth.v --liberty $(ECO_LIBERTY) --out $(OUT)/9_route.patch.tcl \
	  --report $(OUT)/9_route.patch.rpt > $(OUT)/9_route.patch.log 2>&1 || { tail -20 $(OUT)/9_route.patch.log; exit 1; }
	@grep -E '^(changed|try|gates by)' $(OUT)/9_route.patch.rpt
	ECO_BASE_DIR=$(BASE_OUT) ECO_PATCH=$(OUT)/9_route.patch.tcl $(LAYOUT) -log $(OUT)/9_route.log flow/revb_eco.tcl \
	  > /dev/null || { tail -20 $(OUT)/9_route.log; exit 1; }
	@cat $(OUT)/9_route.changes.rpt | grep -v '^added\|^removed\|^resized\|^moved'

# The final netlist against the synthesized netlist of the patched RTL, register by register.
.PHONY: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_SCRIPTS)
	$(EQUIV_CHECK) $(DESIGN) $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_DIR)/synth synth
	touch $@
endif

# OWN CHECKS
# Each check of the base that Rev B changes runs on the Rev B files. A failure is reported and the rest go on.
REVB_CHECKS = scan_shift reset_state layout_targets routed_slack clock_leaves macro_places equivalence

.PHONY: $(addprefix revb-own-,$(REVB_CHECKS))
revb-own-checks: revb-layout
	@failed=0; for check in $(REVB_CHECKS); do \
	  $(MAKE) --no-print-directory revb-own-$$check > build/own_revb_$$check.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "pass  $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$check (build/own_revb_$$check.log)"; tail -5 build/own_revb_$$check.log; fi; \
	done; echo "Rev B own checks: $$failed failed"; [ $$failed -eq 0 ]

revb-own-scan_shift: revb-scan-sim

revb-own-reset_state: revb-reset-sim

revb-own-layout_targets:
	$(PYTHON) scripts/layout_targets.py --netlist $(REVB_OUT)/10_final.v --def $(REVB_OUT)/10_final.def \
	  --pin-access $(REVB_OUT)/9_route.pin_access.rpt --clock-report $(REVB_OUT)/10_final.clock.rpt \
	  --settings flow/settings.tcl --sdc 'constraints/*/*.sdc'

revb-own-routed_slack:
	scripts/routed_slack.sh $(REVB_OUT)/10_final.slack.rpt

revb-own-clock_leaves:
	$(PYTHON) scripts/clock_leaves.py --base $(BASE_OUT)/10_final.v --revised $(REVB_OUT)/10_final.v \
	  --synth $(REVB_OUT)/1_synth.v

# The frozen check of sign-off would hold every cell to its place to hold the macros, so they are held here.
revb-own-macro_places:
	$(PYTHON) scripts/macro_places.py --base $(BASE_OUT)/10_final.def --revised $(REVB_OUT)/10_final.def

revb-own-equivalence: revb-equiv
