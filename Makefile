DESIGN      ?= tarija_gpm
THREADS     ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
STAMPS      := $(BUILD_DIR)/stamps
LOGS        := $(BUILD_DIR)/logs
PLATFORM    := $(FLOW_HOME)/platforms/asap7
# Each level has its own setup. A speed grade's setup reads the block's first and holds only what
# differs, so the stamps hash the sections of both. The hook scripts are the block's at every level.
BASE_SETUP  := flow/tarija_gpm/setup.tcl
SETUP       := $(BASE_SETUP) $(filter-out $(BASE_SETUP),flow/$(DESIGN)/setup.tcl)
HOOKS       := flow/tarija_gpm
SIGNOFF     := signoff/$(DESIGN).toml
# A functional ECO level (LEVEL_eco1) starts from its base level's routed database and synthesizes the
# patched copy of the RTL; its setup reads the base level's
ECO_OF      := $(patsubst %_eco1,%,$(filter %_eco1,$(DESIGN)))
ifneq ($(ECO_OF),)
DESIGN_JSON := build/eco1/design.json
SETUP       := $(BASE_SETUP) $(filter-out $(BASE_SETUP),flow/$(ECO_OF)/setup.tcl) flow/$(DESIGN)/setup.tcl
endif
# The top module, which every level keeps
TOP         := tarija_gpm

export DESIGN THREADS DESIGN_JSON BUILD_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS    := yosys
KLAYOUT  := klayout -zz
# Detailed routes, ECO rounds, the views' sessions and full sign-off runs take 9 to 20 GB each: each
# holds one of two memory slots while it runs (scripts/mem_slot.sh gives the figures)
SLOT     := scripts/mem_slot.sh

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON_TCL  := flow/common.tcl
CELL_LEFS   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS    := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: mem-slot-test eco-src images-eco res-ready all synth floorplan place cts grt route final gds views views-commit views-top views-top-selftest eco signoff signoff-level early ci-place ci-place-grade check-lef check-lef-selftest \
        check-placed check-placed-selftest check-floorplan check-floorplan-selftest images images-routed ci gds-eco stamp-test clean FORCE
all: gds

# STAMPS
# A stage is redone when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ, so dates alone never start a stage. Only the hashes go into a
# stamp, not the paths, so a build folder reached by another path redoes nothing.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $@.sums
	@{ cut -d' ' -f1 $@.sums; awk -v keep='$(3)' -f flow/sections.awk $(SETUP) | sha256sum; } > $@.new; rm -f $@.sums
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Runs a stage with its log, and shows the end of the log when it fails
define run
	@mkdir -p $(LOGS)
	@echo "$(1): running"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; }
endef

# THE PATCHED COPY
# A functional ECO leaves the released sources as they are. Its RTL, model, testbench and case changes are
# patches in eco/, applied in order to a copy under build/, whose design file names the copy's files.
ECO_NAME    := eco1
ECO_SRC     := build/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f) design.json
$(ECO_SRC)/.inputs: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) scripts/eco_design.py > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; echo "eco-src: inputs changed"; fi
$(ECO_SRC)/design.json: $(ECO_SRC)/.inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@tar cf - $(ECO_BASE) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
eco-src: $(ECO_SRC)/design.json

# SYNTHESIS
ifeq ($(ECO_OF),)
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc.script,COMMON|SYNTHESIS)
else
# The patched copy's stamp holds the hashes of the released sources and of the patches
$(STAMPS)/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,synth,$(ECO_SRC)/.inputs flow/synth.tcl flow/abc.script,COMMON|SYNTHESIS)
endif
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
synth: $(BUILD_DIR)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,floorplan,$< $(COMMON_TCL) flow/scan.tcl flow/floorplan.tcl $(HOOKS)/floorplan.tcl $(HOOKS)/pdn.tcl $(CONSTRAINTS),COMMON|FLOORPLAN|POWER GRID)
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
floorplan: $(BUILD_DIR)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,place,$< $(COMMON_TCL) flow/scan.tcl flow/mirror.tcl flow/place.tcl $(HOOKS)/floorplan.tcl $(CONSTRAINTS),COMMON|PLACEMENT|TIMING REPAIR)
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
place: $(BUILD_DIR)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,cts,$< $(COMMON_TCL) flow/hold.tcl flow/cts.tcl $(HOOKS)/clock.tcl $(CONSTRAINTS),COMMON|PLACEMENT|TIMING REPAIR|CLOCK TREE)
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
cts: $(BUILD_DIR)/4_cts.odb

