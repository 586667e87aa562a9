# Extension parity ECO

ECO_BUILD := build/lsu_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SOURCES := rtl tb models design.json
ECO_PATCHES := eco/extension_parity.patch eco/extension_parity_tb.patch
FROZEN_BUILD := build/lsu

.PHONY: eco-src eco-bench eco-bench-frozen eco-synth eco-compare eco eco-signoff eco-checks

# Copy the sources and apply both patches
# The copy gets build/tb as a link to $(ECO_BUILD)/tb, so that its own tb/run.sh builds there.
eco-src:
	@echo "eco-src: copying $(ECO_SOURCES) to $(ECO_BUILD)/src"
	@rm -rf $(ECO_BUILD)/src
	@mkdir -p $(ECO_BUILD)/src/build $(ECO_BUILD)/tb $(ECO_LOGS)
	@cp -r $(ECO_SOURCES) $(ECO_BUILD)/src/
	@ln -s ../../tb $(ECO_BUILD)/src/build/tb
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src < $$patch_file || exit 1; \
	done

# Run the testbench on the patched copy
eco-bench: eco-src
	@echo "eco-bench: patched RTL and testbench, logs in $(ECO_BUILD)/tb"
	@bash $(ECO_BUILD)/src/tb/run.sh

# Run the patched testbench on the frozen RTL, which must fail it
# Only the failing runs count, so a build that breaks fails this target too.
eco-bench-frozen:
	@echo "eco-bench-frozen: frozen RTL against the patched testbench, logs in $(ECO_BUILD)/tb_frozen"
	@rm -rf $(ECO_BUILD)/frozen_src
	@mkdir -p $(ECO_BUILD)/frozen_src/build $(ECO_BUILD)/tb_frozen
	@cp -r $(ECO_SOURCES) $(ECO_BUILD)/frozen_src/
	@ln -s ../../tb_frozen $(ECO_BUILD)/frozen_src/build/tb
	@patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/frozen_src < eco/extension_parity_tb.patch
	@bash $(ECO_BUILD)/frozen_src/tb/run.sh > $(ECO_BUILD)/tb_frozen/run.log 2>&1; \
	cat $(ECO_BUILD)/tb_frozen/run.log; \
	if grep -q "^build: done" $(ECO_BUILD)/tb_frozen/run.log && grep -q "^FAIL " $(ECO_BUILD)/tb_frozen/run.log; then \
	  echo "eco-bench-frozen: the frozen RTL fails the patched testbench, as it must"; \
	else \
	  echo "eco-bench-frozen: FAIL the frozen RTL was not caught"; exit 1; \
	fi

