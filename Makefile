# Snoop filter layout, synthesis through placement, by level and stage

include tools/tools.mk

B := build
RTL := rtl/sf_pkg.sv $(sort $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all sf_slice snoop_filter ci-flow check-floorplan check-floorplan-bad FORCE
all: sf_slice snoop_filter

# Content stamps
# A stage's .sums file lists the sums of its inputs and is written again only
# when one of them changes, so a stage is redone on new content, not new dates.
.SECONDEXPANSION:
$(B)/%.sums: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# A layout stage: LEVEL, STAGE, SCRIPT, FURTHER SETTINGS
define run_layout
	@mkdir -p $(B)/$(1)/logs
	@start=$$(date +%s); \
	$(4) LEVEL=$(1) BUILD=$(B)/$(1) SDC=constraints/$(1)_layout.sdc $(LAYOUT) $(3) > $(B)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(B)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2), $$(( $$(date +%s) - start )) s"
endef

# LEVEL, STAGE, SCRIPT, INPUT DATABASE, OUTPUT, FURTHER INPUTS
define layout_stage
INPUTS_$(1)/$(2) := $(3) $(B)/$(1)/$(4) $(6) flow/setup.tcl flow/settings/$(1).tcl tools/tools.mk
$(B)/$(1)/$(5): $(B)/$(1)/$(2).sums
	$$(call run_layout,$(1),$(2),$(3))
.PHONY: $(1)-$(2)
$(1)-$(2): $(B)/$(1)/$(5)
endef

# Synthesis: LEVEL, BLACKBOXES, FURTHER INPUTS
define synthesis
INPUTS_$(1)/synth := $(RTL) $(wildcard constraints/$(1)*.sdc) tools/synth.tcl tools/tools.mk $(3)
$(B)/$(1)/synth/netlist.v: $(B)/$(1)/synth.sums
	@mkdir -p $(B)/$(1)/logs
	@start=$$$$(date +%s); \
	$(SYNTHESIS) $(1) $(B)/$(1)/synth constraints/$(1)_layout.sdc "$(2)" $(RTL) > $(B)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(B)/$(1)/logs/synth.log; exit 1; }; \
	echo "$(1): synth, $$$$(( $$$$(date +%s) - start )) s"
.PHONY: $(1)-synth $(1)-units
$(1)-synth: $(B)/$(1)/synth/netlist.v
$(1)-units:
	@mkdir -p $(B)/$(1)/logs
	$(SYNTHESIS) $(1) $(B)/$(1)/units constraints/$(1)_layout.sdc "$(2)" $(RTL) > $(B)/$(1)/logs/units.log 2>&1
endef

# Stages of both levels
# LEVEL, FLOORPLAN AND GRID SCRIPTS, FURTHER INPUTS OF THE FLOORPLAN
define level
$(call layout_stage,$(1),floorplan,$(2),synth/netlist.v,floorplan.odb,$(wildcard constraints/$(1)*.sdc) $(4))
$(call layout_stage,$(1),pdn,$(3),floorplan.odb,pdn.odb,)
$(call layout_stage,$(1),scan,flow/scan_swap.tcl,pdn.odb,scan.odb,)
$(call layout_stage,$(1),place,flow/place.tcl,scan.odb,global_place.odb,$(wildcard constraints/$(1)*.sdc))
$(call layout_stage,$(1),stitch,flow/scan_stitch.tcl,global_place.odb,stitched.odb,rtl/sf_pkg.sv)
$(call layout_stage,$(1),repair,flow/repair.tcl,stitched.odb,placed.odb,$(wildcard constraints/$(1)*.sdc))

INPUTS_$(1)/picture := flow/picture.tcl flow/settings/$(1).tcl $(B)/$(1)/placed.odb tools/tools.mk
$(B)/$(1)/placed.png: $(B)/$(1)/picture.sums
	@echo "$(1): picture"
	@LEVEL=$(1) BUILD=$(B)/$(1) DEF=$(B)/$(1)/placed.def PICTURE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(B)/$(1)/logs/picture.log 2>&1 || (tail -20 $(B)/$(1)/logs/picture.log; exit 1)
.PHONY: $(1)-picture
$(1)-picture: $(B)/$(1)/placed.png

INPUTS_$(1)/equivalence := $(RTL) $(B)/$(1)/stitched.odb tools/equivalence.sh tools/tools.mk
$(B)/$(1)/equivalence/passed: $(B)/$(1)/equivalence.sums
	@echo "$(1): equivalence"
	@rm -f $$@
	@$(EQUIVALENCE) $(1) $(B)/$(1)/stitched.v $(B)/$(1)/equivalence $(RTL) > $(B)/$(1)/logs/equivalence.log 2>&1 \
	  || (tail -30 $(B)/$(1)/logs/equivalence.log; exit 1)
	@touch $$@
.PHONY: $(1)-equivalence
$(1)-equivalence: $(B)/$(1)/equivalence/passed
endef

