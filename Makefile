# ============================================================================
# Makefile
# Synthesis and layout of both levels
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR  := flow

# build/ is a link on the work machines and absent in CI
BUILD := build
$(shell [ -L $(BUILD) ] && mkdir -p "$$(readlink $(BUILD))"; [ -e $(BUILD) ] || mkdir $(BUILD))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

LEVELS := lf_engine broom_lf

RTL_COMMON           := rtl/broom_lf_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_lf_engine        := $(RTL_COMMON) $(sort $(wildcard rtl/engine/*.sv)) rtl/lf_engine.sv
RTL_broom_lf         := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(wildcard rtl/engine/*_pkg.sv) rtl/lf_engine.sv rtl/broom_lf.sv

SDC_lf_engine        := flow/constraints/lf_engine.sdc
SDC_broom_lf         := flow/constraints/broom_lf.sdc
SDC_SHARED           := flow/constraints/grade.tcl

MACROS_lf_engine     := fakeram_256x128
MACROS_broom_lf      := fakeram7_256x256 fakeram7_256x32 fakeram_256x64

# The top reads the placed partition as a block: its LEF, and Liberty
# written for each corner, which load.tcl picks by name, with the mean
# clock arrival at its registers for the top's clock balance.
BLACKBOXES_broom_lf  := lf_engine
ABSTRACT_CORNERS     := SS TT FF
ABSTRACT             := $(BUILD)/lf_engine/lf_engine.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/lf_engine/lf_engine_$(corner).lib) \
                        $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/lf_engine/lf_engine_$(corner).clock)
BLOCK_LEFS_broom_lf  := $(BUILD)/lf_engine/lf_engine.lef
BLOCK_LIBS_broom_lf  := $(BUILD)/lf_engine/lf_engine_%s.lib
BLOCK_CLOCKS_broom_lf := $(BUILD)/lf_engine/lf_engine_%s.clock

level_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) BLOCK_DIR=flow/$(1) \
    MACROS='$(MACROS_$(1))' BLOCK_LEFS='$(BLOCK_LEFS_$(1))' BLOCK_LIBS='$(BLOCK_LIBS_$(1))' \
    BLOCK_CLOCKS='$(BLOCK_CLOCKS_$(1))' \
    NETLIST=$(BUILD)/$(1)/1_synth.v SDC_FILE=$(SDC_$(1))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds one hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so a stage reruns on new content,
# never on a new date. Each stamp also hashes the stamp of the stage before,
# and the products of earlier stages are only ordered ahead.
.PHONY: FORCE
FORCE:

# $(call stamp,LEVEL,STAGE,FILES,WORDS)
# The new hash goes to a file of the shell's own, because CI runs several
# make calls on one level at once.
define stamp
$(BUILD)/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(3); echo '$(4)'; } | sha256sum > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# $(call run,LEVEL,STEP,COMMAND)
run = mkdir -p $(BUILD)/$(1)/logs && \
    /usr/bin/time -f '$(1) $(2): %e s, %M KB' $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; tail -1 $(BUILD)/$(1)/logs/$(2).log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synthesis
$(eval $(call stamp,$(1),1_synth,$(RTL_$(1)) $(SDC_$(1)) $(SDC_SHARED) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(BLACKBOXES_$(1))))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	@$$(call run,$(1),1_synth,env $$(call level_env,$(1)) $$(synth_env) \
	    BLACKBOXES='$(BLACKBOXES_$(1))' RTL_FILES='$(RTL_$(1))' $(SYNTH))

$(1)-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(1)-synth
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Stage, script and the stage it starts from
STAGES := 2_1_floorplan:floorplan: \
          2_2_taps:taps:2_1_floorplan \
          2_3_pdn:pdn:2_2_taps \
          2_floorplan:scan_swap:2_3_pdn \
          3_1_global:global_place:2_floorplan \
          3_2_scan:scan_stitch:3_1_global \
          3_place:detail_place:3_2_scan \
          4_cts:clock_tree:3_place \
          5_1_grt:global_route:4_cts \
          5_2_route:detail_route:5_1_grt \
          5_3_fill:fill:5_2_route \
          6_1_eco:eco:5_3_fill \
          6_final:final:6_1_eco

# From the clock tree on, repair sees the slow and the fast corner at once
REPAIR_STAGES  := 4_cts 5_1_grt 5_2_route 5_3_fill 6_1_eco 6_final
REPAIR_CORNERS := SS FF

# A level's own repair options, where it sets any
REPAIR_OPTIONS_broom_lf := tools/repair_options.tcl

LAYOUT_SHARED = flow/load.tcl flow/report.tcl $(sort $(wildcard flow/$(1)/*.tcl)) $(SDC_$(1)) $(SDC_SHARED) \
    tools/tools.mk $(TRUNK_ROUTING) $(EXTRACTION) $(REPAIR_OPTIONS_$(1))

# Scripts that a stage's own script sources
SOURCED_clock_tree := flow/scan_reorder.tcl

# $(call layout_stage,LEVEL,STAGE,SCRIPT,FROM)
define layout_stage
$(eval $(call stamp,$(1),$(2),flow/$(3).tcl $(SOURCED_$(3)) $(call LAYOUT_SHARED,$(1)) \
    $(if $(4),$(BUILD)/$(1)/stamps/$(4),$(BUILD)/$(1)/stamps/1_synth $(if $(BLOCK_LEFS_$(1)),$(BUILD)/lf_engine/stamps/abstract)),$(LAYOUT_VERSION) $(CLOCK_TREE_OPTIONS)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2) | $(if $(4),$(BUILD)/$(1)/$(4).odb,$(BUILD)/$(1)/1_synth.v $(if $(BLOCK_LEFS_$(1)),$(ABSTRACT)))
	@$$(call run,$(1),$(2),env $$(call level_env,$(1)) $$(layout_env) $(if $(4),START_DB=$(BUILD)/$(1)/$(4).odb) \
	    $(if $(REPAIR_OPTIONS_$(1)),REPAIR_OPTIONS=$(REPAIR_OPTIONS_$(1))) \
	    $(if $(filter $(2),$(REPAIR_STAGES)),CORNERS='$(REPAIR_CORNERS)') $(LAYOUT) flow/$(3).tcl)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))

# One target a stage and level, such as lf_engine-route
STAGE_TARGETS := floorplan:2_floorplan place:3_place cts:4_cts grt:5_1_grt route:5_2_route \
                 fill:5_3_fill eco:6_1_eco final:6_final

$(foreach level,$(LEVELS),$(foreach target,$(STAGE_TARGETS), \
    $(eval $(level)-$(word 1,$(subst :, ,$(target))): $(BUILD)/$(level)/$(word 2,$(subst :, ,$(target))).odb) \
    $(eval .PHONY: $(level)-$(word 1,$(subst :, ,$(target))))))

synth:     $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place:     $(foreach level,$(LEVELS),$(level)-place)
route:     $(foreach level,$(LEVELS),$(level)-route)
.PHONY: synth floorplan place route

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
LEF_KIT  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
GDS_KIT  := $(foreach tag,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The fakeram macros have no layout in the kit and stay black boxes. The
# top takes the partition's own GDS.
define gds
$(eval $(call stamp,$(1),gds,flow/gds_merge.py $(BUILD)/$(1)/stamps/6_final,$(KLAYOUT_VERSION)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds | $(BUILD)/$(1)/6_final.odb $(if $(BLOCK_LEFS_$(1)),$(BUILD)/lf_engine/final.gds)
	@$$(call run,$(1),gds,$(KLAYOUT) -zz -r flow/gds_merge.py \
	    -rd def_file=$(BUILD)/$(1)/final.def -rd out_file=$(BUILD)/$(1)/final.gds -rd top=$(1) \
	    -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd black_box='^fakeram' \
	    -rd lef_files='$(abspath $(LEF_KIT)) $(foreach macro,$(MACROS_$(1)),$(PLATFORM)/lef/$(macro).lef) $(abspath $(BLOCK_LEFS_$(1)))' \
	    -rd gds_files='$(GDS_KIT)' -rd block_gds='$(if $(BLOCK_LEFS_$(1)),$(abspath $(BUILD)/lf_engine/final.gds))')

$(1)-gds: $(BUILD)/$(1)/final.gds
.PHONY: $(1)-gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds,$(level))))
gds: $(foreach level,$(LEVELS),$(level)-gds)
.PHONY: gds

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# Written from the final database and its parasitics, one corner a session.
# The slow and fast views serve the top's layout, and sign-off's typical
# corner reads the TT view.
$(eval $(call stamp,lf_engine,abstract,flow/abstract.tcl $(call LAYOUT_SHARED,lf_engine) $(BUILD)/lf_engine/stamps/6_final,$(LAYOUT_VERSION) $(ABSTRACT_CORNERS)))

$(ABSTRACT) &: $(BUILD)/lf_engine/stamps/abstract | $(BUILD)/lf_engine/6_final.odb
	@$(foreach corner,$(ABSTRACT_CORNERS),$(call run,lf_engine,abstract_$(corner),env $(call level_env,lf_engine) \
	    START_DB=$(BUILD)/lf_engine/6_final.odb CORNER=$(corner) $(LAYOUT) flow/abstract.tcl) && ) true

lf_engine-abstract: $(ABSTRACT)
.PHONY: lf_engine-abstract

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's views are written from its final database, beside the
# build's own: the constraints of each sign-off mode, the netlist with
# supply pins and the scan chains. The top also gets the LEF and timing
# views that chip integration places and times, one corner a session.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_LOGS  := $(BUILD)/checks/handoff
comma         := ,
space         := $(subst ,, )

handoff_views = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/$(1)_$(mode).sdc) \
    $(BUILD)/$(1)/final_pg.v $(BUILD)/$(1)/scan_chains.txt
TOP_VIEWS     := $(BUILD)/broom_lf/broom_lf.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/broom_lf/broom_lf_$(corner).lib)

define handoff_level
$(eval $(call stamp,$(1),handoff,flow/handoff.tcl $(call LAYOUT_SHARED,$(1)) $(BUILD)/$(1)/stamps/6_final,$(LAYOUT_VERSION) $(HANDOFF_MODES)))

$(call handoff_views,$(1)) &: $(BUILD)/$(1)/stamps/handoff | $(BUILD)/$(1)/6_final.odb
	@$(foreach mode,$(HANDOFF_MODES),$$(call run,$(1),handoff_$(mode),env $$(call level_env,$(1)) \
	    START_DB=$(BUILD)/$(1)/6_final.odb MODE=$(mode) $(LAYOUT) flow/handoff.tcl) && ) true
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

$(eval $(call stamp,broom_lf,views,flow/top_views.tcl $(call LAYOUT_SHARED,broom_lf) $(BUILD)/broom_lf/stamps/6_final,$(LAYOUT_VERSION) $(ABSTRACT_CORNERS)))

$(TOP_VIEWS) &: $(BUILD)/broom_lf/stamps/views | $(BUILD)/broom_lf/6_final.odb $(ABSTRACT)
	@$(foreach corner,$(ABSTRACT_CORNERS),$(call run,broom_lf,views_$(corner),env $(call level_env,broom_lf) \
	    START_DB=$(BUILD)/broom_lf/6_final.odb CORNER=$(corner) $(LAYOUT) flow/top_views.tcl) && ) true

handoff-lf_engine: $(BUILD)/lf_engine/final.gds $(ABSTRACT) $(call handoff_views,lf_engine)
handoff-broom_lf:  $(BUILD)/broom_lf/final.gds $(TOP_VIEWS) $(call handoff_views,broom_lf)
.PHONY: $(foreach level,$(LEVELS),handoff-$(level))

# Hand-off name and the build file it is copied from
handoff_files = $(1).gds:final.gds $(1).v:final.v $(1)_pg.v:final_pg.v $(1).spef:$(1).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:$(1)_$(mode).sdc) $(1).lef:$(1).lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib) \
    $(if $(filter lf_engine,$(1)),$(foreach corner,$(ABSTRACT_CORNERS),$(1)_$(corner).clock:$(1)_$(corner).clock)) \
    $(1)_scan_chains.txt:scan_chains.txt $(1)_trunk_report.txt:trunk_report.txt

# The manifest tells whether each stamp of a level still holds the hash of
# this commit's files, that is, whether the layouts were built from them.
# $(call stamp_holds,FILES,WORDS,STAMP)
stamp_holds = $(shell { sha256sum $(1); echo '$(2)'; } 2>/dev/null | sha256sum | cmp -s - $(3) && echo yes)

# $(call stale_stamps,LEVEL)
stale_stamps = $(strip \
    $(if $(call stamp_holds,$(RTL_$(1)) $(SDC_$(1)) $(SDC_SHARED) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(BLACKBOXES_$(1)),$(BUILD)/$(1)/stamps/1_synth),,1_synth) \
    $(if $(BLOCK_LEFS_$(1)),$(if $(call stamp_holds,flow/abstract.tcl $(call LAYOUT_SHARED,lf_engine) $(BUILD)/lf_engine/stamps/6_final,$(LAYOUT_VERSION) $(ABSTRACT_CORNERS),$(BUILD)/lf_engine/stamps/abstract),,lf_engine/abstract)) \
    $(foreach stage,$(STAGES),$(call stale_stage,$(1),$(subst :, ,$(stage)))) \
    $(if $(call stamp_holds,flow/gds_merge.py $(BUILD)/$(1)/stamps/6_final,$(KLAYOUT_VERSION),$(BUILD)/$(1)/stamps/gds),,gds))
stale_stage = $(if $(call stamp_holds,$(call stage_files,$(1),$(2)),$(LAYOUT_VERSION) $(CLOCK_TREE_OPTIONS),$(BUILD)/$(1)/stamps/$(word 1,$(2))),,$(word 1,$(2)))
stage_files = flow/$(word 2,$(2)).tcl $(SOURCED_$(word 2,$(2))) $(call LAYOUT_SHARED,$(1)) \
    $(if $(word 3,$(2)),$(BUILD)/$(1)/stamps/$(word 3,$(2)),$(BUILD)/$(1)/stamps/1_synth $(if $(BLOCK_LEFS_$(1)),$(BUILD)/lf_engine/stamps/abstract))

handoff: $(foreach level,$(LEVELS),handoff-$(level) $(BUILD)/$(level)/trunk_report.txt)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@$(foreach level,$(LEVELS),$(foreach pair,$(call handoff_files,$(level)), \
	    cp $(BUILD)/$(level)/$(lastword $(subst :, ,$(pair))) $(HANDOFF)/$(firstword $(subst :, ,$(pair))) && )) true
	@python3 checks/handoff_manifest.py $(HANDOFF) $(foreach level,$(LEVELS),$(level)=$(subst $(space),$(comma),$(or $(call stale_stamps,$(level)),none)))
.PHONY: handoff

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# Every view of HANDOFF is read in a fresh session: each block's LEF and
# Liberty as two placed and timed copies, each netlist with its SPEF and
# the SDC of each mode, and each GDS. The sessions all run, and the record
# then judges their logs and the text views.
HANDOFF_BLOCKS_broom_lf := lf_engine

# $(call readback,LOG,COMMAND)
readback = mkdir -p $(HANDOFF_LOGS) && { $(2); echo "Exit $$?"; } > $(HANDOFF_LOGS)/$(1).log 2>&1; \
    tail -2 $(HANDOFF_LOGS)/$(1).log | head -1

handoff-check:
	@rm -rf $(HANDOFF_LOGS)
	@$(foreach level,$(LEVELS),$(call readback,pair_$(level),env FLOW_HOME=$(FLOW_HOME) \
	    VIEW_DIR=$(HANDOFF) DESIGN=$(level) CHECK_DIR=$(HANDOFF_LOGS) $(LAYOUT) flow/pair_check.tcl) && ) true
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call readback,view_$(level)_$(mode),env FLOW_HOME=$(FLOW_HOME) \
	    VIEW_DIR=$(HANDOFF) DESIGN=$(level) MODE=$(mode) MACROS='$(MACROS_$(level))' BLOCKS='$(HANDOFF_BLOCKS_$(level))' \
	    $(LAYOUT) flow/view_check.tcl) && )) true
	@$(foreach level,$(LEVELS),$(call readback,gds_$(level),$(KLAYOUT) -zz -r checks/gds_check.py \
	    -rd gds=$(HANDOFF)/$(level).gds -rd top=$(level) -rd child='$(HANDOFF_BLOCKS_$(level))') && ) true
	@python3 checks/handoff_readback.py $(HANDOFF) $(HANDOFF_LOGS)
.PHONY: handoff-check

# ----------------------------------------------------------------------------
# Clock trunk report
# ----------------------------------------------------------------------------

# Trunk wire by clock and layer from the final database, and insertion
# delay and skew at the registers and the partitions' clock pins, each
# corner in a session of its own with the level's parasitics.
TRUNK_CORNERS := SS FF

define trunk_report
$(eval $(call stamp,$(1),trunk,flow/trunk_report.tcl checks/trunk_report.py checks/trunk_share.py \
    $(call LAYOUT_SHARED,$(1)) $(BUILD)/$(1)/stamps/6_final,$(LAYOUT_VERSION) $(TRUNK_CORNERS)))

$(BUILD)/$(1)/trunk_report.txt: $(BUILD)/$(1)/stamps/trunk | $(BUILD)/$(1)/6_final.odb
	@$(foreach corner,$(TRUNK_CORNERS),$$(call run,$(1),trunk_$(corner),env $$(call level_env,$(1)) \
	    START_DB=$(BUILD)/$(1)/6_final.odb CORNER=$(corner) $(LAYOUT) flow/trunk_report.tcl) && ) true
	@python3 checks/trunk_share.py $(1) $(BUILD)/$(1)/final.def > $(BUILD)/$(1)/logs/trunk_def.log; true
	@python3 checks/trunk_report.py $(1) $(BUILD)/$(1)/logs/trunk_def.log \
	    $(foreach corner,$(TRUNK_CORNERS),$(BUILD)/$(1)/logs/trunk_$(corner).log) > $$@.new; \
	    status=$$$$?; tail -1 $$@.new; \
	    if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else mv $$@.new $$@.failed; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call trunk_report,$(level))))

trunk-report: $(foreach level,$(LEVELS),$(BUILD)/$(level)/trunk_report.txt)
.PHONY: trunk-report

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# Holds the placed design to the floorplan and scan targets
define checks
check-$(1): | $(BUILD)/$(1)/3_place.odb
	@$$(call run,$(1),check_floorplan,env $$(call level_env,$(1)) START_DB=$(BUILD)/$(1)/3_place.odb \
	    $(LAYOUT) flow/check_floorplan.tcl)
	@grep -h '^Check' $(BUILD)/$(1)/logs/check_floorplan.log

picture-$(1): | $(BUILD)/$(1)/3_place.odb
	@$$(call run,$(1),picture,env MACROS='$(MACROS_$(1))' BLOCK_LEFS='$(BLOCK_LEFS_$(1))' \
	    IMAGE_DEF=$(BUILD)/$(1)/3_place.def IMAGE_FILE=$(BUILD)/$(1)/3_place.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/image.tcl)

picture-routed-$(1): | $(BUILD)/$(1)/6_final.odb
	@$$(call run,$(1),picture_routed,env MACROS='$(MACROS_$(1))' BLOCK_LEFS='$(BLOCK_LEFS_$(1))' \
	    IMAGE_DEF=$(BUILD)/$(1)/final.def IMAGE_FILE=$(BUILD)/$(1)/final.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) flow/image.tcl)

.PHONY: check-$(1) picture-$(1) picture-routed-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call checks,$(level))))

check-floorplan: $(foreach level,$(LEVELS),check-$(level))
.PHONY: check-floorplan

clean-%:
	rm -rf $(BUILD)/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Mutants join the functional checks once the top-level testbench passes
CI_MUTANTS ?= 1

ci:
	@CI_MUTANTS=$(CI_MUTANTS) ENGINE_RTL='$(RTL_lf_engine)' bash checks/ci.sh

# Placed level against its constraints, macros and supplies
sanity-%: | $(BUILD)/%/3_place.odb
	@$(call run,$*,flow_sanity,env $(call level_env,$*) START_DB=$(BUILD)/$*/3_place.odb \
	    $(LAYOUT) checks/flow_sanity.tcl)
	@grep -h '^Sanity' $(BUILD)/$*/logs/flow_sanity.log

# Scan-stitched placed netlist against the RTL
equivalence-%: | $(BUILD)/%/3_place.odb
	@RTL_FILES='$(RTL_$*)' MACROS='$(MACROS_$*)' bash tools/equivalence.sh $* $(BUILD)/$*/3_place.v $(BUILD)/$*/1_stages

.PHONY: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from a clean build to GDS, the sign-off command at each level
# and the project's own checks on the final layouts. The partition's run
# goes alongside the top's layout, and the top's run follows it, since the
# top refers to it. Every step runs, each writes its verdict under
# build/signoff_steps, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_FLAGS        ?=
SIGNOFF_JOBS_lf_engine := 7
SIGNOFF_JOBS_broom_lf  := 12
SIGNOFF_STEPS        := $(BUILD)/signoff_steps

# $(call signoff_step,NAME,PREREQUISITES,COMMAND)
define signoff_step
$(SIGNOFF_STEPS)/$(1): FORCE | $(2)
	@mkdir -p $$(@D); start=$$$$(date +%s); \
	    if bash -c "$(3)" > $$@.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$(1) $$$$verdict $$$$(( $$$$(date +%s) - start )) s" > $$@; \
	    echo "== $$$$(cat $$@): $(3)"; tail -3 $$@.log
SIGNOFF_STEP_FILES += $(SIGNOFF_STEPS)/$(1)
endef

PARTITION_DONE := handoff-lf_engine
TOP_DONE       := handoff-broom_lf $(SIGNOFF_STEPS)/signoff_lf_engine

$(eval $(call signoff_step,signoff_lf_engine,$(PARTITION_DONE),signoff run signoff/lf_engine.toml -j $(SIGNOFF_JOBS_lf_engine) $(SIGNOFF_FLAGS)))
$(eval $(call signoff_step,slvt_lf_engine,$(PARTITION_DONE),python3 checks/slvt_share.py $(BUILD)/lf_engine/final.def))
$(eval $(call signoff_step,trunk_lf_engine,$(PARTITION_DONE),python3 checks/trunk_share.py lf_engine $(BUILD)/lf_engine/final.def))
$(eval $(call signoff_step,sizes_lf_engine,$(PARTITION_DONE),python3 checks/floorplan_sizes.py lf_engine $(BUILD)/lf_engine/final.def))
$(eval $(call signoff_step,scan_lf_engine,$(PARTITION_DONE),checks/scan_shift.sh lf_engine))
$(eval $(call signoff_step,clock_slew_lf_engine,$(SIGNOFF_STEPS)/signoff_lf_engine,FLAT_TIMER='$(FLAT_TIMER)' checks/clock_slew.sh lf_engine))
$(eval $(call signoff_step,reset_x,,checks/reset_x.sh))
$(eval $(call signoff_step,signoff_broom_lf,$(TOP_DONE),signoff run signoff/broom_lf.toml -j $(SIGNOFF_JOBS_broom_lf) $(SIGNOFF_FLAGS)))
$(eval $(call signoff_step,flat_broom_lf,$(SIGNOFF_STEPS)/signoff_broom_lf,FLAT_TIMER='$(FLAT_TIMER)' checks/flat_timing.sh broom_lf))
$(eval $(call signoff_step,clock_slew_broom_lf,$(SIGNOFF_STEPS)/signoff_broom_lf,FLAT_TIMER='$(FLAT_TIMER)' checks/clock_slew.sh broom_lf))
$(eval $(call signoff_step,slvt_broom_lf,handoff-broom_lf,python3 checks/slvt_share.py $(BUILD)/broom_lf/final.def))
$(eval $(call signoff_step,trunk_broom_lf,handoff-broom_lf,python3 checks/trunk_share.py broom_lf $(BUILD)/broom_lf/final.def))
$(eval $(call signoff_step,sizes_broom_lf,handoff-broom_lf,python3 checks/floorplan_sizes.py broom_lf $(BUILD)/broom_lf/final.def --lef $(BUILD)/lf_engine/lf_engine.lef))
$(eval $(call signoff_step,scan_broom_lf,$(SIGNOFF_STEPS)/signoff_broom_lf,checks/scan_shift.sh broom_lf))
$(eval $(call signoff_step,handoff,handoff-lf_engine handoff-broom_lf,$(MAKE) --no-print-directory handoff && $(MAKE) --no-print-directory handoff-check))

signoff-steps: $(SIGNOFF_STEP_FILES)

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory -k -j 4 signoff-steps; \
	    failed=$$(cat $(SIGNOFF_STEP_FILES) 2>/dev/null | grep -vc ' PASS '); \
	    steps=$$(cat $(SIGNOFF_STEP_FILES) 2>/dev/null | wc -l); \
	    cat $(SIGNOFF_STEP_FILES) 2>/dev/null; \
	    echo "sign-off steps: $$steps of $(words $(SIGNOFF_STEP_FILES)) ran, $$failed failed"; \
	    [ $$failed -eq 0 ] && [ $$steps -eq $(words $(SIGNOFF_STEP_FILES)) ]
.PHONY: signoff signoff-steps

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------

# The top's feed points are a generated file under signoff/, committed with
# the grid they were read from. Rerun this when the top's grid moves.
power-sources: | $(BUILD)/broom_lf/6_final.odb
	env POWER_DB=$(BUILD)/broom_lf/6_final.odb POWER_TOML=signoff/broom_lf_sources.toml FEED_LAYER=M7 \
	    $(LAYOUT) signoff/power_sources.tcl > $(BUILD)/broom_lf/logs/power_sources.log 2>&1
.PHONY: power-sources

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

# Bench cases are generated files; the model's self-test guards the rules
# they are made with.
cases:
	python3 -B model/make_cases.py

model-test:
	python3 -B model/test_model.py
.PHONY: cases model-test
