# Erromango-LSU build

BUILD := build/lsu
LOGS := $(BUILD)/logs
THREADS ?= 8
DIR_WAYS ?= 8
BUILD_DIR := $(BUILD)
export THREADS DIR_WAYS BUILD_DIR
export TMPDIR ?= /tmp

RTL := rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
KIT := flow/kit.tcl flow/openroad_setup.tcl

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

SYNTH_INPUTS = $(RTL) flow/synth.tcl flow/kit.tcl
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(KIT) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC)
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(KIT) flow/place.tcl flow/scan_stitch.tcl $(SDC)
CTS_INPUTS = $(BUILD)/3_place.odb $(KIT) flow/cts.tcl $(SDC)
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(KIT) flow/route.tcl $(SDC)
FINISH_INPUTS = $(BUILD)/5_route.odb $(KIT) flow/finish.tcl flow/hold_eco.tcl flow/vt_swap.tcl $(SDC)
GDS_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/stream_gds.py


.PHONY: all synth floorplan place cts route finish gds handoff check-handoff check-clock ci check-constraints check-floorplan check-reset check-scan check-vt check-formal faults faults-formal early signoff bench model clean

all: place

# Run a stage unless its output exists beside a digest of exactly these inputs.
# The digest covers file contents, not dates, so a fresh checkout keeps a valid stage.
# $(1) stage, $(2) output, $(3) input files, $(4) settings and tool version, $(5) command
define stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@for input in $(3); do \
	  if [ ! -f $$input ]; then echo "$(1): missing input $$input"; exit 1; fi; \
	done; \
	digest=$$( { echo "$(4)"; sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(2).sha256 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1): up to date, $(2)"; \
	else \
	  rm -f $(2).sha256; \
	  echo "$(1): running, log $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ( $(5) ) > $(LOGS)/$(1).log 2>&1 && [ -f $(2) ]; then \
	    echo $$digest > $(2).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, $(2)"; \
	  else \
	    echo "$(1): failed, last lines of $(LOGS)/$(1).log:"; \
	    tail -n 25 $(LOGS)/$(1).log; \
	    exit 1; \
	  fi; \
	fi
endef

# Synthesis
synth:
	$(call stage,1_synth,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),DIR_WAYS=$(DIR_WAYS) $(YOSYS_VERSION),yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area|^Flip-flops" $(BUILD)/reports/synth_stat.txt | sed 's/^ */synth: /'

# Floorplan, macros, pins, power grid and scan cells
floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) flow/floorplan.tcl)

# Global placement and scan stitch
place: floorplan
	$(call stage,3_place,$(BUILD)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) flow/place.tcl)

# Clock tree, then timing repair with the constraints read again
cts: place
	$(call stage,4_cts,$(BUILD)/4_cts.odb,$(CTS_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) flow/cts.tcl)

# Global and detailed routing on M2 to M7
route: cts
	$(call stage,5_route,$(BUILD)/5_route.odb,$(ROUTE_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) flow/route.tcl)

# Filler, final database, netlist, DEF and extracted timing, then the hold repair in both modes on the
# extracted parasitics, which buffers and reroutes only the endpoints below its margin, and the
# threshold-voltage swap that repairs the last setup misses without moving a cell or a wire
finish: route
	$(call stage,6_final,$(BUILD)/6_final.odb,$(FINISH_INPUTS),$(OPENROAD_VERSION),$(OPENROAD) flow/finish.tcl && $(OPENROAD) flow/hold_eco.tcl && $(OPENROAD) flow/vt_swap.tcl)

# GDS from the final DEF with the platform's layer map
gds: finish
	$(call stage,6_gds,$(BUILD)/6_final.gds,$(GDS_INPUTS),$(shell klayout -v),klayout -b -r flow/stream_gds.py -rd build_dir=$(BUILD))

# Clock insertion, skew and slew over every sink of the final layout
check-clock: finish
	@echo "check-clock: running, log $(LOGS)/check_clock.log"
	@CLOCK_CHECK_DB=$(BUILD)/6_final.odb CLOCK_CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) scripts/check_clock.tcl > $(LOGS)/check_clock.log 2>&1; \
	status=$$?; grep "^check_clock:" $(LOGS)/check_clock.log | grep -v "arrival \|slew " | tail -n 20; exit $$status

# Constraints, macros and supplies of the placed design, in each mode
check-constraints: place
	@failed=0; \
	for mode in func shift; do \
	  echo "check-constraints: $$mode mode, log $(LOGS)/check_constraints_$$mode.log"; \
	  MODE=$$mode $(OPENROAD) scripts/check_constraints_flow.tcl > $(LOGS)/check_constraints_$$mode.log 2>&1 || failed=1; \
	  grep "^check_constraints:" $(LOGS)/check_constraints_$$mode.log; \
	  grep -E "^(\[)?ERROR|^Error" $(LOGS)/check_constraints_$$mode.log; \
	done; \
	exit $$failed

