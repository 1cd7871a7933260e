# Hand-off views

ROUTE_BUILD ?= build
VIEWS_DIR := $(ROUTE_BUILD)/views
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views pin-order insertion-report latency-report port-report

$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/views.sha256,flow/views.tcl flow/parasitics.tcl flow/pin_order.tcl flow/views_check.tcl doc/pin_order.csv $(ROUTE_COMMON)))

# Write and read back the views
# Each corner's model is written in a session of its own, so that no other corner's delays leak into it. The stage
# fails when the committed pin-order table differs from the database.
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_ODB) $(ROUTE_BUILD)/stamps/views.sha256 | $(KIT_MANIFEST)
	@mkdir -p $(@D)
	ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(OPENROAD_RUN) flow/pin_order.tcl >$(@D)/pin_order.log 2>&1 \
		|| { tail -n 60 $(@D)/pin_order.log; false; }
	@grep '^pin_order:' $(@D)/pin_order.log
	$(call route_stage,flow/views.tcl,$<,$(@D),views)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) \
			$(OPENROAD_RUN) flow/views.tcl >$(@D)/views_$$corner.log 2>&1 || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
		echo "views: $(@D)/$(TOP)_$$corner.lib"; \
	done
	for mode in func shift; do \
		VIEW_MODE=$$mode $(ROUTE_ENV) ROUTE_INPUT=$< ROUTE_DIR=$(@D) \
			$(OPENROAD_RUN) flow/views.tcl >$(@D)/views_$$mode.log 2>&1 || { tail -n 20 $(@D)/views_$$mode.log; exit 1; }; \
		echo "views: $(@D)/$(TOP)_$$mode.sdc"; \
	done
	VIEWS_CHECK=abstract ROUTE_INPUT=$< ROUTE_DIR=$(@D) $(OPENROAD_RUN) flow/views_check.tcl \
		>$(@D)/views_check_abstract.log 2>&1 || { tail -n 20 $(@D)/views_check_abstract.log; false; }
	@grep '^views_check:' $(@D)/views_check_abstract.log
	VIEWS_CHECK=timing VIEWS_NETLIST=$(FINAL_NETLIST) ROUTE_DIR=$(@D) $(STA_RUN) flow/views_check.tcl \
		>$(@D)/views_check_timing.log 2>&1 || { tail -n 20 $(@D)/views_check_timing.log; false; }
	@grep -E '^(views_check:|worst slack|tns)' $(@D)/views_check_timing.log

views: $(VIEWS_DIR)/$(TOP).lef

# Rewrite the pin-order table
PIN_ORDER_DB ?= $(FINAL_ODB)
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: $(PIN_ORDER_DB) is missing"; false; }
	PIN_ORDER_UPDATE=1 ROUTE_INPUT=$(PIN_ORDER_DB) ROUTE_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) flow/pin_order.tcl

# Clock insertion delay at each corner, on the finished design and the views' parasitics
INSERTION_REPORT := $(ROUTE_BUILD)/reports/insertion.txt
insertion-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(INSERTION_REPORT))
	for corner in slow typ fast; do \
		INSERTION_CORNER=$$corner INSERTION_DB=$(FINAL_ODB) INSERTION_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
			$(ROUTE_ENV) $(OPENROAD_RUN) flow/insertion_report.tcl >$(dir $(INSERTION_REPORT))insertion_$$corner.log 2>&1 \
			|| { tail -n 20 $(dir $(INSERTION_REPORT))insertion_$$corner.log; exit 1; }; \
	done
	grep -h '^insertion:' $(dir $(INSERTION_REPORT))insertion_slow.log $(dir $(INSERTION_REPORT))insertion_typ.log \
		$(dir $(INSERTION_REPORT))insertion_fast.log | awk '!/corner/ || !seen++' >$(INSERTION_REPORT)
	cat $(INSERTION_REPORT)

# Tile-cache read path slack by edge at the slow corner
LATENCY_REPORT := $(ROUTE_BUILD)/reports/latency.txt
latency-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(LATENCY_REPORT))
	LATENCY_DB=$(FINAL_ODB) LATENCY_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef $(ROUTE_ENV) $(OPENROAD_RUN) flow/latency_report.tcl \
		>$(dir $(LATENCY_REPORT))latency.log 2>&1 || { tail -n 20 $(dir $(LATENCY_REPORT))latency.log; exit 1; }
	grep '^latency:' $(dir $(LATENCY_REPORT))latency.log >$(LATENCY_REPORT)
	cat $(LATENCY_REPORT)

# Port timing of the Liberty models against the block's own, at slow and fast
PORT_REPORT := $(ROUTE_BUILD)/reports/ports.txt
port-report: $(VIEWS_DIR)/$(TOP).lef | $(KIT_MANIFEST)
	@mkdir -p $(dir $(PORT_REPORT))
	rm -f $(PORT_REPORT)
	for corner in slow fast; do \
		PORT_CORNER=$$corner PORT_DB=$(FINAL_ODB) PORT_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
			$(ROUTE_ENV) $(OPENROAD_RUN) flow/port_report.tcl >$(dir $(PORT_REPORT))ports_$$corner.log 2>&1 \
			|| { tail -n 20 $(dir $(PORT_REPORT))ports_$$corner.log; exit 1; }; \
		python3 flow/port_model.py --corner $$corner --lib $(VIEWS_DIR)/$(TOP)_$$corner.lib \
			--sdc $(VIEWS_DIR)/$(TOP)_func.sdc --report $(dir $(PORT_REPORT))ports_$$corner.log >>$(PORT_REPORT) || exit 1; \
	done
	cat $(PORT_REPORT)
