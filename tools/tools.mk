# ----------------------------------------------------------------------
# tools.mk    Tool commands and step recipes
# ----------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
THREADS     := 8

STOCK_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

# ----------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BOX_LIBERTY])
# ----------------------------------------------------------------------
# The sources are copied first, so that the netlist and the equivalence
# reference come from one snapshot of the RTL. The reference has no scan
# outputs, because the layout stitches the chains after placement.
define synthesize
	rm -rf $(4) && mkdir -p $(4)/source
	tar -cf - $$(cat $(2)) | tar -xf - -C $(4)/source
	sed 's|^|$(4)/source/|' $(2) > $(4)/sources.f
	$(SYNTHESIS) tools/synth.tcl $(1) $(4)/sources.f $(3) $(4) $(5) > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(if $(5),--blackbox quarter) --remove-port scan_out \
	  -o $(4)/reference.v --findings $(4)/reference_findings.txt $$(cat $(4)/sources.f) > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 1; }
	@grep -E "^Note: \[FLOW-040\]|^(cells|registers|area|worst slack) " $(4)/synth.log
endef

# ----------------------------------------------------------------------
# Stock flow steps: $(call flow_steps,CONFIG,STEPS)
# ----------------------------------------------------------------------
define flow_steps
	$(STOCK_FLOW) DESIGN_CONFIG=$(1) $(2)
endef

# ----------------------------------------------------------------------
# Own scripts in the layout tool: $(call layout_script,SCRIPT,LOG,VARIABLES)
# ----------------------------------------------------------------------
define layout_script
	@mkdir -p $(dir $(2))
	$(3) $(LAYOUT) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL:
# $(call prove,TOP,SYNTH_DIR,NETLIST,JOB_DIR,LIBERTY)
# ----------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the resolved folder with its inputs one level below.
define prove
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2)/reference.v $(2)/reference.v.boxes $(4)/in/
	cp $(3) $(4)/in/netlist.v
	cp -r $(2)/stages $(4)/in/stages
	sed -e 's|@TOP@|$(1)|' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(5)))|' tools/eqcheck.yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# ----------------------------------------------------------------------
# Tool-named aliases
# ----------------------------------------------------------------------
.PHONY: eqcheck-quarter
eqcheck-quarter: equivalence-quarter
