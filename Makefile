# Atitlan-DRU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Every run is pinned to CPUS and uses at most THREADS threads.
CPUS ?= 0-7
THREADS ?= 8
export CPUS THREADS

# A stage's result can follow its thread count (placement and routing split
# the die among their threads), so the stages of a level keep the counts
# that the logs of the recorded databases show: the engine's stages at
# THREADS (8) up to its first ECO round, its second round, final stage and
# views at 5 (runs/engine-third-pass.rst); the top's floorplan to global
# placement at 10, its placement and tree at 8, its swap ECO at 3 and every
# other stage from the global route on at 14 (runs/top-fourth-pass.rst,
# runs/top-fifth-pass.rst). The clock skew ECO's rounds (runs/clock-skew-eco.rst):
# the engine's skew stage at 5, the top's third round at 14 and its skew stage
# at 8. The two levels' detailed routes do not fit the
# 47 GB machine side by side (about 24 GB each). Give CPUS 14 cores for
# the top. (The engine at 12 threads throughout placed and routed
# differently: its first ECO round then made 728 hold buffers, and their
# route stayed at 2,462 violations, runs/order-and-reset-path.rst.)
# THREADS_LEVEL_STAGE overrides one stage; the count is no input of the
# stage's stamp.
$(foreach stage,synth floorplan pdn global_place place cts global_route route eco,\
  $(eval THREADS_dru_engine_$(stage) ?= 8))
THREADS_dru_engine_eco2 ?= 5
THREADS_dru_engine_eco3 ?= 8
THREADS_dru_engine_eco4 ?= 8
THREADS_dru_engine_skew ?= 5
THREADS_dru_engine_final ?= 5
THREADS_dru_engine_abstract ?= 5
THREADS_dru_top_floorplan ?= 10
THREADS_dru_top_pdn ?= 10
THREADS_dru_top_global_place ?= 10
THREADS_dru_top_place ?= 8
THREADS_dru_top_cts ?= 8
THREADS_dru_top_global_route ?= 14
THREADS_dru_top_route ?= 14
THREADS_dru_top_eco ?= 3
THREADS_dru_top_eco2 ?= 14
THREADS_dru_top_eco3 ?= 14
THREADS_dru_top_skew ?= 8
THREADS_dru_top_final ?= 14
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

STAGE := flow/stage.sh
YOSYS := yosys -c
OPENROAD := openroad -no_init -exit
PINNED := taskset -c $(CPUS)

