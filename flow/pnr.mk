# Floorplan, scan, power grid and placement

TOP ?= simancas_tvf
THREADS ?= 8
SYNTH_NETLIST ?= build/synth/$(TOP).v
SDC ?= constraints/$(TOP).sdc
KIT_MANIFEST ?= build/kit/manifest
OPENROAD ?= openroad

# Inputs and the build folder, which a debug run may point elsewhere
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

.PHONY: floorplan scan pdn place check-floorplan

$(FLOORPLAN_ODB): flow/floorplan.tcl flow/kit.tcl $(PNR_NETLIST) $(KIT_MANIFEST)
	@mkdir -p $(@D)
	$(pnr_openroad) -log $(@D)/floorplan.log flow/floorplan.tcl

$(SCAN_ODB): flow/scan.tcl $(FLOORPLAN_ODB)
	SCAN_STEP=replace $(pnr_openroad) -log $(@D)/scan.log flow/scan.tcl

$(PDN_ODB): flow/pdn.tcl $(SCAN_ODB)
	$(pnr_openroad) -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_ODB): flow/place.tcl $(PDN_ODB) $(PNR_SDC)
	@mkdir -p $(@D)
	PLACE_STEP=global $(pnr_openroad) -log $(@D)/global.log flow/place.tcl

$(STITCHED_ODB): flow/scan.tcl $(GLOBAL_ODB)
	SCAN_STEP=stitch $(pnr_openroad) -log $(@D)/stitch.log flow/scan.tcl

$(PLACED_ODB): flow/place.tcl $(STITCHED_ODB) $(PNR_SDC)
	PLACE_STEP=detail $(pnr_openroad) -log $(@D)/place.log flow/place.tcl

floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

# Hold the placed design to the floorplan and scan targets
CHECK_ODB ?= $(PLACED_ODB)
check-floorplan: $(CHECK_ODB) flow/check_floorplan.tcl
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check_floorplan.tcl