# ROUTING
$(STAMPS)/grt: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,grt,$< $(COMMON_TCL) flow/hold.tcl flow/global_route.tcl $(HOOKS)/clock.tcl $(CONSTRAINTS),COMMON|PLACEMENT|TIMING REPAIR|CLOCK TREE|ROUTING)
$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt
	$(call run,grt,$(OPENROAD) flow/global_route.tcl)
grt: $(BUILD_DIR)/5_1_grt.odb

$(STAMPS)/route: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,route,$< $(COMMON_TCL) flow/routed.tcl flow/detail_route.tcl $(CONSTRAINTS),COMMON|ROUTING)
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call run,route,$(SLOT) $(OPENROAD) flow/detail_route.tcl)
route: $(BUILD_DIR)/5_route.odb

# FINISHING
$(STAMPS)/final: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,final,$< $(COMMON_TCL) flow/routed.tcl flow/finish.tcl $(CONSTRAINTS),COMMON|ROUTING)
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final
	$(call run,final,$(OPENROAD) flow/finish.tcl)
final: $(BUILD_DIR)/6_final.odb

$(STAMPS)/gds: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,gds,$(BUILD_DIR)/6_final.def flow/gds.py $(CELL_GDS),COMMON)
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds
	$(call run,gds,$(KLAYOUT) -r flow/gds.py -rd platform=$(PLATFORM) -rd design=$(TOP) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@)
gds: $(BUILD_DIR)/6_final.gds

# HAND-OFF VIEWS
# Each corner's model in a session of its own, then the constraints of each mode; the LEF and
# Liberty files are committed under views/ and sign-off compares them with these
VIEWS_DB := $(BUILD_DIR)/6_eco.odb
$(STAMPS)/views: $(VIEWS_DB) FORCE
	$(call stamp,views,$< $(COMMON_TCL) flow/views.tcl flow/views_pins.tcl flow/views_model.tcl flow/views_sdc.tcl $(CONSTRAINTS),COMMON)
$(BUILD_DIR)/views/.done: $(STAMPS)/views
	$(call run,views_SS,env VIEW_CORNER=SS VIEW_DB=$(VIEWS_DB) $(SLOT) $(OPENROAD) flow/views.tcl)
	$(call run,views_FF,env VIEW_CORNER=FF VIEW_DB=$(VIEWS_DB) $(SLOT) $(OPENROAD) flow/views.tcl)
	$(call run,views_func,env VIEW_MODE=func VIEW_DB=$(VIEWS_DB) $(OPENROAD) flow/views_sdc.tcl)
	$(call run,views_shift,env VIEW_MODE=shift VIEW_DB=$(VIEWS_DB) $(OPENROAD) flow/views_sdc.tcl)
	@touch $@
views: $(BUILD_DIR)/views/.done $(BUILD_DIR)/6_eco.gds

# Copies the built LEF and Liberty into views/ for a commit
VIEWS_LIBS := $(foreach corner,SS FF,$(foreach side,max min,$(DESIGN)_$(corner)_$(side).lib))
views-commit: $(BUILD_DIR)/views/.done
	mkdir -p views
	cp $(BUILD_DIR)/views/$(DESIGN).lef $(addprefix $(BUILD_DIR)/views/,$(VIEWS_LIBS)) views/