# Synthesize the patched copy
# flow/synth.tcl reads rtl/ and flow/kit.tcl from the working folder and writes to BUILD_DIR, so it
# runs unchanged from the copy with the kit script beside it.
eco-synth: eco-src
	@echo "eco-synth: running, log $(ECO_LOGS)/1_synth.log"
	@mkdir -p $(ECO_BUILD)/src/flow
	@cp flow/kit.tcl $(ECO_BUILD)/src/flow/
	@cd $(ECO_BUILD)/src && BUILD_DIR=$(abspath $(ECO_BUILD)) TMPDIR=/tmp \
	  yosys -c $(CURDIR)/flow/synth.tcl > $(abspath $(ECO_LOGS))/1_synth.log 2>&1 || \
	  { echo "eco-synth: failed, last lines of $(ECO_LOGS)/1_synth.log:"; tail -n 25 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep "^synth:" $(ECO_LOGS)/1_synth.log | sed 's/^synth:/eco-synth:/'

# Find the registers whose next state the patch changes
eco-compare: synth eco-synth
	@echo "eco-compare: frozen against patched netlist, log $(ECO_LOGS)/compare.log"
	@mkdir -p $(ECO_BUILD)/reports
	@REFERENCE_NETLIST=$(FROZEN_BUILD)/1_synth.v REVISED_NETLIST=$(ECO_BUILD)/1_synth.v \
	  REPORT_FILE=$(ECO_BUILD)/reports/changed_registers.tsv TMPDIR=/tmp \
	  yosys -c eco/compare_registers.tcl > $(ECO_LOGS)/compare.log 2>&1 || \
	  { echo "eco-compare: failed, last lines of $(ECO_LOGS)/compare.log:"; tail -n 25 $(ECO_LOGS)/compare.log; exit 1; }
	@sed 's/^/eco-compare: differs: /' $(ECO_BUILD)/reports/changed_registers.tsv

# Change the frozen database, then compare its netlist with the patched one
eco: eco-compare
	@echo "eco: running, log $(ECO_LOGS)/eco.log"
	@BUILD_DIR=$(ECO_BUILD) FROZEN_DIR=$(FROZEN_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco.tcl \
	  > $(ECO_LOGS)/eco.log 2>&1 || \
	  { echo "eco: failed, last lines of $(ECO_LOGS)/eco.log:"; tail -n 25 $(ECO_LOGS)/eco.log; exit 1; }
	@grep -E "^eco:" $(ECO_LOGS)/eco.log | grep -v -E "s  (added|placed) "
	@echo "eco: threshold-voltage swap on the rerouted database, log $(ECO_LOGS)/vt_swap.log"
	@BUILD_DIR=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/vt_swap.tcl > $(ECO_LOGS)/vt_swap.log 2>&1 || \
	  { echo "eco: the swap failed, last lines of $(ECO_LOGS)/vt_swap.log:"; tail -n 25 $(ECO_LOGS)/vt_swap.log; exit 1; }
	@grep -E "^vt_swap:" $(ECO_LOGS)/vt_swap.log | sed 's/^/eco: /'
	@if grep -q "wrote 6_final.odb" $(ECO_LOGS)/vt_swap.log; then \
	  echo "eco: streaming the GDS again"; \
	  klayout -b -r flow/stream_gds.py -rd build_dir=$(ECO_BUILD) > $(ECO_LOGS)/stream.log 2>&1 || \
	  { echo "eco: the GDS stream failed"; tail -n 25 $(ECO_LOGS)/stream.log; exit 1; }; \
	fi
	@echo "eco: ECO netlist against patched netlist, log $(ECO_LOGS)/check.log"
	@REFERENCE_NETLIST=$(ECO_BUILD)/1_synth.v REVISED_NETLIST=$(ECO_BUILD)/6_final.v \
	  REPORT_FILE=$(ECO_BUILD)/reports/eco_differs.tsv TMPDIR=/tmp \
	  yosys -c eco/compare_registers.tcl > $(ECO_LOGS)/check.log 2>&1 || \
	  { echo "eco: the comparison failed, last lines of $(ECO_LOGS)/check.log:"; tail -n 25 $(ECO_LOGS)/check.log; exit 1; }
	@if [ -s $(ECO_BUILD)/reports/eco_differs.tsv ]; then \
	  echo "eco: FAIL the ECO netlist differs from the patched netlist in:"; cat $(ECO_BUILD)/reports/eco_differs.tsv; exit 1; \
	fi
	@echo "eco: the ECO netlist equals the patched netlist, register by register"

# Sign off the ECO database that make eco built
# ECO_RECORD=--record writes the figures to runs/signoff.csv, as make signoff does.
ECO_RECORD ?=
eco-signoff:
	@echo "eco-signoff: running, log $(ECO_LOGS)/signoff.log"
	@mkdir -p $(ECO_LOGS)
	@signoff run signoff/lsu_eco.toml -j $(THREADS) $(ECO_RECORD) > $(ECO_LOGS)/signoff.log 2>&1; \
	status=$$?; tail -n 40 $(ECO_LOGS)/signoff.log; exit $$status

# The project's own checks on an ECO database: clock tree, scan shift, SLVT share, four-state reset
# and floorplan, as make signoff runs them on the frozen layout
# $(1) name in the messages, $(2) build folder
define eco_level_checks
	@failed=0; \
	echo "$(1): clock tree, log $(2)/logs/check_clock.log"; \
	BUILD_DIR=$(2) CLOCK_CHECK_DB=$(2)/6_final.odb CLOCK_CHECK_SPEF=$(2)/6_final.spef \
	  $(OPENROAD) scripts/check_clock.tcl > $(2)/logs/check_clock.log 2>&1 || failed=$$((failed + 1)); \
	grep "^check_clock:" $(2)/logs/check_clock.log | grep -v "arrival \|slew " | tail -n 20; \
	echo "$(1): scan shift, log $(2)/logs/check_scan.log"; \
	bash scripts/scan_shift_sim.sh $(2)/6_final.v > $(2)/logs/check_scan.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 20 $(2)/logs/check_scan.log; \
	echo "$(1): SLVT share, log $(2)/logs/check_vt.log"; \
	CHECK_DB=$(2)/6_final.odb $(OPENROAD) scripts/check_vt.tcl > $(2)/logs/check_vt.log 2>&1 || failed=$$((failed + 1)); \
	grep "^check_vt:" $(2)/logs/check_vt.log; \
	echo "$(1): four-state reset, log $(2)/logs/check_reset.log"; \
	bash scripts/reset_x_sim.sh $(2)/1_synth.v > $(2)/logs/check_reset.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 5 $(2)/logs/check_reset.log; \
	echo "$(1): floorplan, log $(2)/logs/check_floorplan.log"; \
	BUILD_DIR=$(2) CHECK_DB=$(2)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(2)/logs/check_floorplan.log 2>&1 || failed=$$((failed + 1)); \
	tail -n 30 $(2)/logs/check_floorplan.log; \
	if [ $$failed -eq 0 ]; then echo "$(1): every check passed"; else echo "$(1): $$failed checks failed"; fi; \
	exit $$failed
endef

eco-checks:
	$(call eco_level_checks,eco-checks,$(ECO_BUILD))

# Hand-off views of the ECO database that make eco built
eco-handoff:
	$(call handoff_views,$(ECO_BUILD),lsu_eco)
