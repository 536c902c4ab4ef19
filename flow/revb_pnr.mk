# REVISION B RESPIN
# B is made from A's final top database by reconnecting spares and routing
# the changed nets alone. REVB_FROM holds A's levels as A's final stage
# reads them, and REVB_OUT takes B's database, DEF, netlist and GDS.
.PHONY: revb-pnr revb-base-xor revb-base-xor-case

REVB_FROM ?= build
REVB_OUT ?= build/ddf_top_revb
REVB_THREADS ?= 4

revb_partition_libs = $(foreach level,$(PARTITIONS),$(REVB_FROM)/$(level)/views/$(level)_$(1).lib)
REVB_PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(REVB_FROM)/$(level)/views/$(level).lef)
REVB_PARTITION_GDS = $(foreach level,$(PARTITIONS),$(REVB_FROM)/$(level)/6_final.gds)

revb_env = LEVEL=ddf_top BUILD_DIR=$(REVB_OUT) THREADS=$(REVB_THREADS) SDC=constraints/ddf_top.func.sdc \
	REVB_START=$(REVB_FROM)/ddf_top/6_final.odb \
	$(foreach corner,$(VIEW_CORNERS),$(corner)_PLAIN_LIBS='$($(corner)_PLAIN_LIBS) $(call revb_partition_libs,$(corner))')

revb-pnr: $(REVB_OUT)/6_final.gds

$(REVB_OUT)/6_final.hash: FORCE $(REVB_FROM)/ddf_top/6_final.hash flow/revb.tcl flow/changed_nets.tcl flow/routing_layers.tcl flow/top_wire_rules.tcl \
		$(BACKEND_COMMON) constraints/ddf_top.func.sdc $(foreach corner,$(VIEW_CORNERS),$(call revb_partition_libs,$(corner)))
	$(write_stamp)

# The router can stop on a pin without access point, on a net that the
# stage did not change. The stage then names that net, and runs again
# with its wires removed too, up to four times.
$(REVB_OUT)/6_final.odb: $(REVB_OUT)/6_final.hash $(REVB_FROM)/ddf_top/6_final.odb | $(SS_PLAIN_LIBS) $(TT_PLAIN_LIBS) $(FF_PLAIN_LIBS)
	@mkdir -p $(REVB_OUT)/logs
	rm -f $(REVB_OUT)/6_revb_no_access.txt
	for run in 1 2 3 4; do \
		$(revb_env) $(OPENROAD) -no_init -exit -threads $(REVB_THREADS) -log $(REVB_OUT)/logs/6_revb_$$run.log flow/revb.tcl \
			&& exit 0; \
		test -s $(REVB_OUT)/6_revb_no_access.txt || exit 1; \
	done; exit 1

$(REVB_OUT)/6_final.def $(REVB_OUT)/6_final.v: $(REVB_OUT)/6_final.odb

# GDS
# Streamed as A's top is, with the partitions' own GDS and the kit's cells.
$(REVB_OUT)/6_final.gds: $(REVB_OUT)/6_final.odb $(REVB_PARTITION_GDS) flow/gds.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(REVB_OUT)/6_final.def -rd gds_file=$@ -rd top=ddf_top \
		-rd lef_files="$(GDS_LEFS) $(abspath $(REVB_PARTITION_LEFS))" -rd gds_files="$(CELL_GDS) $(abspath $(REVB_PARTITION_GDS))" \
		-rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee $(REVB_OUT)/logs/6_gds.log

# BASE LAYERS AGAINST A
# Every layer below M1 of B's GDS must equal A's, so an XOR of the two,
# flattened from the top, must be empty.
revb-base-xor: $(REVB_OUT)/6_final.gds $(REVB_FROM)/ddf_top/6_final.gds
	$(PYTHON) scripts/revb_base_xor.py $(REVB_FROM)/ddf_top/6_final.gds $(REVB_OUT)/6_final.gds --threads $(REVB_THREADS)

# A copy of B's GDS with one inverter moved by four sites must fail the
# XOR, with the gate layer among the layers that differ.
REVB_XOR_CASE ?= build/revb_base_xor_case

revb-base-xor-case: $(REVB_OUT)/6_final.gds $(REVB_FROM)/ddf_top/6_final.gds tests/cases/revb_pnr_move_cell.py
	@mkdir -p $(REVB_XOR_CASE)
	$(PYTHON) tests/cases/revb_pnr_move_cell.py $(REVB_OUT)/6_final.gds $(REVB_XOR_CASE)/6_final.gds
	$(PYTHON) scripts/revb_base_xor.py $(REVB_FROM)/ddf_top/6_final.gds $(REVB_XOR_CASE)/6_final.gds \
		--threads $(REVB_THREADS) > $(REVB_XOR_CASE)/check.log; status=$$?; cat $(REVB_XOR_CASE)/check.log; test $$status -eq 1
	grep -q '^BASE XOR FAIL: [1-9][0-9]* of [0-9]* layers below M1 differ' $(REVB_XOR_CASE)/check.log
	grep -q '^layer 7/0: [1-9]' $(REVB_XOR_CASE)/check.log

# SIGN-OFF OF B
# make signoff also builds B's respin from A's final database and runs
# these steps after A's, each failing the target like A's steps: the
# respin, B's run of the sign-off command, the XOR of its base layers
# against A, the gate count of each change, and the scan shift of B's
# routed top with A's partitions. The chain lengths are A's, since the
# respin moves no cell. The steps that read B need the respin. B's run
# also reads B's patched sources and their synthesized netlist, which it
# builds first.
.PHONY: signoff-ddf_top_revb scan-shift-revb
SIGNOFF_STEPS += revb-pnr:final-ddf_top signoff-ddf_top_revb:revb-pnr revb-base-xor:revb-pnr revb-gates \
	scan-shift-revb:revb-pnr

signoff-ddf_top_revb: $(REVB_DIR)/ddf_top/1_synth.v
	@mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; $(SIGNOFF) run signoff/ddf_top_revb.toml -D revision_a=$(REVB_FROM)/ddf_top -D revision_b=$(REVB_OUT) \
		-D levels=$(REVB_FROM) -j $(THREADS) --out $(SIGNOFF_OUT)/ddf_top_revb $(if $(filter 1,$(RECORD)),--record) \
		2>&1 | tee $(SIGNOFF_OUT)/ddf_top_revb.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/ddf_top_revb.log)

scan-shift-revb: $(REVB_OUT)/6_final.v $(foreach level,$(PARTITIONS),$(REVB_FROM)/$(level)/6_final.v) \
		$(foreach level,$(LEVELS),$(REVB_FROM)/$(level)/4_place.json)
	$(PYTHON) scripts/scan_shift.py --netlist ddf_top=$(REVB_OUT)/6_final.v \
		$(foreach level,$(PARTITIONS),--netlist $(level)=$(REVB_FROM)/$(level)/6_final.v) --out build/scan_shift_revb
