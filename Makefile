# ==============================================================================
# Makefile
# Test, flow and sign-off entry points of boxelder
# ==============================================================================

CONFIG      := signoff/boxelder.toml
JOBS        ?= 12
ARRANGEMENT ?= sliced
PLACED      := build/flow/$(ARRANGEMENT)/3_place.odb

.PHONY: all ci model cases bench mutants coverage synth place cts route final early check own full signoff clean \
        four-state scan-shift utilization clock-skew slice-netlist

all: place

# Runs every step, so that one failure hides no other, and ends with a line
# that counts them
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
    echo "=== $$step"; \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# ==============================================================================
# Function
# ==============================================================================

model:
	python3 model/test_model.py

# The committed cases must be exactly what the generator writes.
cases:
	python3 model/generate_cases.py
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(JOBS)

# ==============================================================================
# Flow
# ==============================================================================

synth place cts route final:
	$(MAKE) -C flow $@ ARRANGEMENT=$(ARRANGEMENT)

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early -j $(JOBS)

check: place
	$(MAKE) -C flow check ARRANGEMENT=$(ARRANGEMENT)

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_STEPS := model cases bench mutants coverage four-state place early check

ci:
	$(call run_steps,$(CI_STEPS))

# ==============================================================================
# Own checks
# ==============================================================================

# Each check prints PASS or FAIL last and fails the step on anything else.
RESULTS  := build/flow/results
PARASITICS := build/signoff/full/parasitics
OWN_CHECKS := four-state scan-shift utilization clock-skew slice-netlist

four-state:
	python3 verify/four_state.py

scan-shift:
	python3 verify/scan_shift.py $(RESULTS)/6_final.odb

utilization:
	python3 verify/utilization.py --odb build/flow/$(ARRANGEMENT)/3_place.odb

slice-netlist: synth
	python3 verify/slice_netlist.py build/flow/synth/boxelder.v

