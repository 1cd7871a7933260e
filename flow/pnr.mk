# Floorplan, scan, power grid and placement

TOP ?= simancas_tvf
THREADS ?= 8
SYNTH_NETLIST ?= build/synth/$(TOP).v
SDC ?= constraints/$(TOP).sdc
KIT_MANIFEST ?= build/kit/manifest
OPENROAD ?= openroad

# Set inputs and build folder
PNR_BUILD ?= build
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC)

FLOORPLAN_ODB := $(PNR_BUILD)/floorplan/$(TOP).odb
SCAN_ODB := $(PNR_BUILD)/floorplan/scan.odb
PDN_ODB := $(PNR_BUILD)/floorplan/pdn.odb
GLOBAL_ODB := $(PNR_BUILD)/place/global.odb
STITCHED_ODB := $(PNR_BUILD)/place/stitched.odb
PLACED_ODB := $(PNR_BUILD)/place/$(TOP).odb

export THREADS PNR_BUILD PNR_NETLIST PNR_SDC

# The placement picture needs the GUI's renderer without a display
pnr_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: floorplan scan pdn place check-floorplan power-sources

# Stamp each stage's inputs
$(eval $(call content_stamp,$(PNR_BUILD)/stamps/floorplan.sha256,flow/floorplan.tcl flow/kit.tcl $(PNR_NETLIST) $(KIT_MANIFEST)))
$(eval $(call content_stamp,$(PNR_BUILD)/stamps/scan.sha256,flow/scan.tcl))
$(eval $(call content_stamp,$(PNR_BUILD)/stamps/pdn.sha256,flow/pdn.tcl))
$(eval $(call content_stamp,$(PNR_BUILD)/stamps/place.sha256,flow/place.tcl flow/channels.tcl $(PNR_SDC)))

$(FLOORPLAN_ODB): $(PNR_BUILD)/stamps/floorplan.sha256
	@mkdir -p $(@D)
	$(pnr_openroad) -log $(@D)/floorplan.log flow/floorplan.tcl

$(SCAN_ODB): $(FLOORPLAN_ODB) $(PNR_BUILD)/stamps/scan.sha256
	SCAN_STEP=replace $(pnr_openroad) -log $(@D)/scan.log flow/scan.tcl

$(PDN_ODB): $(SCAN_ODB) $(PNR_BUILD)/stamps/pdn.sha256
	$(pnr_openroad) -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_ODB): $(PDN_ODB) $(PNR_BUILD)/stamps/place.sha256
	@mkdir -p $(@D)
	PLACE_STEP=global $(pnr_openroad) -log $(@D)/global.log flow/place.tcl

$(STITCHED_ODB): $(GLOBAL_ODB) $(PNR_BUILD)/stamps/scan.sha256
	SCAN_STEP=stitch $(pnr_openroad) -log $(@D)/stitch.log flow/scan.tcl

$(PLACED_ODB): $(STITCHED_ODB) $(PNR_BUILD)/stamps/place.sha256
	PLACE_STEP=detail $(pnr_openroad) -log $(@D)/place.log flow/place.tcl

floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

# Check the floorplan and scan
CHECK_ODB ?= $(PLACED_ODB)
check-floorplan: $(CHECK_ODB) flow/check_floorplan.tcl flow/channels.tcl
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl

# Write the IR-drop feed points
power-sources: $(PDN_ODB)
	POWER_SOURCES_DB=$(PDN_ODB) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/power_sources.tcl
