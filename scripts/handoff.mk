# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/logs
HANDOFF_TIMEOUT ?= 3600
HANDOFF_RUN := scripts/run_check.sh
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
HANDOFF_STA := sta -no_init -exit

# The partition comes first, because the top's Liberty views read the partition's own
HANDOFF_LEVELS ?= fld_sector fld_top

# HANDOFF_SOURCE names another database stem (without .odb) for every level listed
HANDOFF_SOURCE ?=
HANDOFF_LEVEL ?= fld_sector
handoff_source = $(or $(HANDOFF_SOURCE),build/$(HANDOFF_LEVEL)/7_eco)
handoff_out = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)
handoff_log = $(HANDOFF_WORK)/$(HANDOFF_LEVEL)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).odb $(1).lef $(1).v $(1)_phys.v \
  $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib $(1)_slow.spef $(1)_typ.spef $(1)_fast.spef \
  $(1)_func.sdc $(1)_shift.sdc spares.txt)

HANDOFF_ENV = env LEVEL=$(HANDOFF_LEVEL) BUILD_DIR=$(handoff_out) ABSTRACT_DIR=$(HANDOFF_DIR)/fld_sector \
  HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_SOURCE=$(handoff_source) HANDOFF_OUT=$(handoff_out) \
  HANDOFF_WORK=$(handoff_log)

# Run one step with its own log, and show its verdict
handoff_step = @$(HANDOFF_RUN) $(handoff_log)/$(1).log $(HANDOFF_TIMEOUT) $(2) > /dev/null \
  || { grep -h '^FAIL' $(handoff_log)/$(1).log; exit 1; }; grep -h '^Note:\|^PASS' $(handoff_log)/$(1).log

.PHONY: handoff handoff-level handoff-fault

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$$level || exit 1; \
	done
	@echo "Hand-off files:"
	@status=0; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
	  if [ -s $$file ]; then printf "%12d  %s\n" $$(stat -c %s $$file) $$file; \
	  else echo "FAIL: handoff: $$file was not written"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "PASS: handoff of $(HANDOFF_LEVELS)"

# Views of one level, each corner and mode in its own session
handoff-level:
	@echo "$(HANDOFF_LEVEL): views from $(handoff_source).odb into $(handoff_out), logs in $(handoff_log)"
	@rm -rf $(handoff_out) $(handoff_log)
	@mkdir -p $(handoff_out) $(handoff_log)
	$(call handoff_step,layout,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff.tcl)
	$(call handoff_step,antenna,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -python scripts/handoff_lef_antenna.py)
	$(call handoff_step,timing_slow,$(HANDOFF_ENV) CORNERS=slow $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,timing_typ,$(HANDOFF_ENV) CORNERS=typ $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,timing_fast,$(HANDOFF_ENV) CORNERS=fast $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,sdc_func,$(HANDOFF_ENV) CORNERS=slow MODE=func $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_step,sdc_shift,$(HANDOFF_ENV) CORNERS=slow MODE=shift $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_step,sdc_func_check,$(HANDOFF_ENV) HANDOFF_SDC=$(handoff_out)/$(HANDOFF_LEVEL)_func.sdc $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)
	$(call handoff_step,sdc_shift_check,$(HANDOFF_ENV) HANDOFF_SDC=$(handoff_out)/$(HANDOFF_LEVEL)_shift.sdc $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)

# Show that the hand-off fails on a missing database and on an SDC name that matches nothing
# The second case reads the partition's written SDC, so it needs a finished hand-off of fld_sector.
HANDOFF_FAULTS := build/faults/handoff

handoff-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	@echo "Hand-off from a missing database"
	@if $(MAKE) --no-print-directory handoff HANDOFF_LEVELS=fld_sector HANDOFF_SOURCE=$(HANDOFF_FAULTS)/no_database \
	    HANDOFF_DIR=$(HANDOFF_FAULTS)/views > $(HANDOFF_FAULTS)/missing_database.log 2>&1; then \
	  echo "FAIL: handoff passed without a database"; exit 1; \
	fi
	@grep -h '^FAIL' $(HANDOFF_FAULTS)/missing_database.log
	@grep -q '^FAIL: handoff, fld_sector: missing $(HANDOFF_FAULTS)/no_database.odb' $(HANDOFF_FAULTS)/missing_database.log \
	  || { echo "FAIL: handoff did not name the missing database"; exit 1; }
	@echo "Read-back of an SDC with a pin that does not exist"
	@{ cat $(HANDOFF_DIR)/fld_sector/fld_sector_func.sdc && \
	  echo 'set_false_path -to [get_pins {u_no_such_register/D}]'; } > $(HANDOFF_FAULTS)/unmatched.sdc
	@if $(HANDOFF_RUN) $(HANDOFF_FAULTS)/unmatched.log $(HANDOFF_TIMEOUT) env HANDOFF_LEVEL=fld_sector \
	    HANDOFF_OUT=$(HANDOFF_DIR)/fld_sector HANDOFF_SDC=$(HANDOFF_FAULTS)/unmatched.sdc \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > /dev/null; then \
	  echo "FAIL: the read-back passed an unmatched pin"; exit 1; \
	fi
	@grep -q "^FAIL: handoff, fld_sector: .*unmatched.sdc gave [0-9]* warnings" $(HANDOFF_FAULTS)/unmatched.log \
	  || { echo "FAIL: the read-back did not report the unmatched pin"; grep -h '^FAIL' $(HANDOFF_FAULTS)/unmatched.log; exit 1; }
	@grep -h '^Warning\|^FAIL' $(HANDOFF_FAULTS)/unmatched.log
	@echo "PASS: handoff rejected the missing database and the unmatched pin"
