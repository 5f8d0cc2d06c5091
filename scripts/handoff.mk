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

.PHONY: handoff handoff-level handoff-fault views-check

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
	$(call handoff_step,references_slow,$(HANDOFF_ENV) CORNERS=slow $(HANDOFF_STA) scripts/handoff_references.tcl)
	$(call handoff_step,references_typ,$(HANDOFF_ENV) CORNERS=typ $(HANDOFF_STA) scripts/handoff_references.tcl)
	$(call handoff_step,references_fast,$(HANDOFF_ENV) CORNERS=fast $(HANDOFF_STA) scripts/handoff_references.tcl)
	$(call handoff_step,timing_slow,$(HANDOFF_ENV) CORNERS=slow $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,timing_typ,$(HANDOFF_ENV) CORNERS=typ $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,timing_fast,$(HANDOFF_ENV) CORNERS=fast $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl)
	$(call handoff_step,arcs_slow,$(HANDOFF_ENV) HANDOFF_LIB=$(handoff_out)/$(HANDOFF_LEVEL)_slow.lib tclsh scripts/handoff_arcs.tcl)
	$(call handoff_step,arcs_typ,$(HANDOFF_ENV) HANDOFF_LIB=$(handoff_out)/$(HANDOFF_LEVEL)_typ.lib tclsh scripts/handoff_arcs.tcl)
	$(call handoff_step,arcs_fast,$(HANDOFF_ENV) HANDOFF_LIB=$(handoff_out)/$(HANDOFF_LEVEL)_fast.lib tclsh scripts/handoff_arcs.tcl)
	$(call handoff_step,sdc_func,$(HANDOFF_ENV) CORNERS=slow MODE=func $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_step,sdc_shift,$(HANDOFF_ENV) CORNERS=slow MODE=shift $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_step,sdc_func_check,$(HANDOFF_ENV) HANDOFF_SDC=$(handoff_out)/$(HANDOFF_LEVEL)_func.sdc $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)
	$(call handoff_step,sdc_shift_check,$(HANDOFF_ENV) HANDOFF_SDC=$(handoff_out)/$(HANDOFF_LEVEL)_shift.sdc $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)

# Show that the hand-off fails on a missing database, on an SDC name that matches nothing and on
# a top view without the decoder and MAC arcs
# The later cases read the written SDC and views, so they need a finished hand-off.
HANDOFF_FAULTS ?= build/faults/handoff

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
	@echo "Arc check of a top view whose dec_ and mac_ pins lost their arcs"
	@awk '/^ *pin\(/ { pin = ($$0 ~ /pin\("(dec|mac)_/) } \
	  pin && /^ *timing\(\) *\{/ { depth = 0; dropping = 1 } \
	  dropping { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) dropping = 0; next } \
	  { print }' $(HANDOFF_DIR)/fld_top/fld_top_slow.lib > $(HANDOFF_FAULTS)/no_divided_arcs.lib
	@if $(HANDOFF_RUN) $(HANDOFF_FAULTS)/no_divided_arcs.log $(HANDOFF_TIMEOUT) env HANDOFF_LEVEL=fld_top \
	    HANDOFF_LIB=$(HANDOFF_FAULTS)/no_divided_arcs.lib tclsh scripts/handoff_arcs.tcl > /dev/null; then \
	  echo "FAIL: the arc check passed a view without the dec_ and mac_ arcs"; exit 1; \
	fi
	@grep -q "^FAIL: handoff, fld_top: .*no_divided_arcs.lib has no arc against dclk on dec_" $(HANDOFF_FAULTS)/no_divided_arcs.log \
	  || { echo "FAIL: the arc check did not name the dec_ pins"; grep -h '^FAIL' $(HANDOFF_FAULTS)/no_divided_arcs.log; exit 1; }
	@grep -h '^FAIL' $(HANDOFF_FAULTS)/no_divided_arcs.log
	@echo "Partition view without its budget references"
	@rm -rf $(HANDOFF_FAULTS)/no_references && mkdir -p $(HANDOFF_FAULTS)/no_references
	@if $(HANDOFF_RUN) $(HANDOFF_FAULTS)/no_references.log $(HANDOFF_TIMEOUT) env LEVEL=fld_sector \
	    BUILD_DIR=$(HANDOFF_DIR)/fld_sector ABSTRACT_DIR=$(HANDOFF_DIR)/fld_sector HANDOFF_LEVEL=fld_sector \
	    HANDOFF_OUT=$(HANDOFF_DIR)/fld_sector HANDOFF_WORK=$(HANDOFF_FAULTS)/no_references CORNERS=slow \
	    $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > /dev/null; then \
	  echo "FAIL: the partition view was written without its budget references"; exit 1; \
	fi
	@grep -q "^FAIL: handoff, fld_sector slow view: missing $(HANDOFF_FAULTS)/no_references/fld_sector_slow_references.txt" \
	    $(HANDOFF_FAULTS)/no_references.log \
	  || { echo "FAIL: the view session did not name the missing references"; grep -h '^FAIL' $(HANDOFF_FAULTS)/no_references.log; exit 1; }
	@grep -h '^FAIL: handoff' $(HANDOFF_FAULTS)/no_references.log
	@echo "PASS: handoff rejected the missing database, the unmatched pin, the view without divided-clock arcs and the view without budget references"

