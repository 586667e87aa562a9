# Byte sign-extension ECO, metal only, on the extension parity ECO database

BYTE_BUILD := build/lsu_byte_eco
BYTE_LOGS := $(BYTE_BUILD)/logs
BYTE_PATCHES := $(ECO_PATCHES) eco/byte_sign.patch eco/byte_sign_tb.patch
BYTE_TB_PATCHES := eco/extension_parity.patch eco/extension_parity_tb.patch eco/byte_sign_tb.patch

.PHONY: byte-eco-src byte-eco-bench byte-eco-bench-frozen byte-eco-synth byte-eco byte-eco-signoff byte-eco-checks byte-eco-level-checks byte-eco-handoff

# Copy the sources and apply both ECOs' patches
byte-eco-src:
	@echo "byte-eco-src: copying $(ECO_SOURCES) to $(BYTE_BUILD)/src"
	@rm -rf $(BYTE_BUILD)/src
	@mkdir -p $(BYTE_BUILD)/src/build $(BYTE_BUILD)/tb $(BYTE_LOGS)
	@cp -r $(ECO_SOURCES) $(BYTE_BUILD)/src/
	@ln -s ../../tb $(BYTE_BUILD)/src/build/tb
	@for patch_file in $(BYTE_PATCHES); do \
	  echo "byte-eco-src: applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -d $(BYTE_BUILD)/src < $$patch_file || exit 1; \
	done

# Run the testbench on the patched copy
byte-eco-bench: byte-eco-src
	@echo "byte-eco-bench: patched RTL and testbench, logs in $(BYTE_BUILD)/tb"
	@bash $(BYTE_BUILD)/src/tb/run.sh