# Floorplan and scan targets
check-floorplan: place
	@echo "check-floorplan: running, log $(LOGS)/check_floorplan.log"
	@$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	status=$$?; tail -n 30 $(LOGS)/check_floorplan.log; exit $$status

# Control outputs known after reset, four-state, on the synthesized netlist
check-reset: synth
	@echo "check-reset: running, log $(LOGS)/check_reset.log"
	@bash scripts/reset_x_sim.sh $(BUILD)/1_synth.v > $(LOGS)/check_reset.log 2>&1; \
	status=$$?; tail -n 5 $(LOGS)/check_reset.log; exit $$status

# Shift through every chain of the newest stage
check-scan: place
	@echo "check-scan: running, log $(LOGS)/check_scan.log"
	@bash scripts/scan_shift_sim.sh > $(LOGS)/check_scan.log 2>&1; \
	status=$$?; tail -n 20 $(LOGS)/check_scan.log; exit $$status

# SLVT share of CHECK_DB, or else of the newest stage
check-vt: place
	@database=$${CHECK_DB:-}; \
	if [ -z "$$database" ]; then \
	  for stage in 6_final 5_route 4_cts 3_place; do \
	    if [ -f $(BUILD)/$$stage.odb ]; then database=$(BUILD)/$$stage.odb; break; fi; \
	  done; \
	fi; \
	echo "check-vt: $$database"; \
	CHECK_DB=$$database $(OPENROAD) scripts/check_vt.tcl > $(LOGS)/check_vt.log 2>&1; \
	status=$$?; grep "^check_vt:" $(LOGS)/check_vt.log; exit $$status

# Register-port reset race, read data hold and error queue marks, proved on the RTL with SymbiYosys
FORMAL_BUILD := build/formal
FORMAL_CHECKS := reset_race read_hold queue_marks
check-formal:
	@mkdir -p $(LOGS)
	@echo "check-formal: running, logs $(LOGS)/check_formal_*.log"
	@failed=0; \
	for check in $(FORMAL_CHECKS); do \
	  if ! FORMAL_BUILD=$(FORMAL_BUILD) bash formal/run.sh $$check > $(LOGS)/check_formal_$$check.log 2>&1; then \
	    failed=1; \
	  fi; \
	  tail -n 1 $(LOGS)/check_formal_$$check.log | sed 's/^formal:/check-formal:/'; \
	done; \
	exit $$failed

# Planted faults of the project's own checks, each of which must make its check fail
faults: synth place
	@failed=0; \
	echo "faults: reset simulation with rst_n held inactive"; \
	bash scripts/reset_x_sim.sh --no-reset $(BUILD)/1_synth.v > $(LOGS)/fault_reset.log 2>&1 || failed=1; \
	echo "faults: scan shift with one chain link cut"; \
	bash scripts/scan_shift_sim.sh --cut-link > $(LOGS)/fault_scan.log 2>&1 || failed=1; \
	echo "faults: floorplan check with one scan input on the buffered scan enable"; \
	if CHECK_DB=$(BUILD)/3_place.odb PLANT_SCAN_FAULT=unstitched $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/fault_floorplan.log 2>&1 || \
	  ! grep -q "^check_floorplan: FAIL chains: 1 of .* scan flops still have SI on scan_en" $(LOGS)/fault_floorplan.log; then failed=1; fi; \
	echo "faults: SLVT share against a limit below zero"; \
	if CHECK_DB=$(BUILD)/3_place.odb SLVT_LIMIT_PCT=-1 $(OPENROAD) scripts/check_vt.tcl > $(LOGS)/fault_vt.log 2>&1; then failed=1; fi; \
	echo "faults: protocol models with planted rule faults"; \
	$(MAKE) --no-print-directory -C model faults > $(LOGS)/fault_model.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory faults-formal || failed=1; \
	if [ $$failed -eq 0 ]; then echo "faults: every planted fault was caught"; else echo "faults: a planted fault was missed or a run could not start"; fi; \
	exit $$failed

# Planted faults of the formal checks, each in a patched copy of the RTL
# $(1) check, $(2) patch under tests/cases, $(3) assertion that must fail
define formal_fault
	echo "faults: $(1) with $(2)"; \
	FORMAL_BUILD=$(FORMAL_BUILD) bash formal/run.sh $(1) tests/cases/$(2).patch $(3) > $(LOGS)/fault_formal_$(2).log 2>&1 || failed=1; \
	tail -n 1 $(LOGS)/fault_formal_$(2).log;
endef

faults-formal:
	@mkdir -p $(LOGS)
	@failed=0; \
	$(call formal_fault,reset_race,rp_fields_load_outside_reset,request_fields_loaded) \
	$(call formal_fault,reset_race,rp_read_held_load_outside_reset,read_held_loaded) \
	$(call formal_fault,reset_race,regs_read_data_load_outside_reset,read_data_loaded) \
	$(call formal_fault,read_hold,regs_handshake_cleared_by_reset,read_data_held) \
	$(call formal_fault,queue_marks,queue_contest_by_pipe_alone,higher_rank_enters) \
	$(call formal_fault,queue_marks,queue_promoted_every_cycle,older_closed) \
	$(call formal_fault,queue_marks,queue_mark_kept_on_completion,passed_unmarked) \
	$(call formal_fault,queue_marks,queue_no_kept_entry,entry_kept) \
	exit $$failed

