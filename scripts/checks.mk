# PROJECT CHECKS
DESIGN        ?= tarija_gpm
BUILD_DIR     ?= build/$(DESIGN)
CHECK_DIR     ?= build/checks/$(DESIGN)
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_ENV      = env BUILD_DIR=$(BUILD_DIR) DESIGN=$(DESIGN) THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR)

CHECK_PLACED_STAGES := 6_eco 6_final 5_route 4_cts 3_place
CHECK_TREE_STAGES   := 6_eco 6_final 5_route 4_cts

# The most recently written database of the given stages. A stage left over from an earlier run is
# older than the stage that replaced it, so the time decides and not the stage number.
check_newest_db = $(firstword $(shell ls -t $(foreach stage,$(1),$(BUILD_DIR)/$(stage).odb) 2>/dev/null))

# Shell lines that stop with a failure when no database of the stages exists or openroad is missing
define check_database
db='$(call check_newest_db,$(1))'; \
if [ -z "$$db" ]; then echo "$(2) FAIL: none of $(1) under $(BUILD_DIR)"; exit 1; fi; \
command -v openroad >/dev/null || { echo "$(2) FAIL: openroad not installed"; exit 1; }; \
echo "$(2): $$db"
endef

# A check passes only with exit status 0 and its own PASS line
define check_verdict
if [ $$status -ne 0 ] || ! grep -q '^$(1) PASS' $(2); then echo "$(1) FAIL: see $(2)"; exit 1; fi
endef

.PHONY: check-own check-own-selftest check-scan-shift check-scan-shift-selftest \
        check-clock check-clock-selftest check-vt check-vt-selftest

check-own: check-scan-shift check-clock check-vt

check-own-selftest: check-scan-shift-selftest check-clock-selftest check-vt-selftest

# SCAN SHIFT
check-scan-shift:
	@$(call check_database,$(CHECK_PLACED_STAGES),SCAN SHIFT); \
	CHECK_DB=$$db CHECK_THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) scripts/scan_shift.sh

check-scan-shift-selftest:
	@$(call check_database,$(CHECK_PLACED_STAGES),SCAN SHIFT SELFTEST); \
	CHECK_DB=$$db CHECK_THREADS=$(CHECK_THREADS) CHECK_DIR=$(CHECK_DIR) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) scripts/scan_shift.sh --selftest

# CLOCK INSERTION AND PORT REGISTERS
check-clock:
	@mkdir -p $(CHECK_DIR)/SS $(CHECK_DIR)/FF
	@$(call check_database,$(CHECK_TREE_STAGES),CLOCK CHECK); \
	for corner in SS FF; do \
	  $(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/$$corner CLOCK_CORNER=$$corner CHECK_DB=$$db THREADS=2 \
	    openroad -no_init -threads 2 -exit scripts/clock_check.tcl > $(CHECK_DIR)/clock_check_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in SS FF; do \
	  log=$(CHECK_DIR)/clock_check_$$corner.log; grep '^clock:\|^CLOCK CHECK' $$log; \
	  grep -qx 'CLOCK CHECK PASS' $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "CLOCK CHECK FAIL: see $(CHECK_DIR)/clock_check_SS.log and _FF.log"; exit 1; fi; \
	echo "CLOCK CHECK PASS at SS and FF"

# Limits that the block misses must make both figures fail once measured, and limits of 10 ns must pass.
# A tree whose buffers are all SLVT, which moves the mean arrival by about 30 ps at SS, must fail the
# comparison with release 1.1, and the same tree with a 100 ps window must pass it.
check-clock-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@$(call check_database,$(CHECK_TREE_STAGES),CLOCK CHECK SELFTEST); \
	log=$(CHECK_DIR)/clock_check_selftest.log; \
	$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/selftest CHECK_DB=$$db CLOCK_INSERTION_CAP_PS=1 CLOCK_SPREAD_LIMIT_PS=0 \
	  $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log 2>&1; status=$$?; \
	grep '^clock:\|^CLOCK CHECK' $$log; \
	if [ $$status -eq 0 ] || ! grep -q '^clock: insertion delay .*cap 1 ps: FAIL' $$log \
	   || ! grep -q '^clock: port register spread .*limit 0 ps: FAIL' $$log || ! grep -qx 'CLOCK CHECK FAIL' $$log; then \
	  echo "CLOCK CHECK SELFTEST FAIL: limits that the block misses were not both reported"; exit 1; fi; \
	$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/selftest CHECK_DB=$$db CLOCK_INSERTION_CAP_PS=10000 CLOCK_SPREAD_LIMIT_PS=10000 \
	  $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log.wide 2>&1; status=$$?; \
	grep '^CLOCK CHECK' $$log.wide; \
	if [ $$status -ne 0 ] || ! grep -qx 'CLOCK CHECK PASS' $$log.wide; then \
	  echo "CLOCK CHECK SELFTEST FAIL: limits of 10 ns did not pass"; exit 1; fi; \
	$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/selftest CHECK_DB=$$db CLOCK_SPOIL=slvt_tree \
	  $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log.shifted 2>&1; status=$$?; \
	grep '^clock: spoil\|^clock: mean flop arrival .*release\|^CLOCK CHECK' $$log.shifted; \
	if [ $$status -eq 0 ] || ! grep -q '^clock: mean flop arrival .*limit 10 ps: FAIL' $$log.shifted; then \
	  echo "CLOCK CHECK SELFTEST FAIL: a shifted tree was not caught"; exit 1; fi; \
	$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/selftest CHECK_DB=$$db CLOCK_SPOIL=slvt_tree CLOCK_MEAN_WINDOW_PS=100 \
	  $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log.window 2>&1; status=$$?; \
	if ! grep -q '^clock: mean flop arrival .*limit 100 ps: PASS' $$log.window; then \
	  echo "CLOCK CHECK SELFTEST FAIL: the shifted tree within a 100 ps window did not pass the comparison"; exit 1; fi; \
	echo "CLOCK CHECK SELFTEST PASS: a 1 ps cap, a 0 ps spread limit and a tree shifted by SLVT buffers fail, wide limits pass"

# VT MIX
check-vt:
	@mkdir -p $(CHECK_DIR)
	@$(call check_database,$(CHECK_PLACED_STAGES),VT MIX); \
	CHECK_DB=$$db $(CHECK_OPENROAD) scripts/vt_mix.tcl > $(CHECK_DIR)/vt_mix.log 2>&1; status=$$?; \
	grep '^vt:\|^VT MIX' $(CHECK_DIR)/vt_mix.log; \
	$(call check_verdict,VT MIX,$(CHECK_DIR)/vt_mix.log)

check-vt-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call check_database,$(CHECK_PLACED_STAGES),VT MIX SELFTEST); \
	CHECK_DB=$$db $(CHECK_OPENROAD) scripts/vt_mix_selftest.tcl > $(CHECK_DIR)/vt_mix_selftest.log 2>&1; status=$$?; \
	grep '^vt\|^VT MIX' $(CHECK_DIR)/vt_mix_selftest.log; \
	$(call check_verdict,VT MIX SELFTEST,$(CHECK_DIR)/vt_mix_selftest.log)
