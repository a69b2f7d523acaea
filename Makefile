# Atitlan-DRU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Every run is pinned to CPUS and uses at most THREADS threads.
CPUS ?= 0-7
THREADS ?= 8
export CPUS THREADS
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

STAGE := flow/stage.sh
YOSYS := yosys -c
OPENROAD := openroad -no_init -exit
PINNED := taskset -c $(CPUS)

RTL := $(sort $(wildcard rtl/*.v))
SYNTH_RTL := $(filter-out rtl/dru_clock_gate.v,$(RTL))
COMMON := flow/kit.tcl flow/load.tcl
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all engine top abstract libs ci early check-floorplan check-floorplan-top check-floorplan-bad clean \
  engine-synth engine-floorplan engine-pdn engine-global-place engine-place \
  top-synth top-floorplan top-pdn top-global-place top-place

all: engine top

# kit Liberty, unpacked once
libs: build/lib/.unpacked

build/lib/.unpacked:
	mkdir -p build/lib
	for file in $(PLATFORM_LIBS)/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_{SS,TT,FF}_nldm_211120.lib.gz \
	    $(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_{L,R,SL}VT_{SS,TT,FF}_nldm_220122.lib.gz; do \
	  gunzip -c $$file > build/lib/$$(basename $$file .gz); \
	done
	cp $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_{L,R,SL}VT_{SS,TT,FF}_nldm_220123.lib build/lib/
	touch $@

# Stages of one level: $(1) is the level, $(2) its short name, $(3) the target
# that makes the views of the levels below it, $(4) those views.
define stages
$(2)-synth: libs
	@$$(STAGE) $(1) synth $$(SYNTH_RTL) flow/synth.tcl flow/kit.tcl flow/dru_clock_gate.v \
	  flow/settings/$(1).tcl -- \
	  env LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$$(SYNTH_RTL)" $$(YOSYS) flow/synth.tcl

$(2)-floorplan: $(2)-synth $(3)
	@$$(STAGE) $(1) floorplan build/$(1)/synth.v flow/floorplan.tcl flow/$(1).macros.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/floorplan.tcl

$(2)-pdn: $(2)-floorplan
	@$$(STAGE) $(1) pdn build/$(1)/floorplan.odb flow/pdn.tcl flow/$(1).grid.tcl \
	  $$(COMMON) flow/settings/$(1).tcl -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/pdn.tcl

$(2)-global-place: $(2)-pdn
	@$$(STAGE) $(1) global_place build/$(1)/pdn.odb flow/global_place.tcl flow/checks.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/global_place.tcl

$(2)-place: $(2)-global-place
	@$$(STAGE) $(1) place build/$(1)/global_place.odb flow/place.tcl flow/report.tcl flow/checks.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/place.tcl
endef

engine: engine-place
top: top-place

ENGINE_VIEWS := build/dru_engine/views/dru_engine.lef \
  $(foreach corner,SS TT FF,build/dru_engine/views/dru_engine_$(corner).lib)

$(eval $(call stages,dru_engine,engine,,))
$(eval $(call stages,dru_top,top,abstract,$(ENGINE_VIEWS)))

# abstract of the placed engine for the top: outline, pins and obstructions,
# and one Liberty view for each corner, each from a session of its own
abstract: engine-place
	@$(STAGE) dru_engine abstract build/dru_engine/place.odb flow/abstract.tcl $(COMMON) \
	  flow/settings/dru_engine.tcl constraints/dru_engine.func.sdc -- \
	  bash -c 'for corner in SS TT FF; do env LEVEL=dru_engine CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done'

# checks
check-floorplan: engine-place
	env LEVEL=dru_engine $(PINNED) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-top: top-place
	env LEVEL=dru_top $(PINNED) $(OPENROAD) flow/check_floorplan.tcl

# A settings file that routes on M6 must fail the check.
check-floorplan-bad: engine-place
	@if env LEVEL=dru_engine SETTINGS=tests/cases/check_floorplan/wrong_layer.tcl $(PINNED) $(OPENROAD) \
	    flow/check_floorplan.tcl > build/dru_engine/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a settings file that routes on M6"; exit 1; \
	fi
	@grep "^FAIL  signals routed at most on M5" build/dru_engine/check_floorplan_bad.log
	@echo "check_floorplan caught the wrong layer"

early: engine-place abstract top-synth
	$(PINNED) signoff run signoff/dru_engine.toml --early build/dru_engine/place.odb
	$(PINNED) signoff run signoff/dru_top.toml --early build/dru_top/synth.v

# Every step runs even when an earlier one fails, so one failure hides no other.
ci: libs
	@failed=""; \
	$(PINNED) signoff run signoff/dru_top.toml --only lock,design,bench --out build/signoff/ci || failed="$$failed bench"; \
	$(MAKE) engine-place || failed="$$failed flow"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check-floorplan check-floorplan-bad || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

clean:
	rm -rf build/dru_engine build/dru_top build/lib
