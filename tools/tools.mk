#==============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence tools
#==============================================================================

THREADS ?= 8

# Messages that mean a constraint named nothing
UNMATCHED_SYNTH  := SDC-002
UNMATCHED_LAYOUT := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

#---- Synthesis ----
# $(1) level folder, $(2) top, $(3) constraints, $(4) black boxes, $(5) Liberty
define synthesize
	@echo "synthesis: $(2)"
	@mkdir -p $(1)/logs $(1)/reports
	@rm -rf $(1)/synth_stages
	@env THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBERTY="$(5)" LEF_FILES="$(TECH_LEF) $(CELL_LEF)" DONT_USE="$(DONT_USE_SYNTH)" \
	    SYNTH_TOP=$(2) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	    SYNTH_STAGES=$(1)/synth_stages SYNTH_REPORT=$(1)/reports/synth_cells.txt \
	    SYNTH_NETLIST=$(1)/1_synth.v \
	    gatesyn --run-record $(1)/logs/1_synth.json tools/synth.tcl > $(1)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(1)/logs/1_synth.log; false; }
	@! grep -E '$(UNMATCHED_SYNTH)' $(1)/logs/1_synth.log
	@grep -E 'FLOW-040' $(1)/logs/1_synth.log
endef

#---- Layout ----
# $(1) level, $(2) stage script, $(3) input, $(4) output, $(5) report,
# $(6) Liberty in place of the slow corner's, $(7) timing view being written
define layout
	@echo "layout: $(1) $(notdir $(2))"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@env LEVEL=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBERTY="$(or $(6),$(LIBERTY_$(1)))" LIBERTY_FAST="$(LIBERTY_$(1)_ff)" \
	    LEF_FILES="$(LEF_$(1))" DONT_USE="$(DONT_USE_LAYOUT)" LAYOUT_HOOKS=tools/layout_hooks.tcl \
	    STAGE_IN=$(3) STAGE_OUT=$(4) STAGE_REPORT=$(5) $(if $(7),TIMING_VIEW=$(7)) \
	    laypnr -no_init -no_splash -threads $(THREADS) -exit $(2) \
	    > build/$(1)/logs/$(notdir $(basename $(4))).log 2>&1 \
	    || { tail -30 build/$(1)/logs/$(notdir $(basename $(4))).log; false; }
	@! grep -E '$(UNMATCHED_LAYOUT)' build/$(1)/logs/$(notdir $(basename $(4))).log
endef

#---- Equivalence ----
# $(1) level folder, $(2) top, $(3) netlist, $(4) black boxes, $(5) Liberty
# The checker refuses linked paths and inputs beside its job, so it runs in
# the real folder with its inputs one folder below. Scan is compared in
# functional mode, with the scan outputs taken off both designs.
define equivalence
	@echo "equivalence: $(2)"
	@rm -rf $(1)/eq
	@mkdir -p $(1)/eq/in
	@gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
	    $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
	    -o $(1)/eq/in/ref.v $(RTL) > $(1)/logs/eq_ref.log 2>&1 \
	    || { tail -20 $(1)/logs/eq_ref.log; false; }
	@perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\);/);/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
	    $(3) > $(1)/eq/in/net.v
	@cp -r $(1)/synth_stages $(1)/eq/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "ignored_cells: [$(TAP_CELL)]"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(1)/eq/job.yaml
	@cd $(realpath $(1))/eq && eqcheck --config job.yaml > ../logs/eq.log 2>&1 \
	    || { tail -30 $(realpath $(1))/logs/eq.log; false; }
	@grep -E 'Verdict' $(1)/logs/eq.log
endef

space := $(subst ,, )
comma := ,
