# Clock tree, routing, finishing and hand-off views

ROUTE_BUILD ?= build
CTS_ODB := $(ROUTE_BUILD)/cts/$(TOP).odb
GRT_ODB := $(ROUTE_BUILD)/grt/$(TOP).odb
DRT_ODB := $(ROUTE_BUILD)/drt/$(TOP).odb
ECO_ODB := $(ROUTE_BUILD)/eco/$(TOP).odb
ECO2_ODB := $(ROUTE_BUILD)/eco2/$(TOP).odb
FINAL_DIR := $(patsubst %/,%,$(dir $(FINAL_ODB)))
LAYOUT_PICTURE := $(FINAL_DIR)/$(TOP).png

ROUTE_ENV = ROUTE_SDC=$(SDC) THREADS=$(THREADS) ECO_DRC_REPORT=$(dir $(DRT_ODB))drc.rpt QT_QPA_PLATFORM=offscreen
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)

# Global route draws its congestion map from the GUI's heat map, which is filled only with the GUI running,
# offscreen here
OPENROAD_GUI_RUN = openroad -no_init -no_splash -gui -exit -threads $(THREADS)

# Run one stage script, logging to its folder and timing it
# $(1) script, $(2) input database, $(3) stage folder, $(4) log name, $(5) runner if not the plain one
define route_stage
	@mkdir -p $(3)
	@echo "$(4): $(2) -> $(3) with $(THREADS) threads"
	$(ROUTE_ENV) ROUTE_INPUT=$(2) ROUTE_DIR=$(3) /usr/bin/time -f "$(4): %e s, %M kB peak" -o $(3)/$(4).time \
		$(or $(5),$(OPENROAD_RUN)) $(1) >$(3)/$(4).log 2>&1 || { tail -n 20 $(3)/$(4).log; false; }
	@cat $(3)/$(4).time
endef

.PHONY: cts grt drt finish gds views eco clock-report layout-picture tm1-report

# Rerun a stage when its script or the constraints change
ROUTE_COMMON := flow/kit.tcl flow/clock_report.tcl $(SDC)
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/cts.sha256,flow/cts.tcl $(ROUTE_COMMON)))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/grt.sha256,flow/grt.tcl flow/channels.tcl flow/gds.py $(ROUTE_COMMON)))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/drt.sha256,flow/drt.tcl flow/kit.tcl))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/finish.sha256,flow/finish.tcl flow/kit.tcl))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/gds.sha256,flow/gds.py))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/eco.sha256,flow/eco.tcl flow/parasitics.tcl $(ROUTE_COMMON)))

# Clock trees, macro taps and repair after the tree
$(CTS_ODB): $(PLACED_ODB) $(ROUTE_BUILD)/stamps/cts.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/cts.tcl,$<,$(@D),cts)

cts: $(CTS_ODB)

# Global route, congestion map, repair and antennas
# The stage leaves no database when global route overflows, so detailed routing can't start from it.
$(GRT_ODB): $(CTS_ODB) $(ROUTE_BUILD)/stamps/grt.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/grt.tcl,$<,$(@D),grt,$(OPENROAD_GUI_RUN))

grt: $(GRT_ODB)

# Detailed route
$(DRT_ODB): $(GRT_ODB) $(ROUTE_BUILD)/stamps/drt.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/drt.tcl,$<,$(@D),drt)

drt: $(DRT_ODB)

# Closure ECO: timing repair on extracted parasitics, and the nets that detailed routing left in a violation routed again
# The routed database is extracted in a session of its own, because extraction drops the router's patches.
$(ECO_ODB): $(DRT_ODB) $(ROUTE_BUILD)/stamps/eco.sha256 | $(KIT_MANIFEST)
	@mkdir -p $(@D)
	ECO_STEP=extract $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(OPENROAD_RUN) flow/eco.tcl >$(@D)/extract.log 2>&1 \
		|| { tail -n 20 $(@D)/extract.log; false; }
	$(call route_stage,flow/eco.tcl,$<,$(@D),eco)

# Second round on fresh parasitics of the first round's routes
# The first round judges the nets that it changes by the placement estimate, and on run 13 left slew, capacitance
# and clock-slew misses at a few pins that only the next extraction showed.
ECO2_RUNNER = env ECO_DRC_REPORT=$(dir $(ECO_ODB))drc.rpt $(OPENROAD_RUN)
$(ECO2_ODB): $(ECO_ODB) $(ROUTE_BUILD)/stamps/eco.sha256 | $(KIT_MANIFEST)
	@mkdir -p $(@D)
	ECO_STEP=extract $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(ECO2_RUNNER) flow/eco.tcl >$(@D)/extract.log 2>&1 \
		|| { tail -n 20 $(@D)/extract.log; false; }
	$(call route_stage,flow/eco.tcl,$<,$(@D),eco,$(ECO2_RUNNER))

eco: $(ECO2_ODB)

# Fill, final checks, database, DEF and netlist
# The closure ECO's two rounds stand between detailed routing and finishing (runs 12 and 13); ECO=0 finishes the
# detailed route as it is.
ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(ECO2_ODB),$(DRT_ODB))
$(FINAL_ODB): $(FINISH_INPUT) $(ROUTE_BUILD)/stamps/finish.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/finish.tcl,$<,$(@D),finish)

finish: $(FINAL_ODB)

# GDS with the cells' and macros' layouts merged
$(FINAL_GDS): $(FINAL_ODB) $(ROUTE_BUILD)/stamps/gds.sha256
	@echo "gds: $(FINAL_DIR)/$(TOP).def -> $@"
	/usr/bin/time -f "gds: %e s, %M kB peak" -o $(FINAL_DIR)/gds.time \
		python3 flow/gds.py stream $(FINAL_DIR)/$(TOP).def $@ >$(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/gds.log; false; }
	@cat $(FINAL_DIR)/gds.time

gds: $(FINAL_GDS)

$(LAYOUT_PICTURE): $(FINAL_GDS)
	python3 flow/gds.py picture $< $@

layout-picture: $(LAYOUT_PICTURE)

# Clock skew, insertion delay and utilization of a stage's database
CLOCK_REPORT_DB ?= $(FINAL_ODB)
clock-report: | $(KIT_MANIFEST)
	@test -f $(CLOCK_REPORT_DB) || { echo "clock-report: $(CLOCK_REPORT_DB) is missing"; false; }
	$(ROUTE_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) $(OPENROAD_RUN) flow/clock_report.tcl

# TopMetal1 guides over the macros against the tracks that the supply stripes leave free
TM1_REPORT_DB ?= $(GRT_ODB)
tm1-report: | $(KIT_MANIFEST)
	@test -f $(TM1_REPORT_DB) || { echo "tm1-report: $(TM1_REPORT_DB) is missing"; false; }
	TM1_REPORT_DB=$(TM1_REPORT_DB) $(OPENROAD_RUN) flow/tm1_report.tcl