# Slice
$(eval $(call synthesis,sf_slice,,))
$(eval $(call level,sf_slice,flow/floorplan_slice.tcl,flow/pdn_slice.tcl,))

SLICE_VIEWS := $(B)/sf_slice/abstract/sf_slice.lef $(foreach corner,SS TT FF,$(B)/sf_slice/abstract/sf_slice_$(corner).lib)
INPUTS_sf_slice/abstract := flow/abstract.tcl $(B)/sf_slice/placed.odb $(wildcard constraints/sf_slice*.sdc) \
  flow/setup.tcl flow/settings/sf_slice.tcl tools/tools.mk
$(B)/sf_slice/abstract/views: $(B)/sf_slice/abstract.sums
	$(call run_layout,sf_slice,abstract_SS,flow/abstract.tcl,CORNER=SS)
	$(call run_layout,sf_slice,abstract_TT,flow/abstract.tcl,CORNER=TT)
	$(call run_layout,sf_slice,abstract_FF,flow/abstract.tcl,CORNER=FF)
	@touch $@
$(SLICE_VIEWS): $(B)/sf_slice/abstract/views
.PHONY: sf_slice-abstract
sf_slice-abstract: $(B)/sf_slice/abstract/views

sf_slice: sf_slice-abstract sf_slice-picture

# Top, with the slices as hardened blocks
$(eval $(call synthesis,snoop_filter,sf_slice,))
$(eval $(call level,snoop_filter,flow/floorplan_top.tcl,flow/pdn_top.tcl,$(SLICE_VIEWS)))

snoop_filter: snoop_filter-picture

# Placed levels and their settings held to the floorplan and scan targets
check-floorplan: sf_slice-repair snoop_filter-repair
	@for level in sf_slice snoop_filter; do \
	  echo "$$level: check"; \
	  LEVEL=$$level BUILD=$(B)/$$level $(LAYOUT) flow/check_floorplan.tcl > $(B)/$$level/logs/check.log 2>&1 \
	    || { grep -E '^(MISS|FAILED)' $(B)/$$level/logs/check.log; exit 1; }; \
	done

# The check must fail on a copy of the slice's settings with its pins on
# the wrong side.
check-floorplan-bad: sf_slice-repair
	@mkdir -p $(B)/flow_scratch
	@sed 's/^set PIN_EDGES .*/set PIN_EDGES {top}/' flow/settings/sf_slice.tcl > $(B)/flow_scratch/sf_slice_pins_north.tcl
	@if SETTINGS=$(B)/flow_scratch/sf_slice_pins_north.tcl LEVEL=sf_slice BUILD=$(B)/sf_slice \
	    $(LAYOUT) flow/check_floorplan.tcl > $(B)/sf_slice/logs/check_bad.log 2>&1; then \
	  echo "the check passed settings with the pins on the north edge"; exit 1; \
	else \
	  grep -E '^(MISS|FAILED)' $(B)/sf_slice/logs/check_bad.log; \
	fi

# The CI flow takes the slice through global placement, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal array
# or a loose supply, and proves its last netlist equal to the RTL.
ci-flow: sf_slice-stitch sf_slice-equivalence

# Pictures committed under runs/, at a resolution that keeps them small
runs-pictures: sf_slice-picture snoop_filter-picture
	@LEVEL=sf_slice BUILD=$(B)/sf_slice DEF=$(B)/sf_slice/placed.def PICTURE=runs/slice-placed.png RESOLUTION=0.2 \
	  $(PICTURE) flow/picture.tcl > $(B)/sf_slice/logs/runs_picture.log 2>&1
	@LEVEL=snoop_filter BUILD=$(B)/snoop_filter DEF=$(B)/snoop_filter/placed.def PICTURE=runs/top-placed.png RESOLUTION=0.12 \
	  $(PICTURE) flow/picture.tcl > $(B)/snoop_filter/logs/runs_picture.log 2>&1
.PHONY: runs-pictures

# Tests: the testbench and its mutants on each level, the depth sweep and
# the cycle model's own check
SIGNOFF_TEST := lock,design,bench,mutants
.PHONY: test model signoff-early ci
test:
	signoff run signoff/sf_slice.toml --only $(SIGNOFF_TEST) -j 8 --out $(B)/signoff/sf_slice.test
	signoff run signoff/snoop_filter.toml --only $(SIGNOFF_TEST) -j 8 --out $(B)/signoff/snoop_filter.test
	tests/run_depths.sh
	python3 model/sf_cycle_model.py --check

# Model checking, outside CI
model:
	$(MAKE) -C model

# Constraints and taps of every placed level
signoff-early: sf_slice snoop_filter
	signoff run signoff/sf_slice.toml --early $(B)/sf_slice/placed.def --out $(B)/signoff/sf_slice.early
	signoff run signoff/snoop_filter.toml --early $(B)/snoop_filter/placed.def --out $(B)/signoff/snoop_filter.early