# Run the patched testbench on the extension parity ECO's RTL, which must fail it
byte-eco-bench-frozen:
	@echo "byte-eco-bench-frozen: extension parity RTL against the patched testbench, logs in $(BYTE_BUILD)/tb_frozen"
	@rm -rf $(BYTE_BUILD)/frozen_src
	@mkdir -p $(BYTE_BUILD)/frozen_src/build $(BYTE_BUILD)/tb_frozen
	@cp -r $(ECO_SOURCES) $(BYTE_BUILD)/frozen_src/
	@ln -s ../../tb_frozen $(BYTE_BUILD)/frozen_src/build/tb
	@for patch_file in $(BYTE_TB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(BYTE_BUILD)/frozen_src < $$patch_file || exit 1; \
	done
	@bash $(BYTE_BUILD)/frozen_src/tb/run.sh > $(BYTE_BUILD)/tb_frozen/run.log 2>&1; \
	cat $(BYTE_BUILD)/tb_frozen/run.log; \
	if grep -q "^build: done" $(BYTE_BUILD)/tb_frozen/run.log && grep -q "^FAIL test=byte_sign:" $(BYTE_BUILD)/tb_frozen/run.log; then \
	  echo "byte-eco-bench-frozen: the extension parity RTL fails the byte_sign run, as it must"; \
	else \
	  echo "byte-eco-bench-frozen: FAIL the extension parity RTL was not caught by the byte_sign run"; exit 1; \
	fi

# Synthesize the patched copy with the unchanged synthesis script
byte-eco-synth: byte-eco-src
	@echo "byte-eco-synth: running, log $(BYTE_LOGS)/1_synth.log"
	@mkdir -p $(BYTE_BUILD)/src/flow
	@cp flow/kit.tcl $(BYTE_BUILD)/src/flow/
	@cd $(BYTE_BUILD)/src && BUILD_DIR=$(abspath $(BYTE_BUILD)) TMPDIR=/tmp \
	  yosys -c $(CURDIR)/flow/synth.tcl > $(abspath $(BYTE_LOGS))/1_synth.log 2>&1 || \
	  { echo "byte-eco-synth: failed, last lines of $(BYTE_LOGS)/1_synth.log:"; tail -n 25 $(BYTE_LOGS)/1_synth.log; exit 1; }
	@grep "^synth:" $(BYTE_LOGS)/1_synth.log | sed 's/^synth:/byte-eco-synth:/'

# Rewire the spares of the ECO database, stream the GDS and compare the netlist with the patched one
byte-eco: byte-eco-synth
	@echo "byte-eco: running, log $(BYTE_LOGS)/byte_eco.log"
	@BUILD_DIR=$(BYTE_BUILD) START_DIR=$(ECO_BUILD) $(OPENROAD) flow/byte_eco.tcl > $(BYTE_LOGS)/byte_eco.log 2>&1 || \
	  { echo "byte-eco: failed, last lines of $(BYTE_LOGS)/byte_eco.log:"; tail -n 25 $(BYTE_LOGS)/byte_eco.log; exit 1; }
	@grep -E "^byte_eco:" $(BYTE_LOGS)/byte_eco.log | grep -v " connected "
	@echo "byte-eco: streaming the GDS, log $(BYTE_LOGS)/stream.log"
	@klayout -b -r flow/stream_gds.py -rd build_dir=$(BYTE_BUILD) > $(BYTE_LOGS)/stream.log 2>&1 || \
	  { echo "byte-eco: the GDS stream failed"; tail -n 25 $(BYTE_LOGS)/stream.log; exit 1; }
	@echo "byte-eco: ECO netlist against patched netlist, log $(BYTE_LOGS)/check.log"
	@REFERENCE_NETLIST=$(BYTE_BUILD)/1_synth.v REVISED_NETLIST=$(BYTE_BUILD)/6_final.v \
	  REPORT_FILE=$(BYTE_BUILD)/reports/eco_differs.tsv TMPDIR=/tmp \
	  yosys -c eco/compare_registers.tcl > $(BYTE_LOGS)/check.log 2>&1 || \
	  { echo "byte-eco: the comparison failed, last lines of $(BYTE_LOGS)/check.log:"; tail -n 25 $(BYTE_LOGS)/check.log; exit 1; }
	@if [ -s $(BYTE_BUILD)/reports/eco_differs.tsv ]; then \
	  echo "byte-eco: FAIL the ECO netlist differs from the patched netlist in:"; cat $(BYTE_BUILD)/reports/eco_differs.tsv; exit 1; \
	fi
	@echo "byte-eco: the ECO netlist equals the patched netlist, register by register"

# Sign off the database that make byte-eco built
byte-eco-signoff:
	@echo "byte-eco-signoff: running, log $(BYTE_LOGS)/signoff.log"
	@mkdir -p $(BYTE_LOGS)
	@signoff run signoff/lsu_byte_eco.toml -j $(THREADS) $(ECO_RECORD) > $(BYTE_LOGS)/signoff.log 2>&1; \
	status=$$?; tail -n 40 $(BYTE_LOGS)/signoff.log; exit $$status

# The share of rewired cells, then the project's own checks on the database that make byte-eco built
# The share check must fail on a netlist in which pins A and B are renamed to each other.
byte-eco-checks:
	@failed=0; \
	echo "byte-eco-checks: rewired cells, log $(BYTE_LOGS)/check_rewired.log"; \
	python3 scripts/check_rewired.py $(ECO_BUILD)/6_final.v $(BYTE_BUILD)/6_final.v > $(BYTE_LOGS)/check_rewired.log 2>&1 || failed=$$((failed + 1)); \
	grep -v "^check_rewired: changed" $(BYTE_LOGS)/check_rewired.log; \
	echo "byte-eco-checks: planted fault, pins A and B renamed on every line"; \
	sed -e 's/\.A(/.SWAP(/' -e 's/\.B(/.A(/' -e 's/\.SWAP(/.B(/' $(BYTE_BUILD)/6_final.v > $(BYTE_BUILD)/fault_swapped.v; \
	if python3 scripts/check_rewired.py $(ECO_BUILD)/6_final.v $(BYTE_BUILD)/fault_swapped.v > $(BYTE_LOGS)/fault_rewired.log 2>&1; then \
	  echo "byte-eco-checks: FAIL the share check passed the netlist with pins A and B renamed"; failed=$$((failed + 1)); \
	else \
	  tail -n 1 $(BYTE_LOGS)/fault_rewired.log; \
	fi; \
	$(MAKE) --no-print-directory byte-eco-level-checks || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "byte-eco-checks: every check passed"; else echo "byte-eco-checks: $$failed checks failed"; fi; \
	exit $$failed

byte-eco-level-checks:
	$(call eco_level_checks,byte-eco-checks,$(BYTE_BUILD))

# Hand-off views of the database that make byte-eco built
byte-eco-handoff:
	$(call handoff_views,$(BYTE_BUILD),lsu_byte_eco)
