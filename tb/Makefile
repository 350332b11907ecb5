# Testbench model build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

VARIANT ?= A
COVERAGE ?= 0
WAVES ?= 0
JOBS ?= 2
THREADS ?= 1
SAVABLE ?= 0
CHECKS ?= 1
OPT ?= -O2
EXTRA ?=

ifeq ($(VARIANT),A)
  VARIANT_NUMBER := 0
else ifeq ($(VARIANT),B)
  VARIANT_NUMBER := 1
else
  $(error VARIANT must be A or B)
endif

# package first, then every other RTL file
RTL ?= $(ROOT)/rtl/l0tp_pkg.sv $(filter-out %/l0tp_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TB_SOURCES := $(ROOT)/tb/tb_main.cpp
# assertions bound into the design, kept out of rtl/
TB_CHECKS := $(ROOT)/tb/l0tp_reset_checks.sv $(ROOT)/tb/l0tp_reset_binds.sv $(ROOT)/tb/l0tp_config_check.sv
TB_HEADERS := $(wildcard $(ROOT)/tb/*.h)

SUFFIX :=
VERILATOR_OPTIONS :=
ifeq ($(COVERAGE),1)
  SUFFIX := $(SUFFIX)_cov
  VERILATOR_OPTIONS += --coverage-line
endif
ifeq ($(WAVES),1)
  SUFFIX := $(SUFFIX)_waves
  VERILATOR_OPTIONS += --trace-fst
endif
ifneq ($(THREADS),1)
  SUFFIX := $(SUFFIX)_t$(THREADS)
  VERILATOR_OPTIONS += --threads $(THREADS)
endif
# CHECKS=0 leaves the bound reset checks out. Only the full burst uses it:
# it resets nothing after the start, so the checks have nothing to watch,
# and the model runs about a fifth faster without them (runs/burst.md).
ifeq ($(CHECKS),0)
  SUFFIX := $(SUFFIX)_nochecks
  TB_CHECKS :=
endif
ifeq ($(SAVABLE),1)
  SUFFIX := $(SUFFIX)_save
  VERILATOR_OPTIONS += --savable
  TB_DEFINES := -DTB_SAVABLE=1
endif
BUILD_DIR ?= $(ROOT)/build/tb/$(VARIANT)$(SUFFIX)
MODEL := $(BUILD_DIR)/Vl0tp_top

# The MDIO bus is resolved by the testbench, which needs the enable and
# output of each inout pin as separate model ports. Warnings are left to the
# lint step and do not stop the model build.
#
# Verilator's object makefiles name every source by its absolute path, so a
# folder built from another checkout (build/ may be a link shared by several)
# fails with "No rule to make target" once that checkout is gone. A folder
# whose recorded source root differs, or that has none, is built anew,
# whatever the file dates say.
ifneq ($(shell cat $(BUILD_DIR)/source_root 2>/dev/null),$(ROOT))
.PHONY: $(MODEL)
endif
$(MODEL): $(RTL) $(TB_CHECKS) $(TB_SOURCES) $(TB_HEADERS) $(ROOT)/tb/Makefile
	@echo "tb: building variant $(VARIANT) in $(BUILD_DIR)"
	@if [ -d $(BUILD_DIR) ] && [ "$$(cat $(BUILD_DIR)/source_root 2>/dev/null)" != "$(ROOT)" ]; then \
	  echo "tb: $(BUILD_DIR) was built from another checkout or an unknown one, cleared"; rm -rf $(BUILD_DIR); fi
	@mkdir -p $(BUILD_DIR)
	@echo "$(ROOT)" > $(BUILD_DIR)/source_root
	verilator --cc --exe --build $(OPT) -j $(JOBS) \
	  -DL0TP_SIM -DL0TP_TRACE -GVARIANT=$(VARIANT_NUMBER) --top-module l0tp_top \
	  --pins-inout-enables -Wno-fatal $(VERILATOR_OPTIONS) $(EXTRA) \
	  -CFLAGS "-std=c++17 $(OPT) $(TB_DEFINES)" \
	  --Mdir $(BUILD_DIR) -o Vl0tp_top \
	  $(RTL) $(TB_CHECKS) $(TB_SOURCES) > $(BUILD_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/build.log; exit 1; }
	@echo "tb: built $(MODEL)"

.PHONY: model lint long clean
model: $(MODEL)

# lint the bound checks with the design, in both variants
lint:
	for variant in 0 1; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SYMRSVDWORD \
	    -Wno-SYNCASYNCNET -DL0TP_SIM -DL0TP_TRACE -GVARIANT=$$variant --top-module l0tp_top \
	    $(RTL) $(TB_CHECKS) || exit 1; \
	done

# long cases of tests/cases/long in both variants, outside CI
long:
	cd $(ROOT) && python3 tb/run_case.py --all --long --jobs $(JOBS) --jobs-build $(JOBS)

clean:
	rm -rf $(BUILD_DIR)
