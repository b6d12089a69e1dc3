# REV C COPY
# Rev C is the erasure enable on top of Rev B. The base sources are copied to build/revc/src and patched with
# Rev B's patch and then Rev C's, by the copy rule of eco/revb.mk.
REVC_DIR = build/revc
REVC_SRC = $(REVC_DIR)/src
REVC_CASES = $(REVC_SRC)/tests/cases
REVC_JOBS ?= 2

.PHONY: revc revc-model revc-bench revc-coverage revc-mutants
revc: $(REVC_DIR)/design.json

$(eval $(call patched_copy,$(REVC_DIR),eco/revb.patch eco/revc.patch,eco/revb.mk eco/revc.mk))

# The patched model's own checks.
revc-model: $(REVC_DIR)/design.json
	cd $(REVC_SRC) && $(PYTHON) model/selftest.py

# SIGN-OFF OF THE PATCHED SOURCES
revc-bench: $(REVC_DIR)/design.json
	signoff run signoff/scmb_revc.toml -j $(REVC_JOBS) --only lock,design,bench --out build/signoff/revc_function

revc-coverage: $(REVC_DIR)/design.json
	signoff run signoff/scmb_revc.toml -j $(REVC_JOBS) --only coverage --out build/signoff/revc_coverage

revc-mutants: $(REVC_DIR)/design.json
	signoff run signoff/scmb_revc.toml -j $(REVC_JOBS) --only mutants --out build/signoff/revc_mutants

# REV C LAYOUT
# Rev C is Rev B's final database with the logic of the patched RTL built from the base's spare cells and new
# wires only. The patched copy is synthesized by the base's own synthesis step, the difference script compares
# it with Rev B's synthesized and final netlists, and the ECO stage takes a spare for every new gate and
# register and routes the touched nets. It writes 9_eco, so the base flow's final, GDS and picture stages
# follow it and the timing ECO, which swaps thresholds, does not run.
REVC_RUN = $(DESIGN)_revc
REVC_OUT = build/$(REVC_RUN)
REVC_START ?= $(REVB_OUT)
REVC_RTL_FILES = $(addprefix $(REVC_SRC)/,$(shell cat rtl/files.f))
REVC_MAKE = $(MAKE) --no-print-directory RUN=$(REVC_RUN) THREADS=$(REVB_THREADS) REVC_START=$(REVC_START) \
  RTL_FILES="$(REVC_RTL_FILES)"

.PHONY: revc-layout revc-equiv
revc-layout: revc revb-layout
	$(REVC_MAKE) layout

revc-equiv: revc-layout
	$(REVC_MAKE) equiv-rtl equiv-synth

ifeq ($(RUN),$(REVC_RUN))
$(eval $(call stamp,9_revc,$(OUT)/1_synth.v $(REVC_START)/1_synth.v $(REVC_START)/10_final.v \
  $(REVC_START)/10_final.odb $(TIMING_SCRIPTS) flow/revc_eco.tcl flow/eco_procs.tcl scripts/eco_difference.py,$(CELL_FLAVOURS)))

$(OUT)/9_eco.odb: $(OUT)/9_revc.hash
	$(PYTHON) scripts/eco_difference.py --prefix revc --spares-only --prove-cuts "$(SAT_SOLVER)" \
	  --base-synth $(REVC_START)/1_synth.v --base-final $(REVC_START)/10_final.v \
	  --revised $(OUT)/1_synth.v --liberty $(ECO_LIBERTY) --out $(OUT)/9_eco.patch.tcl \
	  --report $(OUT)/9_eco.patch.rpt > $(OUT)/9_eco.patch.log 2>&1 || { tail -20 $(OUT)/9_eco.patch.log; exit 1; }
	@grep -E '^(changed|try|gates by)' $(OUT)/9_eco.patch.rpt
	ECO_BASE_DIR=$(REVC_START) ECO_PATCH=$(OUT)/9_eco.patch.tcl $(LAYOUT) -log $(OUT)/9_eco.log flow/revc_eco.tcl \
	  > /dev/null || { tail -20 $(OUT)/9_eco.log; exit 1; }
	@grep -E '^(spares_used|spare_|nets_rerouted|router_violations)' $(OUT)/9_eco.spares.rpt

