# RELEASE 1.4 CHANGE
# The patched RTL, model and testbench live in a copy under build/, so that
# rtl/, model/ and tb/ stay as released in 1.3 and the base flow rebuilds
# release 1.3's layouts unchanged.
FIRE_LOW := build/fire_low
FIRE_LOW_SRC := $(FIRE_LOW)/src
FIRE_LOW_PATCHES := eco/fire_low/rtl.patch eco/fire_low/model.patch $(wildcard eco/fire_low/tb.patch)
FIRE_LOW_DESIGN := designs/xta_top_fire_low.json

.PHONY: fire-low-source fire-low-model synth-top-fire-low

# Files are replaced only where their content changed.
fire-low-source:
	@rm -rf $(FIRE_LOW_SRC).new && mkdir -p $(FIRE_LOW_SRC).new
	@cp -r rtl model tb $(FIRE_LOW_SRC).new/
	@for patch in $(FIRE_LOW_PATCHES); do \
	    patch -p1 -s -N -d $(FIRE_LOW_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done
	@find $(FIRE_LOW_SRC).new -name '*.orig' -delete
	@ln -s $(CURDIR)/tests $(FIRE_LOW_SRC).new/tests
	@mkdir -p $(FIRE_LOW_SRC) && rsync -rlc --delete $(FIRE_LOW_SRC).new/ $(FIRE_LOW_SRC)/
	@rm -rf $(FIRE_LOW_SRC).new
	@echo "fire-low-source: $(FIRE_LOW_PATCHES) applied in $(FIRE_LOW_SRC)"

fire-low-model: fire-low-source
	python3 -m pytest -q $(FIRE_LOW_SRC)/model

# SYNTHESIS
# files.synth of the changed top, and the reference of its equivalence.
FIRE_LOW_TOP := $(FIRE_LOW)/xta_top
FIRE_LOW_RTL = $(sort $(wildcard $(FIRE_LOW_SRC)/rtl/*.sv))

synth-top-fire-low: fire-low-source
	@$(MAKE) --no-print-directory $(FIRE_LOW_TOP)/1_synth.v

$(FIRE_LOW_TOP)/synth.stamp: top-always
	$(call top_stamp,$(FIRE_LOW_RTL) $(TOP_SDC_FUNC) tools/synth.tcl tools/top_synth.tcl $(CHANNEL_LIB_SLOW),$(TOP_THREADS))

$(FIRE_LOW_TOP)/1_synth.v: $(FIRE_LOW_TOP)/synth.stamp
	@mkdir -p $(FIRE_LOW_TOP)/logs
	THREADS=$(TOP_THREADS) $(SYNTH) tools/top_synth.tcl xta_top $(TOP_SDC_FUNC) $@ $(CHANNEL_LIB_SLOW) \
	  $(FIRE_LOW_RTL) > $(FIRE_LOW_TOP)/logs/1_synth.log 2>&1
