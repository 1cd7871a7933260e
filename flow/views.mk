# Hand-off views

ROUTE_BUILD ?= build
VIEWS_DIR := $(ROUTE_BUILD)/views
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views pin-order insertion-report latency-report port-report power-report

$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/views.sha256,flow/views.tcl flow/parasitics.tcl flow/pin_order.tcl flow/views_check.tcl flow/model_arcs.tcl flow/model_arcs.py flow/model_drive.tcl flow/port_report.tcl flow/port_model.py flow/finished.tcl doc/pin_order.csv $(ROUTE_COMMON)))

# Run one command per corner side by side, and fail if any fails
# $(1) corners, $(2) commands with $$corner, $(3) log name with $$corner
define each_corner
	pids=""; for corner in $(1); do ( $(2) ) >$(3) 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(1); do grep -h -E '^(views|model_arcs|port_model):' $(3) || true; done; \
	test $$status -eq 0 || { for corner in $(1); do tail -n 5 $(3); done; false; }
endef

# Time each interface of the block and of its model at one corner
# The model is timed in a wrapper with the block's own constraints, and the stage fails where it reads better than the
# block.
PORT_CHECK = PORT_CORNER=$$corner PORT_DB=$(FINAL_ODB) PORT_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef $(ROUTE_ENV) \
		$(OPENROAD_RUN) flow/port_report.tcl >$(VIEWS_DIR)/ports_$$corner.log 2>&1 \
	&& python3 flow/port_model.py wrap --corner $$corner --lib $(VIEWS_DIR)/$(TOP)_$$corner.lib \
		--sdc $(VIEWS_DIR)/$(TOP)_func.sdc --report $(VIEWS_DIR)/ports_$$corner.log --out $(VIEWS_DIR)/wrapper_$$corner \
	&& PORT_CORNER=$$corner PORT_MODEL=$(VIEWS_DIR)/$(TOP)_$$corner.lib PORT_MODEL_EARLY=$(VIEWS_DIR)/$(TOP)_$${corner}_early.lib \
		PORT_WRAPPER=$(VIEWS_DIR)/wrapper_$$corner.v PORT_SDC=$(VIEWS_DIR)/wrapper_$$corner.sdc THREADS=$(THREADS) \
		$(STA_RUN) flow/port_report.tcl >$(VIEWS_DIR)/ports_model_$$corner.log 2>&1 \
	&& python3 flow/port_model.py compare --corner $$corner --report $(VIEWS_DIR)/ports_$$corner.log \
		--model-report $(VIEWS_DIR)/ports_model_$$corner.log >$(VIEWS_DIR)/ports_$$corner.txt; \
	status=$$?; cat $(VIEWS_DIR)/ports_$$corner.txt 2>/dev/null; exit $$status

# Write one corner's model, or check the measurement without derates at slow
# $(1) views folder, $(2) database
define write_model
derates=sign; model=$$corner; \
if [ $$corner = none ]; then derates=none; model=slow; fi; \
VIEW_CORNER=$$model VIEW_DERATES=$$derates $(ROUTE_ENV) ROUTE_INPUT=$(2) ROUTE_DIR=$(1) $(OPENROAD_RUN) flow/views.tcl \
&& if [ $$corner = none ]; then \
	python3 flow/model_arcs.py --compare --raw $(1)/$(TOP)_slow_none_raw.lib --arcs $(1)/$(TOP)_slow_none.arcs; \
else \
	python3 flow/port_model.py wrap --corner $$corner --lib $(1)/$(TOP)_$${corner}_sign_raw.lib \
		--sdc $(1)/$(TOP)_func.sdc --out $(1)/drive_$$corner \
	&& DRIVE_CORNER=$$corner DRIVE_MODEL=$(1)/$(TOP)_$${corner}_sign_raw.lib DRIVE_WRAPPER=$(1)/drive_$$corner.v \
		DRIVE_SDC=$(1)/drive_$$corner.sdc DRIVE_OUT=$(1)/$(TOP)_$$corner.drive $(STA_RUN) flow/model_drive.tcl \
	&& python3 flow/model_arcs.py --raw $(1)/$(TOP)_$${corner}_sign_raw.lib --arcs $(1)/$(TOP)_$${corner}_sign.arcs \
		--drive $(1)/$(TOP)_$$corner.drive --corner $$corner --out $(1)/$(TOP)_$$corner.lib \
		--early-out $(1)/$(TOP)_$${corner}_early.lib; \
fi
endef

