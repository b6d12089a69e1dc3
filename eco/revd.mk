# REV D COPY
# Rev D mends the enabling-load erratum on top of Rev C. The base sources are copied to build/revd/src and
# patched with Rev B's, Rev C's and Rev D's patches, by the copy rule of eco/revb.mk.
REVD_DIR = build/revd
REVD_SRC = $(REVD_DIR)/src
REVD_CASES = $(REVD_SRC)/tests/cases
REVD_JOBS ?= 2

.PHONY: revd revd-model revd-bench revd-coverage revd-mutants
revd: $(REVD_DIR)/design.json

$(eval $(call patched_copy,$(REVD_DIR),eco/revb.patch eco/revc.patch eco/revd.patch,eco/revb.mk eco/revc.mk eco/revd.mk))

# The patched model's own checks.
revd-model: $(REVD_DIR)/design.json
	cd $(REVD_SRC) && $(PYTHON) model/selftest.py

# SIGN-OFF OF THE PATCHED SOURCES
revd-bench: $(REVD_DIR)/design.json
	signoff run signoff/scmb_revd.toml -j $(REVD_JOBS) --only lock,design,bench --out build/signoff/revd_function

revd-coverage: $(REVD_DIR)/design.json
	signoff run signoff/scmb_revd.toml -j $(REVD_JOBS) --only coverage --out build/signoff/revd_coverage

revd-mutants: $(REVD_DIR)/design.json
	signoff run signoff/scmb_revd.toml -j $(REVD_JOBS) --only mutants --out build/signoff/revd_mutants

# ERRATUM ON OLDER RTL
# The erratum case (enabling_load) with Rev D's testbench and cases, run by the four-state simulator on the RTL
# of one revision. On Rev C and the base it fails at the first release after the first enabling load, and the
# target fails with it after printing the first mismatch. Rev D's own RTL passes.
REVD_ERRATUM_ARGS = +case=enabling_load +test=play +cases=$(REVD_CASES) +period_ns=$(CLOCK_PERIOD_NS)
REVD_ERRATUM_MODELS = $(REVD_SRC)/tb/models/fakeram_256x64.v $(REVD_SRC)/tb/models/asap7_cells.v

# revd-erratum-NAME runs the case on the RTL under folder $(2), after the prerequisites $(3).
define erratum_run
.PHONY: revd-erratum-$(1)
revd-erratum-$(1): $(REVD_DIR)/design.json $(3)
	@mkdir -p $(REVD_DIR)/erratum
	@printf '%s\n' $(addprefix $(2)/,$(RTL_FILES)) $(REVD_ERRATUM_MODELS) $(REVD_SRC)/tb/scmb_tb.sv \
	  > $(REVD_DIR)/erratum/$(1).f
	@$(SIMULATE) -f $(REVD_DIR)/erratum/$(1).f $(REVD_ERRATUM_ARGS) > $(REVD_DIR)/erratum/$(1).log 2>&1; \
	  status=$$$$?; \
	  grep -m 1 '^ERROR' $(REVD_DIR)/erratum/$(1).log; \
	  verdict=$$$$(grep -m 1 '^BENCH' $(REVD_DIR)/erratum/$(1).log); \
	  echo "$(1): $$$${verdict:-no verdict} ($(REVD_DIR)/erratum/$(1).log)"; \
	  [ $$$$status -eq 0 ] && [ "$$$$verdict" = "BENCH PASS" ]
endef

$(eval $(call erratum_run,base,.,))
$(eval $(call erratum_run,revc,$(REVC_SRC),$(REVC_DIR)/design.json))
$(eval $(call erratum_run,revd,$(REVD_SRC),))
