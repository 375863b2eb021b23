# Flat timing

.PHONY: flat-timing flat-timing-fault flat-timing-placed

FLAT_OUT = build/flat_timing
FLAT_STA = sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

# Inputs
# FLAT_FROM=signoff takes what a full signoff run leaves, FLAT_FROM=flow the flow's own final stage,
# and FLAT_FROM=placed netlists and estimated parasitics from placement, for a look before routing.
# The flow extracts a single SPEF, because ASAP7 has one RC set, so it serves both corners.
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST ?= build/sungari_fxm/7_final.v
FLAT_TOP_SPEF_SS ?= build/sungari_fxm/7_final.spef
FLAT_TOP_SPEF_FF ?= build/sungari_fxm/7_final.spef
FLAT_PARTITION_NETLIST ?= build/fxm_partition/7_final.v
FLAT_PARTITION_SPEF_SS ?= build/fxm_partition/7_final.spef
FLAT_PARTITION_SPEF_FF ?= build/fxm_partition/7_final.spef
else ifeq ($(FLAT_FROM),placed)
FLAT_TOP_NETLIST ?= $(FLAT_OUT)/placed/sungari_fxm.v
FLAT_TOP_SPEF_SS ?= $(FLAT_OUT)/placed/sungari_fxm.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_OUT)/placed/sungari_fxm.spef
FLAT_PARTITION_NETLIST ?= $(FLAT_OUT)/placed/fxm_partition.v
FLAT_PARTITION_SPEF_SS ?= $(FLAT_OUT)/placed/fxm_partition.spef
FLAT_PARTITION_SPEF_FF ?= $(FLAT_OUT)/placed/fxm_partition.spef
flat-timing flat-timing-fault: flat-timing-placed
else
FLAT_TOP_NETLIST ?= build/signoff/sungari_fxm/layout/final.v
FLAT_TOP_SPEF_SS ?= build/signoff/sungari_fxm/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= build/signoff/sungari_fxm/parasitics/FF.spef
FLAT_PARTITION_NETLIST ?= build/signoff/fxm_partition/layout/final.v
FLAT_PARTITION_SPEF_SS ?= build/signoff/fxm_partition/parasitics/SS.spef
FLAT_PARTITION_SPEF_FF ?= build/signoff/fxm_partition/parasitics/FF.spef
endif

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
	FLAT_PARTITION_SPEF_SS=$(FLAT_PARTITION_SPEF_SS) FLAT_PARTITION_SPEF_FF=$(FLAT_PARTITION_SPEF_FF)

# Run one session and show its progress
# Arguments: mode, corner, output folder, extra variables. The full log and the exit status are kept
# beside the report.
flat_session = { $(FLAT_INPUTS) $(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) $(FLAT_STA) 2>&1; \
	echo $$? >$(3)/$(1)_$(2).status; } | tee $(3)/$(1)_$(2).log | grep --line-buffered '^flat_timing:'

# Netlists and parasitics from placement
# They are written afresh on every call and never ask for placement to be rerun.
flat-timing-placed:
	@mkdir -p $(FLAT_OUT)/placed
	for level in fxm_partition sungari_fxm; do \
	    DESIGN=$$level $(OPENROAD) -log $(FLAT_OUT)/placed/$$level.log scripts/flat_timing_placed.tcl || exit 1; \
	done

# Both modes at both corners
# Every session runs even after one has failed, so that the summary shows all four.
flat-timing: $(LIBERTY)
	@command -v sta >/dev/null || { echo "flat-timing: sta is not on PATH"; exit 1; }
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.row $(FLAT_OUT)/*.status $(FLAT_OUT)/summary.txt
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        echo "flat-timing: $$mode at $$corner"; \
	        $(call flat_session,$${mode},$${corner},$(FLAT_OUT)); \
	    done; \
	done
	@tab=$$(printf '\t'); \
	{ \
	    echo "mode$${tab}corner$${tab}setup WNS (ps)$${tab}setup TNS (ps)$${tab}violators$${tab}hold WNS (ps)$${tab}hold TNS (ps)$${tab}violators$${tab}unannotated$${tab}check_setup$${tab}time (s)$${tab}result"; \
	    for mode in func shift; do \
	        for corner in SS FF; do \
	            if [ -s $(FLAT_OUT)/$${mode}_$$corner.row ] && [ "$$(cat $(FLAT_OUT)/$${mode}_$$corner.status)" = 0 ]; then \
	                cat $(FLAT_OUT)/$${mode}_$$corner.row; \
	            elif [ -s $(FLAT_OUT)/$${mode}_$$corner.row ]; then \
	                sed "s/\tpass$$/\tFAIL (exit $$(cat $(FLAT_OUT)/$${mode}_$$corner.status))/" $(FLAT_OUT)/$${mode}_$$corner.row; \
	            else \
	                echo "$$mode$${tab}$$corner$${tab}-$${tab}-$${tab}-$${tab}-$${tab}-$${tab}-$${tab}-$${tab}-$${tab}-$${tab}FAIL (no result)"; \
	            fi; \
	        done; \
	    done; \
	} | column -t -s "$$tab" >$(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@passed=$$(grep -c ' pass$$' $(FLAT_OUT)/summary.txt); \
	if [ "$$passed" -ne 4 ]; then \
	    echo "flat-timing: $$((4 - passed)) of 4 sessions failed, reports in $(FLAT_OUT)"; exit 1; \
	fi; \
	echo "flat-timing: 4 sessions passed"

# The check's own fault
# One copy loses its SPEF, so the check must fail, and on unannotated drivers in that copy alone.
FLAT_FAULT_COPY = u_partition2
flat-timing-fault: $(LIBERTY)
	@command -v sta >/dev/null || { echo "flat-timing-fault: sta is not on PATH"; exit 1; }
	@rm -rf $(FLAT_OUT)/fault
	@mkdir -p $(FLAT_OUT)/fault
	@echo "flat-timing-fault: func at SS without the SPEF of $(FLAT_FAULT_COPY)"
	@$(call flat_session,func,SS,$(FLAT_OUT)/fault,FLAT_SKIP_SPEF=$(FLAT_FAULT_COPY))
	@if [ "$$(cat $(FLAT_OUT)/fault/func_SS.status)" = 0 ]; then \
	    echo "flat-timing-fault: the check passed without the SPEF of $(FLAT_FAULT_COPY)"; exit 1; \
	fi; \
	if ! grep -qx 'unannotated drivers: $(FLAT_FAULT_COPY) [0-9]*' $(FLAT_OUT)/fault/func_SS.txt; then \
	    echo "flat-timing-fault: the check failed, but not on unannotated drivers in $(FLAT_FAULT_COPY) alone"; \
	    grep '^unannotated drivers' $(FLAT_OUT)/fault/func_SS.txt; exit 1; \
	fi; \
	grep '^unannotated drivers' $(FLAT_OUT)/fault/func_SS.txt; \
	echo "flat-timing-fault: the check failed on the missing SPEF, as it must"