# THE VIEWS AT AN INTEGRATING LEVEL
# The block's own port timing at each corner, two sessions side by side at two threads each, then a
# small top that reads only the abstract and one corner's model under the specification's budgets
VIEWS_TOP := $(BUILD_DIR)/views_top
VIEWS_TOP_ENV = env VIEWS_LEF=$(BUILD_DIR)/views/$(DESIGN).lef VIEWS_WORK=$(VIEWS_TOP) THREADS=1
views-top: $(BUILD_DIR)/views/.done
	@mkdir -p $(VIEWS_TOP)
	@for corner in SS FF; do \
	  env VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(BUILD_DIR)/views/$(DESIGN)_$$corner.spef \
	    VIEWS_BLOCK_OUT=$(VIEWS_TOP)/block_$$corner.tsv THREADS=2 \
	    openroad -no_init -threads 2 -exit scripts/views_block.tcl > $(VIEWS_TOP)/block_$$corner.log 2>&1 & \
	done; wait
	@status=0; for corner in SS FF; do \
	  log=$(VIEWS_TOP)/block_$$corner.log; grep '^VIEWS BLOCK' $$log || { tail -5 $$log; status=1; }; \
	  grep -q '^VIEWS BLOCK PASS' $$log || status=1; \
	done; [ $$status -eq 0 ]
	@status=0; for corner in SS FF; do \
	  log=$(VIEWS_TOP)/top_$$corner.log; \
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=$$corner VIEWS_LIB_MAX=$(BUILD_DIR)/views/$(DESIGN)_$${corner}_max.lib \
	    VIEWS_LIB_MIN=$(BUILD_DIR)/views/$(DESIGN)_$${corner}_min.lib VIEWS_BLOCK=$(VIEWS_TOP)/block_$$corner.tsv \
	    openroad -no_init -threads 1 -exit scripts/views_top.tcl > $$log 2>&1 || status=1; \
	  grep '^views:\|^VIEWS TOP' $$log || tail -5 $$log; \
	  grep -q '^VIEWS TOP PASS' $$log || status=1; \
	done; [ $$status -eq 0 ]
	@python3 scripts/views_table.py $(VIEWS_TOP)/compare_SS.tsv $(VIEWS_TOP)/compare_FF.tsv > $(VIEWS_TOP)/table.rst
	@cat $(VIEWS_TOP)/table.rst

# A missing model, a model without one of the block's ports, and a model with one arc 5 ps ahead of
# the block must each fail. The arc is that of the port check where the model lies closest to the block.
VIEWS_SPOILS := missing spoiled optimistic
views-top-selftest: views-top
	@sed '/^    pin("res_valid") {/,/^    }/d' $(BUILD_DIR)/views/$(DESIGN)_SS_max.lib > $(VIEWS_TOP)/spoiled_SS_max.lib
	@python3 scripts/views_spoil.py $(VIEWS_TOP)/compare_SS.tsv $(BUILD_DIR)/views/$(DESIGN)_SS 5 $(VIEWS_TOP)/optimistic_SS
	@passed=0; failed=0; for spoil in $(VIEWS_SPOILS); do \
	  log=$(VIEWS_TOP)/selftest_$$spoil.log; max=$(BUILD_DIR)/views/$(DESIGN)_SS_max.lib; min=$(BUILD_DIR)/views/$(DESIGN)_SS_min.lib; \
	  case $$spoil in \
	    missing) max=$(VIEWS_TOP)/missing_SS_max.lib ;; \
	    spoiled) max=$(VIEWS_TOP)/spoiled_SS_max.lib ;; \
	    optimistic) max=$(VIEWS_TOP)/optimistic_SS_max.lib; min=$(VIEWS_TOP)/optimistic_SS_min.lib ;; \
	  esac; \
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=SS VIEWS_LIB_MAX=$$max VIEWS_LIB_MIN=$$min VIEWS_BLOCK=$(VIEWS_TOP)/block_SS.tsv \
	    openroad -no_init -threads 1 -exit scripts/views_top.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^VIEWS TOP FAIL' $$log; then echo "caught $$spoil: $$(grep -m1 '^VIEWS TOP FAIL' $$log)"; passed=$$((passed + 1)); \
	  else echo "MISSED $$spoil"; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ECO
