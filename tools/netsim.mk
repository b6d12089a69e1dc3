# GATE-LEVEL SIMULATION
# Both benches measure from an all-X start, so no option that gives flops an initial value goes here.
NETSIM_NETLIST ?= $(OUT)/10_final.v
NETSIM_CHAINS ?= $(OUT)/6_stitch.chains.rpt
NETSIM_DIR = build/netsim/$(RUN)
NETSIM_THREADS = 4
NETSIM = poppy sim --seed 1 -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)
NETSIM_SETUP = $(PYTHON) scripts/netsim_setup.py --netlist $(NETSIM_NETLIST) \
  --cells $(PLATFORM_DIR)/verilog/stdcell --macro-model tb/models/fakeram_256x64.v

# One bench passes only on a zero exit, a log that ends in its pass line and no failure line.
# Arguments: name, top module, options after the file list, pass line.
define netsim_run
	@rm -rf $(NETSIM_DIR)/$(1) && mkdir -p $(NETSIM_DIR)/$(1)
	@$(NETSIM_SETUP) --out $(NETSIM_DIR)/$(1) $(if $(filter scan,$(1)),--chains $(NETSIM_CHAINS)) \
	  > $(NETSIM_DIR)/$(1).setup.log 2>&1; status=$$?; cat $(NETSIM_DIR)/$(1).setup.log; [ $$status -eq 0 ]
	@start=$$(date +%s); \
	$(NETSIM) --top $(2) -f $(NETSIM_DIR)/$(1)/netlist.f $(3) > $(NETSIM_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1): simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(NETSIM_DIR)/$(1).log"; \
	head -n 60 $(NETSIM_DIR)/$(1).log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(NETSIM_DIR)/$(1).log)" = "$(4)" ] \
	  && ! grep -qE '^(ERROR|MISMATCH|FAIL)|FATAL|[Ee]rror:' $(NETSIM_DIR)/$(1).log
endef

.PHONY: scan-sim reset-sim
scan-sim:
	$(call netsim_run,scan,scan_shift_tb,tb/scan_shift_tb.sv -f $(NETSIM_DIR)/scan/chains.f,SCAN SHIFT PASS)

reset-sim:
	$(call netsim_run,reset,reset_state_tb,tb/reset_state_tb.sv,RESET STATE PASS)