# In both proofs each spare flop that the ECO took is named as the register it implements, from the stage's
# spare report, so that the registers pair with the RTL's and the synthesized netlist's.
export EQUIV_RENAME = $(OUT)/9_eco.spares.rpt

# The final netlist against the synthesized netlist of the patched RTL, register by register.
.PHONY: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_SCRIPTS) $(EQUIV_RENAME)
	$(EQUIV_CHECK) $(DESIGN) $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_DIR)/synth synth
	touch $@
endif

# METAL-ONLY OWN CHECKS
# Each check of Rev B's set runs on the files of a metal-only revision: $(1) is its prefix (revc), $(2) its
# label, $(3) its output folder, $(4) the folder of the revision it starts from and $(5) its make command. The
# clock check takes the spare flops that the ECOs used as their registers, and the macros are held to the
# places of the start. A failure is reported and the rest go on.
METAL_CHECKS = scan_shift reset_state layout_targets routed_slack clock_leaves macro_places equivalence

define metal_checks
.PHONY: $(1)-scan-sim $(1)-reset-sim $(1)-own-checks $(addprefix $(1)-own-,$(METAL_CHECKS))
$(1)-scan-sim: $(1)-layout
	$(5) scan-sim

$(1)-reset-sim: $(1)-layout
	$(5) reset-sim

$(1)-own-checks: $(1)-layout
	@failed=0; for check in $(METAL_CHECKS); do \
	  $$(MAKE) --no-print-directory $(1)-own-$$$$check > build/own_$(1)_$$$$check.log 2>&1; \
	  if [ $$$$? -eq 0 ]; then echo "pass  $$$$check"; \
	  else failed=$$$$((failed + 1)); echo "FAIL  $$$$check (build/own_$(1)_$$$$check.log)"; tail -5 build/own_$(1)_$$$$check.log; fi; \
	done; echo "$(2) own checks: $$$$failed failed"; [ $$$$failed -eq 0 ]

$(1)-own-scan_shift: $(1)-scan-sim

$(1)-own-reset_state: $(1)-reset-sim

$(1)-own-layout_targets:
	$$(PYTHON) scripts/layout_targets.py --netlist $(3)/10_final.v --def $(3)/10_final.def \
	  --pin-access $(3)/9_eco.pin_access.rpt --clock-report $(3)/10_final.clock.rpt \
	  --settings flow/settings.tcl --sdc 'constraints/*/*.sdc'

$(1)-own-routed_slack:
	scripts/routed_slack.sh $(3)/10_final.slack.rpt

$(1)-own-clock_leaves:
	$$(PYTHON) scripts/clock_leaves.py --base $(4)/10_final.v --revised $(3)/10_final.v \
	  --synth $(3)/1_synth.v --spares $(3)/9_eco.spares.rpt

$(1)-own-macro_places:
	$$(PYTHON) scripts/macro_places.py --base $(4)/10_final.def --revised $(3)/10_final.def

$(1)-own-equivalence: $(1)-equiv
endef

$(eval $(call metal_checks,revc,Rev C,$(REVC_OUT),$(REVC_START),$(REVC_MAKE)))

# PROOFS ON THE BLOCK
# A copy's checks run on the patched block with its ring domain, lanes, release unit and table entries left free,
# and every flop behind the coarse gate moved to the free clock with the gate's enable. A check named in
# PROOF_PASS_<copy> must pass, one in PROOF_FAIL_<copy> must end in a trace. A check with PROOF_EDIT_<check> runs
# on a copy of the sources with that sed edit made to PROOF_EDIT_FILE_<check>, and the edit must change the file.
# A check with PROOF_PART_<check> (k/n) asserts only part k of n of the properties in the induction step
# (proof/step_parts.py). <copy>-proof leaves out the checks in PROOF_OPEN_<copy>.
PROOF_FILES = proof/cells.v proof/erased_flag.sv proof/erased_flag.ys proof/gated_clocks.py proof/step_parts.py \
  proof/erased_flag.sby
PROOF_TASK = $(or $(PROOF_TASK_$(1)),$(1))

# The buffer write grant is a free input, unless a check keeps it (PROOF_KEEP_<check>) because the gather's reads
# must hold the ingress back as they do in the block.
PROOF_CUTS = w:dut.buffer_wr_grant

PROOF_EDIT_FILE_broken = scmb_scheduler.sv
PROOF_EDIT_broken = s/assign start_ok = state == S_IDLE \&\& occasion_a_ready/assign start_ok = state == S_IDLE \&\& occasion_b_ready/

# block_proofs: copy name, its source folder, its design.json
define block_proofs
.PHONY: $(1)-proof
$(1)-proof: $$(foreach check,$$(filter-out $$(PROOF_OPEN_$(1)),$$(PROOF_PASS_$(1)) $$(PROOF_FAIL_$(1))),build/proof/$(1)/$$(check).pass)

.PRECIOUS: build/proof/$(1)/%/model/erased_flag.il
build/proof/$(1)/%/model/erased_flag.il: $(3) $$(PROOF_FILES)
	rm -rf build/proof/$(1)/$$* && mkdir -p $$(@D)
	cp $(2)/rtl/*.sv proof/cells.v proof/erased_flag.sv proof/erased_flag.ys $$(@D)/
	if [ -n '$$(PROOF_EDIT_$$*)' ]; then \
	  sed -i '$$(PROOF_EDIT_$$*)' $$(@D)/$$(PROOF_EDIT_FILE_$$*); \
	  ! cmp -s $$(@D)/$$(PROOF_EDIT_FILE_$$*) $(2)/rtl/$$(PROOF_EDIT_FILE_$$*); \
	fi
	cd $$(@D) && PROOF_DEFINES="$$(PROOF_DEFINES_$(1)_$$*)" PROOF_CUTS="$$(filter-out $$(PROOF_KEEP_$$*),$$(PROOF_CUTS))" \
	  yosys -q -l model.log -y $$(CURDIR)/proof/gated_clocks.py
	if [ -n '$$(PROOF_PART_$$*)' ]; then \
	  cd $$(@D) && PROOF_PART=$$(PROOF_PART_$$*) yosys -q -l parts.log -y $$(CURDIR)/proof/step_parts.py; \
	fi

$$(foreach check,$$(PROOF_PASS_$(1)),build/proof/$(1)/$$(check).pass): build/proof/$(1)/%.pass: \
  build/proof/$(1)/%/model/erased_flag.il
	cd $$(<D) && sby -f -d ../run $$(CURDIR)/proof/erased_flag.sby $$(call PROOF_TASK,$$*) > ../sby.log 2>&1 \
	  || { tail -5 $$(CURDIR)/build/proof/$(1)/$$*/sby.log; exit 1; }
	grep -q "DONE (PASS" $$(CURDIR)/build/proof/$(1)/$$*/sby.log
	touch $$@

$$(foreach check,$$(PROOF_FAIL_$(1)),build/proof/$(1)/$$(check).pass): build/proof/$(1)/%.pass: \
  build/proof/$(1)/%/model/erased_flag.il
	cd $$(<D) && sby -f -d ../run $$(CURDIR)/proof/erased_flag.sby $$(call PROOF_TASK,$$*) > ../sby.log 2>&1; \
	  grep -q "DONE (FAIL" $$(CURDIR)/build/proof/$(1)/$$*/sby.log \
	  || { tail -5 $$(CURDIR)/build/proof/$(1)/$$*/sby.log; exit 1; }
	touch $$@
endef

# PROOF OF MUTANT 109
# prove must pass, reach must find the mutated write while the pass of half 0 runs, and broken must fail on a copy
# whose passes start only once the whole occasion is in the buffer. Rev C's interface forbids a beat in the load
# cycle, which the model assumes.
PROOF_PASS_revc = prove
PROOF_FAIL_revc = reach broken
PROOF_DEFINES_revc_prove = -DLEMMAS
PROOF_DEFINES_revc_reach = -DREACH

$(eval $(call block_proofs,revc,$(REVC_SRC),$(REVC_DIR)/design.json))
