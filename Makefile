# Craton-LDE build: lde_vote is hardened first, lde_top uses its abstract

THREADS ?= 8
BUILD ?= build
VOTE_F ?= rtl/vote.f
TOP_F ?= rtl/vote.f rtl/top.f

VOTE := $(BUILD)/lde_vote
TOP := $(BUILD)/lde_top
COMMON := flow/platform.tcl flow/open.tcl flow/slack.tcl
VOTE_SETTINGS := flow/lde_vote/config.tcl $(wildcard constraints/lde_vote/*.sdc)
TOP_SETTINGS := flow/lde_top/config.tcl $(wildcard constraints/lde_top/*.sdc)

# A stage depends on a stamp of its inputs' contents, not on their dates, so
# a fresh checkout reuses the checkpoints under build/ whose inputs it did
# not change. A stamp lists every script of the project that its stage may
# source, run or read, at any setting of the level's configuration;
# tests/stamp_inputs.py checks that in CI.
stamp = scripts/stamp.sh $@ $(filter-out FORCE,$^)

# $(1) level, $(2) script, $(3) log name
openroad_stage = LEVEL=$(1) OUT=$(@D) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit $(2) > $(@D)/$(3).log 2>&1 || { tail -30 $(@D)/$(3).log; exit 1; }

yosys_stage = mkdir -p $(@D) && LEVEL=$(1) OUT=$(@D) FILE_LIST='$(2)' YOSYS_MAX_THREADS=$(THREADS) \
  yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

FORCE:

.PHONY: FORCE all vote top signoff signoff-vote signoff-vote-ir signoff-antenna-vote signoff-top signoff-top-ir signoff-antenna-top handoff ci ci-layout ci-model ci-bench ci-bench-vote ci-bench-top ci-flow ci-early ci-own \
  vote-synth vote-floorplan vote-pdn vote-place vote-abstract vote-cts vote-grt vote-route vote-eco vote-fix vote-finish \
  vote-check vote-early \
  top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-fix top-antenna top-finish top-check top-early clean-vote clean-top

all: vote top
vote: vote-finish vote-abstract
top: top-finish

# Voting partition
vote-synth: $(VOTE)/1_synth.v
vote-floorplan: $(VOTE)/2_floorplan.odb
vote-pdn: $(VOTE)/3_pdn.odb
vote-place: $(VOTE)/4_place.odb
vote-abstract: $(VOTE)/abstract/lde_vote.lef

$(VOTE)/synth.stamp: flow/synth.tcl flow/abc.script flow/platform.tcl flow/lde_vote/config.tcl $(VOTE_F) $(shell cat $(VOTE_F) 2>/dev/null) FORCE
	@$(stamp)

$(VOTE)/1_synth.v: $(VOTE)/synth.stamp
	$(call yosys_stage,lde_vote,$(VOTE_F))

$(VOTE)/floorplan.stamp: flow/floorplan.tcl flow/lde_vote/outline.tcl flow/lde_vote/floorplan.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/2_floorplan.odb: $(VOTE)/1_synth.v $(VOTE)/floorplan.stamp
	$(call openroad_stage,lde_vote,flow/floorplan.tcl,floorplan)

$(VOTE)/pdn.stamp: flow/pdn.tcl flow/lde_vote/pdn.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/3_pdn.odb: $(VOTE)/2_floorplan.odb $(VOTE)/pdn.stamp
	$(call openroad_stage,lde_vote,flow/pdn.tcl,pdn)

$(VOTE)/place.stamp: flow/place.tcl flow/pin_diodes.tcl flow/scan_chains.tcl flow/reset_tree.tcl $(wildcard flow/lde_vote/place.tcl) $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/4_place.odb: $(VOTE)/3_pdn.odb $(VOTE)/place.stamp
	$(call openroad_stage,lde_vote,flow/place.tcl,place)

vote-cts: $(VOTE)/5_cts.odb
vote-grt: $(VOTE)/5_1_grt.odb
vote-route: $(VOTE)/5_2_route.odb
vote-eco: $(VOTE)/5_3_eco.odb
vote-fix: $(VOTE)/5_4_fix.odb
vote-finish: $(VOTE)/6_final.gds

$(VOTE)/cts.stamp: flow/cts.tcl flow/clock_trunk.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/5_cts.odb: $(VOTE)/4_place.odb $(VOTE)/cts.stamp
	$(call openroad_stage,lde_vote,flow/cts.tcl,cts)

$(VOTE)/grt.stamp: flow/grt.tcl flow/clock_trunk.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/5_1_grt.odb: $(VOTE)/5_cts.odb $(VOTE)/grt.stamp
	$(call openroad_stage,lde_vote,flow/grt.tcl,grt)

$(VOTE)/route.stamp: flow/droute.tcl flow/extract.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/5_2_route.odb: $(VOTE)/5_1_grt.odb $(VOTE)/route.stamp
	$(call openroad_stage,lde_vote,flow/droute.tcl,droute)

# The ECO reads parasitics extracted in a session of their own, because
# extraction drops the router's patches from the database in memory.
$(VOTE)/eco.stamp: flow/extract.tcl flow/eco.tcl flow/eco_drivers.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/5_3_eco.odb: $(VOTE)/5_2_route.odb $(VOTE)/eco.stamp
	CHECKPOINT=5_2_route $(call openroad_stage,lde_vote,flow/extract.tcl,extract)
	$(call openroad_stage,lde_vote,flow/eco.tcl,eco)

# Last hold fixes inside the partition on the ECO's extracted parasitics
$(VOTE)/fix.stamp: flow/extract.tcl flow/fix_hold.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/5_4_fix.odb: $(VOTE)/5_3_eco.odb $(VOTE)/fix.stamp
	$(call openroad_stage,lde_vote,flow/fix_hold.tcl,fix_hold)

$(VOTE)/finish.stamp: flow/finish.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/6_final.gds: $(VOTE)/5_4_fix.odb $(VOTE)/finish.stamp
	FINISH_FROM=5_4_fix $(call openroad_stage,lde_vote,flow/finish.tcl,finish)

# One session per corner, so that each view keeps its own delays
$(VOTE)/abstract.stamp: flow/abstract.tcl flow/platform.tcl $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/abstract/lde_vote.lef: $(VOTE)/6_final.gds $(VOTE)/abstract.stamp
	mkdir -p $(@D)
	for corner in fast typ slow; do \
	  CORNER=$$corner LEVEL=lde_vote OUT=$(VOTE) THREADS=$(THREADS) openroad -no_splash -exit flow/abstract.tcl \
	    > $(VOTE)/abstract_$$corner.log 2>&1 || { tail -30 $(VOTE)/abstract_$$corner.log; exit 1; }; \
	done

# The top reads the partition's views: its placement and tree follow the
# LEF's contents, and its ECO and fix stages the Liberty's, so that a new
# partition database with the same views leaves the top as it is.
$(VOTE)/lef.stamp: $(VOTE)/abstract/lde_vote.lef FORCE
	@$(stamp)

$(VOTE)/lib.stamp: $(VOTE)/abstract/lde_vote.lef FORCE
	@scripts/stamp.sh $@ $(VOTE)/abstract/lde_vote_slow.lib $(VOTE)/abstract/lde_vote_typ.lib $(VOTE)/abstract/lde_vote_fast.lib

vote-check: $(VOTE)/4_place.odb
	LEVEL=lde_vote OUT=$(VOTE) openroad -no_splash -exit scripts/check_floorplan.tcl

vote-early: $(VOTE)/4_place.odb
	signoff run signoff/lde_vote.toml --early $(VOTE)/4_place.odb

# Top level
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

$(TOP)/synth.stamp: flow/synth.tcl flow/abc.script flow/platform.tcl flow/lde_top/config.tcl $(TOP_F) $(sort $(shell cat $(TOP_F) 2>/dev/null)) FORCE
	@$(stamp)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call yosys_stage,lde_top,$(TOP_F))

$(TOP)/floorplan.stamp: flow/floorplan.tcl flow/lde_top/outline.tcl flow/lde_top/floorplan.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(VOTE)/lef.stamp $(TOP)/floorplan.stamp
	$(call openroad_stage,lde_top,flow/floorplan.tcl,floorplan)

$(TOP)/pdn.stamp: flow/pdn.tcl flow/lde_top/pdn.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.stamp
	$(call openroad_stage,lde_top,flow/pdn.tcl,pdn)

$(TOP)/place.stamp: flow/place.tcl flow/pin_diodes.tcl flow/scan_chains.tcl flow/reset_tree.tcl flow/lde_top/place.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(TOP)/place.stamp
	$(call openroad_stage,lde_top,flow/place.tcl,place)

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-fix: $(TOP)/5_4_fix.odb
top-antenna: $(TOP)/5_5_ant.odb
top-finish: $(TOP)/6_final.gds

$(TOP)/cts.stamp: flow/cts.tcl flow/clock_trunk.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(VOTE)/lef.stamp $(TOP)/cts.stamp
	$(call openroad_stage,lde_top,flow/cts.tcl,cts)

$(TOP)/grt.stamp: flow/grt.tcl flow/clock_trunk.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_1_grt.odb: $(TOP)/5_cts.odb $(TOP)/grt.stamp
	$(call openroad_stage,lde_top,flow/grt.tcl,grt)

$(TOP)/route.stamp: flow/droute.tcl flow/extract.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(TOP)/route.stamp
	$(call openroad_stage,lde_top,flow/droute.tcl,droute)

# The ECO reads parasitics extracted in a session of their own, because
# extraction drops the router's patches from the database in memory.
$(TOP)/eco.stamp: flow/extract.tcl flow/eco.tcl flow/eco_drivers.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(VOTE)/lib.stamp $(TOP)/eco.stamp
	CHECKPOINT=5_2_route $(call openroad_stage,lde_top,flow/extract.tcl,extract)
	$(call openroad_stage,lde_top,flow/eco.tcl,eco)

# Last fixes to sign-off's functional constraints, on the ECO's extracted
# parasitics
$(TOP)/fix.stamp: flow/extract.tcl flow/eco_fix.tcl flow/port_reference.tcl flow/setup_gate.tcl flow/electrical_gate.tcl flow/antenna_nets.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_4_fix.odb: $(TOP)/5_3_eco.odb $(VOTE)/lib.stamp $(TOP)/fix.stamp
	CHECKPOINT=5_3_eco $(call openroad_stage,lde_top,flow/extract.tcl,extract_eco)
	$(call openroad_stage,lde_top,flow/eco_fix.tcl,eco_fix)

# Antenna ECO on the fix stage's routes: jumpers in the metal layers for the
# gates that the stricter antenna probe put near its limit, as the
# partition's antenna ECO does (flow/lde_top/eco_antenna.tcl). It reads the
# fix stage's extraction of its last database.
$(TOP)/eco_antenna.stamp: flow/extract.tcl flow/eco_antenna.tcl flow/antenna_nets.tcl flow/lde_top/eco_antenna.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/5_5_ant.odb: $(TOP)/5_4_fix.odb $(VOTE)/lib.stamp $(TOP)/eco_antenna.stamp
	ANTENNA_FROM=5_4_fix ANTENNA_TO=5_5_ant $(call openroad_stage,lde_top,flow/eco_antenna.tcl,eco_antenna)

$(TOP)/finish.stamp: flow/finish.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/6_final.gds: $(TOP)/5_5_ant.odb $(TOP)/finish.stamp
	$(call openroad_stage,lde_top,flow/finish.tcl,finish)

top-check: $(TOP)/4_place.odb
	LEVEL=lde_top OUT=$(TOP) openroad -no_splash -exit scripts/check_floorplan.tcl

top-early: $(TOP)/1_synth.v
	signoff run signoff/lde_top.toml --early $(if $(wildcard $(TOP)/4_place.odb),$(TOP)/4_place.odb,$(TOP)/1_synth.v)

# Hot-spot ECO, after the frozen flow
# Local straps and via stacks where the drop maps peak, on the finished
# layout, with checkpoints of their own (7_ir) so that the frozen flow's
# databases stay as they are. The antenna ECO follows it (8_ant): jumpers in
# the metal layers for the gates that its settings name, with every cell and
# base layer kept; the partition's name none. The top keeps its
# layout and takes the partition's ECO views and GDS.
.PHONY: vote-ir top-ir
vote-ir: $(VOTE)/8_ant.gds $(VOTE)/7_ir.gds $(VOTE)/ir/abstract/lde_vote.lef
top-ir: $(TOP)/7_ir.gds

$(VOTE)/eco_ir.stamp: flow/extract.tcl flow/eco_ir.tcl flow/electrical.tcl flow/lde_vote/eco_ir.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/7_ir.odb: $(VOTE)/6_final.gds $(VOTE)/eco_ir.stamp
	CHECKPOINT=6_final $(call openroad_stage,lde_vote,flow/extract.tcl,extract_final)
	$(call openroad_stage,lde_vote,flow/eco_ir.tcl,eco_ir)

$(VOTE)/stream_ir.stamp: flow/stream.tcl flow/platform.tcl $(VOTE_SETTINGS) FORCE
	@$(stamp)

# The hot-spot ECO's own GDS, whose base layers the own checks compare with
# the antenna ECO's
$(VOTE)/7_ir.gds: $(VOTE)/7_ir.odb $(VOTE)/stream_ir.stamp
	CHECKPOINT=7_ir GDS=7_ir BLOCK_GDS=7_ir BLOCK_VIEWS=ir/abstract \
	  $(call openroad_stage,lde_vote,flow/stream.tcl,stream_ir)

$(VOTE)/eco_antenna.stamp: flow/extract.tcl flow/eco_antenna.tcl flow/antenna_nets.tcl flow/lde_vote/eco_antenna.tcl $(COMMON) $(VOTE_SETTINGS) FORCE
	@$(stamp)

$(VOTE)/8_ant.odb: $(VOTE)/7_ir.odb $(VOTE)/eco_antenna.stamp
	$(call openroad_stage,lde_vote,flow/eco_antenna.tcl,eco_antenna)

$(VOTE)/8_ant.gds: $(VOTE)/8_ant.odb $(VOTE)/stream_ir.stamp
	CHECKPOINT=8_ant GDS=8_ant BLOCK_GDS=8_ant BLOCK_VIEWS=ir/abstract \
	  $(call openroad_stage,lde_vote,flow/stream.tcl,stream_ant)

# The abstract script reads 6_final from its folder, so the ECO's views are
# written in a folder whose 6_final is the released database (8_ant), one
# corner a session. The top was laid out with the frozen LEF, which the ECOs
# must leave as it was.
$(VOTE)/ir/abstract/lde_vote.lef: $(VOTE)/8_ant.gds $(VOTE)/abstract/lde_vote.lef $(VOTE)/abstract.stamp
	mkdir -p $(VOTE)/ir/abstract
	ln -sf ../8_ant.odb $(VOTE)/ir/6_final.odb
	for corner in fast typ slow; do \
	  CORNER=$$corner LEVEL=lde_vote OUT=$(VOTE)/ir THREADS=$(THREADS) openroad -no_splash -exit flow/abstract.tcl \
	    > $(VOTE)/ir/abstract_$$corner.log 2>&1 || { tail -30 $(VOTE)/ir/abstract_$$corner.log; exit 1; }; \
	done
	cmp $(VOTE)/abstract/lde_vote.lef $@ || { rm -f $@; exit 1; }

$(TOP)/stream_ir.stamp: flow/stream.tcl flow/platform.tcl $(TOP_SETTINGS) FORCE
	@$(stamp)

$(TOP)/7_ir.gds: $(TOP)/6_final.gds $(VOTE)/8_ant.gds $(VOTE)/ir/abstract/lde_vote.lef $(TOP)/stream_ir.stamp
	CHECKPOINT=6_final GDS=7_ir BLOCK_GDS=8_ant BLOCK_VIEWS=ir/abstract \
	  $(call openroad_stage,lde_top,flow/stream.tcl,stream_ir)

# Sign-off of every level from its final database, then the own checks
# The partition's two sign-offs need only its own build, so with make -j 4
# they run while the top is built, on VOTE_SIGNOFF_JOBS jobs each. Each
# part always ends without error and leaves its verdicts to the last part,
# which fails unless all pass.
VOTE_SIGNOFF_JOBS ?= $(THREADS)
# RELEASE=1 judges with the release bars, on figures that an earlier run
# recorded
RELEASE ?= 0
SIGNOFF_ENV = THREADS=$(THREADS) BUILD=$(BUILD) VOTE_FINAL=$(VOTE_FINAL) TOP_FINAL=$(TOP_FINAL) RELEASE=$(RELEASE)

signoff-vote: vote-finish vote-abstract
	$(SIGNOFF_ENV) THREADS=$(VOTE_SIGNOFF_JOBS) PART=vote scripts/signoff_all.sh

signoff-vote-ir: vote-ir
	$(SIGNOFF_ENV) THREADS=$(VOTE_SIGNOFF_JOBS) PART=vote_ir scripts/signoff_all.sh

# The top's checks of its partitions (lvs, levels) read the partition's own
# passing run, so the top's sign-off follows it.
signoff-top: top-finish signoff-vote
	$(SIGNOFF_ENV) PART=top scripts/signoff_all.sh

# The top's hot-spot configuration reads the partition's ECO run.
signoff-top-ir: signoff-vote-ir top-ir
	$(SIGNOFF_ENV) PART=top_ir scripts/signoff_all.sh

# Checks of the antenna ECO: base layers and the stricter antenna probe on
# the partition, and the probe on the top's GDS. They run beside the
# sign-off runs, on ANTENNA_JOBS threads each.
ANTENNA_JOBS ?= 4
signoff-antenna-vote: vote-ir
	$(SIGNOFF_ENV) THREADS=$(ANTENNA_JOBS) PART=antenna_vote scripts/signoff_all.sh

signoff-antenna-top: top-ir
	$(SIGNOFF_ENV) THREADS=$(ANTENNA_JOBS) PART=antenna_top scripts/signoff_all.sh

signoff: signoff-vote signoff-vote-ir signoff-antenna-vote signoff-top signoff-top-ir signoff-antenna-top
	$(SIGNOFF_ENV) PART=own scripts/signoff_all.sh

# Hand-off views of both levels in build/handoff/LEVEL: GDS, LEF, netlist,
# Liberty and SPEF at the slow, typical and fast corners, and SDC for every
# mode and corner. The release hands off the partition after its hot-spot
# and antenna ECOs (checkpoint 8_ant, sign-off run lde_vote_ir) and the
# top's frozen database with the GDS that holds that partition (7_ir, run
# lde_top_ir). VOTE_FINAL,
# TOP_FINAL and TOP_GDS name other checkpoints, with VOTE_RUN and TOP_RUN
# their sign-off runs; netlist MBIST in make signoff reads VOTE_FINAL's and
# TOP_FINAL's netlists.
VOTE_FINAL ?= 8_ant
VOTE_RUN ?= lde_vote_ir
TOP_FINAL ?= 6_final
TOP_GDS ?= 7_ir
TOP_RUN ?= lde_top_ir

handoff: $(VOTE)/$(VOTE_FINAL).gds $(TOP)/$(TOP_FINAL).gds $(TOP)/$(TOP_GDS).gds
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/handoff.sh lde_vote $(VOTE_FINAL) $(VOTE_FINAL) $(VOTE_RUN)
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/handoff.sh lde_top $(TOP_FINAL) $(TOP_GDS) $(TOP_RUN)

# Continuous integration: the README's test command
# The top's bench and mutants take longest, so they run beside the
# partition's and the layout steps, on 10, 3 and 2 threads.
CI_TOP_JOBS ?= 10
CI_VOTE_JOBS ?= 3
CI_FLOW_THREADS ?= 2

ci:
	$(MAKE) --no-print-directory -O -j 4 ci-model ci-bench-top ci-bench-vote ci-layout

ci-layout:
	$(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) ci-flow ci-early ci-own

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-bench: ci-bench-vote ci-bench-top

ci-bench-vote:
	signoff run signoff/lde_vote.toml --only lock,design,bench,mutants,coverage -j $(CI_VOTE_JOBS) --out $(BUILD)/signoff/ci_vote

ci-bench-top:
	signoff run signoff/lde_top.toml --only lock,design,bench,mutants,coverage -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci_top

ci-flow: vote-place vote-check

ci-early: vote-early top-early

ci-own: $(VOTE)/1_synth.v $(TOP)/1_synth.v
	tests/mbist_fault/run.sh
	tests/xprop/run.sh
	$(PYTHON_EXE) scripts/tm2_spacing.py --self-test
	$(PYTHON_EXE) scripts/ir_map.py --self-test
	python3 tests/config_drift.py --self-test
	python3 tests/config_drift.py
	tests/clock_breakdown/run.sh
	tests/antenna_placement/run.sh
	python3 tests/stamp_inputs.py --self-test
	python3 tests/stamp_inputs.py

clean-vote:
	rm -rf $(VOTE)

clean-top:
	rm -rf $(TOP)