# Extracted parasitics of the last full sign-off run when there are any,
# else the placement estimate
clock-skew:
	python3 verify/clock_skew.py --odb $(RESULTS)/6_final.odb \
	    $(if $(wildcard $(PARASITICS)/*.spef),--spef $(sort $(wildcard $(PARASITICS)/*max*.spef $(PARASITICS)/*ss*.spef)) $(sort $(wildcard $(PARASITICS)/*min*.spef $(PARASITICS)/*ff*.spef)))

own:
	$(call run_steps,$(OWN_CHECKS))

# ==============================================================================
# Sign-off
# ==============================================================================

# Every level from the committed files to GDS, then the command and the
# project's own checks.
SIGNOFF_STEPS := final full own

full: final
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

clean:
	rm -rf build/signoff build/flow build/verify

# ==============================================================================
# Hand-off views
# ==============================================================================

# One folder a revision under build/views. ECO_RESULTS names the folder of
# the ECO revision's final database once it exists. Every OpenROAD session
# runs on one thread, VIEW_JOBS of them at a time.
BASE_RESULTS ?= $(RESULTS)
ECO_RESULTS  ?=
VIEW_JOBS    ?= 4
VIEWS_MAKE   := $(MAKE) --no-print-directory -f flow/views.mk -j $(VIEW_JOBS)

.PHONY: views pin-order

views:
	$(VIEWS_MAKE) REVISION=base FINAL=$(abspath $(BASE_RESULTS))
	$(if $(ECO_RESULTS),$(VIEWS_MAKE) REVISION=eco FINAL=$(abspath $(ECO_RESULTS)))

# Demapper pins along the notch, for the deinterleaver's owner
pin-order:
	openroad -threads 1 -no_init -no_splash -python -exit flow/scripts/pin_order.py \
	    --odb $(BASE_RESULTS)/6_final.odb --output doc/pin_order.rst

# ==============================================================================
# ECO revision
# ==============================================================================

# rtl/ and tb/ stay as the base revision. The ECO revision is a patched copy
# under build/eco with its own design description.
ECO_CONFIG := signoff/boxelder_eco.toml
ECO_COPY   := build/eco

.PHONY: eco eco-bench eco-mutants eco-layout eco-frozen eco-full

eco:
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	patch -p1 --dry-run --quiet -d $(ECO_COPY) < eco/eco.patch
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_COPY) < eco/eco.patch
	python3 eco/design_eco.py --copy $(ECO_COPY) --out $(ECO_COPY)/design_eco.json

eco-bench: eco
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(JOBS)

eco-mutants: eco
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco_mutants -j $(JOBS)

# The ECO revision's layout from the base revision's final database. ECO_START
# may name another database, such as a placed one.
eco-layout: eco
	$(MAKE) -C flow eco $(if $(ECO_START),ECO_START=$(abspath $(ECO_START)))

eco-frozen: eco-layout
	signoff run $(ECO_CONFIG) --only frozen,equiv --out build/signoff/eco_frozen -j $(JOBS)

eco-full: eco-layout
	signoff run $(ECO_CONFIG) --out build/signoff/eco_full -j $(JOBS)

# The ECO mutants take about ten minutes, so CI runs the ECO bench alone.
CI_STEPS      += eco-bench
SIGNOFF_STEPS += eco-bench eco-mutants eco-full eco-own

# ==============================================================================
# Own checks of the ECO revision
# ==============================================================================

# The ECO revision's RTL copy, final database and sign-off parasitics. Each
# check must also find the four THRESHOLD flops, so that it cannot pass on
# the base revision's inputs.
ECO_FINAL      := build/flow/eco/results/6_final.odb
ECO_PARASITICS := build/signoff/eco_full/parasitics
ECO_VERIFY     := build/verify/eco
ECO_FLOPS      := u_register_file.null_threshold*
ECO_OWN_CHECKS := eco-four-state eco-scan-shift eco-clock-skew

.PHONY: eco-own $(ECO_OWN_CHECKS)

# The check's output goes to the terminal and to its log. Its last line is
# PASS only when the script printed PASS last and exited with 0; anything
# else ends with FAIL and fails the step.
define eco_check
@mkdir -p $(ECO_VERIFY)
@rm -f $(ECO_VERIFY)/$(1).log $(ECO_VERIFY)/$(1).status
@{ $(2); echo $$? > $(ECO_VERIFY)/$(1).status; } 2>&1 | tee $(ECO_VERIFY)/$(1).log
@last=$$(tail -n 1 $(ECO_VERIFY)/$(1).log); \
if [ "$$(cat $(ECO_VERIFY)/$(1).status 2>/dev/null)" = 0 ] && [ "$$last" = PASS ]; then exit 0; fi; \
if [ "$$last" != FAIL ]; then echo FAIL | tee -a $(ECO_VERIFY)/$(1).log; fi; \
exit 1
endef

eco-four-state: eco
	$(call eco_check,$@,python3 verify/four_state.py --design $(ECO_COPY)/design_eco.json \
	    --known u_register_file.null_threshold --build $(ECO_VERIFY)/four_state)

eco-scan-shift:
	$(call eco_check,$@,python3 verify/scan_shift.py $(ECO_FINAL) \
	    --expect '$(ECO_FLOPS)' --expect-count 4 --build $(ECO_VERIFY)/scan_shift)

# Extracted parasitics of make eco-full only, max RC then min RC
eco-clock-skew:
	$(call eco_check,$@,python3 verify/clock_skew.py --odb $(ECO_FINAL) \
	    --spef $(or $(sort $(wildcard $(ECO_PARASITICS)/*max*.spef $(ECO_PARASITICS)/*ss*.spef)),$(ECO_PARASITICS)/ss_100C_1v60.spef) \
	           $(or $(sort $(wildcard $(ECO_PARASITICS)/*min*.spef $(ECO_PARASITICS)/*ff*.spef)),$(ECO_PARASITICS)/ff_n40C_1v95.spef) \
	    --expect '$(ECO_FLOPS)' --expect-count 4 --output $(ECO_VERIFY)/clock_skew)

# Every check runs. The summary gives the revision's sign-off verdict and a
# line for each check, and is kept in ECO_VERIFY/summary.txt.
eco-own:
	@mkdir -p $(ECO_VERIFY)
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	{ echo "ECO revision"; \
	  printf '%-16s %-8s %s\n' signoff \
	      "$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/eco_full/report.json 2>/dev/null || echo none)" \
	      build/signoff/eco_full/report.json; \
	  for check in $(ECO_OWN_CHECKS); do \
	      result=$$(tail -n 1 $(ECO_VERIFY)/$$check.log 2>/dev/null); \
	      printf '%-16s %-8s %s\n' $$check "$${result:-FAIL}" $(ECO_VERIFY)/$$check.log; \
	  done; } | tee $(ECO_VERIFY)/summary.txt; \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi
