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