RTL := $(sort $(wildcard rtl/*.v))
SYNTH_RTL := $(filter-out rtl/dru_clock_gate.v,$(RTL))
# The engine reads only its own sources, so a change to a top unit leaves
# the engine's stages up to date.
SYNTH_RTL_dru_engine := rtl/dru_engine.v $(sort $(wildcard rtl/engine_*.v)) rtl/dru_sram_256x128.v rtl/dru_regfile_64x64.v
SYNTH_RTL_dru_top := $(SYNTH_RTL)
COMMON := flow/kit.tcl flow/load.tcl
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all engine top abstract abstract-early handoff signoff libs ci early check-floorplan check-floorplan-top check-floorplan-bad clean model-test vectors \
  engine-synth engine-floorplan engine-pdn engine-global-place engine-place \
  engine-cts engine-global-route engine-route engine-eco engine-eco2 engine-eco3 engine-eco4 engine-skew engine-final \
  top-synth top-floorplan top-pdn top-global-place top-place \
  top-cts top-global-route top-route top-eco top-eco2 top-eco3 top-eco4 top-skew top-final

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

# Kit views for streaming
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The final stage of each level takes its clock skew ECO's database, made on
# its second ECO round's. The engine's rounds repair on the extracted wires
# and route the level again; the top's first round swaps L drivers of slow
# nets to SL and keeps every wire, and its second gives clock pins over the
# slew limit a clock buffer of their own and routes only those nets
# (flow/settings/dru_top.eco2.tcl, runs/top-fifth-pass.rst). The top's third
# round (flow/settings/dru_top.eco3.tcl) moved a subtree that was the latest
# of release 1.1's tree and is not the latest of this one, so the build
# leaves it out (runs/skew-rvt.rst); make top-eco3 still runs it.
ENGINE_ROUTED ?= skew
TOP_ROUTED ?= skew
SKEW_SOURCE_dru_engine := eco2
SKEW_SOURCE_dru_top := eco2
# The top's skew ECO reads the routed engine in a flat session of both levels.
SKEW_INPUTS_dru_top := build/dru_engine/final.odb flow/clock_skew_blocks.tcl scripts/flat_load.tcl scripts/export_level.tcl constraints/dru_top.func.sdc
SKEW_FLAT_dru_top := && env LEVEL=dru_engine DATABASE=build/dru_engine/final.odb OUT=build/dru_top/skew_flat/dru_engine $(OPENROAD) scripts/export_level.tcl \
  && env LEVEL=dru_top DATABASE=build/dru_top/$(SKEW_SOURCE_dru_top).odb OUT=build/dru_top/skew_flat/dru_top $(OPENROAD) scripts/export_level.tcl \
  && env MODE=func CORNER=SS NETLISTS=build/dru_top/skew_flat OUT=build/dru_top/skew_flat sta -no_splash -exit flow/clock_skew_blocks.tcl

# The top's final stage times rst_n to the ready outputs and res_valid in
# both modes at SS and FF (flow/reset_report.tcl), and fails when one misses
# its bound or has no timed path.
FINAL_INPUTS_dru_top := flow/reset_report.tcl flow/reset_paths.tcl flow/flavours.tcl constraints/dru_top.shift.sdc
FINAL_CHECKS_dru_top = && for run in func:SS func:FF shift:SS shift:FF; do \
  env LEVEL=dru_top MODE=$${run%:*} CORNER=$${run\#*:} $(OPENROAD) flow/reset_report.tcl || exit 1; done

# Stages of one level: $(1) is the level, $(2) its short name, $(3) the target
# that makes the views of the levels below it, $(4) those views, $(5) their GDS,
# $(6) the cells that may stay empty in the GDS beyond the memories, and $(7)
# the stage whose database the final stage takes.
define stages
$(2)-synth: libs
	@STAGE_THREADS=$$(THREADS_$(1)_synth) $$(STAGE) $(1) synth $$(SYNTH_RTL_$(1)) flow/synth.tcl flow/kit.tcl flow/dru_clock_gate.v \
	  flow/settings/$(1).tcl -- \
	  env LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$$(SYNTH_RTL_$(1))" $$(YOSYS) flow/synth.tcl

$(2)-floorplan: $(2)-synth $(3)
	@STAGE_THREADS=$$(THREADS_$(1)_floorplan) $$(STAGE) $(1) floorplan build/$(1)/synth.v flow/floorplan.tcl flow/$(1).macros.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/floorplan.tcl

$(2)-pdn: $(2)-floorplan
	@STAGE_THREADS=$$(THREADS_$(1)_pdn) $$(STAGE) $(1) pdn build/$(1)/floorplan.odb flow/pdn.tcl flow/$(1).grid.tcl \
	  $$(COMMON) flow/settings/$(1).tcl -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/pdn.tcl

$(2)-global-place: $(2)-pdn
	@STAGE_THREADS=$$(THREADS_$(1)_global_place) $$(STAGE) $(1) global_place build/$(1)/pdn.odb flow/global_place.tcl flow/checks.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/global_place.tcl

$(2)-place: $(2)-global-place
	@STAGE_THREADS=$$(THREADS_$(1)_place) $$(STAGE) $(1) place build/$(1)/global_place.odb flow/place.tcl flow/report.tcl flow/checks.tcl \
	  $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/place.tcl

$(2)-cts: $(2)-place
	@STAGE_THREADS=$$(THREADS_$(1)_cts) $$(STAGE) $(1) cts build/$(1)/place.odb flow/cts.tcl flow/clock_balance.tcl flow/block_outputs.tcl flow/port_clocks.tcl flow/timing_report.tcl flow/checks.tcl \
	  $$(wildcard flow/$(1).clock_sinks.tcl flow/$(1).clock.tcl) \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/cts.tcl

$(2)-global-route: $(2)-cts
	@STAGE_THREADS=$$(THREADS_$(1)_global_route) $$(STAGE) $(1) global_route build/$(1)/cts.odb flow/clock_route_balance.tcl flow/clock_balance.tcl \
	  flow/global_route.tcl flow/timing_report.tcl flow/checks.tcl \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) $$(OPENROAD) flow/clock_route_balance.tcl && env LEVEL=$(1) $$(OPENROAD) flow/global_route.tcl'

# The routing stages write their database whatever the router's last
# violation count, so the log's count is read after each of them, the stage
# and its stamp left as they are (flow/route_result.sh).
$(2)-route: $(2)-global-route
	@STAGE_THREADS=$$(THREADS_$(1)_route) $$(STAGE) $(1) route build/$(1)/global_route.odb flow/route.tcl \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  env LEVEL=$(1) $$(OPENROAD) flow/route.tcl
	@flow/route_result.sh build/$(1)/logs/route.log

$(2)-eco: $(2)-route
	@STAGE_THREADS=$$(THREADS_$(1)_eco) $$(STAGE) $(1) eco build/$(1)/route.odb flow/extract.tcl flow/eco.tcl flow/block_outputs.tcl flow/port_clocks.tcl flow/timing_report.tcl $(wildcard flow/settings/$(1).eco.tcl) \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) SOURCE=route $$(OPENROAD) flow/extract.tcl && env LEVEL=$(1) $$(OPENROAD) flow/eco.tcl'
	@flow/route_result.sh build/$(1)/logs/eco.log

# A second ECO round on the first round's database, with its own extraction
# and the level's flow/settings/LEVEL.eco2.tcl where that exists.
$(2)-eco2: $(2)-eco
	@STAGE_THREADS=$$(THREADS_$(1)_eco2) $$(STAGE) $(1) eco2 build/$(1)/eco.odb flow/extract.tcl flow/eco.tcl flow/block_outputs.tcl flow/port_clocks.tcl flow/timing_report.tcl $(wildcard flow/settings/$(1).eco2.tcl) \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) SOURCE=eco $$(OPENROAD) flow/extract.tcl && env LEVEL=$(1) ECO_SOURCE=eco ECO_NAME=eco2 $$(OPENROAD) flow/eco.tcl'
	@flow/route_result.sh build/$(1)/logs/eco2.log

# A third ECO round on the second round's database, for levels with
# flow/settings/LEVEL.eco3.tcl: at the top it moves one late clock subtree to
# a nearer driver (runs/clock-skew-eco.rst). No level's build takes it now.
$(2)-eco3: $(2)-eco2
	@STAGE_THREADS=$$(THREADS_$(1)_eco3) $$(STAGE) $(1) eco3 build/$(1)/eco2.odb flow/extract.tcl flow/eco.tcl flow/block_outputs.tcl flow/port_clocks.tcl flow/timing_report.tcl flow/settings/$(1).eco3.tcl \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) SOURCE=eco2 $$(OPENROAD) flow/extract.tcl && env LEVEL=$(1) ECO_SOURCE=eco2 ECO_NAME=eco3 $$(OPENROAD) flow/eco.tcl'
	@flow/route_result.sh build/$(1)/logs/eco3.log || { [ -f flow/settings/$(1).eco4.tcl ] && echo "$(1) eco3: the fourth round routes the marked nets again"; }

# A fourth round, for levels with flow/settings/LEVEL.eco4.tcl: the nets that
# the third round's route left marked are routed again from no wire (tried on
# the engine, runs/clock-skew-eco.rst; no level sets it now).
$(2)-eco4: $(2)-eco3
	@STAGE_THREADS=$$(THREADS_$(1)_eco4) $$(STAGE) $(1) eco4 build/$(1)/eco3.odb build/$(1)/eco3_drc.rpt flow/extract.tcl flow/eco.tcl flow/block_outputs.tcl flow/port_clocks.tcl flow/timing_report.tcl flow/settings/$(1).eco4.tcl \
	  $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) SOURCE=eco3 $$(OPENROAD) flow/extract.tcl && env LEVEL=$(1) ECO_SOURCE=eco3 ECO_NAME=eco4 $$(OPENROAD) flow/eco.tcl'
	@flow/route_result.sh build/$(1)/logs/eco4.log

# The clock skew ECO on the routed database of SKEW_SOURCE_LEVEL
# (flow/clock_skew.tcl, for levels with flow/settings/LEVEL.skew.tcl): clock
# drivers swapped from SL to their L twins, so every wire stays. It writes
# the extraction of its source, and its three sessions plan the swaps at SS,
# take back those on hold misses at FF and SS, and report the result. At the
# top a flat session of both levels first gives each engine's own clock
# latency (flow/clock_skew_blocks.tcl), from the routed engine.
$(2)-skew: $(2)-$$(SKEW_SOURCE_$(1))
	@STAGE_THREADS=$$(THREADS_$(1)_skew) $$(STAGE) $(1) skew build/$(1)/$$(SKEW_SOURCE_$(1)).odb flow/extract.tcl flow/clock_skew.tcl flow/flavours.tcl \
	  flow/settings/$(1).skew.tcl $$(SKEW_INPUTS_$(1)) $$(COMMON) flow/settings/$(1).tcl flow/settings/$(1).route.tcl constraints/$(1).func.sdc $(4) -- \
	  bash -c 'env LEVEL=$(1) SOURCE=$$(SKEW_SOURCE_$(1)) $$(OPENROAD) flow/extract.tcl $$(SKEW_FLAT_$(1)) && for phase in plan hold report; do \
	    env LEVEL=$(1) SKEW_SOURCE=$$(SKEW_SOURCE_$(1)) PHASE=$$$$phase $$(OPENROAD) flow/clock_skew.tcl || exit 1; done'

$(2)-final: $(2)-$(7)
	@STAGE_THREADS=$$(THREADS_$(1)_final) $$(STAGE) $(1) final build/$(1)/$(7).odb flow/final.tcl flow/flavours.tcl flow/grid_width.tcl $(wildcard flow/settings/$(1).final.tcl) flow/timing_report.tcl flow/gds.sh \
	  $$(FINAL_INPUTS_$(1)) $$(COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc $(4) $(5) -- \
	  bash -c 'env LEVEL=$(1) ROUTED=$(7) $$(OPENROAD) flow/final.tcl && flow/gds.sh $(1) "$$(KIT_LEFS) $(filter %.lef,$(4))" "$$(KIT_GDS) $(5)"$(6)$$(FINAL_CHECKS_$(1))'
endef

engine: engine-final abstract
top: top-final

ENGINE_VIEWS := build/dru_engine/views/dru_engine.lef \
  $(foreach corner,SS TT FF,build/dru_engine/views/dru_engine_$(corner).lib)

# The top reads the routed engine's views and layout. With
# ENGINE_ABSTRACT=abstract-early it reads provisional views instead, and its
# GDS is streamed without the engine's layout, which does not exist yet.
ENGINE_ABSTRACT ?= abstract
ENGINE_GDS := $(if $(filter abstract,$(ENGINE_ABSTRACT)),build/dru_engine/final.gds)

$(eval $(call stages,dru_engine,engine,,,,,$(ENGINE_ROUTED)))
$(eval $(call stages,dru_top,top,$(ENGINE_ABSTRACT),$(ENGINE_VIEWS),$(ENGINE_GDS),$(if $(ENGINE_GDS),, "fake.*|dru_engine"),$(TOP_ROUTED)))

# abstract of the routed engine for the top: outline, pins and obstructions,
# and one Liberty view for each corner, each from a session of its own
abstract: engine-final
	@rm -f build/dru_engine/abstract_early.stamp
	@STAGE_THREADS=$(THREADS_dru_engine_abstract) $(STAGE) dru_engine abstract build/dru_engine/final.odb build/dru_engine/final.spef flow/abstract.tcl flow/flavours.tcl $(COMMON) \
	  flow/settings/dru_engine.tcl constraints/dru_engine.func.sdc -- \
	  bash -c 'for corner in SS TT FF; do env LEVEL=dru_engine CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done'

# Provisional views for the top before the engine is routed, from the
# engine's clock tree database where it exists, else from the placed one.
# They are written over the routed engine's views, and the other target's
# stamp goes with them. The placed engine has no tree, and its view's clock
# tree path (about 1 ns, the unbuffered clock net) must not reach the top's
# clock stage.
ENGINE_EARLY_STAGE = $(if $(wildcard build/dru_engine/cts.odb),cts,place)

abstract-early:
	@rm -f build/dru_engine/abstract.stamp
	@$(STAGE) dru_engine abstract_early build/dru_engine/$(ENGINE_EARLY_STAGE).odb flow/abstract.tcl flow/flavours.tcl $(COMMON) \
	  flow/settings/dru_engine.tcl flow/settings/dru_engine.route.tcl constraints/dru_engine.func.sdc -- \
	  bash -c 'for corner in SS TT FF; do env LEVEL=dru_engine CORNER=$$corner ABSTRACT_SOURCE=$(ENGINE_EARLY_STAGE) \
	    $(OPENROAD) flow/abstract.tcl || exit 1; done'

# hand-off views of both levels
# The flow extracts one SPEF per level, with the kit's single rule set, and
# the timing of every corner reads it.
HANDOFF := build/handoff
handoff: engine top
	mkdir -p $(HANDOFF)/dru_engine $(HANDOFF)/dru_top $(HANDOFF)/budgets
	cp build/dru_engine/final.gds build/dru_engine/final.v build/dru_engine/final.spef build/dru_engine/final.def \
	  build/dru_engine/views/dru_engine.lef build/dru_engine/views/dru_engine_*.lib $(HANDOFF)/dru_engine/
	cp constraints/dru_engine.*.sdc $(HANDOFF)/dru_engine/
	cp build/dru_top/final.gds build/dru_top/final.v build/dru_top/final.spef build/dru_top/final.def $(HANDOFF)/dru_top/
	cp constraints/dru_top.*.sdc $(HANDOFF)/dru_top/
	cp doc/integration.rst $(HANDOFF)/

# pin order
	for level in dru_engine dru_top; do \
	  env DATABASE=build/$$level/final.odb OUT=$(HANDOFF)/$$level/pin_order.txt \
	    $(PINNED) $(OPENROAD) scripts/pin_order.tcl > $(HANDOFF)/$$level/pin_order.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$$level/pin_order.log; exit 1; }; \
	  tail -n 1 $(HANDOFF)/$$level/pin_order.log; \
	done

# Port budgets against flat timing. A failing group is reported and the
# hand-off goes on, since it is made from the best routed levels.
	$(MAKE) script-netlists SCRIPT_STAGE=final
	for run in func:SS func:FF shift:SS shift:FF; do \
	  env MODE=$${run%:*} CORNER=$${run#*:} NETLISTS=$(NETLISTS) OUT=$(HANDOFF)/budgets \
	    $(PINNED) $(STA) scripts/budget_check.tcl > $(HANDOFF)/budgets/$${run%:*}_$${run#*:}.log 2>&1 & \
	done; wait
	tail -q -n 1 $(HANDOFF)/budgets/*.log
	ls -l $(HANDOFF)/*

# Both levels from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks on the routed databases. Every part runs even when
# another fails: each writes its verdict to build/signoff/PART.verdict and the
# signoff target reads the three. With make -j3 the engine's sign-off runs
# beside the top's flow, and the top's sign-off beside the hand-off and the
# project's checks (which follow the hand-off, whose netlists they share).
# SIGNOFF_FLAGS passes one option to both sign-off runs: --record or
# --release (the sign-off command takes them only in runs of their own).
SIGNOFF_FLAGS ?=
SIGNOFF_ENGINE_J ?= 5
SIGNOFF_TOP_J ?= 12
.PHONY: signoff-engine signoff-top signoff-scripts
signoff: signoff-engine signoff-top signoff-scripts
	@failed=""; \
	for part in dru_engine dru_top scripts; do \
	  verdict=$$(cat build/signoff/$$part.verdict 2>/dev/null || echo missing); \
	  echo "$$part: $$verdict"; \
	  [ "$$verdict" = passed ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

signoff-engine: engine
	@mkdir -p build/signoff; rm -f build/signoff/dru_engine.verdict; \
	if $(PINNED) signoff run signoff/dru_engine.toml -j $(SIGNOFF_ENGINE_J) $(SIGNOFF_FLAGS) --out build/signoff/dru_engine; \
	then verdict=passed; else verdict=failed; fi; echo $$verdict > build/signoff/dru_engine.verdict

signoff-top: top
	@mkdir -p build/signoff; rm -f build/signoff/dru_top.verdict; \
	if $(PINNED) signoff run signoff/dru_top.toml -j $(SIGNOFF_TOP_J) $(SIGNOFF_FLAGS) --out build/signoff/dru_top; \
	then verdict=passed; else verdict=failed; fi; echo $$verdict > build/signoff/dru_top.verdict

signoff-scripts: handoff
	@mkdir -p build/signoff; rm -f build/signoff/scripts.verdict; \
	if $(MAKE) script-checks SCRIPT_STAGE=final; \
	then verdict=passed; else verdict=failed; fi; echo $$verdict > build/signoff/scripts.verdict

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

# The top's early run needs no engine views: without them the engine's own
# paths are left out, which the whole run then judges.
early: engine-place top-synth
	$(PINNED) signoff run signoff/dru_engine.toml --early build/dru_engine/place.odb
	$(PINNED) signoff run signoff/dru_top.toml --early build/dru_top/synth.v

# Every step runs even when an earlier one fails, so one failure hides no other.
ci: libs
	@failed=""; \
	$(PINNED) signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci || failed="$$failed bench"; \
	$(MAKE) engine-place || failed="$$failed flow"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check-floorplan check-floorplan-bad || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# reference model
model-test:
	python3 -m unittest discover -s model
	python3 model/make_vectors.py --positions 7 --check

vectors:
	python3 model/make_vectors.py --positions 7

clean:
	rm -rf build/dru_engine build/dru_top build/lib

# Project checks beyond signoff
# Each reads the databases of SCRIPT_STAGE (place until the routed ones exist)
# and writes under build/scripts. Each *-bad target runs a case from
# tests/cases and fails unless the check catches it.

SCRIPT_STAGE ?= place
SCRIPTS := build/scripts
NETLISTS := $(SCRIPTS)/netlist
SCRIPT_LIBS = $(wildcard $(foreach flavour,L R SL,build/lib/asap7sc7p5t_*_$(flavour)VT_SS_*.lib))
STA := sta -no_splash -exit
SCAN_MODELS := rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_64x64.v
VERILATOR := verilator --binary --timing -j $(THREADS) -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

.PHONY: script-netlists fourstate fourstate-bad scan-sim scan-sim-bad flat-timing flat-timing-bad flat-timing-reset-bad \
  clock-report clock-report-bad window-read-report window-read-report-bad level-report level-report-bad \
  script-checks script-checks-bad

script-netlists: libs
	mkdir -p $(NETLISTS)
	for level in dru_engine dru_top; do \
	  env LEVEL=$$level DATABASE=build/$$level/$(SCRIPT_STAGE).odb OUT=$(NETLISTS)/$$level \
	    $(PINNED) $(OPENROAD) scripts/export_level.tcl > $(SCRIPTS)/export_$$level.log 2>&1 \
	    || { tail -n 20 $(SCRIPTS)/export_$$level.log; exit 1; }; \
	  tail -n 1 $(SCRIPTS)/export_$$level.log; \
	done

# four-state reset on the RTL
fourstate:
	mkdir -p $(SCRIPTS)/fourstate
	iverilog -g2005 -o $(SCRIPTS)/fourstate/fourstate.vvp -s fourstate_tb tb/fourstate_tb.v $(RTL) rtl/macros/*.v
	$(PINNED) vvp -n $(SCRIPTS)/fourstate/fourstate.vvp | tee $(SCRIPTS)/fourstate/fourstate.log
	@grep -q "^PASS fourstate" $(SCRIPTS)/fourstate/fourstate.log

# A synchronizer without its asynchronous clear must fail.
fourstate-bad:
	mkdir -p $(SCRIPTS)/fourstate
	iverilog -g2005 -o $(SCRIPTS)/fourstate/bad.vvp -s fourstate_tb tb/fourstate_tb.v \
	  $(filter-out rtl/dru_reset_sync.v,$(RTL)) rtl/macros/*.v tests/cases/fourstate/dru_reset_sync.v
	$(PINNED) vvp -n $(SCRIPTS)/fourstate/bad.vvp > $(SCRIPTS)/fourstate/bad.log
	@grep "^FAIL fourstate" $(SCRIPTS)/fourstate/bad.log
	@echo "fourstate caught the reset synchronizer without its clear"

# scan shift through every chain of both levels
$(SCRIPTS)/cells.v: script-netlists
	python3 scripts/cell_models.py --liberty $(SCRIPT_LIBS) --netlist $(NETLISTS)/dru_engine.v $(NETLISTS)/dru_top.v \
	  --skip fakeram_256x128 fakeregfile_64x64 --out $@

scan-sim: $(SCRIPTS)/cells.v
	mkdir -p $(SCRIPTS)/scan
	python3 scripts/scan_chains.py --liberty $(SCRIPT_LIBS) --engine $(NETLISTS)/dru_engine.v \
	  --top $(NETLISTS)/dru_top.v --out $(SCRIPTS)/scan
	$(PINNED) $(VERILATOR) --top-module scan_shift_tb -GLEVEL=0 --Mdir $(SCRIPTS)/scan/engine -o scan_engine \
	  tb/scan_shift_tb.v $(SCRIPTS)/cells.v $(NETLISTS)/dru_engine.v $(SCAN_MODELS) > $(SCRIPTS)/scan/engine_build.log 2>&1
	$(PINNED) $(VERILATOR) --top-module scan_shift_tb -GLEVEL=1 --Mdir $(SCRIPTS)/scan/top -o scan_top \
	  tb/scan_shift_tb.v $(SCRIPTS)/cells.v $(NETLISTS)/dru_top.v $(NETLISTS)/dru_engine.v $(SCAN_MODELS) \
	  > $(SCRIPTS)/scan/top_build.log 2>&1
	$(PINNED) $(SCRIPTS)/scan/engine/scan_engine +chains=$(SCRIPTS)/scan/dru_engine.chains | tee $(SCRIPTS)/scan/engine.log
	$(PINNED) $(SCRIPTS)/scan/top/scan_top +chains=$(SCRIPTS)/scan/dru_top.chains | tee $(SCRIPTS)/scan/top.log
	@grep -q "^PASS 4 chains" $(SCRIPTS)/scan/engine.log
	@grep -q "^PASS 16 chains" $(SCRIPTS)/scan/top.log

# An engine netlist whose first scan flop has no scan enable must fail.
scan-sim-bad: $(SCRIPTS)/cells.v
	mkdir -p $(SCRIPTS)/scan_bad
	sed -f tests/cases/scan_sim/tie_scan_enable.sed $(NETLISTS)/dru_engine.v > $(SCRIPTS)/scan_bad/dru_engine.v
	python3 scripts/scan_chains.py --liberty $(SCRIPT_LIBS) --engine $(SCRIPTS)/scan_bad/dru_engine.v \
	  --out $(SCRIPTS)/scan_bad
	$(PINNED) $(VERILATOR) --top-module scan_shift_tb -GLEVEL=0 --Mdir $(SCRIPTS)/scan_bad/engine -o scan_engine \
	  tb/scan_shift_tb.v $(SCRIPTS)/cells.v $(SCRIPTS)/scan_bad/dru_engine.v $(SCAN_MODELS) \
	  > $(SCRIPTS)/scan_bad/engine_build.log 2>&1
	$(PINNED) $(SCRIPTS)/scan_bad/engine/scan_engine +chains=$(SCRIPTS)/scan_bad/dru_engine.chains \
	  > $(SCRIPTS)/scan_bad/engine.log
	@grep "^FAIL" $(SCRIPTS)/scan_bad/engine.log
	@echo "scan-sim caught the flop without scan enable"

# flat timing of both levels, func and shift at SS and FF, one session each
flat-timing: script-netlists
	@failed=""; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  env MODE=$${run%:*} CORNER=$${run#*:} NETLISTS=$(NETLISTS) OUT=$(SCRIPTS)/flat_timing \
	    $(PINNED) $(STA) scripts/flat_timing.tcl > $(SCRIPTS)/flat_timing_$${run%:*}_$${run#*:}.log 2>&1 & \
	done; wait; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  cat $(SCRIPTS)/flat_timing/$$run.txt 2>/dev/null | sed -n '1,/^$$/p' || true; \
	  grep -q "^PASS flat timing" $(SCRIPTS)/flat_timing_$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing failed:$$failed"; exit 1; fi

# Engine 1 made half again as slow must fail setup by more than 200 ps, well
# beyond what the placed databases miss by today.
flat-timing-bad: script-netlists
	-env MODE=func CORNER=SS NETLISTS=$(NETLISTS) OUT=$(SCRIPTS)/flat_timing_bad CASE=tests/cases/flat_timing/slow_engine.tcl \
	  $(PINNED) $(STA) scripts/flat_timing.tcl > $(SCRIPTS)/flat_timing_bad.log 2>&1
	@grep "^FAIL flat timing func SS: setup" $(SCRIPTS)/flat_timing_bad.log
	@awk '/^  setup worst/ { print; found = 1; if ($$3 > -200) exit 1 } END { if (!found) exit 1 }' \
	  $(SCRIPTS)/flat_timing_bad.log
	@echo "flat-timing caught the slow engine"

# With the reset synchronizer's clear arcs left off, rst_n reaches no output,
# which must fail.
flat-timing-reset-bad: script-netlists
	-env MODE=func CORNER=SS NETLISTS=$(NETLISTS) OUT=$(SCRIPTS)/flat_timing_reset_bad CASE=tests/cases/flat_timing/clear_arcs_off.tcl \
	  $(PINNED) $(STA) scripts/flat_timing.tcl > $(SCRIPTS)/flat_timing_reset_bad.log 2>&1
	@grep "^FAIL flat timing func SS: .*no timed path from rst_n to fill_ready" $(SCRIPTS)/flat_timing_reset_bad.log
	@echo "flat-timing caught the untimed reset path"

# clock insertion and skew across both levels at SS and FF
clock-report: script-netlists
	@failed=""; \
	for corner in SS FF; do \
	  env MODE=func CORNER=$$corner NETLISTS=$(NETLISTS) OUT=$(SCRIPTS)/clock_report \
	    $(PINNED) $(STA) scripts/clock_report.tcl > $(SCRIPTS)/clock_report_$$corner.log 2>&1 & \
	done; wait; \
	for corner in SS FF; do \
	  cat $(SCRIPTS)/clock_report/$$corner.txt 2>/dev/null || tail -n 5 $(SCRIPTS)/clock_report_$$corner.log; \
	  grep -q "^PASS clock report" $(SCRIPTS)/clock_report_$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report failed:$$failed"; exit 1; fi

# Engine 2's tree made half again as slow must fail.
clock-report-bad: script-netlists
	-env MODE=func CORNER=SS NETLISTS=$(NETLISTS) OUT=$(SCRIPTS)/clock_report_bad CASE=tests/cases/clock_report/slow_engine_tree.tcl \
	  $(PINNED) $(STA) scripts/clock_report.tcl > $(SCRIPTS)/clock_report_bad.log 2>&1
	@grep "^FAIL clock report SS" $(SCRIPTS)/clock_report_bad.log
	@echo "clock-report failed on the slow engine tree"

# registered stages and stage slack of every engine and bank
window-read-report: script-netlists
	mkdir -p $(SCRIPTS)/window_read
	python3 scripts/window_read.py --liberty $(SCRIPT_LIBS) --engine $(NETLISTS)/dru_engine.v \
	  --top $(NETLISTS)/dru_top.v --out $(SCRIPTS)/window_read/stages.tcl > $(SCRIPTS)/window_read/trace.log \
	  || { tail -n 5 $(SCRIPTS)/window_read/trace.log; exit 1; }
	env NETLISTS=$(NETLISTS) STAGES=$(SCRIPTS)/window_read/stages.tcl OUT=$(SCRIPTS)/window_read \
	  $(PINNED) $(STA) scripts/window_read.tcl > $(SCRIPTS)/window_read/sta.log 2>&1 \
	  || { tail -n 60 $(SCRIPTS)/window_read/sta.log; exit 1; }
	cat $(SCRIPTS)/window_read/report.txt

# A bank whose enable is tied high must fail the trace.
window-read-report-bad: script-netlists
	mkdir -p $(SCRIPTS)/window_read_bad
	sed -f tests/cases/window_read/bank_enable_tied.sed $(NETLISTS)/dru_top.v > $(SCRIPTS)/window_read_bad/dru_top.v
	-python3 scripts/window_read.py --liberty $(SCRIPT_LIBS) --engine $(NETLISTS)/dru_engine.v \
	  --top $(SCRIPTS)/window_read_bad/dru_top.v --out $(SCRIPTS)/window_read_bad/stages.tcl \
	  > $(SCRIPTS)/window_read_bad/trace.log
	@grep "^FAIL window read: 4 of 48 paths, first: u_engine0 bank 5" $(SCRIPTS)/window_read_bad/trace.log
	@echo "window-read-report caught the tied bank enable"

# SLVT share and utilization per level, with the floorplan check. It reads the
# placed databases as they stand and builds none of them.
level-report:
	mkdir -p $(SCRIPTS)/level
	-env LEVEL=dru_engine $(PINNED) $(OPENROAD) flow/check_floorplan.tcl > $(SCRIPTS)/level/check_dru_engine.log 2>&1
	-env LEVEL=dru_top $(PINNED) $(OPENROAD) flow/check_floorplan.tcl > $(SCRIPTS)/level/check_dru_top.log 2>&1
	python3 scripts/level_report.py \
	  --level dru_engine build/dru_engine/place_report.txt build/dru_engine/floorplan_area.txt $(SCRIPTS)/level/check_dru_engine.log \
	  --level dru_top build/dru_top/place_report.txt build/dru_top/floorplan_area.txt $(SCRIPTS)/level/check_dru_top.log

# A placement report with 38% SLVT must fail.
level-report-bad:
	mkdir -p $(SCRIPTS)/level
	echo "check_floorplan: 1 passed, 0 failed" > $(SCRIPTS)/level/check_clean.log
	echo "utilization 0.5400" > $(SCRIPTS)/level/area_plain.txt
	-python3 scripts/level_report.py --level dru_engine tests/cases/level_report/slvt_heavy.txt \
	  $(SCRIPTS)/level/area_plain.txt $(SCRIPTS)/level/check_clean.log > $(SCRIPTS)/level/bad.log
	@grep "^FAIL level report: dru_engine SLVT 38.0% over 35%" $(SCRIPTS)/level/bad.log
	@echo "level-report caught the SLVT share"

# Every check runs even when an earlier one fails.
script-checks:
	@failed=""; \
	for check in fourstate scan-sim flat-timing clock-report window-read-report level-report; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "script checks failed:$$failed"; exit 1; fi; \
	echo "script checks passed"

script-checks-bad:
	@failed=""; \
	for check in fourstate-bad scan-sim-bad flat-timing-bad flat-timing-reset-bad clock-report-bad window-read-report-bad level-report-bad; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad cases not caught:$$failed"; exit 1; fi; \
	echo "every bad case caught"
