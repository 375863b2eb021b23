# Targets that signoff does not judge

OPENROAD ?= openroad -exit -no_init
TARGET_CHECKS = build/target_checks
TARGET_FAULTS = $(TARGET_CHECKS)/fault

PARTITION_FLOORPLAN ?= build/fxm_partition/2_floorplan.odb
PARTITION_FINAL ?= build/fxm_partition/7_final.odb
TOP_PLACED ?= build/sungari_fxm/4_place.odb
TOP_FINAL ?= build/sungari_fxm/7_final.odb
PARTITION_SIGNOFF ?= build/signoff/fxm_partition
TOP_SIGNOFF ?= build/signoff/sungari_fxm

.PHONY: check-targets check-targets-fault

# Utilization at the floorplan, the rest on the routed layouts and signoff's IR results
# Every check runs, so that one failure does not hide the others.
check-targets:
	@failed=0; \
	DESIGN=fxm_partition DATABASE=$(PARTITION_FLOORPLAN) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	DESIGN=fxm_partition DATABASE=$(PARTITION_FINAL) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	DESIGN=sungari_fxm DATABASE=$(TOP_FINAL) $(OPENROAD) scripts/check_floorplan.tcl || failed=$$((failed + 1)); \
	python3 scripts/check_ir.py $(PARTITION_SIGNOFF) $(TOP_SIGNOFF) || failed=$$((failed + 1)); \
	echo "targets: $$((4 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Run a check on a faulty input
# It must fail, with a FAIL line that matches each key, so that a check that cannot run does not count.
expect_failure = @echo "targets: $(1) must fail on $(3)"; \
	mkdir -p $(TARGET_FAULTS); \
	if $(2) > $(TARGET_FAULTS)/$(1).log 2>&1; then \
	    cat $(TARGET_FAULTS)/$(1).log; echo "targets: $(1) passed a faulty input"; exit 1; \
	fi; \
	for key in $(3); do \
	    grep -E "FAIL .*$$key" $(TARGET_FAULTS)/$(1).log || \
	        { cat $(TARGET_FAULTS)/$(1).log; echo "targets: $(1) did not fail on $$key"; exit 1; }; \
	done; \
	echo "targets: $(1) failed, as it must"

check-targets-fault:
	DESIGN=fxm_partition DATABASE=$(PARTITION_FLOORPLAN) FAULT=$(TARGET_FAULTS)/fxm_partition/2_floorplan.odb \
	    $(OPENROAD) scripts/target_fault.tcl
	$(call expect_failure,partition_floorplan,DESIGN=fxm_partition DATABASE=$(TARGET_FAULTS)/fxm_partition/2_floorplan.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl,utilization)
	DESIGN=fxm_partition DATABASE=$(PARTITION_FINAL) FAULT=$(TARGET_FAULTS)/fxm_partition/7_final.odb \
	    $(OPENROAD) scripts/target_fault.tcl
	$(call expect_failure,partition_final,DESIGN=fxm_partition DATABASE=$(TARGET_FAULTS)/fxm_partition/7_final.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl,SLVT)
	DESIGN=sungari_fxm DATABASE=$(TOP_PLACED) FAULT=$(TARGET_FAULTS)/sungari_fxm/$(notdir $(TOP_PLACED)) \
	    $(OPENROAD) scripts/target_fault.tcl
	$(call expect_failure,top_placed,DESIGN=sungari_fxm DATABASE=$(TARGET_FAULTS)/sungari_fxm/$(notdir $(TOP_PLACED)) \
	    $(OPENROAD) scripts/check_floorplan.tcl,aspect channels cells.inside.the.sensor.halo blockage)
	DESIGN=sungari_fxm DATABASE=$(TOP_FINAL) FAULT=$(TARGET_FAULTS)/sungari_fxm/7_final.odb \
	    $(OPENROAD) scripts/target_fault.tcl
	$(call expect_failure,top_final,DESIGN=sungari_fxm DATABASE=$(TARGET_FAULTS)/sungari_fxm/7_final.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl,routed.over.sensor)
	python3 scripts/ir_fault.py sensor $(TOP_SIGNOFF) $(TARGET_FAULTS)/ir_sensor
	$(call expect_failure,ir_sensor,python3 scripts/check_ir.py $(PARTITION_SIGNOFF) $(TARGET_FAULTS)/ir_sensor,VDD.pins)
	python3 scripts/ir_fault.py rail $(PARTITION_SIGNOFF) $(TARGET_FAULTS)/ir_rail
	$(call expect_failure,ir_rail,python3 scripts/check_ir.py $(TARGET_FAULTS)/ir_rail $(TOP_SIGNOFF),VSS.drops)
	@echo "targets: every fault failed its check, as it must"

