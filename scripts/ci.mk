# Continuous integration

SIGNOFF_CI = build/signoff
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-docs ci-function ci-reset ci-flow ci-early ci-floorplan

ci: ci-model ci-docs ci-function ci-reset ci-flow ci-early ci-floorplan
	@echo "ci: 7 passed, 0 failed"

# Reference model and generated cases
ci-model: model-test cases

# Documents parse without warnings
ci-docs:
	@for file in doc/*.rst model/README.rst README.rst runs/*.rst; do \
	    echo "ci: parsing $$file"; \
	    python3 -m docutils --halt=warning --report=2 $$file /dev/null || exit 1; \
	done

# Bench, design rules, coverage and mutants at both levels
ci-function:
	signoff run signoff/fxm_partition.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_CI)/ci_fxm_partition
	signoff run signoff/sungari_fxm.toml --only $(CI_CHECKS) -j 8 --out $(SIGNOFF_CI)/ci_sungari_fxm

# Control outputs known after reset, and the check's own fault
ci-reset: xcheck xcheck-fault

# Partition flow through placement, with its own checks, and the top's netlist
# Every later make call of CI passes IMPL_VIEW_STAGE=4_place too, or the top's floorplan would ask
# for the partition's clock tree.
# The top takes the partition's implementation views from placement here, which keeps CI short.
ci-flow:
	$(MAKE) IMPL_VIEW_STAGE=4_place place-fxm_partition views-impl-fxm_partition synth-sungari_fxm pdn-sungari_fxm

# Constraints and taps before routing
ci-early: ci-flow
	signoff run signoff/fxm_partition.toml --early build/fxm_partition/4_place.odb --out $(SIGNOFF_CI)/early_fxm_partition
	signoff run signoff/sungari_fxm.toml --early build/sungari_fxm/1_synth.v --out $(SIGNOFF_CI)/early_sungari_fxm

# Floorplan and scan targets, the partition's IR feed points, and the checks' own faults
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory IMPL_VIEW_STAGE=4_place check-partition-sources
	$(MAKE) --no-print-directory IMPL_VIEW_STAGE=4_place check-partition-sources-fault
	$(MAKE) --no-print-directory IMPL_VIEW_STAGE=4_place check-top-sources
	$(MAKE) --no-print-directory IMPL_VIEW_STAGE=4_place check-top-sources-fault
	DESIGN=fxm_partition DATABASE=build/fxm_partition/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN=fxm_partition DATABASE=build/fxm_partition/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN=sungari_fxm DATABASE=build/sungari_fxm/3_pdn.odb $(OPENROAD) scripts/check_floorplan.tcl
	DESIGN=fxm_partition DATABASE=build/fxm_partition/4_place.odb FAULT=build/fxm_partition/floorplan_fault.odb \
	    $(OPENROAD) scripts/floorplan_fault.tcl
	@if DESIGN=fxm_partition DATABASE=build/fxm_partition/floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "ci: the floorplan check passed a faulty floorplan"; exit 1; \
	else \
	    echo "ci: the floorplan check failed the faulty floorplan, as it must"; \
	fi