# A round of repair on the final database, written as 6_eco.odb beside it; sign-off and the views use it
ifeq ($(ECO_OF),)
$(STAMPS)/eco: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,eco,$< $(COMMON_TCL) flow/hold.tcl flow/eco.tcl flow/routed.tcl flow/scan.tcl $(HOOKS)/eco.tcl $(HOOKS)/clock.tcl $(CONSTRAINTS),COMMON|ROUTING|ECO)
# The router can stop on a pin without an access point (DRT-1231) on a net that the edits did not touch.
# The stage then runs again, with the nets of the pins named so far routed afresh, up to three times.
$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS); rm -f $(BUILD_DIR)/eco_access_pins.txt; \
	for attempt in 1 2 3; do \
	  echo "eco: running (attempt $$attempt)"; mkdir -p build; \
	  if env ECO_START=6_final.odb flock build/.eco.lock $(SLOT) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1; then exit 0; fi; \
	  cp $(LOGS)/eco.log $(LOGS)/eco_attempt$$attempt.log; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/eco.log); \
	  if [ -z "$$pins" ]; then tail -40 $(LOGS)/eco.log; echo "eco: failed, see $(LOGS)/eco.log"; exit 1; fi; \
	  echo "eco: no access point on $$pins"; echo "$$pins" >> $(BUILD_DIR)/eco_access_pins.txt; \
	done; echo "eco: failed after three attempts, see $(LOGS)/eco_attempt3.log"; exit 1
else
# THE FUNCTIONAL ECO
# One round on the base level's routed database, which that level's own make builds. The round repairs
# with sign-off's extraction of the base database, which a partial sign-off run of the base writes.
ECO_BASE_DB         := build/$(ECO_OF)/6_eco.odb
ECO_BASE_PARASITICS := $(BUILD_DIR)/base_parasitics
$(STAMPS)/eco_base: FORCE
	@test -f $(ECO_BASE_DB) || { echo "eco: no $(ECO_BASE_DB); build the level $(ECO_OF) first"; exit 1; }
	$(call stamp,eco_base,$(ECO_BASE_DB) signoff/$(ECO_OF).toml,COMMON)
$(ECO_BASE_PARASITICS)/parasitics/SS.spef: $(STAMPS)/eco_base
	$(call run,eco_base_parasitics,signoff run signoff/$(ECO_OF).toml --only parasitics -D layout=6_eco -j $(THREADS) --out $(ECO_BASE_PARASITICS))
	@test -f $@ && test -f $(ECO_BASE_PARASITICS)/parasitics/FF.spef || { echo "eco: no base parasitics in $(ECO_BASE_PARASITICS)"; exit 1; }
$(STAMPS)/eco: $(BUILD_DIR)/1_synth.v $(STAMPS)/eco_base FORCE
	$(call stamp,eco,$< $(STAMPS)/eco_base $(COMMON_TCL) flow/hold.tcl flow/routed.tcl flow/scan.tcl flow/eco1.tcl flow/eco_patch.py flow/eco1_registers.tcl $(CONSTRAINTS),COMMON|TIMING REPAIR|ROUTING)
# The detailed route of a round takes about 15 GB, so every ECO round, the base levels' too, takes turns (flock)
$(BUILD_DIR)/eco1_round1.odb: $(STAMPS)/eco $(ECO_BASE_PARASITICS)/parasitics/SS.spef
	@mkdir -p build
	$(call run,eco,env ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_PARASITICS=$(ECO_BASE_PARASITICS)/parasitics flock build/.eco.lock $(SLOT) $(OPENROAD) flow/eco1.tcl)