# Constraints and taps by the sign-off command
early: place
	@echo "early: running, log $(LOGS)/early.log"
	@signoff run signoff/lsu.toml -j $(THREADS) --early $(BUILD)/3_place.odb > $(LOGS)/early.log 2>&1; \
	status=$$?; tail -n 40 $(LOGS)/early.log; exit $$status

# Flow through global placement with its checks, and the testbench with both ECOs' patches
ci:
	@failed=0; \
	if $(MAKE) --no-print-directory place; then \
	  echo "ci: place passed"; \
	  for target in check-constraints check-floorplan check-reset check-scan check-vt check-formal early byte-eco-bench; do \
	    if $(MAKE) --no-print-directory $$target; then echo "ci: $$target passed"; \
	    else echo "ci: $$target failed"; failed=$$((failed + 1)); fi; \
	  done; \
	else \
	  echo "ci: place failed"; failed=1; \
	fi; \
	exit $$failed

# Whole flow to GDS, the sign-off command and the project's own checks on the final layout, then each ECO
# level with the sign-off command and the same checks on its database
# The sign-off runs record their figures in runs/signoff.csv, which is committed after a whole run.
signoff: gds
	@failed=0; \
	for target in check-clock check-scan check-vt check-reset check-floorplan check-formal faults; do \
	  if CHECK_DB=$(BUILD)/6_final.odb $(MAKE) --no-print-directory $$target; then echo "signoff: $$target passed"; \
	  else echo "signoff: $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: signoff run, log $(LOGS)/signoff.log"; \
	signoff run signoff/lsu.toml -j $(THREADS) --record > $(LOGS)/signoff.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 60 $(LOGS)/signoff.log; \
	if ECO_RECORD=--record $(MAKE) --no-print-directory eco eco-bench eco-signoff; then echo "signoff: lsu_eco passed"; \
	else echo "signoff: lsu_eco failed"; failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory eco-checks; then echo "signoff: eco-checks passed"; \
	else echo "signoff: eco-checks failed"; failed=$$((failed + 1)); fi; \
	if ECO_RECORD=--record $(MAKE) --no-print-directory byte-eco byte-eco-bench byte-eco-bench-frozen byte-eco-signoff; then \
	  echo "signoff: lsu_byte_eco passed"; \
	else echo "signoff: lsu_byte_eco failed"; failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory byte-eco-checks; then echo "signoff: byte-eco-checks passed"; \
	else echo "signoff: byte-eco-checks failed"; failed=$$((failed + 1)); fi; \
	exit $$failed

# Hand-off views of a routed build: LEF, netlist, constraints by mode, SPEF, GDS and a timing model
# for each corner, each corner in a session of its own
# $(1) build folder, $(2) sign-off level
define handoff_views
	@mkdir -p $(1)/logs; \
	failed=0; \
	for view in abstract liberty:ss liberty:tt liberty:ff; do \
	  echo "handoff: $$view, log $(1)/logs/handoff_$${view#*:}.log"; \
	  if ! BUILD_DIR=$(1) VIEW=$${view%%:*} CORNER=$${view#*:} $(OPENROAD) flow/handoff.tcl \
	      > $(1)/logs/handoff_$${view#*:}.log 2>&1; then \
	    echo "handoff: $$view failed"; tail -n 10 $(1)/logs/handoff_$${view#*:}.log; failed=1; \
	  fi; \
	done; \
	python3 scripts/handoff_note.py build/signoff/$(2)/report.json $(1)/handoff $(2) || failed=1; \
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(1)/handoff || failed=1; \
	exit $$failed
endef

handoff: gds
	$(call handoff_views,$(BUILD),lsu)

# Every hand-off view of HANDOFF_DIR is written and not empty
HANDOFF_VIEWS := erromango_lsu.gds erromango_lsu.lef erromango_lsu.v erromango_lsu.spef \
  erromango_lsu_func.sdc erromango_lsu_shift.sdc erromango_lsu_ss.lib erromango_lsu_tt.lib erromango_lsu_ff.lib NOTE.txt
check-handoff:
	@test -n "$(HANDOFF_DIR)" || { echo "check-handoff: HANDOFF_DIR is not set"; exit 1; }
	@failed=0; \
	for file in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$file ]; then echo "check-handoff: $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) bytes"; \
	  else echo "check-handoff: FAIL $$file was not written"; failed=1; fi; \
	done; \
	exit $$failed

# Testbench runs
bench:
	bash tb/run.sh

# Protocol models
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# Extension parity ECO on the signed-off database, and the byte sign ECO on its database
include eco/Makefile.inc
include eco/byte_sign.inc
