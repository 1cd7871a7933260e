# Clock tree, routing and finishing

ROUTE_BUILD ?= build
CTS_ODB := $(ROUTE_BUILD)/cts/$(TOP).odb
GRT_ODB := $(ROUTE_BUILD)/grt/$(TOP).odb
DRT_ODB := $(ROUTE_BUILD)/drt/$(TOP).odb
ECO_ODB := $(ROUTE_BUILD)/eco/$(TOP).odb
ECO2_ODB := $(ROUTE_BUILD)/eco2/$(TOP).odb
ECO3_ODB := $(ROUTE_BUILD)/eco3/$(TOP).odb
FINAL_DIR := $(patsubst %/,%,$(dir $(FINAL_ODB)))
LAYOUT_PICTURE := $(FINAL_DIR)/$(TOP).png

ROUTE_ENV = ROUTE_SDC=$(SDC) THREADS=$(THREADS) ECO_DRC_REPORT=$(dir $(DRT_ODB))drc.rpt QT_QPA_PLATFORM=offscreen
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(THREADS)

# Run global route under an offscreen GUI, because its congestion map comes from the GUI's heat map
OPENROAD_GUI_RUN = openroad -no_init -no_splash -gui -exit -threads $(THREADS)

# Run, log and time one stage
# $(1) script, $(2) input database, $(3) stage folder, $(4) log name, $(5) runner if not the plain one
define route_stage
	@mkdir -p $(3)
	@echo "$(4): $(2) -> $(3) with $(THREADS) threads"
	$(ROUTE_ENV) ROUTE_INPUT=$(2) ROUTE_DIR=$(3) /usr/bin/time -f "$(4): %e s, %M kB peak" -o $(3)/$(4).time \
		$(or $(5),$(OPENROAD_RUN)) $(1) >$(3)/$(4).log 2>&1 || { tail -n 20 $(3)/$(4).log; false; }
	@cat $(3)/$(4).time
endef

.PHONY: cts grt drt finish gds views eco clock-report layout-picture tm1-report

# Stamp each stage's inputs
ROUTE_COMMON := flow/kit.tcl flow/clock_report.tcl $(SDC)
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/cts.sha256,flow/cts.tcl flow/lift.tcl $(ROUTE_COMMON)))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/grt.sha256,flow/grt.tcl flow/lift.tcl flow/channels.tcl flow/gds.py $(ROUTE_COMMON)))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/drt.sha256,flow/drt.tcl flow/kit.tcl))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/finish.sha256,flow/finish.tcl flow/kit.tcl))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/gds.sha256,flow/gds.py))
$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/eco.sha256,flow/eco.tcl flow/parasitics.tcl $(ROUTE_COMMON)))

# Build the clock trees
$(CTS_ODB): $(PLACED_ODB) $(ROUTE_BUILD)/stamps/cts.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/cts.tcl,$<,$(@D),cts)

cts: $(CTS_ODB)

# Route globally
# The stage leaves no database when global route overflows, so detailed routing can't start from it.
$(GRT_ODB): $(CTS_ODB) $(ROUTE_BUILD)/stamps/grt.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/grt.tcl,$<,$(@D),grt,$(OPENROAD_GUI_RUN))

grt: $(GRT_ODB)

# Route in detail
$(DRT_ODB): $(GRT_ODB) $(ROUTE_BUILD)/stamps/drt.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/drt.tcl,$<,$(@D),drt)

drt: $(DRT_ODB)

# Run the closure ECO
# Each round extracts the previous database in a session of its own, because extraction drops the router's patches,
# and reads the previous stage's detailed-route report. $(1) is that stage's folder.
define eco_round
	@mkdir -p $(@D)
	ECO_STEP=extract $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) env ECO_DRC_REPORT=$(1)drc.rpt $(OPENROAD_RUN) flow/eco.tcl \
		>$(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; false; }
	$(call route_stage,flow/eco.tcl,$<,$(@D),eco,env ECO_DRC_REPORT=$(1)drc.rpt $(OPENROAD_RUN))
endef

$(ECO_ODB): $(DRT_ODB) $(ROUTE_BUILD)/stamps/eco.sha256 | $(KIT_MANIFEST)
	$(call eco_round,$(dir $(DRT_ODB)))

# Run a second ECO round
# The first round judges the nets that it changes by the placement estimate, so misses on those nets show only in
# the next extraction.
$(ECO2_ODB): $(ECO_ODB) $(ROUTE_BUILD)/stamps/eco.sha256 | $(KIT_MANIFEST)
	$(call eco_round,$(dir $(ECO_ODB)))

# Run a third ECO round
# The second round's hold repair and reroute can take back setup that its own setup repair left: in run 17 one BIST
# output path lost 0.12 ns that way and missed by 0.5 ps at sign-off. The third round extracts the second round's
# result and repairs it.
$(ECO3_ODB): $(ECO2_ODB) $(ROUTE_BUILD)/stamps/eco.sha256 | $(KIT_MANIFEST)
	$(call eco_round,$(dir $(ECO2_ODB)))

eco: $(ECO3_ODB)

# Finish the block
# ECO=0 finishes the detailed route without the closure ECO.
ECO ?= 1
FINISH_INPUT := $(if $(filter 1,$(ECO)),$(ECO3_ODB),$(DRT_ODB))
$(FINAL_ODB): $(FINISH_INPUT) $(ROUTE_BUILD)/stamps/finish.sha256 | $(KIT_MANIFEST)
	$(call route_stage,flow/finish.tcl,$<,$(@D),finish)

finish: $(FINAL_ODB)

# Stream out the GDS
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

# Report a database's clock trees
CLOCK_REPORT_DB ?= $(FINAL_ODB)
clock-report: | $(KIT_MANIFEST)
	@test -f $(CLOCK_REPORT_DB) || { echo "clock-report: $(CLOCK_REPORT_DB) is missing"; false; }
	$(ROUTE_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) $(OPENROAD_RUN) flow/clock_report.tcl

# Report TopMetal1 use over macros
TM1_REPORT_DB ?= $(GRT_ODB)
tm1-report: | $(KIT_MANIFEST)
	@test -f $(TM1_REPORT_DB) || { echo "tm1-report: $(TM1_REPORT_DB) is missing"; false; }
	TM1_REPORT_DB=$(TM1_REPORT_DB) $(OPENROAD_RUN) flow/tm1_report.tcl