# The second round repairs what still misses with sign-off's extraction of the first round's routed
# database, in which the patch's nets have their wires; where nothing misses it keeps the first round's
ECO_ROUND1_PARASITICS := $(BUILD_DIR)/round1_parasitics
$(ECO_ROUND1_PARASITICS)/parasitics/SS.spef: $(BUILD_DIR)/eco1_round1.odb
	$(call run,eco_round1_parasitics,signoff run $(SIGNOFF) --only parasitics -D layout=eco1_round1 -j $(THREADS) --out $(ECO_ROUND1_PARASITICS))
	@test -f $@ && test -f $(ECO_ROUND1_PARASITICS)/parasitics/FF.spef || { echo "eco: no round 1 parasitics in $(ECO_ROUND1_PARASITICS)"; exit 1; }
$(STAMPS)/eco_round2: $(STAMPS)/eco FORCE
	$(call stamp,eco_round2,$< $(COMMON_TCL) flow/routed.tcl flow/eco1_round2.tcl $(CONSTRAINTS),COMMON|TIMING REPAIR|ROUTING)
$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco_round2 $(ECO_ROUND1_PARASITICS)/parasitics/SS.spef
	$(call run,eco_round2,env ECO_ROUND1_PARASITICS=$(ECO_ROUND1_PARASITICS)/parasitics flock build/.eco.lock $(SLOT) $(OPENROAD) flow/eco1_round2.tcl)
endif
eco: $(BUILD_DIR)/6_eco.odb

# The res_ready paths in the functional mode at SS, on the base database, on the patch before routing
# (with the base database's extraction) and on the ECO level's database with its own sign-off extraction
ifneq ($(ECO_OF),)
RES_READY_RUNS := base:$(ECO_BASE_DB):$(ECO_BASE_PARASITICS)/parasitics/SS.spef \
                  placed:$(BUILD_DIR)/eco1_placed.odb:$(ECO_BASE_PARASITICS)/parasitics/SS.spef \
                  signoff:$(BUILD_DIR)/6_eco.odb:build/signoff/$(DESIGN)/parasitics/SS.spef
