# Top-level testbench runs

BENCH_DIR := build/tb
BENCH_PERIOD := 0.8888
BENCH_RUNS := workload spread frames switch backpressure errors overload table resets sensor cases short

BENCH_RTL := $(sort $(wildcard rtl/common/*.v)) \
             $(sort $(wildcard rtl/partition/*.v)) \
             $(sort $(filter-out rtl/top/thermal_sensor.v,$(wildcard rtl/top/*.v)))
BENCH_MODELS := models/fakeregfile_128x64.v models/fakeram_256x128.v

# The stimulus package must come ahead of the sensor model that reads it
BENCH_FILES := tb/thermal_stimulus.sv $(BENCH_RTL) $(BENCH_MODELS) models/thermal_sensor.sv \
               tb/sungari_fxm_tb.sv

# Kit clock gate, modelled here because the design instantiates it in clock_gate
BENCH_CELLS := $(BENCH_DIR)/cells/asap7_clock_gate.v

BENCH_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
               --x-initial unique --x-assign unique \
               --top-module sungari_fxm_tb -Itests/cases

.PHONY: bench bench-build

$(BENCH_CELLS):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(BENCH_CELLS) rtl/partition/fxm_partition.v rtl/top/sungari_fxm.v \
                        tests/cases/case_names.svh
	@command -v verilator > /dev/null || { echo "bench: verilator not found"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with $(words $(BENCH_FILES)) files"
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

bench: $(BENCH_DIR)/obj/bench
	@command -v verilator > /dev/null || { echo "bench: verilator not found"; exit 1; }
	@failed=""; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  echo "bench: run $$run"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +test=$$run +verilator+seed+1 +period_ns=$(BENCH_PERIOD) 2>&1 \
	    | tee $(BENCH_DIR)/run.$$run.log | grep -v '^- '; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}'); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/run.$$run.log | grep -v '^[[:space:]]*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'readmem file not found' \
	       $(BENCH_DIR)/run.$$run.log; then \
	    echo "bench: run $$run passed in $$seconds s"; \
	  else \
	    echo "bench: run $$run FAILED in $$seconds s"; failed="$$failed $$run"; \
	  fi; \
	done; \
	echo "bench: all runs took $$(echo "$$total_start $$(date +%s.%N)" | awk '{printf "%.2f", $$2 - $$1}') s"; \
	if [ -n "$$failed" ]; then echo "bench: failed runs:$$failed"; exit 1; fi; \
	echo "bench: every run passed"
