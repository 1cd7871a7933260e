# Hand-off views

ROUTE_BUILD ?= build
VIEWS_DIR := $(ROUTE_BUILD)/views
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views pin-order

$(eval $(call content_stamp,$(ROUTE_BUILD)/stamps/views.sha256,flow/views.tcl flow/parasitics.tcl flow/pin_order.tcl flow/views_check.tcl doc/pin_order.csv $(ROUTE_COMMON)))

# Hand-off views: pin order, abstract, parasitics and constraints, then one timing model per corner, then each view
# read back by the tool that takes it: the abstract and models over the kit's LEF, the netlist in OpenSTA
# Each corner's model is written in a session of its own, so that no other corner's delays leak into it. The stage
# fails when the committed pin-order table differs from the database, and prints the difference.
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

# Rewrite the committed pin-order table, from the finished database unless PIN_ORDER_DB names another
PIN_ORDER_DB ?= $(FINAL_ODB)
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "pin-order: $(PIN_ORDER_DB) is missing"; false; }
	PIN_ORDER_UPDATE=1 ROUTE_INPUT=$(PIN_ORDER_DB) ROUTE_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) flow/pin_order.tcl