res-ready:
	@status=0; for run in $(RES_READY_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; db=$${rest%%:*}; spef=$${rest#*:}; \
	  env REPORT_DB=$$db REPORT_SPEF=$$spef REPORT_OUT=$(BUILD_DIR)/reports/res_ready_$$name.txt THREADS=2 \
	    openroad -no_init -threads 2 -exit scripts/res_ready.tcl > $(LOGS)/res_ready_$$name.log 2>&1 || status=1; \
	  grep -q '^RES_READY DONE' $(LOGS)/res_ready_$$name.log || { echo "res_ready $$name: FAIL, see $(LOGS)/res_ready_$$name.log"; status=1; }; \
	  echo "res_ready $$name: $$(grep '^res_ready:' $(LOGS)/res_ready_$$name.log)"; \
	done; exit $$status
endif

$(STAMPS)/gds_eco: $(BUILD_DIR)/6_eco.odb FORCE
	$(call stamp,gds_eco,$(BUILD_DIR)/6_eco.def flow/gds.py $(CELL_GDS),COMMON)
$(BUILD_DIR)/6_eco.gds: $(STAMPS)/gds_eco
	$(call run,gds_eco,$(KLAYOUT) -r flow/gds.py -rd platform=$(PLATFORM) -rd design=$(TOP) \
	  -rd in_def=$(BUILD_DIR)/6_eco.def -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd out=$@)
gds-eco: $(BUILD_DIR)/6_eco.gds


# CHECKS
# The three modes are checked side by side, two threads each
CHECK_MODES := flow func shift
check-placed: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOGS)
	@for mode in $(CHECK_MODES); do \
	  THREADS=2 CHECK_MODE=$$mode openroad -no_init -threads 2 -exit flow/check_placed.tcl > $(LOGS)/check_placed_$$mode.log 2>&1 & \
	done; wait
	@status=0; for mode in $(CHECK_MODES); do \
	  tail -1 $(LOGS)/check_placed_$$mode.log; \
	  if grep -E "not found|no valid objects" $(LOGS)/check_placed_$$mode.log; then echo "check-placed $$mode: a constraint matches nothing"; status=1; fi; \
	  if ! tail -1 $(LOGS)/check_placed_$$mode.log | grep -q "constraints complete"; then grep FAIL $(LOGS)/check_placed_$$mode.log; status=1; fi; \
	done; exit $$status

# Each spoiled input must fail the gate
CHECK_SPOILS := supply macro endpoint unmatched
check-placed-selftest: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOGS)
	@for spoil in $(CHECK_SPOILS); do \
	  THREADS=2 CHECK_MODE=func CHECK_SPOIL=$$spoil openroad -no_init -threads 2 -exit flow/check_placed.tcl > $(LOGS)/check_placed_spoil_$$spoil.log 2>&1 & \
	done; wait
	@passed=0; failed=0; for spoil in $(CHECK_SPOILS); do \
	  log=$(LOGS)/check_placed_spoil_$$spoil.log; \
	  if grep -qE "^FAIL|not found|no valid objects" $$log && ! tail -1 $$log | grep -q "constraints complete"; then \
	    echo "caught $$spoil: $$(grep -m1 -E '^FAIL|not found' $$log)"; passed=$$((passed + 1)); \
	  else echo "MISSED $$spoil"; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ifeq ($(ECO_OF),)
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
else
# An ECO level is judged on its routed database against its base level's floorplan
check-floorplan: $(BUILD_DIR)/6_eco.odb
	env CHECK_PLACED_DB=$(BUILD_DIR)/6_eco.odb CHECK_FLOORPLAN_DB=build/$(ECO_OF)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
endif

check-floorplan-selftest: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan_selftest.tcl

early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/3_place.odb

ci-place: check-placed check-placed-selftest check-floorplan check-floorplan-selftest early

# Stamps of a fully built folder: reached by another path nothing is redone, and one changed input
# redoes its stage and those after it. Stages never run, and the folder itself is only read.
stamp-test:
	scripts/stamp_test.sh

# The memory slots: a third job waits for one of two, exit statuses come back, and three slots fail the test
mem-slot-test:
	scripts/mem_slot_test.sh

# The README's test command, which CI runs
ci:
	scripts/ci.sh

# THE RELEASED ABSTRACT
# Every level keeps release 1.1's outline and pins, so that the core's floorplan does not change
RELEASED_LEF := views/tarija_gpm.lef
check-lef: $(BUILD_DIR)/views/.done
	python3 scripts/lef_pins.py $(RELEASED_LEF) $(BUILD_DIR)/views/$(DESIGN).lef

check-lef-selftest:
	python3 scripts/lef_pins.py --selftest $(RELEASED_LEF)

# SIGN-OFF
# One level: the block, sign-off, then the project's own checks of what sign-off does not measure. The own
# checks run whatever sign-off's verdict, and the target fails if either fails. RECORD=1 renews the level's
# rows of runs/signoff.csv, and recording runs of two levels then take turns (flock), since each rewrites the
# file; without it the record check holds the level to its rows. RELEASE=1 runs sign-off with --release,
# the release bars, which also judge the record; it cannot record.
RECORD  ?=
RELEASE ?=
ifneq ($(RELEASE),)
ifneq ($(RECORD)$(ECO_RECORD),)
$(error RELEASE=1 cannot record: leave out RECORD and ECO_RECORD)
endif
endif
signoff-level: gds-eco views
	@status=0; \
	$(if $(RECORD),flock build/.signoff.lock) $(SLOT) signoff run $(SIGNOFF) -j $(THREADS) -D layout=6_eco $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) -f scripts/checks.mk check-own || status=1; \
	$(MAKE) check-lef check-lef-selftest || status=1; \
	$(MAKE) views-top-selftest || status=1; \
	$(if $(ECO_OF),$(MAKE) res-ready || status=1;) \
	exit $$status

