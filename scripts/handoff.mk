# HAND-OFF VIEWS
# Each level gets a folder of its own under build/handoff. HANDOFF_LAYOUTS=
# takes the layouts as they stand in build/ and rebuilds none of them.
# HANDOFF_TOP_BUILD holds the top's final database under its usual names:
# build/xta_top by default.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_LAYOUTS ?= gds-channel views-channel final-top
HANDOFF_LEVELS := xta_channel xta_top
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ROLE_slow_1p08V_125C := slow
HANDOFF_ROLE_typ_1p20V_25C := typ
HANDOFF_ROLE_fast_1p32V_m40C := fast
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_DB_xta_channel := $(CHANNEL)/6_final.odb
HANDOFF_DB_xta_top := $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_NETLIST_xta_channel := $(CHANNEL)/6_final.v
HANDOFF_NETLIST_xta_top := $(HANDOFF_TOP_BUILD)/6_final.v
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit

# LIBRARIES
# The kit's views of each level at a corner, and with them for the top the
# partition's view of the mode. The SRAM's fast view is characterised at -55 C.
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAMS_xta_channel := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_SRAMS_xta_top := RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
HANDOFF_PARTITION_VIEW_func = $(CHANNEL)/views/xta_channel_$(1).lib
HANDOFF_PARTITION_VIEW_shift = $(HANDOFF_WORK)/xta_channel/xta_channel_shift_$(1).lib

# $(call handoff_libs,LEVEL,CORNER,MODE)
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(2).lib \
  $(foreach sram,$(HANDOFF_SRAMS_$(1)),$(HANDOFF_KIT)/lib/$(sram)_$(HANDOFF_SRAM_CORNER_$(2)).lib) \
  $(if $(filter xta_top,$(1)),$(call HANDOFF_PARTITION_VIEW_$(3),$(2)))
HANDOFF_LEFS_xta_channel := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(HANDOFF_SRAMS_xta_channel),$(HANDOFF_KIT)/lef/$(sram).lef)
HANDOFF_LEFS_xta_top := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(HANDOFF_SRAMS_xta_top),$(HANDOFF_KIT)/lef/$(sram).lef) $(CHANNEL)/views/xta_channel.lef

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
	$(call top_stamp,$(HANDOFF_TOP_BUILD)/6_final.odb $< $(CHANNEL)/views/xta_channel.lef $(TOP_SDC_FUNC) flow/top/views.tcl $(TOP_VIEW_LIBS_$*),$*)

$(HANDOFF_TOP_VIEWS)/xta_top_slow_1p08V_125C.lib $(HANDOFF_TOP_VIEWS)/xta_top.lef &: $(HANDOFF_TOP_VIEWS)/slow_1p08V_125C.view.stamp
	$(call top_view,slow_1p08V_125C)

$(HANDOFF_TOP_VIEWS)/xta_top_typ_1p20V_25C.lib: $(HANDOFF_TOP_VIEWS)/typ_1p20V_25C.view.stamp
	$(call top_view,typ_1p20V_25C)

$(HANDOFF_TOP_VIEWS)/xta_top_fast_1p32V_m40C.lib: $(HANDOFF_TOP_VIEWS)/fast_1p32V_m40C.view.stamp
	$(call top_view,fast_1p32V_m40C)

# $(call top_view,CORNER)
define top_view
	$(TOP_ENV) RESULTS=$(HANDOFF_TOP_BUILD) VIEWS=$(HANDOFF_TOP_VIEWS) CORNER=$(HANDOFF_ROLE_$(1)) CORNER_NAME=$(1) VIEW_LIBS="$(TOP_VIEW_LIBS_$(1))" \
	  SPEF=$(HANDOFF_TOP_VIEWS)/xta_top_$(1).spef $(PNR) flow/top/views.tcl \
	  > $(HANDOFF_TOP_VIEWS)/6_view_$(HANDOFF_ROLE_$(1)).log 2>&1 || { tail -20 $(HANDOFF_TOP_VIEWS)/6_view_$(HANDOFF_ROLE_$(1)).log; exit 1; }
endef

# SHIFT MODELS
# Each level's timing model of the shift mode, one corner a session, from the
# shift constraints without the input drivers, as the functional views are
# written. The top's model takes the partition's shift model.
HANDOFF_MODELS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_shift_$(corner).lib))

