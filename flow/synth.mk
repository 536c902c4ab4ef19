# SYNTHESIS SETTINGS
LEVELS := ddf_bank ddf_sig ddf_top
PARTITIONS := ddf_bank ddf_sig

# ABC times only the logic between flops, so its target is the period less the setup uncertainty (25 ps),
# clock-to-output and setup of DFFHQNx1 at SS (about 75 ps), shrunk by the 5% late derate.
ABC_DELAY_PS ?= 700

# Flops and clock buffers take the first flavour, and ABC picks cells from all three.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach lib,$(SS_PLAIN_LIBS),$(if $(findstring _$(vt)_SS_,$(lib)),$(lib))))
PRIMARY_VT_TAG = $(patsubst %VT,%,$(firstword $(SYNTH_VT)))
SYNTH_DFF_LIB = $(PLAIN_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib

ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
ABC_LOAD_FF := 3.898
TIEHI_CELL = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
TIELO_CELL = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

SYNTH_SCRIPTS := flow/synth.tcl flow/synth_report.py flow/rtl_files.py flow/synth.mk flow/platform.mk
SYNTH_SETTINGS = $(SYNTH_VT) | $(DONT_USE_CELLS) | $(ABC_DELAY_PS) | $(ABC_LOAD_FF) | $(SS_LIBS) | $(MACRO_LIBS)

# The top reads the partitions' RTL for their ports only, because they are hardened on their own.
synth_blackboxes = $(if $(filter ddf_top,$(1)),$(PARTITIONS))

# CONTENT STAMPS
# A stage depends on its stamp, which is rewritten only when the hash of its inputs changes, so new dates alone rerun nothing.
define synth_level
$(1)_RTL := $$(shell $(PYTHON) flow/rtl_files.py --top $(1))

build/$(1)/1_synth.hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_RTL) $(SYNTH_SCRIPTS); echo '$$($(1)_RTL) | $$(SYNTH_SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis inputs of $(1) changed"; fi

build/$(1)/1_synth.v: build/$(1)/1_synth.hash | $$(SS_PLAIN_LIBS)
	@mkdir -p build/$(1)/synth build/$(1)/logs
	@echo "synthesizing $(1), log in build/$(1)/logs/1_synth.log"
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=build/$(1)/synth \
	SYNTH_FILES='$$($(1)_RTL)' \
	SYNTH_BLACKBOXES='$$(call synth_blackboxes,$(1))' \
	SYNTH_LIBS='$$(SYNTH_LIBS)' \
	SYNTH_DFF_LIB='$$(SYNTH_DFF_LIB)' \
	MACRO_LIBS='$(MACRO_LIBS)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ABC_DELAY_PS=$(ABC_DELAY_PS) \
	ABC_DRIVER_CELL='$$(ABC_DRIVER_CELL)' \
	ABC_LOAD_FF=$(ABC_LOAD_FF) \
	TIEHI_CELL='$$(TIEHI_CELL)' \
	TIELO_CELL='$$(TIELO_CELL)' \
	BUFFER_CELL='$$(BUFFER_CELL)' \
	THREADS=$(THREADS) \
	$(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl
	@$(PYTHON) flow/synth_report.py --level $(1) --stat build/$(1)/synth/synth_stat.json \
		--out build/$(1)/1_synth.stat.txt $$(SYNTH_LIBS) $(MACRO_LIBS)
	@mv build/$(1)/synth/1_synth.v.part $$@
	@grep -E '^(cells|logic_cells|flops|slvt_cells) ' build/$(1)/1_synth.stat.txt | sed 's/^/$(1) /'

build/$(1)/1_synth.stat.txt: build/$(1)/1_synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: FORCE
FORCE:
