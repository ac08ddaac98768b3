# HAND-OFF VIEWS
# Each level gets a folder of its own under build/handoff. HANDOFF_LAYOUTS=
# takes the layouts as they stand in build/ and rebuilds none of them.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LAYOUTS ?= gds-channel views-channel final-top
HANDOFF_LEVELS := xta_channel xta_top
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ROLE_slow_1p08V_125C := slow
HANDOFF_ROLE_typ_1p20V_25C := typ
HANDOFF_ROLE_fast_1p32V_m40C := fast
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_DB_xta_channel := $(CHANNEL)/6_final.odb
HANDOFF_DB_xta_top := $(TOP_BUILD)/6_final.odb

.PHONY: handoff handoff-check views-top handoff-cases

# PARASITICS
# One extraction a corner from the routed database. The platform has a single
# set of extraction rules, so every corner names the same file and the three
# SPEF files hold the same nominal parasitics.
HANDOFF_RULES_slow_1p08V_125C := $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_typ_1p20V_25C := $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_fast_1p32V_m40C := $(HANDOFF_PLATFORM)/rcx_patterns.rules

define handoff_spef
$(HANDOFF_WORK)/$(1)/%.spef.stamp: top-always | $(HANDOFF_LAYOUTS)
	$$(call top_stamp,$(HANDOFF_DB_$(1)) $$(HANDOFF_RULES_$$*) scripts/handoff_spef.tcl,$$*)

$(HANDOFF_WORK)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/%.spef.stamp
	DB=$(HANDOFF_DB_$(1)) RULES=$$(HANDOFF_RULES_$$*) SPEF=$$@ $$(PNR) scripts/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/$(1)/spef_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/spef_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level))))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(corner).spef.stamp))

# TOP TIMING VIEWS AND ABSTRACT
# One session a corner, each with the partition's view and the top's SPEF of
# that corner. The SRAM's fast view is characterised at -55 C.
HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/xta_top
TOP_VIEW_LIBS_slow_1p08V_125C := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(HANDOFF_SRAM)_slow_1p08V_125C.lib $(CHANNEL)/views/xta_channel_slow_1p08V_125C.lib
TOP_VIEW_LIBS_typ_1p20V_25C := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(HANDOFF_SRAM)_typ_1p20V_25C.lib $(CHANNEL)/views/xta_channel_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast_1p32V_m40C := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(HANDOFF_SRAM)_fast_1p32V_m55C.lib $(CHANNEL)/views/xta_channel_fast_1p32V_m40C.lib

views-top: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/xta_top_$(corner).lib) $(HANDOFF_TOP_VIEWS)/xta_top.lef

$(HANDOFF_TOP_VIEWS)/%.view.stamp: $(HANDOFF_TOP_VIEWS)/xta_top_%.spef top-always
	$(call top_stamp,$(TOP_BUILD)/6_final.odb $< $(CHANNEL)/views/xta_channel.lef $(TOP_SDC_FUNC) flow/top/views.tcl $(TOP_VIEW_LIBS_$*),$*)

$(HANDOFF_TOP_VIEWS)/xta_top_slow_1p08V_125C.lib $(HANDOFF_TOP_VIEWS)/xta_top.lef &: $(HANDOFF_TOP_VIEWS)/slow_1p08V_125C.view.stamp
	$(call top_view,slow_1p08V_125C)

$(HANDOFF_TOP_VIEWS)/xta_top_typ_1p20V_25C.lib: $(HANDOFF_TOP_VIEWS)/typ_1p20V_25C.view.stamp
	$(call top_view,typ_1p20V_25C)

$(HANDOFF_TOP_VIEWS)/xta_top_fast_1p32V_m40C.lib: $(HANDOFF_TOP_VIEWS)/fast_1p32V_m40C.view.stamp
	$(call top_view,fast_1p32V_m40C)

# $(call top_view,CORNER)
define top_view
	$(TOP_ENV) VIEWS=$(HANDOFF_TOP_VIEWS) CORNER=$(HANDOFF_ROLE_$(1)) CORNER_NAME=$(1) VIEW_LIBS="$(TOP_VIEW_LIBS_$(1))" \
	  SPEF=$(HANDOFF_TOP_VIEWS)/xta_top_$(1).spef $(PNR) flow/top/views.tcl \
	  > $(HANDOFF_TOP_VIEWS)/6_view_$(HANDOFF_ROLE_$(1)).log 2>&1 || { tail -20 $(HANDOFF_TOP_VIEWS)/6_view_$(HANDOFF_ROLE_$(1)).log; exit 1; }
endef

# COPIES
# Every level hands over its layout, abstract, timing views, netlist,
# parasitics and both modes' constraints. The constraints are the project's
# own, which source the sign-off helper for their port budgets.
handoff_files = $(2)/6_final.gds:$(1).gds $(3)/$(1).lef:$(1).lef $(2)/6_final.v:$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib \
    $(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef:$(1)_$(corner).spef) \
  constraints/$(1).func.sdc:$(1).func.sdc constraints/$(1).shift.sdc:$(1).shift.sdc
