# Scan shift simulation

SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_TIMEOUT := 5400

SCAN_SHIFT_PARTITION_NETLIST ?= build/fxm_partition/7_final.v
SCAN_SHIFT_PARTITION_CHAINS ?= build/fxm_partition/reports/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST ?= build/sungari_fxm/7_final.v
SCAN_SHIFT_TOP_CHAINS ?= build/sungari_fxm/reports/scan_chains.txt

# The fault takes one flop out of a partition chain, which must show as a chain one shorter with
# the opposite inversion, while every other chain still passes.
SCAN_SHIFT_FAULT_CHAIN := 5
SCAN_SHIFT_FAULT_POSITION := 400
SCAN_SHIFT_FAULT_NETLIST := $(SCAN_SHIFT_DIR)/fault/fxm_partition.v

.PHONY: scan-shift-fxm_partition scan-shift-sungari_fxm scan-shift-fault

# Create the build folder behind its link when run on its own
$(shell mkdir -p "$$(readlink -f build)")

scan-shift-fxm_partition:
	@scripts/scan_shift.py --level fxm_partition --work $(SCAN_SHIFT_DIR)/fxm_partition \
	    --netlist $(SCAN_SHIFT_PARTITION_NETLIST) --chains $(SCAN_SHIFT_PARTITION_CHAINS) \
	    --timeout $(SCAN_SHIFT_TIMEOUT)

# The top shifts the partition chains through its own ports, so it reads both levels
scan-shift-sungari_fxm:
	@scripts/scan_shift.py --level sungari_fxm --work $(SCAN_SHIFT_DIR)/sungari_fxm \
	    --netlist $(SCAN_SHIFT_TOP_NETLIST) --netlist $(SCAN_SHIFT_PARTITION_NETLIST) \
	    --chains $(SCAN_SHIFT_TOP_CHAINS) --partition-chains $(SCAN_SHIFT_PARTITION_CHAINS) \
	    --timeout $(SCAN_SHIFT_TIMEOUT)

scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT_DIR)/fault
	@scripts/scan_shift_fault.py --netlist $(SCAN_SHIFT_PARTITION_NETLIST) --chains $(SCAN_SHIFT_PARTITION_CHAINS) \
	    --chain $(SCAN_SHIFT_FAULT_CHAIN) --position $(SCAN_SHIFT_FAULT_POSITION) --out $(SCAN_SHIFT_FAULT_NETLIST)
	@length=$$(awk '$$1 == "chain" && $$2 == $(SCAN_SHIFT_FAULT_CHAIN) { print $$NF }' $(SCAN_SHIFT_PARTITION_CHAINS)); \
	if [ $$((length % 2)) -eq 1 ]; then before="inverted"; after="not inverted"; else before="not inverted"; after="inverted"; fi; \
	expected="chain $(SCAN_SHIFT_FAULT_CHAIN) on clk length $$length $$before: FAIL, observed length $$((length - 1)) $$after"; \
	echo "scan-shift-fault: expecting '$$expected'"; \
	scripts/scan_shift.py --level fxm_partition --work $(SCAN_SHIFT_DIR)/fault \
	    --netlist $(SCAN_SHIFT_FAULT_NETLIST) --chains $(SCAN_SHIFT_PARTITION_CHAINS) \
	    --timeout $(SCAN_SHIFT_TIMEOUT) > $(SCAN_SHIFT_DIR)/fault/check.log 2>&1; status=$$?; \
	grep -e '^scan_shift:' -e '^SCAN SHIFT' -e 'scan-shift' $(SCAN_SHIFT_DIR)/fault/check.log | grep -v ': ok$$'; \
	failed=$$(grep -c ': FAIL,' $(SCAN_SHIFT_DIR)/fault/check.log); \
	if [ $$status -ne 0 ] && [ $$failed -eq 1 ] && grep -qF "$$expected" $(SCAN_SHIFT_DIR)/fault/check.log; then \
	    echo "scan-shift-fault: the check failed the faulty netlist on chain $(SCAN_SHIFT_FAULT_CHAIN) alone, as it must"; \
	else \
	    echo "scan-shift-fault: FAIL, expected exactly one failing chain with '$$expected' (exit $$status, $$failed failing)"; \
	    exit 1; \
	fi
