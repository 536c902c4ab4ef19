# SIGN-OFF
# Each level is built to GDS, and the sign-off steps then run in this
# order, each even when one before it failed; the target fails at the end
# if any did (scripts/signoff_steps.sh). A step after a colon needs the
# steps named there: where one of those failed, it is not run and counts
# as failed. So a level whose build fails stops only the steps that read
# it. The top's run comes after the partitions' runs, which its check
# 'levels' reads.
.PHONY: signoff signoff-steps-case flat-timing flat-timing-case check-targets check-targets-case signoff-verdict-case
.PHONY: scan-shift-final check-hooks-final $(addprefix signoff-,$(LEVELS)) $(addprefix flat-timing-,SS TT FF)

STA ?= sta
SIGNOFF_OUT := build/signoff
FINAL_STEPS := $(addprefix final-,$(LEVELS))
comma := ,
all_final := $(subst $(eval) ,$(comma),$(FINAL_STEPS))
SIGNOFF_STEPS := final-ddf_bank final-ddf_sig final-ddf_top:final-ddf_bank,final-ddf_sig check-power-sources \
	$(foreach level,$(LEVELS),signoff-$(level):final-$(level)) flat-timing:$(all_final) check-targets:$(all_final) \
	check-floorplan scan-shift-final:$(all_final) check-hooks-final:final-ddf_top xcheck

signoff:
	@MAKE_COMMAND='$(MAKE)' bash scripts/signoff_steps.sh $(SIGNOFF_STEPS)

# Three steps of a small makefile, the first failing: the step that needs
# it must not run, the other must, and the whole must fail with both named.
SIGNOFF_STEPS_CASE := build/signoff_steps_case

signoff-steps-case: scripts/signoff_steps.sh tests/cases/signoff_steps.mk
	@mkdir -p $(SIGNOFF_STEPS_CASE)
	MAKE_COMMAND='$(MAKE) -f tests/cases/signoff_steps.mk' bash scripts/signoff_steps.sh \
		build-a check-a:build-a check-b > $(SIGNOFF_STEPS_CASE)/run.log 2>&1; \
		status=$$?; cat $(SIGNOFF_STEPS_CASE)/run.log; test $$status -eq 1
	grep -q '^=== check-a: not run, since build-a failed or did not run$$' $(SIGNOFF_STEPS_CASE)/run.log
	! grep -q '^check-a ran$$' $(SIGNOFF_STEPS_CASE)/run.log
	grep -q '^check-b ran$$' $(SIGNOFF_STEPS_CASE)/run.log
	grep -q '^SIGN-OFF FAIL: build-a check-a$$' $(SIGNOFF_STEPS_CASE)/run.log

# LEVEL RUNS
# OPEN is accepted because it means that every failure is listed in
# signoff/pending. PARTIAL, FAIL and ERROR are not.
signoff_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN) '

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; $(SIGNOFF) run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$* $(if $(filter 1,$(RECORD)),--record) \
		2>&1 | tee $(SIGNOFF_OUT)/$*.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/$*.log)

# A run of the design check alone ends PARTIAL, which must be refused.
signoff-verdict-case:
	@mkdir -p build/signoff_verdict_case
	-$(SIGNOFF) run signoff/ddf_bank.toml --only design --out build/signoff_verdict_case/ddf_bank \
		> build/signoff_verdict_case/ddf_bank.log 2>&1
	tail -n 1 build/signoff_verdict_case/ddf_bank.log | grep -q '^SIGNOFF PARTIAL '
	! $(call signoff_verdict,build/signoff_verdict_case/ddf_bank.log)

# BUMP FEED POINTS
# The top's static IR drop is fed at the bumps: both top configurations
# carry, as power.sources, the points where the grid stage puts each bump on
# the M9 straps of its net. make power-sources writes them from the grid
# stage's bumps.json, and the sign-off steps first check that they are the
# points of the grid that was built.
POWER_CONFIGS := signoff/ddf_top.toml signoff/ddf_top_revb.toml
.PHONY: power-sources check-power-sources power-sources-case

power-sources: build/ddf_top/3_pdn.odb
	$(PYTHON) scripts/power_sources.py write build/ddf_top/bumps.json $(POWER_CONFIGS)

check-power-sources: build/ddf_top/3_pdn.odb
	$(PYTHON) scripts/power_sources.py check build/ddf_top/bumps.json $(POWER_CONFIGS)

# The committed points written back out must pass, and the same points with
# one VSS point moved 1 um must fail.
POWER_CASE := build/power_sources_case

power-sources-case: tests/cases/power_sources_move_point.py scripts/power_sources.py
	@mkdir -p $(POWER_CASE)
	$(PYTHON) tests/cases/power_sources_move_point.py signoff/ddf_top.toml $(POWER_CASE)/same.json $(POWER_CASE)/moved.json
	$(PYTHON) scripts/power_sources.py check $(POWER_CASE)/same.json $(POWER_CONFIGS)
	! $(PYTHON) scripts/power_sources.py check $(POWER_CASE)/moved.json $(POWER_CONFIGS) > $(POWER_CASE)/moved.log
	cat $(POWER_CASE)/moved.log
	grep -q '^POWER SOURCES FAIL: 2 of 2 configurations' $(POWER_CASE)/moved.log