define handoff_model
$(HANDOFF_WORK)/$(1)/shift_$(2).model.stamp: $(HANDOFF_WORK)/$(1)/$(1)_$(2).spef $(if $(filter xta_top,$(1)),$(call HANDOFF_PARTITION_VIEW_shift,$(2))) top-always
	$$(call top_stamp,$(HANDOFF_DB_$(1)) $(HANDOFF_WORK)/$(1)/$(1)_$(2).spef constraints/$(1).shift.sdc scripts/handoff_model.tcl \
	  $(HANDOFF_LEFS_$(1)) $(call handoff_libs,$(1),$(2),shift),$(1)_shift_$(2))

$(HANDOFF_WORK)/$(1)/$(1)_shift_$(2).lib: $(HANDOFF_WORK)/$(1)/shift_$(2).model.stamp
	LIBRARY=$(1)_shift_$(2) MODEL=$$@ DB=$(HANDOFF_DB_$(1)) SDC=constraints/$(1).shift.sdc SPEF=$(HANDOFF_WORK)/$(1)/$(1)_$(2).spef \
	  LEFS="$(HANDOFF_LEFS_$(1))" LIBS="$(strip $(call handoff_libs,$(1),$(2),shift))" $$(PNR) scripts/handoff_model.tcl \
	  > $(HANDOFF_WORK)/$(1)/6_shift_view_$(HANDOFF_ROLE_$(2)).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/6_shift_view_$(HANDOFF_ROLE_$(2)).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(level),$(corner)))))

# STANDALONE CONSTRAINTS
# Each level's SDC of each mode with every port budget counted from the clock
# pin of one register, the one nearest the mean clock arrival at all three
# corners, written from the final netlist and its parasitics in one session.
# The session also keeps the timer's own account of the constraints and the
# slack of every endpoint, which the read-back compares.
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(level).$(mode).sdc))

# $(call handoff_sdc_inputs,LEVEL,MODE)
handoff_sdc_inputs = $(HANDOFF_NETLIST_$(1)) constraints/$(1).$(2).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef $(call handoff_libs,$(1),$(corner),$(2)))

define handoff_sdc
$(HANDOFF_WORK)/$(1)/$(2).sdc.stamp: $(call handoff_sdc_inputs,$(1),$(2)) top-always
	$$(call top_stamp,$(call handoff_sdc_inputs,$(1),$(2)) scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl,$(1).$(2))

$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2).sdc.stamp
	LEVEL=$(1) SDC=constraints/$(1).$(2).sdc NETLIST=$(HANDOFF_NETLIST_$(1)) TARGET=$$@ REFERENCE=$(HANDOFF_WORK)/$(1)/reference_$(2) \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(HANDOFF_ROLE_$(corner))=$(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef \
	  LIBS_$(HANDOFF_ROLE_$(corner))="$(strip $(call handoff_libs,$(1),$(corner),$(2)))") \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/shift_$(corner).model.stamp) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(mode).sdc.stamp))

# COPIES
# Every level hands over its layout, abstract, timing views of both modes,
# netlist, parasitics and both modes' standalone constraints.
handoff_files = $(2)/6_final.gds:$(1).gds $(3)/$(1).lef:$(1).lef $(2)/6_final.v:$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib \
    $(HANDOFF_WORK)/$(1)/$(1)_shift_$(corner).lib:$(1)_shift_$(corner).lib \
    $(HANDOFF_WORK)/$(1)/$(1)_$(corner).spef:$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1).$(mode).sdc:$(1).$(mode).sdc)
HANDOFF_FILES_xta_channel := $(call handoff_files,xta_channel,$(CHANNEL),$(CHANNEL)/views)
HANDOFF_FILES_xta_top := $(call handoff_files,xta_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_VIEWS))
HANDOFF_MADE := views-top $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(corner).spef)) \
  $(HANDOFF_MODELS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_MADE) | $(HANDOFF_LAYOUTS)
	@for level in $(HANDOFF_LEVELS); do rm -rf $(HANDOFF)/$$level; mkdir -p $(HANDOFF)/$$level; done
	@for pair in $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(HANDOFF_FILES_$(level)))); do \
	  level=$${pair%%/*}; pair=$${pair#*/}; source=$${pair%%:*}; target=$(HANDOFF)/$$level/$${pair#*:}; \
	  if [ -s "$$source" ]; then cp "$$source" "$$target"; fi; \
	done
	@$(MAKE) --no-print-directory handoff-check

# READ-BACK
# Every view is read once by the tool that will use it: LEF, Liberty, netlist,
# SPEF and SDC by the timer, the GDS by KLayout. Each SDC is also read in a
# plain timer session with the hand-off folders and the kit alone, and timed
# against the project's SDC. HANDOFF and the log folders take a faulty copy
# (tests/cases/handoff).
HANDOFF_CHANNEL_VIEW_LOGS ?= $(CHANNEL)/logs
HANDOFF_TOP_VIEW_LOGS ?= $(HANDOFF_TOP_VIEWS)
HANDOFF_SHIFT_VIEW_LOGS ?= $(HANDOFF_WORK)
HANDOFF_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach role,slow typ fast,$(foreach level,$(HANDOFF_LEVELS),\
  netlist.$(level).$(role).$(mode) abstract.$(level).$(role).$(mode))))