# Both levels side by side from the same RTL, each with its own build folder. Each level's ECO level
# synthesizes the patched copy meanwhile, and starts its round once its base level's routed database is
# there, beside that level's own sign-off. Then the checks of the RTL itself (four-state reset, freeze
# check, lane token proof), which are the same for both levels, and the four-state reset and freeze
# check of the patched copy.
# ECO_RECORD=1 records the ECO levels' rows of runs/signoff.csv, and the base levels are held to theirs.
# RELEASE=1 runs every level's sign-off with --release. Heavy stages of the four levels take turns for
# memory (SLOT above), so at most two run at a time.
LEVELS     := tarija_gpm tarija_gpm_1300mhz
ECO_LEVELS := $(addsuffix _eco1,$(LEVELS))
ECO_RECORD ?=
signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory eco-src
	@pids=""; for level in $(LEVELS); do \
	  ( status=0; eco=$${level}_eco1; \
	    $(MAKE) --no-print-directory synth DESIGN=$$eco BUILD_DIR=build/$$eco > build/signoff-$$eco.log 2>&1 & synth=$$!; \
	    $(MAKE) --no-print-directory eco DESIGN=$$level BUILD_DIR=build/$$level > build/signoff-$$level.log 2>&1 || status=1; \
	    wait $$synth || status=1; \
	    [ $$status -eq 0 ] || exit 1; \
	    $(MAKE) --no-print-directory signoff-level DESIGN=$$level BUILD_DIR=build/$$level $(if $(RELEASE),RELEASE=1) >> build/signoff-$$level.log 2>&1 & base=$$!; \
	    $(MAKE) --no-print-directory signoff-level DESIGN=$$eco BUILD_DIR=build/$$eco $(if $(ECO_RECORD),RECORD=1) $(if $(RELEASE),RELEASE=1) >> build/signoff-$$eco.log 2>&1 || status=1; \
	    wait $$base || status=1; \
	    exit $$status ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS) $(ECO_LEVELS); do echo "=== $$level (build/signoff-$$level.log)"; cat build/signoff-$$level.log; done; \
	scripts/xcheck.sh || status=1; \
	scripts/freeze_check.sh || status=1; \
	scripts/token_proof.sh || status=1; \
	scripts/xcheck.sh $(ECO_SRC)/rtl || status=1; \
	FREEZE_COPY=$(ECO_SRC) scripts/freeze_check.sh $(ECO_SRC)/rtl || status=1; \
	exit $$status

# CI: the grade to its placed database and its early sign-off
ci-place-grade:
	$(MAKE) early check-floorplan DESIGN=tarija_gpm_1300mhz BUILD_DIR=build/tarija_gpm_1300mhz

images: $(BUILD_DIR)/3_place.odb
	@mkdir -p runs/img
	env IMAGE_DB=$(BUILD_DIR)/3_place.odb IMAGE_OUT=runs/img/place.png $(OPENROAD) flow/image.tcl

images-routed: $(BUILD_DIR)/6_eco.odb
	@mkdir -p runs/img
	env IMAGE_DB=$(BUILD_DIR)/6_eco.odb IMAGE_OUT=runs/img/route.png IMAGE_ROUTING=1 $(OPENROAD) flow/image.tcl

# An ECO level's routed picture with the round's added cells highlighted
images-eco: $(BUILD_DIR)/6_eco.odb
	@mkdir -p runs/img
	env IMAGE_DB=$(BUILD_DIR)/6_eco.odb IMAGE_CELLS=$(BUILD_DIR)/reports/eco1_cells.txt IMAGE_OUT=runs/img/$(DESIGN).png $(OPENROAD) flow/eco1_image.tcl

clean:
	rm -rf $(BUILD_DIR)