# Write and read back the views
# Each corner's model is written in a session of its own, so that no other corner's delays leak into it. The stage
# fails when the committed pin-order table differs from the database, and where a model reads better than the block.
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_ODB) $(ROUTE_BUILD)/stamps/views.sha256 | $(KIT_MANIFEST)
	@mkdir -p $(@D)
	ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(OPENROAD_RUN) flow/pin_order.tcl >$(@D)/pin_order.log 2>&1 \
		|| { tail -n 60 $(@D)/pin_order.log; false; }
	@grep '^pin_order:' $(@D)/pin_order.log
	$(call route_stage,flow/views.tcl,$<,$(@D),views)
	for mode in func shift; do \
		VIEW_MODE=$$mode $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) \
			$(OPENROAD_RUN) flow/views.tcl >$(@D)/views_$$mode.log 2>&1 || { tail -n 20 $(@D)/views_$$mode.log; exit 1; }; \
		echo "views: $(@D)/$(TOP)_$$mode.sdc"; \
	done
	$(call each_corner,slow typ fast none,$(call write_model,$(@D),$<),$(@D)/views_$$corner.log)
	VIEWS_CHECK=abstract ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(OPENROAD_RUN) flow/views_check.tcl \
		>$(@D)/views_check_abstract.log 2>&1 || { tail -n 20 $(@D)/views_check_abstract.log; false; }
	@grep '^views_check:' $(@D)/views_check_abstract.log
	VIEWS_CHECK=timing VIEWS_NETLIST=$(FINAL_NETLIST) ROUTE_DIR=$(@D) $(STA_RUN) flow/views_check.tcl \
		>$(@D)/views_check_timing.log 2>&1 || { tail -n 20 $(@D)/views_check_timing.log; false; }
	@grep -E '^(views_check:|worst slack|tns)' $(@D)/views_check_timing.log
	$(call each_corner,slow typ fast,$(PORT_CHECK),$(@D)/ports_$$corner.run.log)

views: $(VIEWS_DIR)/$(TOP).lef

# Rewrite the pin-order table
PIN_ORDER_DB ?= $(FINAL_ODB)
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: $(PIN_ORDER_DB) is missing"; false; }
	PIN_ORDER_UPDATE=1 ROUTE_INPUT=$(PIN_ORDER_DB) ROUTE_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) flow/pin_order.tcl

# Clock insertion delay at each corner, on the finished design and the views' parasitics
# Every corner is reported before a missed target fails the stage. The pixel clock's targets hold at slow: a mean register insertion of at most 3.0 ns and a register skew of at most
# 0.44 ns.
INSERTION_REPORT := $(ROUTE_BUILD)/reports/insertion.txt
INSERTION_TARGETS := pix_clk 3.0 0.44
insertion-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(INSERTION_REPORT))
	status=0; for corner in slow typ fast; do \
		INSERTION_TARGETS="$(INSERTION_TARGETS)" INSERTION_TARGET_CORNER=slow \
		INSERTION_CORNER=$$corner INSERTION_DB=$(FINAL_ODB) INSERTION_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
			$(ROUTE_ENV) $(OPENROAD_RUN) flow/insertion_report.tcl >$(dir $(INSERTION_REPORT))insertion_$$corner.log 2>&1 \
			|| { tail -n 20 $(dir $(INSERTION_REPORT))insertion_$$corner.log; status=1; }; \
	done; \
	grep -h '^insertion:' $(dir $(INSERTION_REPORT))insertion_slow.log $(dir $(INSERTION_REPORT))insertion_typ.log \
		$(dir $(INSERTION_REPORT))insertion_fast.log | awk '!/corner/ || !seen++' >$(INSERTION_REPORT); \
	cat $(INSERTION_REPORT); exit $$status

# Power by clock-network part, clock and unit
# The activity is the sign-off workload's, by pin name, so the report runs after a sign-off run of the same netlist.
# A database before detailed routing is judged with POWER_SPEF empty, on its own estimate.
POWER_REPORT := $(ROUTE_BUILD)/reports/power.txt
POWER_DB ?= $(FINAL_ODB)
POWER_SPEF ?= $(VIEWS_DIR)/$(TOP)_typ.spef
POWER_ACTIVITY ?= build/signoff/$(TOP)/activity/activity.tcl
power-report: | $(KIT_MANIFEST)
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) $(ROUTE_ENV) $(OPENROAD_RUN) \
		flow/power_report.tcl >$(dir $(POWER_REPORT))power.log 2>&1 || { tail -n 20 $(dir $(POWER_REPORT))power.log; exit 1; }
	grep '^power report:' $(dir $(POWER_REPORT))power.log >$(POWER_REPORT)
	cat $(POWER_REPORT)

# Tile-cache read path slack by edge at the slow corner
LATENCY_REPORT := $(ROUTE_BUILD)/reports/latency.txt
latency-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(LATENCY_REPORT))
	LATENCY_DB=$(FINAL_ODB) LATENCY_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef $(ROUTE_ENV) $(OPENROAD_RUN) flow/latency_report.tcl \
		>$(dir $(LATENCY_REPORT))latency.log 2>&1 || { tail -n 20 $(dir $(LATENCY_REPORT))latency.log; exit 1; }
	grep '^latency:' $(dir $(LATENCY_REPORT))latency.log >$(LATENCY_REPORT)
	cat $(LATENCY_REPORT)

# Port timing of the Liberty models against the block's own, at each corner
PORT_REPORT := $(ROUTE_BUILD)/reports/ports.txt
port-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(PORT_REPORT))
	$(call each_corner,slow typ fast,$(PORT_CHECK),$(VIEWS_DIR)/ports_$$corner.run.log)
	cat $(VIEWS_DIR)/ports_slow.txt $(VIEWS_DIR)/ports_typ.txt $(VIEWS_DIR)/ports_fast.txt >$(PORT_REPORT)
