# Reset unknown-value check

XCHECK_DIR := build/xcheck
# A guard against a hung simulation: 120 s timed out on a loaded machine while the simulation was
# still advancing, so the guard is 900 s.
XCHECK_TIMEOUT := 900

XCHECK_RTL := $(sort $(wildcard rtl/common/*.v)) \
              $(sort $(wildcard rtl/partition/*.v)) \
              $(sort $(filter-out rtl/top/thermal_sensor.v,$(wildcard rtl/top/*.v)))

# The testbench goes first because its timescale carries over to the files without one
XCHECK_SOURCES = tb/reset_xcheck_tb.sv tb/thermal_stimulus.sv $(1) \
                 models/fakeregfile_128x64.v models/fakeram_256x128.v models/thermal_sensor.sv \
                 $(XCHECK_DIR)/cells/asap7_clock_gate.v

# The fault drops the reset of the metadata queue count, which leaves meta0_valid and meta1_valid unknown
XCHECK_FAULT_FILE := rtl/top/subinterface_lookup.v
XCHECK_FAULT_COPY := $(XCHECK_DIR)/fault/$(notdir $(XCHECK_FAULT_FILE))
XCHECK_FAULT_SED := /stored_count <= 3'd0;/d
XCHECK_FAULT_SIGNAL := meta0_valid is unknown
XCHECK_FAULT_RTL := $(patsubst $(XCHECK_FAULT_FILE),$(XCHECK_FAULT_COPY),$(XCHECK_RTL))

.PHONY: xcheck xcheck-fault

# Create the build folder behind its link when run on its own
$(shell mkdir -p "$$(readlink -f build)")

xcheck: $(XCHECK_DIR)/design/xcheck.vvp
	@command -v vvp > /dev/null || { echo "xcheck: vvp not found"; exit 1; }
	@echo "xcheck: running the design"
	@start=$$(date +%s.%N); \
	timeout $(XCHECK_TIMEOUT) vvp -n $< > $(XCHECK_DIR)/design/run.log 2>&1; status=$$?; \
	grep -e '^xcheck:' -e '^XCHECK' $(XCHECK_DIR)/design/run.log; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	verdict=$$(grep '^XCHECK' $(XCHECK_DIR)/design/run.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ] && ! grep -q '^xcheck: ERROR' $(XCHECK_DIR)/design/run.log; then \
	    echo "xcheck: passed in $$seconds s"; \
	else \
	    echo "xcheck: FAILED in $$seconds s (exit $$status), see $(XCHECK_DIR)/design/run.log"; exit 1; \
	fi

xcheck-fault: $(XCHECK_DIR)/fault/xcheck.vvp
	@command -v vvp > /dev/null || { echo "xcheck: vvp not found"; exit 1; }
	@echo "xcheck: running the faulty design ($(XCHECK_FAULT_COPY))"
	@start=$$(date +%s.%N); \
	timeout $(XCHECK_TIMEOUT) vvp -n $< > $(XCHECK_DIR)/fault/run.log 2>&1; status=$$?; \
	grep -e '^xcheck:' -e '^XCHECK' $(XCHECK_DIR)/fault/run.log | head -8; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	if [ $$status -eq 124 ]; then \
	    echo "xcheck: faulty design timed out after $(XCHECK_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fault/run.log \
	     && grep -q '$(XCHECK_FAULT_SIGNAL)' $(XCHECK_DIR)/fault/run.log; then \
	    echo "xcheck: the check failed the faulty design in $$seconds s, as it must"; \
	else \
	    echo "xcheck: the check did not report '$(XCHECK_FAULT_SIGNAL)' on the faulty design (exit $$status)"; exit 1; \
	fi

# Kit clock gate, modelled here because the design instantiates it in clock_gate
$(XCHECK_DIR)/cells/asap7_clock_gate.v:
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always @(*) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# Remove one reset on a copy, and stop if the line was not found
$(XCHECK_FAULT_COPY): $(XCHECK_FAULT_FILE) scripts/xcheck.mk
	@mkdir -p $(dir $@)
	sed "$(XCHECK_FAULT_SED)" $< > $@.tmp
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	if [ $$removed -ne 1 ]; then echo "xcheck: fault edit removed $$removed lines, expected 1"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

# Compile both variants
$(XCHECK_DIR)/design/xcheck.vvp: $(call XCHECK_SOURCES,$(XCHECK_RTL)) scripts/xcheck.mk
	@command -v iverilog > /dev/null || { echo "xcheck: iverilog not found"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "xcheck: compiling the design with $(words $(filter-out scripts/xcheck.mk,$^)) files"
	@timeout $(XCHECK_TIMEOUT) iverilog -g2012 -s reset_xcheck_tb -o $@ $(filter-out scripts/xcheck.mk,$^) \
	    > $(dir $@)compile.log 2>&1 \
	    || { rm -f $@; tail -20 $(dir $@)compile.log; echo "xcheck: compile failed, see $(dir $@)compile.log"; exit 1; }

$(XCHECK_DIR)/fault/xcheck.vvp: $(call XCHECK_SOURCES,$(XCHECK_FAULT_RTL)) scripts/xcheck.mk
	@command -v iverilog > /dev/null || { echo "xcheck: iverilog not found"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "xcheck: compiling the faulty design with $(words $(filter-out scripts/xcheck.mk,$^)) files"
	@timeout $(XCHECK_TIMEOUT) iverilog -g2012 -s reset_xcheck_tb -o $@ $(filter-out scripts/xcheck.mk,$^) \
	    > $(dir $@)compile.log 2>&1 \
	    || { rm -f $@; tail -20 $(dir $@)compile.log; echo "xcheck: compile failed, see $(dir $@)compile.log"; exit 1; }
