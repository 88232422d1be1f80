SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDARY:

THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME THREADS PYTHON_EXE
export TMPDIR := /tmp

LEVELS := ru_port thames_fhm
RTL := $(sort $(wildcard rtl/*.sv))

# flow constraints of each level
SDC_ru_port ?= flow/constraints/ru_port.sdc
SDC_thames_fhm ?= flow/constraints/thames_fhm.sdc

# the top reads the partition's abstract from this stage; early top runs may take it from cts, never from
# a database without its clock trees, whose model carries the unbuffered clock nets (1.2 to 2.6 ns)
ABSTRACT_FROM ?= final
PICTURE_STAGE ?= placed

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# A level's stages run at a pinned thread count, so that a run repeats exactly: the partition at 8 threads and the
# top at 12, as in run r39. THREADS given on the command line sets both.
THREADS_ru_port ?= $(if $(filter command line,$(origin THREADS)),$(THREADS),8)
THREADS_thames_fhm ?= $(if $(filter command line,$(origin THREADS)),$(THREADS),12)
LEVEL_OPENROAD = THREADS=$(THREADS_$(1)) openroad -no_init -no_splash -threads $(THREADS_$(1)) -exit
YOSYS := yosys

.PHONY: all ci signoff FORCE
all: thames_fhm-final

# every level to GDS from the partition's final views, then sign-off of each level and the project's own checks.
# Every step runs, and any failure fails the target. The alignment-window check reads the top's bench logs.
# Sign-off runs with a job count that the machine's memory holds (the top's whole run at 10 jobs in run r39) and
# records its figures in runs/signoff.csv, which the levels and record checks read.
SIGNOFF_JOBS_ru_port ?= 6
SIGNOFF_JOBS_thames_fhm ?= 10
signoff: all
	status=0; \
	signoff run signoff/ru_port.toml -j $(SIGNOFF_JOBS_ru_port) --record || status=1; \
	signoff run signoff/thames_fhm.toml -j $(SIGNOFF_JOBS_thames_fhm) --record || status=1; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# project checks on the final views of both levels
FLAT_DIR ?= $(BUILD)/sta_flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
TOP_NETLIST ?= $(BUILD)/thames_fhm/final.v
PORT_NETLIST ?= $(BUILD)/ru_port/final.v
TOP_SPEF ?= $(BUILD)/thames_fhm/final.spef
PORT_SPEF ?= $(BUILD)/ru_port/final.spef
TOP_DB ?= $(BUILD)/thames_fhm/final.odb
PORT_DB ?= $(BUILD)/ru_port/final.odb
BENCH_LOGS ?= build/signoff/thames_fhm/bench
# the top's drc markers, which the SRAM check places against the kit's SRAM abstracts
TOP_DRC_MARKERS ?= build/signoff/thames_fhm/drc/violations.txt
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(FLAT_DIR)/%.figures: $(TOP_NETLIST) $(PORT_NETLIST) $(TOP_SPEF) $(PORT_SPEF) $(SDC_thames_fhm) \
    flow/ru_port/setup.tcl flow/thames_fhm/setup.tcl flow/scripts/flat_sta.tcl
	mkdir -p $(@D)
	session=$*; FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_DIR=$(@D) \
	  TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) TOP_SPEF=$(TOP_SPEF) PORT_SPEF=$(PORT_SPEF) \
	  sta -no_init -no_splash -threads 1 -exit flow/scripts/flat_sta.tcl > $(@D)/$*.log 2>&1

.PHONY: project-checks
project-checks:
	status=0; \
	$(MAKE) $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).figures) || status=1; \
	python3 flow/scripts/flat_timing.py $(FLAT_DIR) || status=1; \
	python3 flow/scripts/clock_trees.py $(FLAT_DIR) || status=1; \
	python3 flow/scripts/gray_skew.py $(FLAT_DIR) || status=1; \
	PORT_DB=$(PORT_DB) TOP_DB=$(TOP_DB) openroad -no_init -no_splash -threads 1 -exit flow/scripts/floorplan_targets.tcl || status=1; \
	python3 flow/scripts/ul_window.py --bench $(BENCH_LOGS) || status=1; \
	python3 flow/scripts/scan_shift.py $(PORT_NETLIST) || status=1; \
	python3 flow/scripts/scan_shift.py $(TOP_NETLIST) $(PORT_NETLIST) || status=1; \
	python3 flow/scripts/reset_xcheck.py || status=1; \
	python3 flow/scripts/bench_lanes.py --build $(BUILD)/lanes || status=1; \
	$(MAKE) formal || status=1; \
	python3 flow/scripts/sram_pin_markers.py $(TOP_DRC_MARKERS) $(BUILD)/thames_fhm/final.def $(SRAM_LEFS) || status=1; \
	exit $$status

# Proofs of the port store's head copy, whose load on a pop with a record behind another entry no legal bench
# input reaches, and of the combiner's early group decode against the plain selects. FORMAL_RTL points them at
# another copy of the sources. A proof passes only when sby ends in PASS.
FORMAL_RTL ?= rtl
FORMAL_PROOFS := ul_port_store_head ul_combiner_select
.PHONY: formal
formal:
	status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  rm -rf $(BUILD)/formal/$$proof $(BUILD)/formal/$$proof.log; \
	  mkdir -p $(BUILD)/formal; \
	  FORMAL_RTL=$(abspath $(FORMAL_RTL)) sby -f -d $(BUILD)/formal/$$proof formal/$$proof.sby \
	    > $(BUILD)/formal/$$proof.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/formal/$$proof.log; \
	  tail -n 1 $(BUILD)/formal/$$proof.log | grep -q 'DONE (PASS, rc=0)' || status=1; \
	done; \
	exit $$status

# flow through global placement of the partition
ci: ru_port-gplace

# content stamp of a stage's inputs: rewritten, and so newer, only when a hash changes
# $(1) level, $(2) stage, $(3) inputs
define stamp
$(BUILD)/$(1)/$(2).hash: FORCE $(filter $(BUILD)/%,$(3))
	@mkdir -p $$(@D)
	@sha256sum $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# $(1) level, $(2) stage, $(3) product, $(4) inputs
define openroad_stage
$(call stamp,$(1),$(2),$(4))
$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).hash
	cd $(CURDIR) && LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
	  BLOCK_VIEWS=$(BLOCK_VIEWS) ROUTE_FROM=$(ROUTE_FROM_$(1)) \
	  $(call LEVEL_OPENROAD,$(1)) flow/lib/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log > /dev/null
$(1)-$(2): $(BUILD)/$(1)/$(3)
.PHONY: $(1)-$(2)
endef

# the partition's sources are those of its design file, so that top-level edits leave its stages alone
RTL_FILES_ru_port ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ru_port.json"))["files"]))')

# the library's ECO stage and what it sources
ECO_FILES := flow/lib/eco.tcl flow/lib/eco_incremental.tcl flow/lib/eco_route.tcl flow/lib/eco_vt.tcl flow/lib/extract.tcl
# levels whose ECO stage adds the repair passes of flow/lib/eco_repair.tcl (below)
REPAIR_ECO_LEVELS := thames_fhm
# what the top ECO's flat session reads beside its own netlist and extraction: the partition's netlist and
# parasitics from the views folder, and the flat scripts
ECO_FLAT_FILES = flow/scripts/flat_sta.tcl flow/scripts/flat_hold_entries.tcl flow/scripts/eco_flat.tcl \
  $(SDC_thames_fhm) $(BLOCK_VIEWS)/ru_port.v $(BLOCK_VIEWS)/ru_port.spef

# per level: sources, stages and their inputs
define level
RTL_FILES_$(1) ?= $(RTL)

$(call stamp,$(1),synth,flow/lib/synth.tcl flow/synth/$(1).tcl $$(RTL_FILES_$(1)))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(RTL_FILES_$(1))" \
	  $(YOSYS) -c flow/lib/synth.tcl -l $(BUILD)/$(1)/synth.log > /dev/null
$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth

$(call openroad_stage,$(1),floorplan,floorplan.odb,$(COMMON_$(1)) $(BUILD)/$(1)/synth.v flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/$(1)/floorplan.tcl)
$(call openroad_stage,$(1),gplace,gplace.odb,$(COMMON_$(1)) $(BUILD)/$(1)/floorplan.odb flow/lib/gplace.tcl flow/lib/scan.tcl)
$(call openroad_stage,$(1),place,placed.odb,$(COMMON_$(1)) $(BUILD)/$(1)/gplace.odb flow/lib/place.tcl)
$(call openroad_stage,$(1),cts,cts.odb,$(COMMON_$(1)) $(BUILD)/$(1)/placed.odb flow/lib/cts.tcl flow/lib/scan.tcl flow/$(1)/clock.tcl)
$(call openroad_stage,$(1),route,routed.odb,$(COMMON_$(1)) $(BUILD)/$(1)/$(ROUTE_FROM_$(1)).odb flow/lib/route.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/route.tcl))
$(if $(filter $(1),$(REPAIR_ECO_LEVELS)),,$(call openroad_stage,$(1),eco,eco.odb,$(COMMON_$(1)) $(BUILD)/$(1)/routed.odb $(ECO_FILES) flow/$(1)/eco.tcl))
$(call openroad_stage,$(1),final,final.odb,$(COMMON_$(1)) $(GDS_$(1)) $(BUILD)/$(1)/eco.odb flow/lib/final.tcl flow/lib/stream.py)

# layout picture of a stage's database, units in colour
$(1)-picture:
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE_STAGE=$(PICTURE_STAGE) \
	  $(OPENROAD) flow/lib/picture.tcl 2>&1 | tee $(BUILD)/$(1)/picture.log > /dev/null
.PHONY: $(1)-picture

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# The top repairs hold in shift mode after its clock trees, in a stage of two sessions, since one session cannot
# read the shift constraints over the functional ones; routing starts from its database.
ROUTE_FROM_ru_port := cts
ROUTE_FROM_thames_fhm := shift

# abstract of the partition, one session a corner. The top may be started on a saved copy of earlier views
# by naming its folder in BLOCK_VIEWS.
BLOCK_VIEWS ?= $(BUILD)/ru_port/views
VIEWS_thames_fhm := $(BLOCK_VIEWS)/ru_port.lef $(BLOCK_VIEWS)/ru_port_slow.lib $(BLOCK_VIEWS)/ru_port_fast.lib
PARTITION_VIEWS := $(BUILD)/ru_port/views/ru_port.lef $(BUILD)/ru_port/views/ru_port_slow.lib $(BUILD)/ru_port/views/ru_port_fast.lib
GDS_thames_fhm := $(BLOCK_VIEWS)/ru_port.gds

$(foreach name,$(LEVELS),$(eval COMMON_$(name) := flow/lib/open.tcl flow/lib/check.tcl flow/lib/report.tcl flow/$(name)/setup.tcl $(SDC_$(name)) $(VIEWS_$(name))))
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

$(eval $(call stamp,ru_port,views,flow/lib/open.tcl flow/lib/check.tcl flow/lib/views.tcl flow/ru_port/setup.tcl $(SDC_ru_port) $(BUILD)/ru_port/$(ABSTRACT_FROM).odb))
$(PARTITION_VIEWS) $(BUILD)/ru_port/views/ru_port_typical.lib $(BUILD)/ru_port/views/ru_port.v &: $(BUILD)/ru_port/views.hash
	mkdir -p $(BUILD)/ru_port/views
	for corner in slow typical fast; do \
	  LEVEL=ru_port STAGE=views BUILD_DIR=$(BUILD)/ru_port SDC_FILE=$(SDC_ru_port) VIEW_CORNER=$$corner \
	    DATABASE=$(BUILD)/ru_port/$(ABSTRACT_FROM).odb \
	    $(call LEVEL_OPENROAD,ru_port) flow/lib/views.tcl 2>&1 | tee $(BUILD)/ru_port/views_$$corner.log > /dev/null || exit 1; \
	done
ru_port-views: $(PARTITION_VIEWS)
.PHONY: ru_port-views

# the partition's layout, which the top's stream places four times; copied whenever the partition streams again
$(BUILD)/ru_port/views/ru_port.gds: $(BUILD)/ru_port/final.gds
	mkdir -p $(@D)
	cp $< $@

# the partition's parasitics, which the top ECO's flat session reads with the views' netlist
$(BUILD)/ru_port/views/ru_port.spef: $(BUILD)/ru_port/final.spef
	mkdir -p $(@D)
	cp $< $@

# shift-mode hold repair of the top, after its clock trees
$(eval $(call stamp,thames_fhm,shift,$(COMMON_thames_fhm) $(BUILD)/thames_fhm/cts.odb flow/lib/shift.tcl flow/thames_fhm/clock.tcl))
$(BUILD)/thames_fhm/shift.odb: $(BUILD)/thames_fhm/shift.hash
	for pass in func shift; do \
	  LEVEL=thames_fhm STAGE=shift SHIFT_PASS=$$pass SIGNOFF_MODE=$$pass BUILD_DIR=$(BUILD)/thames_fhm \
	    SDC_FILE=$(SDC_thames_fhm) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	    $(call LEVEL_OPENROAD,thames_fhm) flow/lib/shift.tcl 2>&1 | tee $(BUILD)/thames_fhm/shift_$$pass.log > /dev/null || exit 1; \
	done
thames_fhm-shift: $(BUILD)/thames_fhm/shift.odb
.PHONY: thames_fhm-shift

# The top's ECO: the library's ECO stage swaps Vt on the routed database (vt.odb), the repair passes add hold cells
# in functional and in shift mode on its extraction, one incremental detailed route follows, and its extraction
# gives the stage's figures in both modes. The product is written by the detailed route and
# removed again if a later step fails, so that a stopped stage runs again.
ECO_SESSION = cd $(CURDIR) && LEVEL=$(1) STAGE=eco BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS)
define repair_eco
$(call stamp,$(1),eco,$(COMMON_$(1)) $(BUILD)/$(1)/routed.odb $(ECO_FILES) flow/$(1)/eco.tcl flow/lib/eco_repair.tcl \
  flow/lib/eco_wires.tcl flow/lib/eco_netlist.tcl $(ECO_FLAT_FILES))
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	rm -f $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/vt.odb
	{ $(ECO_SESSION) $(call LEVEL_OPENROAD,$(1)) flow/lib/eco.tcl 2>&1 | tee $(BUILD)/$(1)/eco.log > /dev/null && \
	  mv $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/vt.odb && cp $(BUILD)/$(1)/eco.figures $(BUILD)/$(1)/vt.figures && \
	  $(ECO_SESSION) $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_netlist.tcl 2>&1 | tee $(BUILD)/$(1)/eco_netlist.log > /dev/null && \
	  mkdir -p $(BUILD)/$(1)/eco_flat && \
	  for mode in func shift; do \
	    FLAT_MODE=$$$$mode FLAT_CORNER=fast FLAT_DIR=$(BUILD)/$(1)/eco_flat TOP_NETLIST=$(BUILD)/$(1)/vt.v \
	      TOP_SPEF=$(BUILD)/$(1)/routed.spef PORT_NETLIST=$(BLOCK_VIEWS)/ru_port.v PORT_SPEF=$(BLOCK_VIEWS)/ru_port.spef \
	      sta -no_init -no_splash -threads 1 -exit flow/scripts/eco_flat.tcl > $(BUILD)/$(1)/eco_flat/$$$$mode.log 2>&1 \
	      || exit 1; \
	  done && \
	  $(ECO_SESSION) ECO_PASS=func $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_repair.tcl 2>&1 | tee $(BUILD)/$(1)/eco_func.log > /dev/null && \
	  $(ECO_SESSION) ECO_PASS=shift SIGNOFF_MODE=shift $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_repair.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/eco_shift.log > /dev/null && \
	  $(ECO_SESSION) ECO_END_ITERATIONS=64 $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_route.tcl 2>&1 | tee $(BUILD)/$(1)/eco_route.log > /dev/null && \
	  $(ECO_SESSION) EXTRACT_DB=$(BUILD)/$(1)/eco.odb EXTRACT_SPEF=$(BUILD)/$(1)/eco.spef \
	    $(call LEVEL_OPENROAD,$(1)) flow/lib/extract.tcl 2>&1 | tee $(BUILD)/$(1)/eco_extract.log > /dev/null && \
	  $(ECO_SESSION) ECO_PASS=report $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_repair.tcl 2>&1 | tee $(BUILD)/$(1)/eco_report.log > /dev/null && \
	  $(ECO_SESSION) ECO_PASS=report SIGNOFF_MODE=shift $(call LEVEL_OPENROAD,$(1)) flow/lib/eco_repair.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/eco_report_shift.log > /dev/null; } || { rm -f $(BUILD)/$(1)/eco.odb; exit 1; }
$(1)-eco: $(BUILD)/$(1)/eco.odb
.PHONY: $(1)-eco
endef
$(foreach name,$(REPAIR_ECO_LEVELS),$(eval $(call repair_eco,$(name))))

# hand-off views for chip integration, one folder per level, from the final databases
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(foreach ext,.gds .lef .v _pg.v .spef,$(HANDOFF)/$(1)/$(1)$(ext)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner)_early.lib \
    $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
# wall time and peak memory of every step
MEASURED = /usr/bin/time -a -o $(HANDOFF)/log/steps.txt -f "%e s %M kB $(1)"
HANDOFF_SESSION = cd $(CURDIR) && LEVEL=$(1) BUILD_DIR=$(HANDOFF)/log/$(1) SDC_FILE=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS) \
  DATABASE=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef HANDOFF_DIR=$(HANDOFF)/$(1)

# the final stage writes these beside its database
$(BUILD)/%/final.v $(BUILD)/%/final_pg.v $(BUILD)/%/final.spef $(BUILD)/%/final.gds: $(BUILD)/%/final.odb ;

# Layout, netlists and parasitics are copies. The kit has one set of extraction rules, which sign-off also
# reads for every corner, so each corner's parasitics are the final stage's one extraction.
define handoff_copies
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/log/$(1)
	$(call MEASURED,$(1) copies) sh -c 'cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
	  cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && cp $(BUILD)/$(1)/final_pg.v $(HANDOFF)/$(1)/$(1)_pg.v && \
	  cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef'
	for corner in $(HANDOFF_CORNERS); do ln -sf $(1).spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; done
endef

# the constraints of each mode, one session a mode
define handoff_constraints
	for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_SESSION,$(1)) HANDOFF_STEP=constraints SIGNOFF_MODE=$$mode VIEW_CORNER=slow \
	    $(call MEASURED,$(1) constraints $$mode) $(OPENROAD) flow/lib/handoff.tcl \
	    2>&1 | tee $(HANDOFF)/log/$(1)_$$mode.sdc.log > /dev/null || exit 1; \
	done
endef

# The partition's LEF and Liberty are its views, which the top was built with. Its early views, whose
# register-to-output arcs carry the earliest arrival for a chip's min analysis, are written here one corner a
# session from the model that its views come from.
$(eval $(call stamp,handoff,ru_port,flow/lib/open.tcl flow/lib/check.tcl flow/lib/handoff.tcl flow/lib/handoff_timing.tcl \
  flow/ru_port/setup.tcl \
  $(SDC_ru_port) $(PARTITION_VIEWS) $(BUILD)/ru_port/views/ru_port_typical.lib $(BUILD)/ru_port/final.odb \
  $(BUILD)/ru_port/final.v $(BUILD)/ru_port/final_pg.v $(BUILD)/ru_port/final.spef $(BUILD)/ru_port/final.gds))
$(call HANDOFF_VIEWS,ru_port) &: $(HANDOFF)/ru_port.hash
	$(call handoff_copies,ru_port)
	cp $(BUILD)/ru_port/views/ru_port.lef $(HANDOFF)/ru_port/ru_port.lef
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/ru_port/views/ru_port_$$corner.lib $(HANDOFF)/ru_port/; done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_SESSION,ru_port) HANDOFF_STEP=early VIEW_CORNER=$$corner \
	    $(call MEASURED,ru_port early $$corner) $(OPENROAD) flow/lib/handoff.tcl \
	    2>&1 | tee $(HANDOFF)/log/ru_port_$${corner}_early.lib.log > /dev/null || exit 1; \
	done
	$(call handoff_constraints,ru_port)

# the top's abstract, its Liberty and early Liberty one session a corner, and its constraints. The partition's
# early views serve the top's min analysis.
$(eval $(call stamp,handoff,thames_fhm,flow/lib/open.tcl flow/lib/check.tcl flow/lib/handoff.tcl flow/lib/handoff_lef.tcl \
  flow/lib/handoff_timing.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ru_port/ru_port_$(corner)_early.lib) \
  flow/thames_fhm/setup.tcl $(SDC_thames_fhm) $(VIEWS_thames_fhm) $(BLOCK_VIEWS)/ru_port_typical.lib \
  $(BUILD)/thames_fhm/final.odb $(BUILD)/thames_fhm/final.v $(BUILD)/thames_fhm/final_pg.v $(BUILD)/thames_fhm/final.spef \
  $(BUILD)/thames_fhm/final.gds))
$(call HANDOFF_VIEWS,thames_fhm) $(HANDOFF)/thames_fhm/thames_fhm_pins.csv &: $(HANDOFF)/thames_fhm.hash
	$(call handoff_copies,thames_fhm)
	$(call HANDOFF_SESSION,thames_fhm) VIEW_CORNER=slow $(call MEASURED,thames_fhm lef) $(OPENROAD) flow/lib/handoff_lef.tcl \
	  2>&1 | tee $(HANDOFF)/log/thames_fhm.lef.log > /dev/null
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_SESSION,thames_fhm) HANDOFF_STEP=liberty VIEW_CORNER=$$corner BLOCK_EARLY_VIEWS=$(HANDOFF) \
	    $(call MEASURED,thames_fhm liberty $$corner) $(OPENROAD) flow/lib/handoff.tcl \
	    2>&1 | tee $(HANDOFF)/log/thames_fhm_$$corner.lib.log > /dev/null || exit 1; \
	done
	$(call handoff_constraints,thames_fhm)

# the views against each other and against the netlists
$(eval $(call stamp,handoff,check,flow/scripts/check_views.py flow/scripts/view_timing.tcl flow/scripts/view_abstract.tcl \
  flow/ru_port/setup.tcl flow/thames_fhm/setup.tcl $(SDC_ru_port) $(SDC_thames_fhm) $(BUILD)/ru_port/final.odb \
  $(BUILD)/thames_fhm/final.odb $(call HANDOFF_VIEWS,ru_port) $(call HANDOFF_VIEWS,thames_fhm)))
$(HANDOFF)/check.txt: $(HANDOFF)/check.hash
	$(call MEASURED,check) $(PYTHON_EXE) flow/scripts/check_views.py $(HANDOFF) ru_port thames_fhm --build $(BUILD) \
	  | tee $@.new
	mv $@.new $@

handoff: $(HANDOFF)/check.txt
.PHONY: handoff