HANDOFF_SDC_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach role,slow typ fast,$(foreach level,$(HANDOFF_LEVELS),$(level).$(role).$(mode))))
HANDOFF_CHECKS ?= files netlist views gds $(addprefix read.,$(HANDOFF_READS)) $(addprefix sdc.,$(HANDOFF_SDC_READS))
HANDOFF_READ := openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read.tcl
HANDOFF_LOGS := $(HANDOFF_WORK)/check

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) -s --no-print-directory handoff-check-$$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "HANDOFF FAIL: $$failed of $(words $(HANDOFF_CHECKS)) checks failed"; exit 1; fi; \
	echo "HANDOFF PASS: $(words $(HANDOFF_CHECKS)) checks"

.PHONY: handoff-check-files handoff-check-netlist handoff-check-views handoff-check-gds $(addprefix handoff-check-read.,$(HANDOFF_READS)) \
  $(addprefix handoff-check-sdc.,$(HANDOFF_SDC_READS))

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
	@tclsh scripts/handoff_netlist.tcl $(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF)/xta_top/xta_top.v

handoff-check-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  role=$$(echo $$corner | cut -d_ -f1); \
	  tclsh scripts/handoff_views.tcl $(HANDOFF)/xta_channel/xta_channel_$$corner.lib \
	    $(HANDOFF_CHANNEL_VIEW_LOGS)/6_view_$$role.log $$role func || exit 1; \
	  tclsh scripts/handoff_views.tcl $(HANDOFF)/xta_top/xta_top_$$corner.lib \
	    $(HANDOFF_TOP_VIEW_LOGS)/6_view_$$role.log $$role func || exit 1; \
	  for level in $(HANDOFF_LEVELS); do \
	    tclsh scripts/handoff_views.tcl $(HANDOFF)/$$level/$${level}_shift_$$corner.lib \
	      $(HANDOFF_SHIFT_VIEW_LOGS)/$$level/6_shift_view_$$role.log $$role shift || exit 1; \
	  done; \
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

$(addprefix handoff-check-sdc.,$(HANDOFF_SDC_READS)): handoff-check-sdc.%:
	@mkdir -p $(HANDOFF_LOGS)/sdc.$*
	@LEVEL=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) MODE=$(word 3,$(subst ., ,$*)) \
	  HANDOFF=$(HANDOFF) REFERENCE=$(HANDOFF_WORK)/$(word 1,$(subst ., ,$*))/reference_$(word 3,$(subst ., ,$*)) \
	  OUT=$(HANDOFF_LOGS)/sdc.$* $(HANDOFF_STA) scripts/handoff_sdc_read.tcl > $(HANDOFF_LOGS)/sdc.$*.log 2>&1; status=$$?; \
	  grep -E '^(sdc|FAIL) |^Error' $(HANDOFF_LOGS)/sdc.$*.log; \
	  if ! grep -q '^sdc ' $(HANDOFF_LOGS)/sdc.$*.log; then \
	    grep -q '^FAIL ' $(HANDOFF_LOGS)/sdc.$*.log || echo "FAIL  sdc  $*: no result, see $(HANDOFF_LOGS)/sdc.$*.log"; status=1; \
	  fi; \
	  exit $$status

# FAULTY VIEWS
handoff-cases:
	tests/cases/handoff/run_bad_inputs.sh

# PINS AGAINST RELEASE 1.4
# The top's abstract must keep release 1.4's pins, shape for shape. The table
# was written from release 1.4's hand-off LEF by the same script (--write).
LEF_PINS_REFERENCE := tests/cases/handoff/xta_top_pins_release14.json

.PHONY: check-lef-pins
check-lef-pins:
	python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(HANDOFF)/xta_top/xta_top.lef --macro xta_top
	tests/cases/eco/lef_pins_cases.sh $(HANDOFF)/xta_top/xta_top.lef $(HANDOFF_WORK)/lef_pins_cases $(LEF_PINS_REFERENCE)