HANDOFF_FILES_xta_channel := $(call handoff_files,xta_channel,$(CHANNEL),$(CHANNEL)/views)
HANDOFF_FILES_xta_top := $(call handoff_files,xta_top,$(TOP_BUILD),$(HANDOFF_TOP_VIEWS))
HANDOFF_MADE := views-top $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(corner).spef))

handoff: $(HANDOFF_MADE) | $(HANDOFF_LAYOUTS)
	@for level in $(HANDOFF_LEVELS); do rm -rf $(HANDOFF)/$$level; mkdir -p $(HANDOFF)/$$level; done
	@for pair in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(HANDOFF_FILES_$(level)))); do \
	  level=$${pair%%/*}; pair=$${pair#*/}; source=$${pair%%:*}; target=$(HANDOFF)/$$level/$${pair#*:}; \
	  if [ -s "$$source" ]; then cp "$$source" "$$target"; fi; \
	done
	@$(MAKE) --no-print-directory handoff-check

# READ-BACK
# Every view is read once by the tool that will use it: LEF, Liberty, netlist,
# SPEF and SDC by the timer, the GDS by KLayout. HANDOFF and the log folders
# take a faulty copy (tests/cases/handoff).
HANDOFF_CHANNEL_VIEW_LOGS ?= $(CHANNEL)/logs
HANDOFF_TOP_VIEW_LOGS ?= $(HANDOFF_TOP_VIEWS)
HANDOFF_READS := $(foreach role,slow typ fast,$(foreach level,$(HANDOFF_LEVELS),netlist.$(level).$(role).func abstract.$(level).$(role).func)) \
  $(foreach role,slow fast,$(foreach level,$(HANDOFF_LEVELS),netlist.$(level).$(role).shift))
HANDOFF_CHECKS ?= files netlist views gds $(addprefix read.,$(HANDOFF_READS))
HANDOFF_READ := openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read.tcl
HANDOFF_LOGS := $(HANDOFF_WORK)/check

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) -s --no-print-directory handoff-check-$$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "HANDOFF FAIL: $$failed of $(words $(HANDOFF_CHECKS)) checks failed"; exit 1; fi; \
	echo "HANDOFF PASS: $(words $(HANDOFF_CHECKS)) checks"

.PHONY: handoff-check-files handoff-check-netlist handoff-check-views handoff-check-gds $(addprefix handoff-check-read.,$(HANDOFF_READS))

handoff-check-files:
	@missing=0; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(HANDOFF_FILES_$(level)))); do \
	  level=$${pair%%/*}; target=$(HANDOFF)/$$level/$${pair#*:}; \
	  if [ -s "$$target" ]; then printf 'files  %-52s %12s bytes\n' "$$target" "$$(stat -c %s "$$target")"; \
	  else echo "FAIL  files  $$target is missing or empty"; missing=1; fi; \
	done; \
	exit $$missing

handoff-check-netlist:
	@tclsh scripts/handoff_netlist.tcl $(CHANNEL)/6_final.def $(HANDOFF)/xta_channel/xta_channel.v
	@tclsh scripts/handoff_netlist.tcl $(TOP_BUILD)/6_final.def $(HANDOFF)/xta_top/xta_top.v

handoff-check-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  role=$$(echo $$corner | cut -d_ -f1); \
	  tclsh scripts/handoff_views.tcl $(HANDOFF)/xta_channel/xta_channel_$$corner.lib \
	    $(HANDOFF_CHANNEL_VIEW_LOGS)/6_view_$$role.log $$role || exit 1; \
	  tclsh scripts/handoff_views.tcl $(HANDOFF)/xta_top/xta_top_$$corner.lib \
	    $(HANDOFF_TOP_VIEW_LOGS)/6_view_$$role.log $$role || exit 1; \
	done

handoff-check-gds:
	@$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/xta_channel/xta_channel.gds --cell xta_channel \
	  --lef $(HANDOFF)/xta_channel/xta_channel.lef
	@$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/xta_top/xta_top.gds --cell xta_top \
	  --lef $(HANDOFF)/xta_top/xta_top.lef --block xta_channel --copies 4

$(addprefix handoff-check-read.,$(HANDOFF_READS)): handoff-check-read.%:
	@mkdir -p $(HANDOFF_LOGS)/$*
	@KIND=$(word 1,$(subst ., ,$*)) LEVEL=$(word 2,$(subst ., ,$*)) CORNER=$(word 3,$(subst ., ,$*)) \
	  MODE=$(word 4,$(subst ., ,$*)) HANDOFF=$(HANDOFF) OUT=$(HANDOFF_LOGS)/$* \
	  $(HANDOFF_READ) > $(HANDOFF_LOGS)/$*.log 2>&1; status=$$?; \
	  grep -E '^(read|FAIL) |^\[ERROR' $(HANDOFF_LOGS)/$*.log; \
	  if ! grep -q '^read ' $(HANDOFF_LOGS)/$*.log; then \
	    grep -q '^FAIL ' $(HANDOFF_LOGS)/$*.log || echo "FAIL  read  $*: no result, see $(HANDOFF_LOGS)/$*.log"; status=1; \
	  fi; \
	  exit $$status

# FAULTY VIEWS
handoff-cases:
	tests/cases/handoff/run_bad_inputs.sh