# Partition IR feed points
# The committed list must equal one written afresh from both levels' power grids; the check's fault
# moves one point and must fail.
.PHONY: partition-sources check-partition-sources check-partition-sources-fault
partition-sources: build/sungari_fxm/3_pdn.odb build/fxm_partition/3_pdn.odb
	$(OPENROAD) scripts/partition_sources.tcl

SOURCES_FRESH ?= build/target_checks/sources.toml
check-partition-sources: build/sungari_fxm/3_pdn.odb build/fxm_partition/3_pdn.odb
	@mkdir -p build/target_checks
	SOURCES_OUT=$(SOURCES_FRESH) $(OPENROAD) scripts/partition_sources.tcl
	@if cmp -s $(SOURCES_FRESH) $(SOURCES_COMMITTED); then \
	    echo "check-partition-sources: PASS  $(SOURCES_COMMITTED) matches the power grids"; \
	else \
	    echo "check-partition-sources: FAIL  $(SOURCES_COMMITTED) differs from the power grids (make partition-sources)"; exit 1; \
	fi

SOURCES_COMMITTED ?= signoff/fxm_partition.sources.toml
check-partition-sources-fault:
	@mkdir -p build/target_checks
	sed '0,/"M6", /s/"M6", \([0-9]*\)\./"M6", 1\1./' signoff/fxm_partition.sources.toml >build/target_checks/sources_fault.toml
	@if $(MAKE) --no-print-directory check-partition-sources SOURCES_COMMITTED=build/target_checks/sources_fault.toml \
	    SOURCES_FRESH=build/target_checks/sources_fault_fresh.toml; then \
	    echo "check-partition-sources-fault: the check passed a moved feed point"; exit 1; \
	else \
	    echo "check-partition-sources-fault: the check failed the moved feed point, as it must"; \
	fi

# Top IR feed points
# The committed list must equal one written afresh from the top's power grid; the check's fault
# moves one point and must fail.
.PHONY: top-sources check-top-sources check-top-sources-fault
top-sources: build/sungari_fxm/3_pdn.odb
	$(OPENROAD) scripts/top_sources.tcl

TOP_SOURCES_FRESH ?= build/target_checks/top_sources.toml
TOP_SOURCES_COMMITTED ?= signoff/sungari_fxm.sources.toml
check-top-sources: build/sungari_fxm/3_pdn.odb
	@mkdir -p build/target_checks
	SOURCES_OUT=$(TOP_SOURCES_FRESH) $(OPENROAD) scripts/top_sources.tcl
	@if cmp -s $(TOP_SOURCES_FRESH) $(TOP_SOURCES_COMMITTED); then \
	    echo "check-top-sources: PASS  $(TOP_SOURCES_COMMITTED) matches the power grid"; \
	else \
	    echo "check-top-sources: FAIL  $(TOP_SOURCES_COMMITTED) differs from the power grid (make top-sources)"; exit 1; \
	fi

check-top-sources-fault:
	@mkdir -p build/target_checks
	sed '0,/"M7", /s/"M7", \([0-9]*\)\./"M7", 1\1./' signoff/sungari_fxm.sources.toml >build/target_checks/top_sources_fault.toml
	@if $(MAKE) --no-print-directory check-top-sources TOP_SOURCES_COMMITTED=build/target_checks/top_sources_fault.toml \
	    TOP_SOURCES_FRESH=build/target_checks/top_sources_fault_fresh.toml; then \
	    echo "check-top-sources-fault: the check passed a moved feed point"; exit 1; \
	else \
	    echo "check-top-sources-fault: the check failed the moved feed point, as it must"; \
	fi
