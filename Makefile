DESIGN = scmb
RUN ?= $(DESIGN)
OUT = build/$(RUN)
THREADS = 8

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
MAGICK ?= magick

# Threshold flavours for synthesis and repair. SLVT is kept out unless timing needs it.
CELL_FLAVOURS ?= LVT RVT

include tools/tools.mk

# SOURCES
RTL_FILES ?= $(shell cat rtl/files.f)
SDC_FILE ?= constraints/func/scmb.sdc
SDC_FILES ?= $(wildcard constraints/func/*.sdc) $(SDC_FILE)

# A lane count other than the package's is synthesized from a copy of the package under build/.
PACKAGE_LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/scmb_pkg.sv)
LANES ?= $(PACKAGE_LANES)
ifneq ($(LANES),$(PACKAGE_LANES))
SYNTH_RTL = $(OUT)/rtl/scmb_pkg.sv $(filter-out rtl/scmb_pkg.sv,$(RTL_FILES))
else
SYNTH_RTL = $(RTL_FILES)
endif

export PLATFORM_DIR THREADS LANES SDC_FILE CELL_FLAVOURS STAGE_HOOKS
export FLOW_DIR = $(CURDIR)/flow
export OUT_DIR = $(OUT)

.PHONY: flow synth floorplan scan pdn spares place picture check-floorplan clean-run FORCE
flow: place picture

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
spares: $(OUT)/4_spares.odb
place: $(OUT)/5_place.odb
picture: $(OUT)/5_place.png

# CONTENT STAMPS
FLOW_BASE = flow/common.tcl flow/settings.tcl flow/procs.tcl
# A stage reruns when the hash of its inputs changes, whatever their dates.
define stamp
$(OUT)/$(1).hash: $(2) FORCE | $(OUT)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(OUT):
	mkdir -p $@

$(eval $(call stamp,1_synth,$(SYNTH_RTL) $(SDC_FILES) flow/synth.tcl tools/synth.tcl,$(CELL_FLAVOURS) $(LANES)))
$(eval $(call stamp,2_floorplan,$(OUT)/1_synth.v $(SDC_FILES) $(FLOW_BASE) flow/floorplan.tcl,$(CELL_FLAVOURS)))
$(eval $(call stamp,3_scan,$(OUT)/2_floorplan.odb $(FLOW_BASE) flow/scan.tcl))
$(eval $(call stamp,4_pdn,$(OUT)/3_scan.odb $(FLOW_BASE) flow/pdn.tcl))
$(eval $(call stamp,4_spares,$(OUT)/4_pdn.odb $(FLOW_BASE) flow/spares.tcl))
$(eval $(call stamp,5_place,$(OUT)/4_spares.odb $(SDC_FILES) $(FLOW_BASE) flow/place.tcl $(wildcard tools/hooks/place*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,5_place_picture,$(OUT)/5_place.def flow/picture.tcl))

$(OUT)/rtl/scmb_pkg.sv: rtl/scmb_pkg.sv
	mkdir -p $(@D)
	sed 's/\(parameter int LANES = \)[0-9]*/\1$(LANES)/' $< > $@

# STAGES
$(OUT)/1_synth.v: $(OUT)/1_synth.hash
	RTL_FILES="$(SYNTH_RTL)" $(SYNTHESIZE) > $(OUT)/1_synth.log 2>&1 || { tail -20 $(OUT)/1_synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst' $(OUT)/1_synth_results.rpt

$(OUT)/%.odb: $(OUT)/%.hash
	$(LAYOUT) -log $(OUT)/$*.log flow/$(word 2,$(subst _, ,$*)).tcl > /dev/null || { tail -20 $(OUT)/$*.log; exit 1; }

$(OUT)/5_place.png: $(OUT)/5_place_picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -log $(OUT)/5_place_picture.log flow/picture.tcl > /dev/null
	$(MAGICK) $@ -filter Box -resize 900x -colors 32 $(OUT)/5_place_small.png

# The spare pool over the floorplan, before placement.
.PHONY: spares-picture
spares-picture: $(OUT)/4_spares.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -log $(OUT)/4_spares_picture.log flow/spares_picture.tcl > /dev/null
	$(MAGICK) $(OUT)/4_spares.png -filter Box -resize 900x -colors 32 $(OUT)/4_spares_small.png

check-floorplan: $(OUT)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(OUT)/5_place.def --settings flow/settings.tcl --platform $(PLATFORM_DIR)

clean-run:
	rm -rf $(OUT)

# ROUTING AND GDS
# Scan stitching, clock tree, global and detailed routing, the timing ECO on the routed database and the
# final database, from the placement on.
# The GDS is merged from the final DEF and the kit's cell layouts.
KLAYOUT ?= klayout
SHIFT_SDC_FILE ?= constraints/shift/scmb.sdc
SHIFT_SDC_FILES ?= $(wildcard constraints/shift/*.sdc) $(SHIFT_SDC_FILE)
TIMING_SCRIPTS = $(FLOW_BASE) flow/scenes.tcl flow/clock_report.tcl $(SDC_FILES) $(SHIFT_SDC_FILES)
export SHIFT_SDC_FILE

.PHONY: stitch cts grt route eco final gds layout
stitch: $(OUT)/6_stitch.odb
cts: $(OUT)/7_cts.odb
grt: $(OUT)/8_grt.odb
route: $(OUT)/9_route.odb
eco: $(OUT)/9_eco.odb
final: $(OUT)/final.def
gds: $(OUT)/final.gds
layout: final gds $(OUT)/10_final.png

$(eval $(call stamp,6_stitch,$(OUT)/5_place.odb $(FLOW_BASE) flow/stitch.tcl $(wildcard tools/hooks/stitch*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,7_cts,$(OUT)/6_stitch.odb $(TIMING_SCRIPTS) flow/cts.tcl $(wildcard tools/hooks/cts*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,8_grt,$(OUT)/7_cts.odb $(TIMING_SCRIPTS) flow/grt.tcl $(wildcard tools/hooks/grt*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,9_route,$(OUT)/8_grt.odb $(TIMING_SCRIPTS) flow/route.tcl $(wildcard tools/hooks/route*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,9_eco,$(OUT)/9_route.odb $(TIMING_SCRIPTS) flow/eco.tcl,$(CELL_FLAVOURS)))
$(eval $(call stamp,10_final,$(OUT)/9_eco.odb $(TIMING_SCRIPTS) flow/final.tcl $(wildcard tools/hooks/final*.tcl),$(CELL_FLAVOURS)))
$(eval $(call stamp,final_gds,$(OUT)/10_final.def flow/gds.py))

$(OUT)/10_final.def: $(OUT)/10_final.odb ;

$(eval $(call stamp,10_final_picture,$(OUT)/10_final.def flow/picture.tcl))

$(OUT)/10_final.png: $(OUT)/10_final_picture.hash
	PICTURE_STAGE=10_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -log $(OUT)/10_final_picture.log flow/picture.tcl > /dev/null
	$(MAGICK) $@ -filter Box -resize 900x -colors 64 $(OUT)/10_final_small.png

$(OUT)/final.def: $(OUT)/10_final.def
	cp $< $@

$(OUT)/final.gds: $(OUT)/final_gds.hash
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file_name=$(OUT)/10_final.def -rd platform=$(PLATFORM_DIR) \
	  -rd macro=fakeram_256x64 -rd gds_file_name=$@ > $(OUT)/final_gds.log 2>&1 || { tail -20 $(OUT)/final_gds.log; exit 1; }

# HAND-OFF VIEWS
# GDS, LEF, netlist, the SDC of both modes, and Liberty and SPEF at SS and FF, from the final database of RUN
# (RUN=scmb_revb for Rev B). The base's views follow its layout. Any other run's database is taken as it
# stands, because its own rules build it.
VIEW_NAMES = scmb.gds scmb.lef scmb.v scmb_func.sdc scmb_shift.sdc scmb_ss.lib scmb_ff.lib scmb_ss.spef scmb_ff.spef
VIEW_DATABASE = $(addprefix $(OUT)/,10_final.odb 10_final.v final.gds)
VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl flow/procs.tcl scripts/check_views.py scripts/liberty_model.py \
  $(SDC_FILES) $(SHIFT_SDC_FILES)
VIEW_WORK = $(OUT)/views/work
ifeq ($(RUN),$(DESIGN))
VIEW_LAYOUT = $(OUT)/10_final.def $(OUT)/final.gds
endif

.PHONY: views views-all
views: $(OUT)/views/scmb.lef

views-all:
	$(MAKE) views RUN=$(DESIGN)
	$(MAKE) views RUN=$(DESIGN)_revb
	$(MAKE) views RUN=$(DESIGN)_revc
	$(MAKE) views RUN=$(DESIGN)_revd

$(VIEW_WORK)/inputs.hash: $(VIEW_LAYOUT) FORCE
	@for file in $(VIEW_DATABASE); do \
	  [ -f $$file ] || { echo "$$file is missing: the final database of $(RUN) is not built"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_DATABASE) $(VIEW_SCRIPTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The slow corner's session writes the constraints, the abstract and the slow SPEF; each corner's model follows
# in a session of its own.
$(OUT)/views/scmb.lef: $(VIEW_WORK)/inputs.hash
	rm -f $(addprefix $(@D)/,$(VIEW_NAMES))
	@for step in constraints SS FF; do \
	  VIEW_STEP=$$step $(LAYOUT) -log $(VIEW_WORK)/$$step.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEW_WORK)/$$step.log; rm -f $@; exit 1; }; \
	done
	cp $(OUT)/10_final.v $(@D)/scmb.v
	cp $(OUT)/final.gds $(@D)/scmb.gds
	$(PYTHON) scripts/check_views.py --views $(@D) > $(VIEW_WORK)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_WORK)/check.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# The generated tables of doc/integration.rst, from the final databases, clock reports and views of the base,
# Rev B, Rev C and Rev D. A revision's tables stay pending until its database exists. The commits name the
# databases' sources and are given on the command line (BASE_COMMIT=... REVB_COMMIT=... and so on).
BASE_COMMIT ?= $(error give BASE_COMMIT, the commit that the base database was built from)
REVB_COMMIT ?=
REVC_COMMIT ?=
REVD_COMMIT ?=

.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --doc doc/integration.rst --platform $(PLATFORM_DIR) \
	  --base build/$(DESIGN) --base-commit $(BASE_COMMIT) --revb build/$(DESIGN)_revb \
	  $(if $(REVB_COMMIT),--revb-commit $(REVB_COMMIT)) --revc build/$(DESIGN)_revc \
	  $(if $(REVC_COMMIT),--revc-commit $(REVC_COMMIT)) --revd build/$(DESIGN)_revd \
	  $(if $(REVD_COMMIT),--revd-commit $(REVD_COMMIT))

# EQUIVALENCE
# The final netlist is proved equal to the RTL (rtl step), and to the one after the scan flop swap
# (layout step). Each reruns whenever its databases, the RTL or the scripts change.
include tools/equiv.mk
include tools/netsim.mk
EQUIV_DIR = build/equiv/$(RUN)
EQUIV_SWAPPED ?= $(OUT)/3_scan.odb
EQUIV_DATABASE ?= $(OUT)/10_final.odb

.PHONY: equiv equiv-layout equiv-rtl
equiv: equiv-layout equiv-rtl
equiv-layout: $(EQUIV_DIR)/layout.pass
equiv-rtl: $(EQUIV_DIR)/rtl.pass

$(EQUIV_DIR)/layout.pass: $(EQUIV_SWAPPED) $(EQUIV_DATABASE) $(EQUIV_SCRIPTS)
	RTL_FILES="$(SYNTH_RTL)" $(EQUIV_CHECK) $(DESIGN) $(EQUIV_SWAPPED) $(EQUIV_DATABASE) $(EQUIV_DIR)/layout layout
	touch $@

$(EQUIV_DIR)/rtl.pass: $(EQUIV_DATABASE) $(SYNTH_RTL) $(SDC_FILES) $(EQUIV_SCRIPTS)
	RTL_FILES="$(SYNTH_RTL)" $(EQUIV_CHECK) $(DESIGN) $(EQUIV_SWAPPED) $(EQUIV_DATABASE) $(EQUIV_DIR)/rtl rtl
	touch $@

# SIMULATION
# Every testbench run of design.json in four-state simulation. Sign-off runs the same list two-state.
BENCH_FILES = $(RTL_FILES) tb/models/fakeram_256x64.v tb/models/asap7_cells.v tb/scmb_tb.sv
CLOCK_PERIOD_NS = 0.678168

.PHONY: sim
sim:
	@mkdir -p build/sim
	@printf '%s\n' $(BENCH_FILES) > build/sim/files.f
	@$(PYTHON) -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' > build/sim/runs.txt
	@run=0; failed=0; while read -r args; do \
	  run=$$((run + 1)); \
	  $(SIMULATE) -f build/sim/files.f $$args +period_ns=$(CLOCK_PERIOD_NS) > build/sim/run$$run.log 2>&1; \
	  if [ "$$(tail -n 1 build/sim/run$$run.log)" = "BENCH PASS" ]; then echo "pass  $$args"; \
	  else echo "FAIL  $$args (build/sim/run$$run.log)"; failed=$$((failed + 1)); fi; \
	done < build/sim/runs.txt; \
	echo "$$((run - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# SCAN ENABLE IN MODE SHIFT
# The shift-mode paths from scan_en on the final layout of RUN (the base, or scmb_revb and so on), setup at SS
# and hold at FF, each against both budget clocks and to both clocks' registers and the clock gates.
.PHONY: scan-enable
scan-enable:
	@rm -f $(OUT)/scan_enable.ss.rpt $(OUT)/scan_enable.ff.rpt
	@for corner in SS FF; do \
	  SCAN_ENABLE_CORNER=$$corner $(LAYOUT) -log $(OUT)/scan_enable.$$corner.log flow/scan_enable.tcl > /dev/null \
	    || { grep -h "^FAIL" $(OUT)/scan_enable.$$corner.log; tail -n 2 $(OUT)/scan_enable.$$corner.log; exit 1; }; \
	done; for corner in ss ff; do sed -n '/^$$/q;p' $(OUT)/scan_enable.$$corner.rpt; done

# COMBINE COUNTS AT ANOTHER LANE COUNT
# The reference search space at LANE_COUNT lanes (8 by default) at three input timings, on a copy of the package
# and of the bench. The copy of the bench does not stop after 20 errors: back to back the RTL cuts releases,
# which the expected stream does not model, so only the combine counts of that run are read.
LANE_COUNT ?= 8
LANE_COMBINE_DIR = build/lane_combine_$(LANE_COUNT)
LANE_COMBINE_OCCASIONS = paced:4 last_symbol:4 back_to_back:20

.PHONY: lane-combine
lane-combine:
	@rm -rf $(LANE_COMBINE_DIR) && mkdir -p $(LANE_COMBINE_DIR)
	@sed 's/\(parameter int LANES = \)[0-9]*/\1$(LANE_COUNT)/' rtl/scmb_pkg.sv > $(LANE_COMBINE_DIR)/scmb_pkg.sv
	@sed 's/if (errors >= 20)/if (errors >= 1000000)/' tb/scmb_tb.sv > $(LANE_COMBINE_DIR)/scmb_tb.sv
	@cmp -s tb/scmb_tb.sv $(LANE_COMBINE_DIR)/scmb_tb.sv && { echo "the bench's error limit was not found"; exit 1; } || true
	@{ echo $(CURDIR)/$(LANE_COMBINE_DIR)/scmb_pkg.sv; \
	  for file in $(filter-out rtl/scmb_pkg.sv,$(RTL_FILES)) tb/models/fakeram_256x64.v tb/models/asap7_cells.v; do \
	    echo $(CURDIR)/$$file; done; \
	  echo $(CURDIR)/$(LANE_COMBINE_DIR)/scmb_tb.sv; } > $(LANE_COMBINE_DIR)/files.f
	@for run in $(LANE_COMBINE_OCCASIONS); do \
	  timing=$${run%%:*}; occasions=$${run##*:}; \
	  $(PYTHON) scripts/lane_combine_case.py --lanes $(LANE_COUNT) --occasions $$occasions --timing $$timing \
	    --out $(LANE_COMBINE_DIR) || exit 1; \
	  (cd $(LANE_COMBINE_DIR) && $(SIMULATE) -f files.f +case=$$timing +test=play +period_ns=$(CLOCK_PERIOD_NS) \
	    > $$timing.log 2>&1); \
	  counts=$$(sed -n 's/^NOTE cycle [0-9]*: combine cycles \([0-9]*\),.*/\1/p' $(LANE_COMBINE_DIR)/$$timing.log | tr '\n' ' '); \
	  [ -n "$$counts" ] || { echo "$$timing: no combine count in $(LANE_COMBINE_DIR)/$$timing.log"; exit 1; }; \
	  echo "$$timing: combine cycles $$counts($$(grep -m1 "^BENCH" $(LANE_COMBINE_DIR)/$$timing.log))"; \
	done

# CONTINUOUS INTEGRATION
# Function checks, the flow through GDS with its own checks, legal macros and connected supplies on the final
# database, the constraints on the placed design, routed slack and the equivalence of the final netlist.
# A failure of our own checks passes only as an item that signoff/pending lists.
SIGNOFF = signoff run signoff/$(DESIGN).toml -j $(THREADS)

.PHONY: ci
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) layout check-floorplan
	scripts/routed_slack.sh $(OUT)/10_final.slack.rpt || scripts/open_item.sh routed_slack
	$(SIGNOFF) --only placement,macros,grid --out build/signoff/ci_layout
	$(SIGNOFF) --early $(OUT)/5_place.def --out build/signoff/ci_early
	$(MAKE) equiv-layout
	$(MAKE) equiv-rtl
	$(MAKE) revb-bench
	$(MAKE) revc-bench
	$(MAKE) revd-bench

# SIGN-OFF
# The whole sign-off run on the final layout, then our own checks of what it does not measure. Each of
# ours that fails must stand in signoff/pending under its key. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS = layout_targets floorplan routed_slack review_layout scan_shift reset_state equivalence_layout equivalence_rtl

.PHONY: signoff signoff-base signoff-revb signoff-revc signoff-revd own-checks $(addprefix own-,$(OWN_CHECKS))
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	  $(MAKE) --no-print-directory signoff-revb || status=1; \
	  $(MAKE) --no-print-directory signoff-revc || status=1; \
	  $(MAKE) --no-print-directory signoff-revd || status=1; exit $$status

signoff-base: layout views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  status=$$?; $(MAKE) own-checks || status=1; exit $$status

# Rev B: the ECO on the base's final database, its views, its whole sign-off run and its own checks.
signoff-revb: revb-layout
	$(MAKE) --no-print-directory views RUN=$(DESIGN)_revb
	signoff run signoff/$(DESIGN)_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  status=$$?; $(MAKE) revb-own-checks || status=1; exit $$status

# Rev C: the metal-only ECO on Rev B's final database, its views, its whole sign-off run and its own checks.
signoff-revc: revc-layout
	$(MAKE) --no-print-directory views RUN=$(DESIGN)_revc
	signoff run signoff/$(DESIGN)_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  status=$$?; $(MAKE) revc-own-checks || status=1; exit $$status

# Rev D: the metal-only ECO on Rev C's final database, its views, its whole sign-off run and its own checks.
signoff-revd: revd-layout
	$(MAKE) --no-print-directory views RUN=$(DESIGN)_revd
	signoff run signoff/$(DESIGN)_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  status=$$?; $(MAKE) revd-own-checks || status=1; exit $$status

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check > build/own_$$check.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "pass  $$check"; \
	  elif scripts/open_item.sh $$check; then :; \
	  else failed=$$((failed + 1)); tail -5 build/own_$$check.log; fi; \
	done; echo "own checks: $$failed unlisted failures"; [ $$failed -eq 0 ]

own-layout_targets: layout
	$(PYTHON) scripts/layout_targets.py --netlist $(OUT)/10_final.v --def $(OUT)/10_final.def \
	  --pin-access $(OUT)/9_route.pin_access.rpt --clock-report $(OUT)/10_final.clock.rpt \
	  --settings flow/settings.tcl --sdc 'constraints/*/*.sdc'

own-floorplan: check-floorplan

# The design review's layout checks: the one-cycle prune path and the through-bus against the lane channels.
own-review_layout: layout
	REVIEW_STAGE=10_final REVIEW_DIR=$(OUT) $(LAYOUT) -log $(OUT)/10_final_review.log flow/review_report.tcl \
	  > /dev/null || { tail -20 $(OUT)/10_final_review.log; exit 1; }

own-routed_slack: layout
	scripts/routed_slack.sh $(OUT)/10_final.slack.rpt

own-equivalence_layout: equiv-layout

own-equivalence_rtl: equiv-rtl

own-scan_shift: scan-sim

own-reset_state: reset-sim

# REV B
-include eco/revb.mk
-include eco/layout.mk
-include eco/revc.mk
-include eco/revd.mk
