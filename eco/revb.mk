# REV B COPY
# The base sources are copied to build/revb/src, patched, and the cases regenerated there by the patched model.
# The copy is rebuilt when the patch or any base file changes content.
REVB_DIR = build/revb
REVB_SRC = $(REVB_DIR)/src
REVB_CASES = $(REVB_SRC)/tests/cases
REVB_JOBS ?= 2
REVB_BASE = design.json $(sort $(wildcard rtl/*.sv rtl/*.f model/*.py tb/*.sv tb/*.f tb/models/*.v))

.PHONY: revb revb-model revb-bench revb-coverage revb-mutants
revb: $(REVB_DIR)/design.json

$(REVB_DIR)/src.hash: eco/revb.patch eco/revb.mk $(REVB_BASE) FORCE
	@mkdir -p $(@D)
	@sha256sum eco/revb.patch eco/revb.mk $(REVB_BASE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that no longer fits the base fails here, with no fuzz allowed.
$(REVB_DIR)/design.json: $(REVB_DIR)/src.hash
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp --parents $(REVB_BASE) $(REVB_SRC)
	patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(REVB_SRC) < eco/revb.patch
	cd $(REVB_SRC) && $(PYTHON) model/gen_cases.py > ../gen_cases.log
	$(PYTHON) -c 'import json, sys; \
	  src, cases = sys.argv[1], sys.argv[2]; \
	  d = json.load(open(src + "/design.json")); \
	  d["files"] = [src + "/" + f for f in d["files"]]; \
	  d["model"] = src + "/" + d["model"]; \
	  b = d["bench"]; \
	  b["files"] = [src + "/" + f for f in b["files"]]; \
	  b["data"] = [cases]; \
	  b["plusargs"] = [a + " +cases=" + cases for a in b["plusargs"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(REVB_SRC) $(REVB_CASES) $@

# The patched model's own checks, about half a minute.
revb-model: $(REVB_DIR)/design.json
	cd $(REVB_SRC) && $(PYTHON) model/selftest.py

# SIGN-OFF OF THE PATCHED SOURCES
revb-bench: $(REVB_DIR)/design.json
	signoff run signoff/scmb_revb.toml -j $(REVB_JOBS) --only lock,design,bench --out build/signoff/revb_function

revb-coverage: $(REVB_DIR)/design.json
	signoff run signoff/scmb_revb.toml -j $(REVB_JOBS) --only coverage --out build/signoff/revb_coverage

revb-mutants: $(REVB_DIR)/design.json
	signoff run signoff/scmb_revb.toml -j $(REVB_JOBS) --only mutants --out build/signoff/revb_mutants
