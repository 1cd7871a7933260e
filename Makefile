# Simancas-TVF build

TOP := simancas_tvf
THREADS ?= 8
RTL_DIR ?= rtl
SYNTH_DIR ?= build/synth
export THREADS RTL_DIR SYNTH_DIR

KIT_MANIFEST := build/kit/manifest
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC := constraints/$(TOP).sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Name the stage results
PLACED_ODB ?= build/place/$(TOP).odb
FINAL_ODB ?= build/final/$(TOP).odb
FINAL_GDS ?= build/final/$(TOP).gds
FINAL_NETLIST ?= build/final/$(TOP).v
VIEWS_LEF ?= build/views/$(TOP).lef

# List the checks
CI_CHECKS := ci-function ci-withdrawn reset-crossings ci-early check-floorplan
SIGNOFF_CHECKS := signoff-full check-withdrawn check-withdrawn-views reset-crossings insertion-report latency-report port-report power-report

.DELETE_ON_ERROR:
.PHONY: FORCE all kit synth early-synth check-withdrawn check-withdrawn-views reset-crossings ci ci-function ci-withdrawn ci-early signoff signoff-full clean doc-images

all: synth

# Rewrite a stamp only when the content of its inputs changes, so that make rebuilds on content, not dates
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $$@ changed"; fi
endef

# Run and count checks
define run_checks
passed=0; failed=0; \
for check in $(2); do \
	echo "$(1): $$check"; \
	if $(MAKE) --no-print-directory $$check; then \
		passed=$$((passed + 1)); \
	else \
		failed=$$((failed + 1)); \
		echo "$(1): $$check failed"; \
	fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# Set up the kit
KIT_SOURCES := flow/kit.tcl flow/check_withdrawn.tcl \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef) \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib) \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/*)
$(eval $(call content_stamp,build/stamps/kit.sha256,$(KIT_SOURCES)))

$(KIT_MANIFEST): build/stamps/kit.sha256
	tclsh flow/kit.tcl

kit: $(KIT_MANIFEST)

# Synthesize
RTL_SOURCES = $(RTL_DIR)/tvf_pkg.sv $(filter-out $(RTL_DIR)/tvf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL_SOURCES) flow/synth.tcl flow/kit.tcl flow/check_withdrawn.tcl $(KIT_MANIFEST)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@echo "synth: $(RTL_DIR) -> $@ with $(THREADS) threads"
	yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(SYNTH_NETLIST)

# Include the stages and tests
-include flow/*.mk
-include tests/*.mk

ifeq ($(wildcard flow/pnr.mk),)
.PHONY: floorplan pdn scan place cts route finish check-floorplan
floorplan pdn scan place cts route finish check-floorplan:
	@echo "$@: flow/pnr.mk is missing, so the stage can't run"
	@false
endif

# Check the netlist's constraints
early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out build/signoff/early-synth

# Check for the withdrawn SRAM
# The check's own script is left out, because it names the macro.
PROJECT_FILES = $(filter-out flow/check_withdrawn.tcl,$(wildcard $(shell git ls-files --cached --others --exclude-standard)))

check-withdrawn: $(SYNTH_NETLIST)
	@tclsh flow/check_withdrawn.tcl $(PROJECT_FILES) $(SYNTH_NETLIST) $(wildcard $(PLACED_ODB) $(FINAL_ODB) $(FINAL_GDS))

# Hold the registers that the other side's reset clears to feeding only a synchronizer, which sign-off's crossings
# check does not judge
reset-crossings: $(SYNTH_NETLIST) | $(KIT_MANIFEST)
	@mkdir -p build/checks
	RESET_NETLIST=$(SYNTH_NETLIST) RESET_SDC=$(SDC) sta -no_init -no_splash -exit flow/reset_crossings.tcl \
		>build/checks/reset_crossings.log 2>&1; status=$$?; grep '^reset_crossings:' build/checks/reset_crossings.log; \
		grep -q '^reset_crossings: PASS' build/checks/reset_crossings.log && test $$status -eq 0

# Check the built views
check-withdrawn-views: $(FINAL_ODB) $(FINAL_GDS) $(VIEWS_LEF)
	@tclsh flow/check_withdrawn.tcl $(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_NETLIST:.v=_physical.v) $(FINAL_ODB) \
		$(FINAL_ODB:.odb=.def) $(FINAL_GDS) \
		$(wildcard $(dir $(VIEWS_LEF))*)

# Run continuous integration
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-withdrawn: check-withdrawn

ci-early: $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/ci-early

ci:
	@$(call run_checks,ci,$(CI_CHECKS))

# Sign off from sources to GDS
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which later runs are held to.
signoff-full: $(FINAL_ODB) $(FINAL_GDS) $(SYNTH_NETLIST) $(VIEWS_LEF)
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

signoff:
	@$(call run_checks,signoff,$(SIGNOFF_CHECKS))

clean:
	rm -rf build/kit build/synth build/stamps

# Scale the document pictures
doc-images: $(PLACED_ODB) $(GRT_ODB) $(LAYOUT_PICTURE)
	convert build/place/placement.png -resize 480x -colors 64 doc/images/placement.png
	convert $(dir $(GRT_ODB))congestion.png -resize 480x -colors 64 doc/images/congestion.png
	convert $(LAYOUT_PICTURE) -resize 480x -colors 64 doc/images/layout.png
