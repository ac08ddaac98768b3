# HAND-OFF VIEWS
HANDOFF := build/handoff
HANDOFF_CHANNEL := build/xta_channel
HANDOFF_TOP := build/xta_top
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_VIEWS ?= $(HANDOFF)/views
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# TOP TIMING VIEWS AND ABSTRACT
# One session a corner, as for the partition, each with the partition's view
# of that corner. The SRAM's fast view is characterised at -55 C.
TOP_VIEW_INPUTS := $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef constraints/xta_top.func.sdc flow/top/views.tcl
TOP_VIEW_LIBS_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_SRAM)_slow_1p08V_125C.lib \
  $(HANDOFF_CHANNEL)/views/xta_channel_slow_1p08V_125C.lib
TOP_VIEW_LIBS_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_SRAM)_typ_1p20V_25C.lib \
  $(HANDOFF_CHANNEL)/views/xta_channel_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_SRAM)_fast_1p32V_m55C.lib \
  $(HANDOFF_CHANNEL)/views/xta_channel_fast_1p32V_m40C.lib
TOP_VIEW_NAME_slow := slow_1p08V_125C
TOP_VIEW_NAME_typ := typ_1p20V_25C
TOP_VIEW_NAME_fast := fast_1p32V_m40C

.PHONY: views-top handoff

views-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/xta_top_$(corner).lib) $(TOP_VIEWS)/xta_top.lef

$(TOP_VIEWS)/%.stamp: top-always
	$(call top_stamp,$(TOP_VIEW_INPUTS) $(TOP_VIEW_LIBS_$*),$*)

$(TOP_VIEWS)/xta_top_slow_1p08V_125C.lib $(TOP_VIEWS)/xta_top.lef &: $(TOP_VIEWS)/slow.stamp
	$(call top_view,slow)

$(TOP_VIEWS)/xta_top_typ_1p20V_25C.lib: $(TOP_VIEWS)/typ.stamp
	$(call top_view,typ)

$(TOP_VIEWS)/xta_top_fast_1p32V_m40C.lib: $(TOP_VIEWS)/fast.stamp
	$(call top_view,fast)

# $(call top_view,CORNER)
define top_view
	@mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) VIEWS=$(TOP_VIEWS) CORNER=$(1) CORNER_NAME=$(TOP_VIEW_NAME_$(1)) VIEW_LIBS="$(TOP_VIEW_LIBS_$(1))" \
	  $(PNR) flow/top/views.tcl > $(TOP_VIEWS)/6_view_$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/6_view_$(1).log; exit 1; }
endef

# COPIES
# Every level hands over its layout, abstract, timing views, netlist,
# parasitics and both modes' constraints. The constraints are the project's
# own, which source the sign-off helper for their port budgets.
handoff_files = $(HANDOFF_$(2))/6_final.gds:$(1).gds $(3)/$(1).lef:$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
  $(HANDOFF_$(2))/6_final.v:$(1).v $(HANDOFF_$(2))/6_final.spef:$(1).spef \
  constraints/$(1).func.sdc:$(1).func.sdc constraints/$(1).shift.sdc:$(1).shift.sdc
HANDOFF_FILES = $(call handoff_files,xta_channel,CHANNEL,$(HANDOFF_CHANNEL)/views) \
  $(call handoff_files,xta_top,TOP,$(TOP_VIEWS))

handoff: views-top
	@mkdir -p $(HANDOFF)
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; target=$(HANDOFF)/$${pair#*:}; \
	  if [ -s "$$source" ]; then cp "$$source" "$$target"; echo "handoff  $$target"; \
	  else echo "FAIL  handoff  $$source is missing"; rm -f "$$target"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "HANDOFF FAIL"; exit 1; fi; \
	echo "HANDOFF PASS"
