# L0TP build and test flow
#
# Every stage writes into a folder named after a hash of its inputs' content,
# so a fresh checkout reuses results from build/ only when nothing they depend
# on has changed, whatever the file dates say.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD   ?= build
VARIANT ?= A
SEED    ?= 1
SEEDS   ?= 1 2 3 4
JOBS    ?= 4
# router2's timing-driven rip-up: without it local_clk missed on B seeds 1
# and 4 and all four A seeds of 3627e3a through routing detours in the
# shell (7 to 8 ns of routing in paths of two to four LUTs); with it the
# same placements of B met local_clk at 125.22 and 127.96 MHz
# (runs/ripup.md)
PNR_EXTRA ?= --router2-tmg-ripup

PKG       := rtl/l0tp_pkg.sv
CORE_RTL  := rtl/l0tp_lane.sv rtl/l0tp_masks.sv rtl/l0tp_order.sv rtl/l0tp_merge.sv rtl/l0tp_config_take.sv \
  rtl/l0tp_variant_core.sv
ALL_RTL   := $(PKG) $(filter-out $(PKG),$(sort $(wildcard rtl/*.sv)))
SHELL_RTL := $(filter-out $(CORE_RTL),$(ALL_RTL))

variant_param = $(if $(filter B,$(1)),1,0)
hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-12)

# synthesis settings
SYNTH      := synth_ecp5 -abc9 -nowidelut
SLANG_OPTS := -DL0TP_ECP5

# The shell is mapped by ABC for the least average LUT depth (&if -t)
# rather than the least largest depth, with ABC's other steps as abc9 runs
# them by default. By default ABC gives every cone of the flat shell the
# depth of its deepest one, and 125 MHz receive logic came out with eight
# to ten LUT levels, which missed on the device; with -t the receive MACs
# and frame FIFOs have at most six and the shell 10 % more LUTs
# (runs/full_closure.md). The cores keep the default.
SHELL_ABC := scratchpad -set abc9.script +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-t,-v;&mfs

# shell, synthesized once with the variant core as a black box; the core's
# port list is part of the shell's inputs, its body is not
SHELL_HASH := $(call hash,$(SYNTH) $(SLANG_OPTS) $(SHELL_ABC),$(SHELL_RTL) rtl/l0tp_variant_core.sv)
SHELL_DIR  := $(BUILD)/synth/shell-$(SHELL_HASH)
SHELL_JSON := $(SHELL_DIR)/shell.json

$(SHELL_JSON):
	@echo "== synthesize shell ($(SHELL_HASH))"
	mkdir -p $(SHELL_DIR)
	yosys -q -l $(SHELL_DIR)/elaborate.log -p "read_slang $(SLANG_OPTS) -DL0TP_SHELL --top l0tp_top --blackboxed-module l0tp_variant_core $(SHELL_RTL) $(CORE_RTL); \
	  hierarchy -top l0tp_top; write_json $(SHELL_DIR)/elaborated.json"
	python3 flow/strip_box_params.py $(SHELL_DIR)/elaborated.json l0tp_variant_core
	yosys -q -l $(SHELL_DIR)/yosys.log -p "$(SHELL_ABC); read_json $(SHELL_DIR)/elaborated.json; \
	  hierarchy -top l0tp_top; $(SYNTH) -top l0tp_top -no-rw-check; tee -o $(SHELL_DIR)/stat.txt stat; write_json $@.tmp"
	mv $@.tmp $@

# variant core
core_hash = $(call hash,$(SYNTH) $(1),$(PKG) $(CORE_RTL))
core_dir  = $(BUILD)/synth/core-$(1)-$(call core_hash,$(1))

$(BUILD)/synth/core-%/core.json:
	@echo "== synthesize variant core $*"
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(SLANG_OPTS) --top l0tp_variant_core -G VARIANT=$(call variant_param,$(firstword $(subst -, ,$*))) $(PKG) $(CORE_RTL); \
	  hierarchy -top l0tp_variant_core; $(SYNTH) -top l0tp_variant_core; rename -top l0tp_variant_core; \
	  tee -o $(@D)/stat.txt stat; write_json $@.tmp"
	python3 flow/check_variant.py $@.tmp $(firstword $(subst -, ,$*))
	mv $@.tmp $@

# join shell and core
join_dir  = $(BUILD)/join/$(1)-$(SHELL_HASH)-$(call core_hash,$(1))

CORE_DIR := $(call core_dir,$(VARIANT))
JOIN_DIR := $(call join_dir,$(VARIANT))

$(JOIN_DIR)/joined.json: $(SHELL_JSON) $(CORE_DIR)/core.json
	@echo "== join shell and core $(VARIANT)"
	mkdir -p $(@D)
	python3 flow/join_netlists.py $(SHELL_JSON) $(CORE_DIR)/core.json l0tp_variant_core $(@D)/merged.json
	yosys -q -l $(@D)/yosys.log -p "read_json $(@D)/merged.json; \
	  hierarchy -top l0tp_top; flatten; tee -o $(@D)/stat.txt stat; write_json $@.tmp"
	mv $@.tmp $@

# place, route and pack. HeAP without the parallel refinement gives the
# same placement for the same netlist, settings and seed (runs/floorplan.md).
# At HeAP's default timing weight of 10 the B core is pulled together until
# router2 stalls; at 3 it routes (runs/pnr_third.md).
timing_weight = $(if $(filter B,$(1)),3,10)
# nextpnr 0.11 computes HeAP's limit of placement attempts per cell as the
# square of the cell count over 8 in a 32-bit int, which overflows above
# 46,340 cells and falls back to 10,000 attempts; B failed on that limit
# (runs/full_band.md). A setting of 0 removes the limit. HeAP's density
# target and criticality exponent are not set here: the ECP5 place step sets
# them (0.75 and 4) after reading the options, so --placer-heap-beta and
# --placer-heap-critexp have no effect, and B's run of seed 2 without beta 0.7
# repeated the earlier one iteration for iteration (runs/full_closure.md).
placer    = --placer heap --placer-heap-timingweight $(call timing_weight,$(1)) \
  --placer-heap-cell-placement-timeout 0 --threads 2
pnr_opts  = --85k --package CABGA554 --speed 8 $(call placer,$(1)) --router router2 --detailed-timing-report
FLOORPLAN := flow/floorplan.py flow/shell_cells.py

# The shell is placed in the run of A's committed seed, and B is placed with
# every shell cell locked to A's sites, so that run's folder is part of B's
# inputs. Each stream's window registers, the shell side of the boundary
# into the core, keep to the shell columns of that stream's stripe in every
# run (SHELL_WINDOWS), so that A's shell placement leaves them where B's
# lanes read them. Without that, B with A's shell locked routed on three
# seeds of e795b4a and none of e5ae4ec, with 82 % more wire on the boundary
# nets than B placed whole; with it, and router2's rip-up, B locked to A's
# shell met every clock on all four seeds of 775d6c7 (runs/shell_in_a.md).
# A's committed seed is the run that places the shell, so that the two
# committed builds share it; B's committed seed is its own. With the shell
# of A seed 1 of c6f6ecd, B seed 1 came within 8 overused wires and churned
# under the rip-up, and with that of A seed 2 the same core placement met
# every clock (runs/b_congestion.md).
SHELL_VARIANT  := A
LOCKED_VARIANT := B
COMMITTED_SEED_A := 2
COMMITTED_SEED_B := 1
SHELL_WINDOWS  := 1
export L0TP_SHELL_WINDOWS := $(SHELL_WINDOWS)
locked    = $(filter $(LOCKED_VARIANT),$(1))
lock_inputs = $(if $(call locked,$(1)),flow/shell_pairing.py flow/shell_lock.py)
pnr_hash  = $(call hash,$(call pnr_opts,$(1)) $(PNR_EXTRA) $(2) windows=$(SHELL_WINDOWS) $(if $(call locked,$(1)),$(notdir $(LOCK_DIR)) \
  $(notdir $(call core_place_dir,$(2)))),flow/l0tp.lpf $(FLOORPLAN) $(call lock_inputs,$(1)))
pnr_dir   = $(BUILD)/pnr/$(1)-s$(2)-$(SHELL_HASH)-$(call core_hash,$(1))-$(call pnr_hash,$(1),$(2))
LOCK_DIR  := $(call pnr_dir,$(SHELL_VARIANT),$(COMMITTED_SEED_$(SHELL_VARIANT)))
LOCK_FILE := $(LOCK_DIR)/shell_placement.json

# The locked variant's core is placed in a run of the whole of that variant
# without the lock, with the same floorplan, settings and seed, and the
# variant is then placed and routed with the shell and that core both
# locked. With the shell locked during the variant's own placement, HeAP
# stopped after four iterations with the core packed against the boundary
# and router2 stalled (runs/full_stripes.md).
core_place_hash = $(call hash,$(call pnr_opts,$(LOCKED_VARIANT)) $(PNR_EXTRA) $(1) windows=$(SHELL_WINDOWS) --no-route,flow/l0tp.lpf \
  $(FLOORPLAN) flow/shell_lock.py flow/core_place.sh flow/core_packing.py flow/core_congestion.py)
core_place_dir  = $(BUILD)/pnr/$(LOCKED_VARIANT)-core-s$(1)-$(SHELL_HASH)-$(call core_hash,$(LOCKED_VARIANT))-$(call \
  core_place_hash,$(1))
CORE_PLACE_DIR := $(call core_place_dir,$(SEED))

.PHONY: synth pack pnr pnr-run pnr-dir core-place shell-lock bit lint test model model-test sim full full-lock clean-stale pins ci ci-lint ci-pins ci-model-test ci-units ci-variant ci-sim ci-mutation ci-shell ci-pack-A ci-pack-B ci-four-state unit-growth

pins:
	python3 flow/pinplan.py

# fix this invocation's folders once, so later edits of the sources cannot
# move them while it runs
PNR_DIR  := $(call pnr_dir,$(VARIANT),$(SEED))

# every bit between shell and core leaves a flip-flop and enters flip-flops
synth: $(JOIN_DIR)/joined.json
	@cat $(JOIN_DIR)/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|Number of cells" || true
	python3 flow/boundary_check.py $(JOIN_DIR)/joined.json

# router2 does not give up on a placement that it cannot route, so every
# run has a time limit; a run that reaches it fails (exit 124) and keeps no
# routed.config, so it is made again next time. HeAP alone took 4,103 s on
# A seed 2 of 7785fea beside seven other runs, and A seeds 1, 3 and 4 and
# one B core placement reached the earlier limit of 5,400 s while still
# placing (runs/release12_full.md).
PNR_TIMEOUT ?= 9000

# A run that misses timing still writes its netlist, configuration and
# report, and nextpnr then exits with 1. Such a run is kept as routed, so that
# its figures can be read; make full fails on it later.
pnr-run: $(JOIN_DIR)/joined.json $(if $(call locked,$(VARIANT)),$(LOCK_FILE) core-place)
	@echo "== place and route $(VARIANT), seed $(SEED)"
	mkdir -p $(PNR_DIR)
	cd $(PNR_DIR) && flock .lock -c 'test -f routed.config || ( \
	  L0TP_SHELL_PLACEMENT=$(if $(call locked,$(VARIANT)),$(abspath $(LOCK_FILE))) \
	  L0TP_CORE_PLACEMENT=$(if $(call locked,$(VARIANT)),$(abspath $(CORE_PLACE_DIR))/core_placement.json) \
	  timeout $(PNR_TIMEOUT) \
	  nextpnr-ecp5 $(call pnr_opts,$(VARIANT)) $(PNR_EXTRA) --seed $(SEED) --json $(abspath $(JOIN_DIR)/joined.json) \
	    --lpf $(abspath flow/l0tp.lpf) --pre-place $(abspath flow/floorplan.py) \
	    $(if $(call locked,$(VARIANT)),--pre-place $(abspath flow/shell_pairing.py)) \
	    --textcfg routed.config.tmp --report report.json --write routed.json --log nextpnr.log >nextpnr.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "Program finished normally" nextpnr.log \
	     && ! grep "^ERROR:" nextpnr.log | grep -qv "Max frequency for clock"; then \
	    echo "pnr: timing not met, results kept"; status=0; fi; \
	  if [ $$status -eq 0 ]; then mv routed.config.tmp routed.config; else tail -5 nextpnr.log; fi; \
	  exit $$status )'

pnr: pnr-run
	python3 flow/timing_summary.py $(PNR_DIR)
	python3 flow/crossing_delays.py $(PNR_DIR) --netlist $(abspath $(JOIN_DIR)/joined.json) | tee $(PNR_DIR)/crossings.txt
	python3 flow/io_timing.py $(PNR_DIR) | tee $(PNR_DIR)/io_timing.txt

# The locked variant's core placement for one seed. A placement whose
# estimated routing demand over the core band is over core_congestion.py's
# limit is set aside and placed again with the seed plus 10, 20 and so on up
# to plus 50, because such placements stalled router2 (flow/core_place.sh,
# runs/b_congestion.md).
core-place: $(call join_dir,$(LOCKED_VARIANT))/joined.json
	@echo "== place $(LOCKED_VARIANT) without the lock for its core, seed $(SEED)"
	mkdir -p $(CORE_PLACE_DIR)
	cd $(CORE_PLACE_DIR) && flock .lock -c 'test -f core_placement.json || \
	  PNR_TIMEOUT=$(PNR_TIMEOUT) bash $(abspath flow/core_place.sh) $(abspath $(call join_dir,$(LOCKED_VARIANT))/joined.json) $(SEED) \
	    $(call pnr_opts,$(LOCKED_VARIANT)) $(PNR_EXTRA) \
	    --lpf $(abspath flow/l0tp.lpf) --pre-place $(abspath flow/floorplan.py) --no-route'

# shell placement of the committed seed of the variant that places it,
# rebuilt with it and never committed
shell-lock: $(LOCK_FILE)

$(LOCK_FILE):
	$(MAKE) --no-print-directory pnr-run VARIANT=$(SHELL_VARIANT) SEED=$(COMMITTED_SEED_$(SHELL_VARIANT))
	python3 flow/shell_lock.py extract $(LOCK_DIR)/routed.json $@

# pack only, to show that the design fits the device
PACK_DIR = $(BUILD)/pack/$(VARIANT)-$(SHELL_HASH)-$(call core_hash,$(VARIANT))

pack: $(JOIN_DIR)/joined.json
	@echo "== pack $(VARIANT)"
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --json $(abspath $(JOIN_DIR)/joined.json) \
	  --lpf $(abspath flow/l0tp.lpf) --log $(PACK_DIR)/nextpnr.log >/dev/null 2>&1 || \
	  { tail -20 $(PACK_DIR)/nextpnr.log; exit 1; }
	python3 flow/pack_check.py $(PACK_DIR)/nextpnr.log --variant $(VARIANT)
	python3 flow/boundary_check.py $(JOIN_DIR)/joined.json

bit: pnr
	ecppack --compress $(PNR_DIR)/routed.config $(PNR_DIR)/l0tp.bit
	@ls -l $(PNR_DIR)/l0tp.bit

# unit resources against release 1.0, each unit synthesized alone
GROWTH_BASE ?= 9fc5af5
unit-growth:
	python3 flow/unit_growth.py $(GROWTH_BASE) work --logs $(BUILD)/unit_growth

lint:
	bash flow/lint.sh

model:
	bash model/murphi/run.sh

model-test:
	python3 -m pytest -q tests/model

sim:
	python3 tb/run_case.py --all

test: lint model-test sim

ci:
	$(MAKE) --no-print-directory -j8 --output-sync=target ci-lint ci-pins ci-model-test ci-units ci-sim \
	  ci-variant ci-mutation ci-pack-A ci-pack-B ci-four-state
	@echo "ci: every step passed"

ci-lint:
	bash flow/lint.sh

ci-pins:
	python3 flow/check_pins.py
	python3 flow/check_io_settings.py --work $(BUILD)/io_settings

ci-model-test:
	python3 -m pytest -q tests/model tests/flow tb/test_run_case.py tb/test_reset_checks.py

ci-units:
	python3 tb/unit/store/run.py
	bash tb/unit/trigger/run.sh
	bash tb/unit/spy/run.sh
	python3 tb/unit/net/run_net.py
	python3 tb/unit/control/run.py
	python3 tb/unit/net/run_gray.py
	python3 tb/unit/trigger/check_loss_resets.py

ci-variant:
	L0TP_JOBS=2 bash tb/unit/variant/run.sh

ci-sim:
	python3 tb/run_case.py --all --jobs 4 --jobs-build 4

ci-mutation:
	python3 flow/mutate.py run --cores 3

ci-four-state: four-state

ci-shell: $(SHELL_JSON)

# synthesize both cores beside the shell, then pack each variant
ci-pack-A: ci-shell $(call core_dir,A)/core.json
	$(MAKE) --no-print-directory pack VARIANT=A

ci-pack-B: ci-shell $(call core_dir,B)/core.json
	$(MAKE) --no-print-directory pack VARIANT=B

# the place-and-route folder of one variant and seed
pnr-dir:
	@echo $(PNR_DIR)

# Every run and check is made before the target fails, so that the records
# can be written from a failing run. Router2 routes the four quadrants of
# the die in four threads whatever --threads says, so two runs at once keep
# the target within eight cores.
FULL_JOBS ?= 2
FULL_RUNS := full-pnr-$(SHELL_VARIANT)-$(COMMITTED_SEED_$(SHELL_VARIANT)) $(foreach s,$(SEEDS),full-core-$(s)) \
  $(foreach s,$(filter-out $(COMMITTED_SEED_$(SHELL_VARIANT)),$(SEEDS)),full-pnr-$(SHELL_VARIANT)-$(s)) \
  $(foreach s,$(SEEDS),full-locked-$(s))
TIMING_MISSES := flow/timing_misses.txt
CLOSURE_FILE  := $(BUILD)/pnr/closure.txt

# A variant is closed when its committed seed and at least one other meet
# every target; every seed is still run and reported. The shell comparison
# and the crossing check take every routed run, and a run that did not
# route is named.
full:
	$(MAKE) --no-print-directory synth VARIANT=A
	$(MAKE) --no-print-directory synth VARIANT=B
	@status=0; \
	$(MAKE) -k -j$(FULL_JOBS) --no-print-directory $(FULL_RUNS) || echo "full: not every run finished, see the verdicts below"; \
	$(MAKE) --no-print-directory coverage-kept || status=1; \
	$(MAKE) -k -j2 --no-print-directory netlist-smoke-kept-A netlist-smoke-kept-B || status=1; \
	echo "== compare the shell placement of $(LOCKED_VARIANT) with $(SHELL_VARIANT), seed $(COMMITTED_SEED_$(SHELL_VARIANT))"; \
	routed=""; \
	$(foreach s,$(SEEDS),if [ -f $(call pnr_dir,$(LOCKED_VARIANT),$(s))/routed.json ]; then \
	  routed="$$routed $(call pnr_dir,$(LOCKED_VARIANT),$(s))/routed.json"; \
	  else echo "compare: $(LOCKED_VARIANT) seed $(s) was not routed"; fi; ) \
	python3 flow/shell_lock.py compare $(LOCK_DIR)/routed.json $$routed | tee $(BUILD)/pnr/shell_compare.txt || status=1; \
	rm -f $(CLOSURE_FILE); \
	$(foreach v,A B,$(foreach s,$(SEEDS),\
	  if python3 flow/timing_summary.py $(call pnr_dir,$(v),$(s)) --require-met --known-misses $(TIMING_MISSES); \
	  then echo "$(v) $(s) met" >> $(CLOSURE_FILE); else echo "$(v) $(s) not met" >> $(CLOSURE_FILE); fi; \
	  if [ -f $(call pnr_dir,$(v),$(s))/routed.json ]; then \
	    python3 flow/crossing_delays.py $(call pnr_dir,$(v),$(s)) --netlist $(abspath $(call join_dir,$(v))/joined.json) \
	      > $(call pnr_dir,$(v),$(s))/crossings.txt || status=1; tail -1 $(call pnr_dir,$(v),$(s))/crossings.txt || true; \
	  else echo "crossings: $(v) seed $(s) was not routed"; fi; )) \
	echo "== interface timing of every routed run"; \
	$(foreach v,A B,$(foreach s,$(SEEDS),\
	  if [ -f $(call pnr_dir,$(v),$(s))/routed.json ]; then \
	    ( python3 flow/io_timing.py $(call pnr_dir,$(v),$(s)) > $(call pnr_dir,$(v),$(s))/io_timing.txt 2>&1; \
	      echo $$? > $(call pnr_dir,$(v),$(s))/io_timing.status ) & \
	  else echo "io_timing: $(v) seed $(s) was not routed"; fi; )) \
	wait; \
	$(foreach v,A B,$(foreach s,$(SEEDS),\
	  if [ -f $(call pnr_dir,$(v),$(s))/routed.json ]; then \
	    echo "io_timing: $(v) seed $(s): $$(tail -1 $(call pnr_dir,$(v),$(s))/io_timing.txt)"; \
	    grep -E "worst|FAIL" $(call pnr_dir,$(v),$(s))/io_timing.txt || true; \
	    [ "$$(cat $(call pnr_dir,$(v),$(s))/io_timing.status)" = 0 ] || status=1; fi; )) \
	python3 flow/closure_check.py $(CLOSURE_FILE) --committed A=$(COMMITTED_SEED_A) B=$(COMMITTED_SEED_B) --seeds $(SEEDS) || status=1; \
	$(foreach v,A B,\
	  ecppack --compress $(call pnr_dir,$(v),$(COMMITTED_SEED_$(v)))/routed.config \
	    $(call pnr_dir,$(v),$(COMMITTED_SEED_$(v)))/l0tp.bit \
	    && ls -l $(call pnr_dir,$(v),$(COMMITTED_SEED_$(v)))/l0tp.bit || status=1; ) \
	if [ $$status -ne 0 ]; then echo "full: FAILED, see above"; fi; \
	exit $$status

full-lock: full-pnr-$(SHELL_VARIANT)-$(COMMITTED_SEED_$(SHELL_VARIANT))
	$(MAKE) --no-print-directory shell-lock

full-core-%:
	$(MAKE) --no-print-directory core-place SEED=$*

full-locked-%: full-lock full-core-%
	$(MAKE) --no-print-directory pnr-run VARIANT=$(LOCKED_VARIANT) SEED=$*

full-pnr-$(SHELL_VARIANT)-%:
	$(MAKE) --no-print-directory pnr-run VARIANT=$(SHELL_VARIANT) SEED=$*

# full burst in Verilator, started or resumed from its last save; the run's
# folder under build/burst/ is named after the hash of the RTL, testbench,
# model and case
BURST_CASE ?= tests/cases/burst/burst.yaml
BURST_OPTIONS ?=

.PHONY: burst bursts burst-A burst-B burst-test

burst:
	python3 tb/burst.py --variant $(VARIANT) --case $(BURST_CASE) $(BURST_OPTIONS)

bursts:
	$(MAKE) --no-print-directory -j2 burst-A burst-B

burst-A burst-B:
	$(MAKE) --no-print-directory burst VARIANT=$(subst burst-,,$@)

burst-test:
	python3 -m pytest -q tb/test_burst.py

clean-stale:
	find $(BUILD) -mindepth 2 -maxdepth 2 -type d -mtime +14 -exec rm -rf {} +

# release checks: line coverage of the RTL by the top-level cases and the
# smoke case on the synthesized netlist run outside CI, the four-state run
# in Icarus runs in CI too
.PHONY: coverage netlist-smoke four-state

coverage:
	python3 flow/coverage.py --jobs 2 --jobs-build 2

netlist-smoke: netlist-smoke-A netlist-smoke-B

netlist-smoke-%:
	$(MAKE) --no-print-directory synth VARIANT=$*
	python3 tb/netlist/run.py --variant $* --netlist $(call join_dir,$*)/joined.json --jobs 2

# make full keeps a passing coverage run and netlist smoke case in a folder
# named after the content of their inputs (RTL, testbench, model, cases and
# the scripts), and repeats them only when one of those changes. A run that
# fails leaves no PASS file, so it is repeated.
CHECK_INPUTS := $(ALL_RTL) tb/Makefile $(sort $(wildcard tb/*.sv tb/*.cpp tb/*.h tb/run_case.py tb/netlist/*)) \
  $(sort $(shell find model/l0tp -name '*.py')) $(sort $(wildcard tests/cases/*.yaml tests/cases/*.txt))
COVERAGE_KEPT := $(BUILD)/checks/coverage-$(call hash,coverage,$(CHECK_INPUTS) flow/coverage.py flow/coverage_reasons.txt)
netlist_kept   = $(BUILD)/checks/netlist-$(1)-$(SHELL_HASH)-$(call core_hash,$(1))-$(call hash,netlist,$(CHECK_INPUTS))

.PHONY: coverage-kept

coverage-kept:
	@if [ -f $(COVERAGE_KEPT)/PASS ]; then echo "coverage: kept from $(COVERAGE_KEPT)"; \
	  grep "^coverage: " $(COVERAGE_KEPT)/PASS | tail -4; else \
	  mkdir -p $(COVERAGE_KEPT) && python3 flow/coverage.py --jobs 2 --jobs-build 2 2>&1 | tee $(COVERAGE_KEPT)/run.log \
	  && mv $(COVERAGE_KEPT)/run.log $(COVERAGE_KEPT)/PASS; fi

netlist-smoke-kept-%:
	$(MAKE) --no-print-directory synth VARIANT=$*
	@dir=$(call netlist_kept,$*); if [ -f $$dir/PASS ]; then echo "netlist smoke $*: kept from $$dir"; \
	  tail -3 $$dir/PASS; else \
	  mkdir -p $$dir && python3 tb/netlist/run.py --variant $* --netlist $(call join_dir,$*)/joined.json --jobs 2 2>&1 \
	    | tee $$dir/run.log && mv $$dir/run.log $$dir/PASS; fi

four-state: four-state-A four-state-B

four-state-%:
	python3 tb/fourstate/run.py --variant $*
