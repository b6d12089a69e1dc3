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

# REV D LAYOUT
# Rev D is Rev C's final database with the mended ready register built from free spares and new wires only.
# The change needs a configuration load, which random patterns never reach, so the difference script proves
# every endpoint whose cone differs and reads a rare net, and proves each patched endpoint. It names the spare
# flops of Rev C as their registers from Rev C's spare report. The stage writes 9_eco, so the base flow's
# final, GDS and picture stages follow it and the timing ECO does not run.
REVD_RUN = $(DESIGN)_revd
REVD_OUT = build/$(REVD_RUN)
REVD_START ?= $(REVC_OUT)
REVD_RTL_FILES = $(addprefix $(REVD_SRC)/,$(shell cat rtl/files.f))
REVD_MAKE = $(MAKE) --no-print-directory RUN=$(REVD_RUN) THREADS=$(REVB_THREADS) REVD_START=$(REVD_START) \
  RTL_FILES="$(REVD_RTL_FILES)"

.PHONY: revd-layout revd-equiv
revd-layout: revd revc-layout
	$(REVD_MAKE) layout

revd-equiv: revd-layout
	$(REVD_MAKE) equiv-rtl equiv-synth

ifeq ($(RUN),$(REVD_RUN))
$(eval $(call stamp,9_revd,$(OUT)/1_synth.v $(REVD_START)/1_synth.v $(REVD_START)/10_final.v \
  $(REVD_START)/10_final.odb $(REVD_START)/9_eco.spares.rpt $(TIMING_SCRIPTS) flow/revd_eco.tcl flow/eco_procs.tcl \
  scripts/eco_difference.py,$(CELL_FLAVOURS)))

$(OUT)/9_eco.odb: $(OUT)/9_revd.hash
	$(PYTHON) scripts/eco_difference.py --prefix revd --spares-only --prove-cuts "$(SAT_SOLVER)" --prove-endpoints \
	  --renamed $(REVD_START)/9_eco.spares.rpt --base-synth $(REVD_START)/1_synth.v --base-final $(REVD_START)/10_final.v \
	  --revised $(OUT)/1_synth.v --liberty $(ECO_LIBERTY) --out $(OUT)/9_eco.patch.tcl \
	  --report $(OUT)/9_eco.patch.rpt > $(OUT)/9_eco.patch.log 2>&1 || { tail -20 $(OUT)/9_eco.patch.log; exit 1; }
	@grep -E '^(changed|endpoint proofs|  refuted|  patched|try|gates)' $(OUT)/9_eco.patch.rpt
	@if grep -q ' 0 gates and 0 registers added, 0 pins rewired' $(OUT)/9_eco.patch.rpt; then \
	  echo "the patch is empty, so the layout would stay Rev C's"; exit 1; fi
	ECO_BASE_DIR=$(REVD_START) ECO_PATCH=$(OUT)/9_eco.patch.tcl $(LAYOUT) -log $(OUT)/9_eco.log flow/revd_eco.tcl \
	  > /dev/null || { tail -20 $(OUT)/9_eco.log; exit 1; }
	@grep -E '^(spares_used|spare_|nets_rerouted|router_violations)' $(OUT)/9_eco.spares.rpt

# The spare report of Rev D lists Rev C's spare registers as well, so one file names every taken flop.
export EQUIV_RENAME = $(OUT)/9_eco.spares.rpt

# The final netlist against the synthesized netlist of the patched RTL, register by register.
.PHONY: equiv-synth
equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_SCRIPTS) $(EQUIV_RENAME)
	$(EQUIV_CHECK) $(DESIGN) $(OUT)/1_synth.v $(EQUIV_DATABASE) $(EQUIV_DIR)/synth synth
	touch $@
endif

# REV D OWN CHECKS
# Rev C's set on the Rev D files. No flop is new, so the clock check holds Rev C's spare flops and every other
# flop to their leaves.
$(eval $(call metal_checks,revd,Rev D,$(REVD_OUT),$(REVD_START),$(REVD_MAKE)))

# PROOFS OF THE MUTANT SURVIVORS
# Mutant 109 as on Rev C, with no assumption on the load cycle. Its beat rule is asserted instead, because the
# ready register of Rev D guarantees it.
PROOF_PASS_revd = prove $(PROOF_STEPS_102)
PROOF_FAIL_revd = reach broken complete_reach complete_broken
PROOF_DEFINES_revd_prove = -DLEMMAS -DLOAD_GUARDED
PROOF_DEFINES_revd_reach = -DREACH -DLOAD_GUARDED
PROOF_DEFINES_revd_broken = -DLOAD_GUARDED

# Mutant 102 on the same model, with the buffer write grant kept. Its invariant is 1-inductive, and the
# induction step is checked in eight parts, complete_1 to complete_8, each asserting one eighth of the
# properties against all of them in the cycle before (proof/step_parts.py). Every part must pass.
# complete_reach must find phase B starting after the two complete flags differed in its wait, and
# complete_broken must fail on a copy that sets b_time as the last beat is accepted, before it can be written.
PROOF_PARTS_102 = 1 2 3 4 5 6 7 8
PROOF_STEPS_102 = $(addprefix complete_,$(PROOF_PARTS_102))

