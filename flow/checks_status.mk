# MBIST_STATUS crossing with random first stages, and its planted fault

.PHONY: check-status-crossing check-status-crossing-fault

STATUS_DIR := build/status_crossing
STATUS_VERILATOR ?= verilator
STATUS_SEED ?= 1
# trials of each kind; the bench has the same by default
STATUS_TRIALS ?= +fast=4000 +medium=300 +slow=40 +late=600
# wall-clock limit of one run, beside the bench's own watchdog on simulated time
STATUS_TIMEOUT ?= 300
STATUS_SOURCES := tb/pni_sync_random.sv rtl/pni_reset_sync.sv rtl/pni_mbist_ctl.sv
STATUS_BUILD = $(STATUS_VERILATOR) --binary --timing --timescale 1ns/1ps --no-sched-zero-delay \
  -j $(NUM_THREADS) --top-module pni_status_tb -o pni_status_tb

# status_build DIR TAP: the bench with TAP as the pni_tap source
define status_build
@mkdir -p $(1)
$(STATUS_BUILD) -Mdir $(1)/obj $(STATUS_SOURCES) $(2) tb/pni_status_tb.sv >$(1)/build.log 2>&1 || \
  { tail -n 30 $(1)/build.log; exit 1; }
endef

# status_run DIR: runs the bench, shows its findings and summary, and fails
# unless the log's last line is BENCH PASS
define status_run
@rm -f $(1)/run.log
@start=$$(date +%s); \
timeout $(STATUS_TIMEOUT) $(1)/obj/pni_status_tb +seed=$(STATUS_SEED) $(STATUS_TRIALS) +verilator+quiet \
  >$(1)/run.log 2>&1 || echo "bench exit code $$?" >>$(1)/run.log; \
grep -E '^(pni_status_tb:|INCOHERENT|STALE|LIVENESS|ERROR|WATCHDOG|\(|trials:|captures|bench exit|BENCH)' \
  $(1)/run.log | head -n 40 || true; \
echo "run time $$(( $$(date +%s) - start )) s, log $(1)/run.log"; \
[ "$$(tail -n 1 $(1)/run.log)" = "BENCH PASS" ]
endef

$(STATUS_DIR)/rtl/obj/pni_status_tb: $(STATUS_SOURCES) rtl/pni_tap.sv tb/pni_status_tb.sv
	$(call status_build,$(STATUS_DIR)/rtl,rtl/pni_tap.sv)

check-status-crossing: $(STATUS_DIR)/rtl/obj/pni_status_tb
	$(call status_run,$(STATUS_DIR)/rtl)

# planted fault: a copy of the TAP whose Capture-DR loads the synchronized
# status word directly (the crossing before its repair); the bench must fail
# on it with an incoherent capture
$(STATUS_DIR)/fault/pni_tap.sv: rtl/pni_tap.sv
	@mkdir -p $(@D)
	sed 's/status_shift <= status;/status_shift <= status_sync;/' $< >$@
	@grep -q 'status_shift <= status_sync;' $@ || { echo "the planted fault did not apply"; rm -f $@; exit 1; }

$(STATUS_DIR)/fault/obj/pni_status_tb: $(STATUS_SOURCES) $(STATUS_DIR)/fault/pni_tap.sv tb/pni_status_tb.sv
	$(call status_build,$(STATUS_DIR)/fault,$(STATUS_DIR)/fault/pni_tap.sv)

check-status-crossing-fault: $(STATUS_DIR)/fault/obj/pni_status_tb
	$(call status_run,$(STATUS_DIR)/fault)
