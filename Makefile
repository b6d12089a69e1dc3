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

.PHONY: flow synth floorplan scan pdn place picture check-floorplan clean-run FORCE
flow: place picture

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
place: $(OUT)/5_place.odb
picture: $(OUT)/5_place.png

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates.
define stamp
$(OUT)/$(1).hash: $(2) FORCE | $(OUT)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(OUT):
	mkdir -p $@

$(eval $(call stamp,1_synth,$(SYNTH_RTL) $(SDC_FILES) flow/synth.tcl tools/synth.tcl,$(CELL_FLAVOURS) $(LANES)))
$(eval $(call stamp,2_floorplan,$(OUT)/1_synth.v $(SDC_FILES) flow/common.tcl flow/settings.tcl flow/floorplan.tcl,$(CELL_FLAVOURS)))
$(eval $(call stamp,3_scan,$(OUT)/2_floorplan.odb flow/common.tcl flow/settings.tcl flow/scan.tcl))
$(eval $(call stamp,4_pdn,$(OUT)/3_scan.odb flow/common.tcl flow/settings.tcl flow/pdn.tcl))
$(eval $(call stamp,5_place,$(OUT)/4_pdn.odb $(SDC_FILES) flow/common.tcl flow/settings.tcl flow/place.tcl $(wildcard tools/hooks/place*.tcl),$(CELL_FLAVOURS)))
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

check-floorplan: $(OUT)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(OUT)/5_place.def --settings flow/settings.tcl --platform $(PLATFORM_DIR)

clean-run:
	rm -rf $(OUT)