define complete_part
PROOF_DEFINES_revd_complete_$(1) = -DLEMMAS -DLOAD_GUARDED -DCOMPLETE
PROOF_TASK_complete_$(1) = complete
PROOF_KEEP_complete_$(1) = w:dut.buffer_wr_grant
PROOF_PART_complete_$(1) = $(1)/$(words $(PROOF_PARTS_102))
endef

$(foreach part,$(PROOF_PARTS_102),$(eval $(call complete_part,$(part))))

PROOF_DEFINES_revd_complete_reach = -DREACH -DLOAD_GUARDED -DCOMPLETE
PROOF_DEFINES_revd_complete_broken = -DLOAD_GUARDED -DCOMPLETE
PROOF_TASK_complete_reach = reach
PROOF_TASK_complete_broken = reach
PROOF_KEEP_complete_reach = w:dut.buffer_wr_grant
PROOF_KEEP_complete_broken = w:dut.buffer_wr_grant
PROOF_EDIT_FILE_complete_broken = scmb_ingress.sv
PROOF_EDIT_complete_broken = s/if (last_seen_2) begin/if (accept_kept \&\& accept_last) begin/; \
  s/b_time\[last_half_2\] <= 1/b_time[accept_half] <= 1/

# The checks of 102 add about half an hour when run one after another, so they stand apart from revd-proof.
PROOF_OPEN_revd = $(PROOF_STEPS_102) complete_reach complete_broken

.PHONY: revd-proof-102
revd-proof-102: $(addprefix build/proof/revd/,$(addsuffix .pass,$(PROOF_OPEN_revd)))

$(eval $(call block_proofs,revd,$(REVD_SRC),$(REVD_DIR)/design.json))

# PROOF OF MUTANT 92
# The scheduler alone against its mutated copy (proof/mutant_92.patch), with every input free and every register
# of both copies starting at zero. m92_prove must pass, m92_reach must find next_valid differing between the
# copies, and m92_broken must fail on a copy whose block stream starts with after_first low.
MITER_FILES = proof/scheduler_miter.ys proof/scheduler_miter.sby proof/mutant_92.patch
MITER_DIR = build/proof/revd
MITER_SCRIPT = $(CURDIR)/proof/scheduler_miter.ys
MITER_STEP_reach = expose w:next_valid;
MITER_EDIT_broken = s/after_first <= 1'b1;/after_first <= 1'b0;/

.PHONY: revd-miter
revd-miter: $(MITER_DIR)/m92_prove.pass $(MITER_DIR)/m92_reach.pass $(MITER_DIR)/m92_broken.pass
revd-proof: revd-miter

.PRECIOUS: $(MITER_DIR)/m92_%/model/scheduler_miter.il
$(MITER_DIR)/m92_%/model/scheduler_miter.il: $(REVD_DIR)/design.json $(MITER_FILES)
	rm -rf $(MITER_DIR)/m92_$* && mkdir -p $(@D)/mutant
	cp $(REVD_SRC)/rtl/scmb_pkg.sv $(REVD_SRC)/rtl/scmb_scheduler.sv $(@D)/
	cp $(REVD_SRC)/rtl/scmb_scheduler.sv $(@D)/mutant/
	if [ -n "$(MITER_EDIT_$*)" ]; then sed -i "$(MITER_EDIT_$*)" $(@D)/mutant/scmb_scheduler.sv; \
	else patch -s -d $(@D)/mutant < proof/mutant_92.patch; fi
	! cmp -s $(@D)/mutant/scmb_scheduler.sv $(@D)/scmb_scheduler.sv
	cd $(@D) && yosys -q -l model.log -p 'script $(MITER_SCRIPT) copies:miter; $(MITER_STEP_$*) script $(MITER_SCRIPT) miter:'

$(MITER_DIR)/m92_prove.pass: $(MITER_DIR)/m92_prove/model/scheduler_miter.il
	cd $(<D) && sby -f -d ../run $(CURDIR)/proof/scheduler_miter.sby prove > ../sby.log 2>&1 \
	  || { tail -5 $(CURDIR)/$(MITER_DIR)/m92_prove/sby.log; exit 1; }
	grep -q "DONE (PASS" $(CURDIR)/$(MITER_DIR)/m92_prove/sby.log
	touch $@

# The broken copy differs only once a layout has been built, about 60 cycles in, which the property engine finds
# in a few minutes and the bounded one did not reach at depth 40 in 23 minutes.
MITER_TASK_reach = differ
MITER_TASK_broken = prove

$(MITER_DIR)/m92_reach.pass $(MITER_DIR)/m92_broken.pass: $(MITER_DIR)/m92_%.pass: \
  $(MITER_DIR)/m92_%/model/scheduler_miter.il
	cd $(<D) && sby -f -d ../run $(CURDIR)/proof/scheduler_miter.sby $(MITER_TASK_$*) > ../sby.log 2>&1; \
	  grep -q "DONE (FAIL" $(CURDIR)/$(MITER_DIR)/m92_$*/sby.log \
	  || { tail -5 $(CURDIR)/$(MITER_DIR)/m92_$*/sby.log; exit 1; }
	touch $@
