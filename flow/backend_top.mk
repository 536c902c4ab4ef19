# TOP CLOCK TREE, ROUTING AND FINAL DATABASE
# The partitions' timing views join the kit's Liberty of their corner,
# which every stage from the clock tree on reads corner by corner.
.PHONY: final-ddf_top eco

partition_libs = $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_$(1).lib)
top_backend_env = $(call pnr_env,ddf_top) \
	$(foreach corner,$(VIEW_CORNERS),$(corner)_PLAIN_LIBS='$($(corner)_PLAIN_LIBS) $(call partition_libs,$(corner))')

cts: build/ddf_top/5_cts.odb
global: build/ddf_top/6_global.odb
route: build/ddf_top/6_route.odb
eco: build/ddf_top/6_eco.odb
final: build/ddf_top/6_final.odb
gds: build/ddf_top/6_final.gds

build/ddf_top/5_cts.hash: FORCE build/ddf_top/4_place.hash flow/cts_top.tcl flow/routing_layers.tcl $(BACKEND_COMMON) constraints/ddf_top.func.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(call partition_libs,$(corner))) \
		$(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_insertion.txt)
	$(write_stamp)

build/ddf_top/5_cts.odb: build/ddf_top/5_cts.hash build/ddf_top/4_place.odb | $(TT_PLAIN_LIBS) $(FF_PLAIN_LIBS)
	$(top_backend_env) $(call openroad_run,ddf_top,5_cts) flow/cts_top.tcl

build/ddf_top/6_global.hash: FORCE build/ddf_top/5_cts.hash flow/global_route.tcl flow/routing_layers.tcl flow/clock_trunk.tcl \
		flow/changed_nets.tcl $(BACKEND_COMMON)
	$(write_stamp)

build/ddf_top/6_global.odb: build/ddf_top/6_global.hash build/ddf_top/5_cts.odb
	$(top_backend_env) $(call openroad_run,ddf_top,6_global) flow/global_route.tcl

build/ddf_top/6_route.hash: FORCE build/ddf_top/6_global.hash flow/route.tcl flow/routing_layers.tcl flow/changed_nets.tcl \
		flow/clock_trunk.tcl $(BACKEND_COMMON)
	$(write_stamp)

build/ddf_top/6_route.odb: build/ddf_top/6_route.hash build/ddf_top/6_global.odb
	$(top_backend_env) $(call openroad_run,ddf_top,6_route) flow/route.tcl

# The ECO stage repairs hold alone on the extracted routes and routes the
# changed nets (flow/eco.tcl); the final stage reads its database.
build/ddf_top/6_eco.hash: FORCE build/ddf_top/6_route.hash flow/eco.tcl flow/routing_layers.tcl flow/changed_nets.tcl $(BACKEND_COMMON)
	$(write_stamp)

build/ddf_top/6_eco.odb: build/ddf_top/6_eco.hash build/ddf_top/6_route.odb
	$(top_backend_env) ECO_STEP=extract $(call openroad_run,ddf_top,6_eco_extract) flow/eco.tcl
	rm -f build/ddf_top/6_eco_no_access.txt
	for run in 1 2 3 4; do \
		$(top_backend_env) ECO_STEP=repair $(call openroad_run,ddf_top,6_eco_$$run) flow/eco.tcl && exit 0; \
		test -s build/ddf_top/6_eco_no_access.txt || exit 1; \
	done; exit 1

build/ddf_top/6_final.hash: FORCE build/ddf_top/6_eco.hash flow/final.tcl flow/final_swap.tcl flow/top_wire_rules.tcl $(BACKEND_COMMON)
	$(write_stamp)

build/ddf_top/6_final.odb: build/ddf_top/6_final.hash build/ddf_top/6_eco.odb
	$(top_backend_env) ROUTED_STAGE=6_eco $(call openroad_run,ddf_top,6_final) flow/final.tcl
	$(top_backend_env) $(call openroad_run,ddf_top,6_final_swap) flow/final_swap.tcl

build/ddf_top/6_final.def build/ddf_top/6_final.v: build/ddf_top/6_final.odb

# GDS
# The partitions' own GDS go in whole, each under its cell, and every kit
# cell stays an instance of its own layout. KLayout reads LEF paths
# relative to the DEF's folder, so every path is given absolute.
PARTITION_GDS = $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)
TOP_GDS_LEFS = $(GDS_LEFS) $(abspath $(PARTITION_LEFS))

build/ddf_top/6_gds.hash: FORCE build/ddf_top/6_final.hash flow/gds.py $(foreach level,$(PARTITIONS),build/$(level)/6_gds.hash)
	$(write_stamp)

build/ddf_top/6_final.gds: build/ddf_top/6_gds.hash build/ddf_top/6_final.odb $(PARTITION_GDS)
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/ddf_top/6_final.def -rd gds_file=$@ -rd top=ddf_top \
		-rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(CELL_GDS) $(abspath $(PARTITION_GDS))" \
		-rd layer_map=$(PLATFORM_DIR)/KLayout/asap7.lyt 2>&1 | tee build/ddf_top/logs/6_gds.log

runs/ddf_top_route.png: build/ddf_top/6_final.gds flow/route_image.py
	$(KLAYOUT) -zz -r flow/route_image.py -rd def_file=build/ddf_top/6_final.def \
		-rd png_file=$@ -rd lef_files="$(TOP_GDS_LEFS)"

final-ddf_top: build/ddf_top/6_final.gds

# TOP ROUTING RULES CASE
# The rules of flow/top_wire_rules.tcl, which the final stage and revision
# B's respin stage call, on a small database: a wire on a free M7 track
# must pass, and the same wire moved onto a reserved track must stop the
# check with its error.
.PHONY: top-wire-rules-case
WIRE_RULES_CASE := build/top_wire_rules_case

top-wire-rules-case: tests/cases/top_wire_rules_case.tcl flow/top_wire_rules.tcl
	@mkdir -p $(WIRE_RULES_CASE)
	CASE=good TECH_LEF=$(TECH_LEF) $(OPENROAD) -no_init -no_splash -exit -threads 1 $< > $(WIRE_RULES_CASE)/good.log 2>&1; \
		status=$$?; cat $(WIRE_RULES_CASE)/good.log; test $$status -eq 0
	grep -q '^top wires on reserved M7 tracks: 0, ' $(WIRE_RULES_CASE)/good.log
	grep -q '^TOP WIRE RULES PASS$$' $(WIRE_RULES_CASE)/good.log
	CASE=bad TECH_LEF=$(TECH_LEF) $(OPENROAD) -no_init -no_splash -exit -threads 1 $< > $(WIRE_RULES_CASE)/bad.log 2>&1; \
		status=$$?; cat $(WIRE_RULES_CASE)/bad.log; test $$status -ne 0
	grep -q '^top wires on reserved M7 tracks: 1, ' $(WIRE_RULES_CASE)/bad.log
	grep -q '1 top wires lie on reserved M7 tracks' $(WIRE_RULES_CASE)/bad.log
	! grep -q '^TOP WIRE RULES PASS' $(WIRE_RULES_CASE)/bad.log