# Compare the top's port timing from its view with flat timing of the same hand-off
# Each corner takes a flat session and then a session of the view alone. Both read the netlists
# and SPEF of HANDOFF_DIR, and the view session takes the flat session's mean clock arrivals.
VIEWS_DIR ?= build/views_check
VIEWS_CORNERS ?= slow fast
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEWS_SOURCE ?= $(or $(HANDOFF_SOURCE),build/fld_top/7_eco and build/fld_sector/7_eco)
VIEWS_RECORD ?= runs/fld_top/views_vs_flat_$(VIEWS_COMMIT).rst
# A hand-off folder with earlier views, whose untimed ports the record lists beside the new ones
VIEWS_BEFORE_DIR ?=
VIEWS_ENV = env REPORT_DIR=$(VIEWS_DIR) MODE=func \
  TOP_NETLIST=$(HANDOFF_DIR)/fld_top/fld_top.v SECTOR_NETLIST=$(HANDOFF_DIR)/fld_sector/fld_sector.v \
  TOP_SPEF_SLOW=$(HANDOFF_DIR)/fld_top/fld_top_slow.spef SECTOR_SPEF_SLOW=$(HANDOFF_DIR)/fld_sector/fld_sector_slow.spef \
  TOP_SPEF_FAST=$(HANDOFF_DIR)/fld_top/fld_top_fast.spef SECTOR_SPEF_FAST=$(HANDOFF_DIR)/fld_sector/fld_sector_fast.spef

views-check:
	@mkdir -p $(VIEWS_DIR)
	@status=0; pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	  { $(HANDOFF_RUN) $(VIEWS_DIR)/flat_$$corner.log $(HANDOFF_TIMEOUT) $(VIEWS_ENV) CORNER=$$corner \
	      $(HANDOFF_STA) scripts/port_timing_flat.tcl > /dev/null && \
	    $(HANDOFF_RUN) $(VIEWS_DIR)/view_$$corner.log $(HANDOFF_TIMEOUT) $(VIEWS_ENV) CORNER=$$corner \
	      VIEW_LIB=$(HANDOFF_DIR)/fld_top/fld_top_$$corner.lib $(HANDOFF_STA) scripts/port_timing_view.tcl > /dev/null; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^PASS:\|^FAIL:' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/flat_$(corner).log $(VIEWS_DIR)/view_$(corner).log) 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "FAIL: views check"; exit 1; fi
	@if [ -n "$(VIEWS_BEFORE_DIR)" ]; then \
	  corner=$(firstword $(VIEWS_CORNERS)); mkdir -p $(VIEWS_DIR)/before; \
	  $(VIEWS_ENV) REPORT_DIR=$(VIEWS_DIR)/before FLAT_RESULT=$(VIEWS_DIR)/flat_$$corner.txt CORNER=$$corner \
	    VIEW_LIB=$(VIEWS_BEFORE_DIR)/fld_top/fld_top_$$corner.lib $(HANDOFF_STA) scripts/port_timing_view.tcl \
	    > $(VIEWS_DIR)/before/view_$$corner.log 2>&1; \
	  grep -h '^PASS:\|^FAIL:' $(VIEWS_DIR)/before/view_$$corner.log | sed 's/^/Earlier view, /'; \
	  test -s $(VIEWS_DIR)/before/view_$$corner.txt || { echo "FAIL: views check, no result for the earlier view"; exit 1; }; \
	fi
	@env REPORT_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_RECORD=$(VIEWS_RECORD) \
	  VIEWS_COMMIT=$(VIEWS_COMMIT) HANDOFF_DIR=$(HANDOFF_DIR) \
	  VIEWS_SOURCE="$(VIEWS_SOURCE)" VIEWS_BEFORE=$(if $(VIEWS_BEFORE_DIR),$(VIEWS_DIR)/before) \
	  tclsh scripts/views_vs_flat.tcl