# FINAL NETLISTS
# The scan shift and the kept-net check read the routed netlists. Chain
# lengths are still taken from the placement reports, since nothing after
# placement changes a chain.
scan-shift-final: $(foreach level,$(LEVELS),build/$(level)/6_final.v build/$(level)/4_place.json)
	$(PYTHON) scripts/scan_shift.py $(foreach level,$(LEVELS),--netlist $(level)=build/$(level)/6_final.v) \
		--out build/scan_shift_final

check-hooks-final: build/ddf_top/6_final.v | $(SS_PLAIN_LIBS)
	$(PYTHON) scripts/check_hooks.py $< --liberty $(SS_PLAIN_LIBS) --out build/check_hooks_final

# FLAT TIMING
# Each corner is timed in an sta session of its own, on the netlists and
# parasitics that the levels' sign-off runs wrote.
FLAT_CORNERS ?= SS TT FF
FLAT_SOURCE ?= $(SIGNOFF_OUT)
FLAT_OUT ?= build/flat_timing
FLAT_UNANNOTATED_LIMIT ?= 0

flat_env = CORNER=$(1) OUT=$(FLAT_OUT)/$(1) SDC=constraints/ddf_top.func.sdc \
	LIBERTY='$($(1)_PLAIN_LIBS) $(MACRO_LIBS)' \
	NETLISTS='$(foreach level,$(LEVELS),$(FLAT_SOURCE)/$(level)/layout/final.v)' \
	PARASITICS='$(foreach level,$(LEVELS),$(level) $(FLAT_SOURCE)/$(level)/parasitics/$(1).spef)' \
	OWN_REPORTS='$(foreach level,$(PARTITIONS),$(level) $(FLAT_SOURCE)/$(level)/report.json)' \
	UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_CORNERS))

$(addprefix flat-timing-,SS TT FF): flat-timing-%: | $(SS_PLAIN_LIBS) $(TT_PLAIN_LIBS) $(FF_PLAIN_LIBS)
	@mkdir -p $(FLAT_OUT)/$*
	@$(call flat_env,$*) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
		> $(FLAT_OUT)/$*.log 2>&1; status=$$?; \
		grep -E '^(flat |hold inside |FLAT TIMING |Error)' $(FLAT_OUT)/$*.log; \
		echo "log in $(FLAT_OUT)/$*.log"; exit $$status

# A copy of the sign-off folders in which the bank's parasitics have lost
# every other net. The slow corner must then fail on unannotated drivers.
FLAT_CASE := build/flat_timing_case

flat-timing-case: tests/cases/spef_drop_nets.py
	rm -rf $(FLAT_CASE)
	for level in $(LEVELS); do \
		mkdir -p $(FLAT_CASE)/source/$$level/layout $(FLAT_CASE)/source/$$level/parasitics || exit 1; \
		for file in layout/final.v parasitics/SS.spef report.json; do \
			ln -s $(abspath $(FLAT_SOURCE))/$$level/$$file $(FLAT_CASE)/source/$$level/$$file || exit 1; \
		done; \
	done
	rm $(FLAT_CASE)/source/ddf_bank/parasitics/SS.spef
	$(PYTHON) tests/cases/spef_drop_nets.py $(FLAT_SOURCE)/ddf_bank/parasitics/SS.spef \
		$(FLAT_CASE)/source/ddf_bank/parasitics/SS.spef
	! $(MAKE) --no-print-directory flat-timing-SS FLAT_SOURCE=$(FLAT_CASE)/source FLAT_OUT=$(FLAT_CASE)
	grep -q '^FLAT TIMING FAIL (SS): [0-9]* loaded drivers lack parasitics' $(FLAT_CASE)/SS.log

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# Each final database is read into a JSON extract, and the script judges
# the extracts together with the levels' IR drop from their sign-off runs.
TARGETS_STAGE ?= 6_final
TARGETS_OUT := build/check_targets
TARGETS_EXTRACTS := $(foreach level,$(LEVELS),$(TARGETS_OUT)/$(level).json)

$(TARGETS_OUT)/%.json: build/%/$(TARGETS_STAGE).odb flow/targets.tcl
	@mkdir -p $(@D)
	ODB=$< OUT=$@.part $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(TARGETS_OUT)/$*.log flow/targets.tcl
	mv $@.part $@

check-targets: $(TARGETS_EXTRACTS)
	$(PYTHON) scripts/check_targets.py $^ --signoff $(SIGNOFF_OUT)

# Kept extracts and reports with a wide channel, SLVT over its share, an
# under-filled bank, a spare gap, a gated spare flop and a drop over the
# budget. Each must be named.
TARGETS_CASE := tests/cases/check_targets

check-targets-case:
	@mkdir -p build/check_targets_case
	! $(PYTHON) scripts/check_targets.py $(foreach level,$(LEVELS),$(TARGETS_CASE)/$(level).json) \
		--signoff $(TARGETS_CASE)/signoff > build/check_targets_case/check.log
	cat build/check_targets_case/check.log
	grep -q '^FAIL ddf_top: a channel is 14.00 um wide' build/check_targets_case/check.log
	grep -q '^FAIL ddf_top: SLVT share 30.0% is over' build/check_targets_case/check.log
	grep -q '^FAIL ddf_bank: utilization 40.0% is not within' build/check_targets_case/check.log
	grep -q '^FAIL ddf_bank: the site at .* from the nearest spare nand' build/check_targets_case/check.log
	grep -q '^FAIL ddf_sig: spare_0_flop is not on an ungated leaf of clk' build/check_targets_case/check.log
	grep -q '^FAIL ir_drop: top 1.90% and ddf_sig 0.70% add up to 2.60%' build/check_targets_case/check.log
