# Snoop filter layout, synthesis through GDS, by level and stage

include tools/tools.mk

# OpenROAD itself, for the extraction that the sign-off times, which the
# layout stages call from their sessions
export OPEN_EXTRACT := openroad -no_splash -no_init -threads 4 -exit

B := build

# The 900 MHz grade, built on the updated kit from synthesis on. Each level
# builds in build/LEVEL_900, and every session reads the kit from KIT.
G := _900
export BUILD_SUFFIX := $(G)
export KIT := $(B)/kit_update
KIT_SUMS := $(KIT)/contents.md5

# Views of the slice, which every session of the top reads
SLICE_VIEW_DIR := $(B)/sf_slice$(G)/abstract
export BLOCK_VIEWS := $(SLICE_VIEW_DIR)
RTL := rtl/sf_pkg.sv $(sort $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all sf_slice snoop_filter ci-flow check-floorplan check-floorplan-bad FORCE
all: sf_slice snoop_filter

# Set-up of the machine: the Debian packages that the checks need, each
# installed where its command is missing (as root, through apt-get), and the
# commands that come with the machine, each of which must be on PATH. It
# fails, naming what is missing, before any build starts. make signoff,
# make model and CI run it first.
SETUP_PACKAGES := rumur
SETUP_COMMANDS := signoff python3 cc md5sum $(TOOL_COMMANDS)
.PHONY: setup
setup:
	@missing=""; \
	for package in $(SETUP_PACKAGES); do command -v $$package > /dev/null || missing="$$missing $$package"; done; \
	if [ -n "$$missing" ]; then \
	  if [ "$$(id -u)" -ne 0 ] || ! command -v apt-get > /dev/null; then \
	    echo "setup: missing the Debian packages$$missing; install them as root (apt-get install$$missing)"; exit 1; \
	  fi; \
	  echo "setup: installing the Debian packages$$missing"; \
	  export DEBIAN_FRONTEND=noninteractive; \
	  apt-get install -y -qq --no-install-recommends $$missing > /dev/null 2>&1 \
	    || { apt-get update -qq && apt-get install -y -qq --no-install-recommends $$missing > /dev/null; } \
	    || { echo "setup: apt-get could not install$$missing"; exit 1; }; \
	fi
	@missing=""; \
	for command in $(SETUP_PACKAGES) $(SETUP_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	if [ -n "$$missing" ]; then echo "setup: not on PATH:$$missing"; exit 1; fi; \
	echo "setup: every command found ($(SETUP_PACKAGES) $(SETUP_COMMANDS))"

# Updated kit
# The update is derived from the installed kit: no xp33 drive of a cell that
# comes in a larger drive, and 10% more capacitance on M1 to M4. The sums of
# its files are an input of every stage, so a new kit redoes them all.
INPUTS_kit_update := flow/kit_update.py
$(KIT_SUMS): $(B)/kit_update.sums
	@mkdir -p $(KIT)
	python3 flow/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(KIT)
	@cd $(KIT) && find . -type f ! -name contents.md5 | sort | xargs md5sum > contents.md5.new && mv contents.md5.new contents.md5
.PHONY: kit-update
kit-update: $(KIT_SUMS)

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
	@mkdir -p $(B)/$(1)$(G)/logs
	@start=$$(date +%s); \
	$(4) LEVEL=$(1) BUILD=$(B)/$(1)$(G) BLOCK_VIEWS=$(SLICE_VIEW_DIR) SDC=constraints/$(1)_layout.sdc $(LAYOUT) $(3) \
	  > $(B)/$(1)$(G)/logs/$(2).log 2>&1 || { tail -40 $(B)/$(1)$(G)/logs/$(2).log; exit 1; }; \
	echo "$(1): $(2), $$(( $$(date +%s) - start )) s"
endef

# LEVEL, STAGE, SCRIPT, INPUT DATABASE, OUTPUT, FURTHER INPUTS, FURTHER SETTINGS
define layout_stage
INPUTS_$(1)$(G)/$(2) := $(3) $(B)/$(1)$(G)/$(4) $(6) $(BLOCK_VIEWS_$(1)) flow/setup.tcl flow/kit.tcl $(KIT_SUMS) \
  flow/settings/$(1).tcl tools/tools.mk
$(B)/$(1)$(G)/$(5): $(B)/$(1)$(G)/$(2).sums
	$$(call run_layout,$(1),$(2),$(3),$(7))
.PHONY: $(1)-$(2)
$(1)-$(2): $(B)/$(1)$(G)/$(5)
endef

# Synthesis: LEVEL, BLACKBOXES, FURTHER INPUTS
define synthesis
INPUTS_$(1)$(G)/synth := $(RTL) $(wildcard constraints/$(1)*.sdc) tools/synth.tcl flow/kit.tcl $(KIT_SUMS) tools/tools.mk $(3)
$(B)/$(1)$(G)/synth/netlist.v: $(B)/$(1)$(G)/synth.sums
	@mkdir -p $(B)/$(1)$(G)/logs
	@start=$$$$(date +%s); \
	$(SYNTHESIS) $(1) $(B)/$(1)$(G)/synth constraints/$(1)_layout.sdc "$(2)" $(RTL) > $(B)/$(1)$(G)/logs/synth.log 2>&1 \
	  || { tail -40 $(B)/$(1)$(G)/logs/synth.log; exit 1; }; \
	echo "$(1): synth, $$$$(( $$$$(date +%s) - start )) s"
.PHONY: $(1)-synth $(1)-units
$(1)-synth: $(B)/$(1)$(G)/synth/netlist.v
$(1)-units:
	@mkdir -p $(B)/$(1)$(G)/logs
	$(SYNTHESIS) $(1) $(B)/$(1)$(G)/units constraints/$(1)_layout.sdc "$(2)" $(RTL) > $(B)/$(1)$(G)/logs/units.log 2>&1
endef

# Stages of both levels
# LEVEL, FLOORPLAN AND GRID SCRIPTS, FURTHER INPUTS OF THE FLOORPLAN, LAYOUTS
# MERGED INTO THE GDS, SETTINGS OF THE GDS
define level
$(call layout_stage,$(1),floorplan,$(2),synth/netlist.v,floorplan.odb,$(wildcard constraints/$(1)*.sdc) $(4))
$(call layout_stage,$(1),pdn,$(3),floorplan.odb,pdn.odb,flow/slot_pins.tcl designs/$(1)_pins.csv)
$(call layout_stage,$(1),scan,flow/scan_swap.tcl,pdn.odb,scan.odb,)
$(call layout_stage,$(1),spares,flow/spares.tcl,scan.odb,spares.odb,flow/spare_plan.py)
$(call layout_stage,$(1),place,flow/place.tcl,spares.odb,global_place.odb,$(wildcard constraints/$(1)*.sdc) flow/revision_ties.tcl)
$(call layout_stage,$(1),stitch,flow/scan_stitch.tcl,global_place.odb,stitched.odb,rtl/sf_pkg.sv)
$(call layout_stage,$(1),repair,flow/repair.tcl,stitched.odb,placed.odb,$(wildcard constraints/$(1)*.sdc))

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, both in one session.
$(call layout_stage,$(1),cts,flow/cts.tcl,placed.odb,cts.odb,$(wildcard constraints/$(1)*.sdc) flow/scan_reorder.tcl flow/scan_order.py flow/hold_report.tcl flow/hub_clock.tcl,CORNERS="SS FF")
$(call layout_stage,$(1),global_route,flow/global_route.tcl,cts.odb,global_route.odb,$(wildcard constraints/$(1)*.sdc),CORNERS="SS FF")
$(call layout_stage,$(1),route,flow/detail_route.tcl,global_route.odb,routed.odb,,CORNERS="SS FF")
$(call layout_stage,$(1),post_route,flow/post_route.tcl,routed.odb,repaired.odb,$(wildcard constraints/$(1)*.sdc) flow/open_parasitics.tcl flow/route_changes.tcl flow/open_extract.tcl,CORNERS="SS FF")
$(call layout_stage,$(1),finish,flow/finish.tcl,repaired.odb,final.odb,$(wildcard constraints/$(1)*.sdc) flow/open_parasitics.tcl flow/open_extract.tcl,CORNERS="SS FF")
$(B)/$(1)$(G)/final.def $(B)/$(1)$(G)/final.v $(B)/$(1)$(G)/final.spef: $(B)/$(1)$(G)/final.odb

# GDS, from the final DEF with the layouts of the cells and blocks
INPUTS_$(1)$(G)/gds := flow/stream.py $(B)/$(1)$(G)/final.def $(5) tools/tools.mk
$(B)/$(1)$(G)/final.gds: $(B)/$(1)$(G)/gds.sums
	@echo "$(1): gds"
	@BUILD=$(B)/$(1)$(G) DESIGN=$(1) $(6) $(STREAM) flow/stream.py > $(B)/$(1)$(G)/logs/gds.log 2>&1 \
	  || (tail -20 $(B)/$(1)$(G)/logs/gds.log; exit 1)
.PHONY: $(1)-gds
$(1)-gds: $(B)/$(1)$(G)/final.gds

INPUTS_$(1)$(G)/picture := flow/picture.tcl flow/settings/$(1).tcl $(B)/$(1)$(G)/placed.odb tools/tools.mk
$(B)/$(1)$(G)/placed.png: $(B)/$(1)$(G)/picture.sums
	@echo "$(1): picture"
	@LEVEL=$(1) BUILD=$(B)/$(1)$(G) DEF=$(B)/$(1)$(G)/placed.def PICTURE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(B)/$(1)$(G)/logs/picture.log 2>&1 || (tail -20 $(B)/$(1)$(G)/logs/picture.log; exit 1)
.PHONY: $(1)-picture
$(1)-picture: $(B)/$(1)$(G)/placed.png

INPUTS_$(1)$(G)/picture_routed := flow/picture.tcl flow/settings/$(1).tcl $(B)/$(1)$(G)/final.odb tools/tools.mk
$(B)/$(1)$(G)/routed.png: $(B)/$(1)$(G)/picture_routed.sums
	@echo "$(1): routed picture"
	@LEVEL=$(1) BUILD=$(B)/$(1)$(G) DEF=$(B)/$(1)$(G)/final.def PICTURE=$$@ $(PICTURE) flow/picture.tcl \
	  > $(B)/$(1)$(G)/logs/picture_routed.log 2>&1 || (tail -20 $(B)/$(1)$(G)/logs/picture_routed.log; exit 1)
.PHONY: $(1)-picture-routed
$(1)-picture-routed: $(B)/$(1)$(G)/routed.png

INPUTS_$(1)$(G)/equivalence := $(RTL) $(B)/$(1)$(G)/stitched.odb tools/equivalence.sh tools/tools.mk
$(B)/$(1)$(G)/equivalence/passed: $(B)/$(1)$(G)/equivalence.sums
	@echo "$(1): equivalence"
	@rm -f $$@
	@$(EQUIVALENCE) $(1) $(B)/$(1)$(G)/stitched.v $(B)/$(1)$(G)/equivalence $(RTL) > $(B)/$(1)$(G)/logs/equivalence.log 2>&1 \
	  || (tail -30 $(B)/$(1)$(G)/logs/equivalence.log; exit 1)
	@touch $$@
.PHONY: $(1)-equivalence
$(1)-equivalence: $(B)/$(1)$(G)/equivalence/passed
endef

# Slice
# The kit has no layout for the arrays, so they stay empty cells in the GDS.
ARRAY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
SLICE_GDS_SETTINGS := MACRO_LEFS="$(ARRAY_LEFS)" EMPTY_ALLOWED="^fakeram_"
$(eval $(call synthesis,sf_slice,,))
$(eval $(call level,sf_slice,flow/floorplan_slice.tcl,flow/pdn_slice.tcl,,,$(SLICE_GDS_SETTINGS)))

# Views of a level: its abstract and a timing view for each corner, each
# corner in a session of its own, because with several loaded every view
# would take the slow clock to output. The slice's views carry its own clock
# insertion delay, which the top's tree is balanced against, so they come
# from the routed slice by default; SLICE_VIEW_SOURCE=cts lets the top start
# from the slice's tree. Beside them, the constraints of each mode as the
# timer writes them once the port delays are resolved against the register
# nearest the level's mean clock arrival at SS, TT and FF together, with the
# worst slacks over the three corners that the source constraints give.
# LEVEL, SOURCE DATABASE
define views
VIEWS_$(1) := $(B)/$(1)$(G)/abstract/$(1).lef $(foreach corner,SS TT FF,$(B)/$(1)$(G)/abstract/$(1)_$(corner).lib)
INPUTS_$(1)$(G)/abstract := flow/abstract.tcl $(B)/$(1)$(G)/$(2).odb $(if $(filter final,$(2)),$(B)/$(1)$(G)/final.spef) \
  $(wildcard constraints/$(1)*.sdc) $(BLOCK_VIEWS_$(1)) flow/setup.tcl flow/kit.tcl $(KIT_SUMS) flow/settings/$(1).tcl tools/tools.mk
$(B)/$(1)$(G)/abstract/views: $(B)/$(1)$(G)/abstract.sums
	$$(call run_layout,$(1),abstract_SS,flow/abstract.tcl,CORNER=SS VIEW_SOURCE=$(2))
	$$(call run_layout,$(1),abstract_TT,flow/abstract.tcl,CORNER=TT VIEW_SOURCE=$(2))
	$$(call run_layout,$(1),abstract_FF,flow/abstract.tcl,CORNER=FF VIEW_SOURCE=$(2))
	@touch $$@
$$(VIEWS_$(1)): $(B)/$(1)$(G)/abstract/views
.PHONY: $(1)-abstract
$(1)-abstract: $(B)/$(1)$(G)/abstract/views

INPUTS_$(1)$(G)/constraints := flow/write_sdc.tcl $(B)/$(1)$(G)/final.odb $(B)/$(1)$(G)/final.spef \
  $(wildcard constraints/$(1)*.sdc) /opt/signoff/sdc.tcl $(BLOCK_VIEWS_$(1)) flow/kit.tcl $(KIT_SUMS) flow/settings/$(1).tcl tools/tools.mk
$(B)/$(1)$(G)/constraints/written: $(B)/$(1)$(G)/constraints.sums
	@for mode in func shift; do \
	  LEVEL=$(1) BUILD=$(B)/$(1)$(G) MODE=$$$$mode OUT=$(B)/$(1)$(G)/constraints BLOCK_VIEWS=$(SLICE_VIEW_DIR) \
	    $(LAYOUT) flow/write_sdc.tcl > $(B)/$(1)$(G)/logs/write_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(B)/$(1)$(G)/logs/write_sdc_$$$$mode.log; exit 1; }; \
	done
	@echo "$(1): constraints written"
	@touch $$@
.PHONY: $(1)-constraints
$(1)-constraints: $(B)/$(1)$(G)/constraints/written
endef

SLICE_VIEW_SOURCE ?= final
$(eval $(call views,sf_slice,$(SLICE_VIEW_SOURCE)))
SLICE_VIEWS := $(VIEWS_sf_slice)

sf_slice: sf_slice-abstract sf_slice-picture sf_slice-gds sf_slice-picture-routed

# Top, with the slices as hardened blocks, whose views every stage reads
BLOCK_VIEWS_snoop_filter := $(SLICE_VIEWS)
$(eval $(call synthesis,snoop_filter,sf_slice,))
TOP_GDS_SETTINGS := MACRO_LEFS=$(SLICE_VIEW_DIR)/sf_slice.lef BLOCK_GDS=$(B)/sf_slice$(G)/final.gds EMPTY_ALLOWED="^fakeram_"
$(eval $(call level,snoop_filter,flow/floorplan_top.tcl,flow/pdn_top.tcl,$(SLICE_VIEWS),$(B)/sf_slice$(G)/final.gds,$(TOP_GDS_SETTINGS)))
$(eval $(call views,snoop_filter,final))

snoop_filter: snoop_filter-picture snoop_filter-gds snoop_filter-picture-routed

# The top's two extractions compared net by net and by layer: OpenROAD's, which
# the flow and the sign-off time, against the router's own, which the final
# stage writes beside it for this comparison only. The timing of the flow
# against the sign-off's on both layouts follows, in timing-compare.
.PHONY: extraction-compare extraction-compare-bad
extraction-compare:
	@for file in $(B)/snoop_filter$(G)/final.def $(B)/snoop_filter$(G)/final.spef $(B)/snoop_filter$(G)/router.spef; do \
	  test -f $$file || { echo "extraction compare: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(B)/extraction
	@python3 flow/extraction_compare.py --def $(B)/snoop_filter$(G)/final.def --router $(B)/snoop_filter$(G)/router.spef \
	  --open $(B)/snoop_filter$(G)/final.spef > $(B)/extraction/snoop_filter.txt || exit 1; \
	cat $(B)/extraction/snoop_filter.txt
	@$(MAKE) --no-print-directory timing-compare
extraction-compare-bad: timing-compare-bad

# Hand-off to chip integration, from the final levels: GDS with the slices
# merged, netlists, parasitics, abstracts and timing views of both levels,
# constraints of every mode as sources and as written by the timer, the pin
# order and the traced scan chains of both levels, and the interface
# specification with the register map. MANIFEST.txt gives the commit, or the
# release named by RELEASE, the sign-off verdicts as their reports state
# them, the contents by folder and a sum of each file.
HANDOFF := $(B)/handoff
RELEASE ?=

# Ports whose arcs are read back from each level's views
VIEW_SAMPLES_sf_slice := in_valid in_tag[0] rsp_credit rsp_valid ev_valid rsp_sharers[68]
VIEW_SAMPLES_snoop_filter := req0_valid req0_addr[0] rsp0_ready binv_ready reg_req \
  req0_ready rsp0_valid rsp0_mask[127] binv_valid reg_ack

# A written SDC against its source: LEVEL, MODE, SDC, LOG
check_sdc = LEVEL=$(1) SDC=$(3) SLACKS=$(B)/$(1)$(G)/constraints/$(1)_$(2).slacks \
  NETLIST=$(B)/$(1)$(G)/final.v SPEF=$(B)/$(1)$(G)/final.spef \
  BLOCK_VIEWS=$(SLICE_VIEW_DIR) $(LAYOUT) flow/check_sdc.tcl > $(4) 2>&1

# The views of a level read back: LEVEL, FOLDER, LOG
check_views = DESIGN=$(1) VIEWS=$(2) OUT=$(B)/$(1)$(G)/view_check PORTS="$(VIEW_SAMPLES_$(1))" \
  $(LAYOUT) flow/check_views.tcl > $(3) 2>&1

.PHONY: handoff
handoff: $(if $(CHECK_ONLY),,sf_slice snoop_filter sf_slice-constraints snoop_filter-abstract snoop_filter-constraints)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/doc
	@for level in snoop_filter sf_slice; do \
	  cp $(B)/$${level}$(G)/final.gds $(HANDOFF)/gds/$$level.gds; \
	  cp $(B)/$${level}$(G)/final.v $(HANDOFF)/netlist/$$level.v; \
	  cp $(B)/$${level}$(G)/final.spef $(HANDOFF)/spef/$$level.spef; \
	  cp $(B)/$${level}$(G)/abstract/$$level.lef $(HANDOFF)/lef/; \
	  cp $(B)/$${level}$(G)/abstract/$${level}_SS.lib $(B)/$${level}$(G)/abstract/$${level}_TT.lib \
	    $(B)/$${level}$(G)/abstract/$${level}_FF.lib $(HANDOFF)/lib/; \
	  python3 flow/pin_order.py $(B)/$${level}$(G)/final.def $(HANDOFF)/$${level}_pins.csv || exit 1; \
	done
	@LEVEL=sf_slice DATABASE=$(B)/sf_slice$(G)/final.odb OUT=$(HANDOFF)/scan $(LAYOUT) flow/scan_chains.tcl \
	  > $(B)/sf_slice$(G)/logs/scan_chains.log 2>&1 || { grep -E '^(MISS|Error)' $(B)/sf_slice$(G)/logs/scan_chains.log; exit 1; }
	@LEVEL=snoop_filter DATABASE=$(B)/snoop_filter$(G)/final.odb BLOCK_CHAINS=$(HANDOFF)/scan/sf_slice_scan_chains.csv \
	  OUT=$(HANDOFF)/scan $(LAYOUT) flow/scan_chains.tcl > $(B)/snoop_filter$(G)/logs/scan_chains.log 2>&1 \
	  || { grep -E '^(MISS|Error)' $(B)/snoop_filter$(G)/logs/scan_chains.log; exit 1; }
	@grep -h '^scan chains' $(B)/sf_slice$(G)/logs/scan_chains.log $(B)/snoop_filter$(G)/logs/scan_chains.log

# Timing views read back at the three corners
	@$(foreach level,sf_slice snoop_filter, \
	  $(call check_views,$(level),$(HANDOFF)/lib,$(B)/$(level)$(G)/logs/check_views.log) \
	    || { grep -E '^(MISS|Error)' $(B)/$(level)$(G)/logs/check_views.log; exit 1; }; \
	  sed -n '/^port  *arc/,/ views: /p' $(B)/$(level)$(G)/logs/check_views.log;)

# Constraints as sources and as written, each written one checked against
# its source
	@cp -r constraints $(HANDOFF)/constraints
	@mkdir -p $(HANDOFF)/constraints/written
	@for level in sf_slice snoop_filter; do \
	  for mode in func shift; do \
	    cp $(B)/$${level}$(G)/constraints/$${level}_$$mode.sdc $(HANDOFF)/constraints/written/; \
	    $(call check_sdc,$${level},$$mode,$(HANDOFF)/constraints/written/$${level}_$$mode.sdc,$(B)/$${level}$(G)/logs/check_sdc_$$mode.log) \
	      || { grep -E '^(MISS|Error)' $(B)/$${level}$(G)/logs/check_sdc_$$mode.log; exit 1; }; \
	    grep "^$${level}_$$mode.sdc:" $(B)/$${level}$(G)/logs/check_sdc_$$mode.log; \
	  done; \
	done
	@cp doc/interface.rst doc/spec.rst doc/integration.rst $(HANDOFF)/doc/

# Manifest
	@{ commit="commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')"; \
	  echo "Pyrenees-SF $(if $(RELEASE),release $(RELEASE),hand-off), $$commit"; \
	  for level in sf_slice$(G) snoop_filter$(G); do \
	    report=$(B)/signoff/$$level/report.json; \
	    if [ -f $$report ]; then \
	      echo "$$level sign-off: $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1])).get("verdict", "no verdict"))' $$report)"; \
	    else \
	      echo "$$level sign-off: not run"; \
	    fi; \
	  done; \
	  echo; \
	  echo "Contents"; \
	  echo "gds/                  GDS of the top with the slices merged, and of the slice"; \
	  echo "lef/                  abstracts of the top and the slice"; \
	  echo "lib/                  timing views of the top (snoop_filter_SS, _TT, _FF) and the slice (sf_slice_SS, _TT, _FF)"; \
	  echo "netlist/              netlists of the top and the slice"; \
	  echo "spef/                 parasitics of the top and the slice, extracted by OpenROAD's own extractor with"; \
	  echo "                      the updated kit's rules and via resistances, as the sign-off extracts them; the"; \
	  echo "                      timing views and written constraints come from the same parasitics"; \
	  echo "constraints/          source SDCs of each level and mode (LEVEL_func.sdc, LEVEL_shift.sdc and the files"; \
	  echo "                      they source), which read the sign-off's port budget helper"; \
	  echo "constraints/written/  the same as the timer writes them (LEVEL_MODE.sdc), reading no other file, with the"; \
	  echo "                      port delays resolved against the register nearest the mean clock arrival of the"; \
	  echo "                      final layout at SS, TT and FF together (the updated kit's Liberty and the layout's"; \
	  echo "                      parasitics)"; \
	  echo "scan/                 traced scan chains of both levels"; \
	  echo "LEVEL_pins.csv        pin order of each level"; \
	  echo "doc/                  interface specification with the register map, the specification and the"; \
	  echo "                      integration notes"; \
	  echo; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt | sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST.txt
	@head -3 $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST.txt) lines in $(HANDOFF)/MANIFEST.txt"

# The chain trace of the hand-off must fail on a copy of the slice's netlist
# with one scan input cut, the check of the written constraints on copies of
# the slice's functional SDC with the clock at 1000 ps and without the input
# delay of in_valid, and the check of the views on the top's with SS and FF
# swapped.
.PHONY: handoff-bad
handoff-bad: $(if $(CHECK_ONLY),,sf_slice-finish sf_slice-constraints snoop_filter-abstract)
	@mkdir -p $(B)/handoff_scratch
	@python3 tests/netsim_bad.py cut $(B)/sf_slice$(G)/final.v $(B)/handoff_scratch/sf_slice_cut.v
	@if LEVEL=sf_slice NETLIST=$(B)/handoff_scratch/sf_slice_cut.v OUT=$(B)/handoff_scratch $(LAYOUT) flow/scan_chains.tcl \
	    > $(B)/handoff_scratch/scan_chains.log 2>&1; then \
	  echo "the chain trace passed a netlist with a cut chain"; exit 1; \
	fi
	@grep '^MISS' $(B)/handoff_scratch/scan_chains.log || { echo "the chain trace failed without a miss"; exit 1; }
	@written=$(B)/sf_slice$(G)/constraints/sf_slice_func.sdc; \
	sed 's/^create_clock -name clk -period 1111.0000 /create_clock -name clk -period 1000.0000 /' $$written \
	  > $(B)/handoff_scratch/sf_slice_func_1000ps.sdc; \
	grep -v '^set_input_delay .*\[get_ports {in_valid}\]$$' $$written > $(B)/handoff_scratch/sf_slice_func_no_in_valid.sdc; \
	for copy in 1000ps no_in_valid; do \
	  sdc=$(B)/handoff_scratch/sf_slice_func_$$copy.sdc; \
	  if cmp -s $$sdc $$written; then echo "the copy $$copy is unchanged"; exit 1; fi; \
	  if $(call check_sdc,sf_slice,func,$$sdc,$(B)/handoff_scratch/check_sdc_$$copy.log); then \
	    echo "the constraint check passed the copy $$copy"; exit 1; \
	  fi; \
	  grep -m 3 '^MISS' $(B)/handoff_scratch/check_sdc_$$copy.log || { echo "the constraint check failed $$copy without a miss"; exit 1; }; \
	done
	@rm -rf $(B)/handoff_scratch/views_swapped
	@mkdir -p $(B)/handoff_scratch/views_swapped
	@views=$(B)/snoop_filter$(G)/abstract; \
	sed 's/^library (snoop_filter_FF)/library (snoop_filter_SS)/' $$views/snoop_filter_FF.lib > $(B)/handoff_scratch/views_swapped/snoop_filter_SS.lib; \
	sed 's/^library (snoop_filter_SS)/library (snoop_filter_FF)/' $$views/snoop_filter_SS.lib > $(B)/handoff_scratch/views_swapped/snoop_filter_FF.lib; \
	cp $$views/snoop_filter_TT.lib $(B)/handoff_scratch/views_swapped/
	@if $(call check_views,snoop_filter,$(B)/handoff_scratch/views_swapped,$(B)/handoff_scratch/check_views.log); then \
	  echo "the view check passed the views with SS and FF swapped"; exit 1; \
	fi
	@grep -m 3 '^MISS' $(B)/handoff_scratch/check_views.log || { echo "the view check failed the swapped views without a miss"; exit 1; }

# Placed levels and their settings held to the floorplan and scan targets
check-floorplan: sf_slice-repair snoop_filter-repair
	@for level in sf_slice snoop_filter; do \
	  echo "$$level: check"; \
	  LEVEL=$$level BUILD=$(B)/$${level}$(G) $(LAYOUT) flow/check_floorplan.tcl > $(B)/$${level}$(G)/logs/check.log 2>&1 \
	    || { grep -E '^(MISS|FAILED)' $(B)/$${level}$(G)/logs/check.log; exit 1; }; \
	done

# The check must fail on a copy of the slice's settings with its pins on
# the wrong side, and on a copy of the placed slice with half of its logic
# cells in SLVT.
check-floorplan-bad: sf_slice-repair
	@mkdir -p $(B)/flow_scratch
	@sed 's/^set PIN_EDGES .*/set PIN_EDGES {top}/' flow/settings/sf_slice.tcl > $(B)/flow_scratch/sf_slice_pins_north.tcl
	@if SETTINGS=$(B)/flow_scratch/sf_slice_pins_north.tcl LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) \
	    $(LAYOUT) flow/check_floorplan.tcl > $(B)/sf_slice$(G)/logs/check_bad.log 2>&1; then \
	  echo "the check passed settings with the pins on the north edge"; exit 1; \
	else \
	  grep -E '^(MISS|FAILED)' $(B)/sf_slice$(G)/logs/check_bad.log; \
	fi
	@LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) SDC=constraints/sf_slice_layout.sdc COPY=$(B)/flow_scratch/slvt.odb \
	  $(LAYOUT) flow/slvt_copy.tcl > $(B)/sf_slice$(G)/logs/slvt_copy.log 2>&1 || { tail -20 $(B)/sf_slice$(G)/logs/slvt_copy.log; exit 1; }
	@if DATABASE=$(B)/flow_scratch/slvt.odb LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) \
	    $(LAYOUT) flow/check_floorplan.tcl > $(B)/sf_slice$(G)/logs/check_slvt.log 2>&1; then \
	  echo "the check passed a slice with half of its cells in SLVT"; exit 1; \
	else \
	  grep -E '^(MISS|FAILED)' $(B)/sf_slice$(G)/logs/check_slvt.log; \
	fi

# Scan chains of the final levels, since the chains are reordered after
# placement. The check builds nothing and fails when a database is missing.
CHAINS_OUT ?= $(B)/chains
CHAIN_LAYOUTS := sf_slice$(G) snoop_filter$(G)
.PHONY: check-chains check-chains-bad
check-chains:
	@for layout in $(CHAIN_LAYOUTS); do \
	  test -f $(B)/$$layout/final.odb || { echo "check chains: $(B)/$$layout/final.odb is missing"; exit 1; }; \
	done
	@mkdir -p $(CHAINS_OUT)
	@for layout in $(CHAIN_LAYOUTS); do \
	  echo "$$layout: scan chains"; \
	  level=$${layout%$(G)}; \
	  SECTIONS=scan LEVEL=$$level BUILD=$(B)/$${level}$(G) DATABASE=$(B)/$$layout/final.odb \
	    $(LAYOUT) flow/check_floorplan.tcl > $(CHAINS_OUT)/$$layout.log 2>&1 \
	    || { grep -E '^(MISS|FAILED)' $(CHAINS_OUT)/$$layout.log || tail -5 $(CHAINS_OUT)/$$layout.log; exit 1; }; \
	done

# The check must fail on a copy of the top's routed layout with an interior
# flop of chain 0 (cfg_clk) and one of chain 1 (clk) in each other's places,
# and on the clock rule alone: both chains still run from port to port. The
# copy is removed once the check has failed on it.
check-chains-bad:
	@test -f $(B)/snoop_filter$(G)/final.odb || { echo "check chains: $(B)/snoop_filter$(G)/final.odb is missing"; exit 1; }
	@mkdir -p $(CHAINS_OUT)
	@LEVEL=snoop_filter BUILD=$(B)/snoop_filter$(G) COPY=$(CHAINS_OUT)/snoop_filter_swapped.odb \
	  $(LAYOUT) flow/chain_swap.tcl > $(CHAINS_OUT)/chain_swap.log 2>&1 || { tail -20 $(CHAINS_OUT)/chain_swap.log; exit 1; }
	@grep '^Chain swap' $(CHAINS_OUT)/chain_swap.log
	@if SECTIONS=scan LEVEL=snoop_filter BUILD=$(B)/snoop_filter$(G) DATABASE=$(CHAINS_OUT)/snoop_filter_swapped.odb \
	    $(LAYOUT) flow/check_floorplan.tcl > $(CHAINS_OUT)/swapped.log 2>&1; then \
	  echo "the check passed a layout with two chains on two clocks"; exit 1; \
	fi
	@grep -Eq '^ok +every chain runs from its scan input' $(CHAINS_OUT)/swapped.log \
	  || { grep -E '^(MISS|FAILED)' $(CHAINS_OUT)/swapped.log; echo "the check found the swapped chains broken"; exit 1; }
	@grep -E '^MISS .* chains each on one clock' $(CHAINS_OUT)/swapped.log \
	  || { echo "the check failed the swapped copy without a clock miss"; exit 1; }
	@rm -f $(CHAINS_OUT)/snoop_filter_swapped.odb

# SLVT share of the final levels, since setup repair after placement chooses
# SLVT cells. The check builds nothing and fails when a database is missing.
SLVT_OUT ?= $(B)/slvt
.PHONY: check-slvt check-slvt-bad
check-slvt:
	@for level in sf_slice snoop_filter; do \
	  test -f $(B)/$${level}$(G)/final.odb || { echo "check slvt: $(B)/$${level}$(G)/final.odb is missing"; exit 1; }; \
	done
	@mkdir -p $(SLVT_OUT)
	@for level in sf_slice snoop_filter; do \
	  SECTIONS=slvt LEVEL=$$level BUILD=$(B)/$${level}$(G) DATABASE=$(B)/$${level}$(G)/final.odb \
	    $(LAYOUT) flow/check_floorplan.tcl > $(SLVT_OUT)/$$level.log 2>&1 \
	    || { grep -E '^(MISS|FAILED)' $(SLVT_OUT)/$$level.log || tail -5 $(SLVT_OUT)/$$level.log; exit 1; }; \
	  echo "$$level: $$(grep -E '^ok .*SLVT' $(SLVT_OUT)/$$level.log)"; \
	done

# The check must fail on a copy of the final slice with half of its logic
# cells in SLVT. The copy is removed once the check has failed on it.
check-slvt-bad:
	@test -f $(B)/sf_slice$(G)/final.odb || { echo "check slvt: $(B)/sf_slice$(G)/final.odb is missing"; exit 1; }
	@mkdir -p $(SLVT_OUT)
	@LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) DATABASE=$(B)/sf_slice$(G)/final.odb COPY=$(SLVT_OUT)/sf_slice_slvt.odb \
	  $(LAYOUT) flow/slvt_copy.tcl > $(SLVT_OUT)/slvt_copy.log 2>&1 || { tail -20 $(SLVT_OUT)/slvt_copy.log; exit 1; }
	@grep '^SLVT copy' $(SLVT_OUT)/slvt_copy.log
	@if SECTIONS=slvt LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) DATABASE=$(SLVT_OUT)/sf_slice_slvt.odb \
	    $(LAYOUT) flow/check_floorplan.tcl > $(SLVT_OUT)/bad.log 2>&1; then \
	  echo "the check passed a final slice with half of its cells in SLVT"; exit 1; \
	fi
	@grep -E '^MISS .*SLVT' $(SLVT_OUT)/bad.log || { echo "the check failed the copy without an SLVT miss"; exit 1; }
	@rm -f $(SLVT_OUT)/sf_slice_slvt.odb

# Leakage that the SLVT cells add to each final level at TT, the sign-off's
# power corner, against the same cells in LVT. It is a report, not a check.
.PHONY: slvt-leakage
slvt-leakage:
	@mkdir -p $(SLVT_OUT)
	@for level in sf_slice snoop_filter; do \
	  test -f $(B)/$${level}$(G)/final.odb || { echo "slvt leakage: $(B)/$${level}$(G)/final.odb is missing"; exit 1; }; \
	  LEVEL=$$level BUILD=$(B)/$${level}$(G) SDC=constraints/$${level}_func.sdc CORNER=TT \
	    $(LAYOUT) flow/slvt_leakage.tcl > $(SLVT_OUT)/leakage_$$level.log 2>&1 \
	    || { tail -5 $(SLVT_OUT)/leakage_$$level.log; exit 1; }; \
	  grep '^slvt leakage:' $(SLVT_OUT)/leakage_$$level.log; \
	done

# No banned cell of the kit update in either final layout. The check builds
# nothing and fails when a layout is missing.
BANNED_LIST := $(KIT)/banned_cells.txt
.PHONY: banned-cells banned-cells-bad
banned-cells:
	@for file in $(BANNED_LIST) $(B)/sf_slice$(G)/final.def $(B)/snoop_filter$(G)/final.def; do \
	  test -f $$file || { echo "banned cells: $$file is missing"; exit 1; }; \
	done
	@python3 flow/banned_cells.py --banned $(BANNED_LIST) \
	  sf_slice=$(B)/sf_slice$(G)/final.def snoop_filter=$(B)/snoop_filter$(G)/final.def

# The check must fail on a copy of the final slice's DEF with one cell given
# its banned drive back.
banned-cells-bad:
	@test -f $(B)/sf_slice$(G)/final.def || { echo "banned cells: $(B)/sf_slice$(G)/final.def is missing"; exit 1; }
	@mkdir -p $(B)/banned_scratch
	@python3 tests/banned_bad.py banned_back $(BANNED_LIST) $(B)/sf_slice$(G)/final.def $(B)/banned_scratch/sf_slice.def
	@if python3 flow/banned_cells.py --banned $(BANNED_LIST) sf_slice=$(B)/banned_scratch/sf_slice.def \
	    > $(B)/banned_scratch/check.log 2>&1; then \
	  echo "the banned-cell check passed a slice with a banned cell"; exit 1; \
	fi
	@grep '^MISS' $(B)/banned_scratch/check.log || { echo "the banned-cell check failed the copy without a miss"; exit 1; }

# The CI flow takes the slice through global placement, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal array
# or a loose supply, and proves its last netlist equal to the RTL.
ci-flow: sf_slice-stitch sf_slice-equivalence

# Pictures committed under runs/, at a resolution that keeps them small
runs-pictures: sf_slice-picture snoop_filter-picture sf_slice-picture-routed snoop_filter-picture-routed
	@LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) DEF=$(B)/sf_slice$(G)/final.def PICTURE=runs/pictures/slice-routed.png RESOLUTION=0.2 \
	  $(PICTURE) flow/picture.tcl > $(B)/sf_slice$(G)/logs/runs_picture_routed.log 2>&1
	@LEVEL=sf_slice BUILD=$(B)/sf_slice$(G) DEF=$(B)/sf_slice$(G)/placed.def PICTURE=runs/slice-placed.png RESOLUTION=0.2 \
	  $(PICTURE) flow/picture.tcl > $(B)/sf_slice$(G)/logs/runs_picture.log 2>&1
	@LEVEL=snoop_filter BUILD=$(B)/snoop_filter$(G) DEF=$(B)/snoop_filter$(G)/placed.def PICTURE=runs/pictures/top-placed.png RESOLUTION=0.4 \
	  $(PICTURE) flow/picture.tcl > $(B)/snoop_filter$(G)/logs/runs_picture.log 2>&1
	@LEVEL=snoop_filter BUILD=$(B)/snoop_filter$(G) DEF=$(B)/snoop_filter$(G)/final.def PICTURE=runs/pictures/top-routed.png RESOLUTION=0.4 \
	  $(PICTURE) flow/picture.tcl > $(B)/snoop_filter$(G)/logs/runs_picture_routed.log 2>&1
.PHONY: runs-pictures

# Netlist simulations of each level: a scan shift through every chain and a
# reset from an unknown state. NETSIM_STAGE=stitch runs them on the stitched
# netlists, before the clock tree.
NETSIM_STAGE ?= finish
NETSIM_BUILD_sf_slice = $(if $(CHECK_ONLY),,sf_slice-$(NETSIM_STAGE))
NETSIM_BUILD_snoop_filter = $(if $(CHECK_ONLY),,sf_slice-$(NETSIM_STAGE) snoop_filter-$(NETSIM_STAGE))
NETSIM_NETLIST = $(B)/$(1)$(G)/$(if $(filter stitch,$(NETSIM_STAGE)),stitched,final).v
NETSIM_OUT := $(B)/netsim$(if $(filter finish,$(NETSIM_STAGE)),,-$(NETSIM_STAGE))
.PHONY: netsim sf_slice-scan-shift sf_slice-reset-x snoop_filter-scan-shift snoop_filter-reset-x snoop_filter-reset-x-rst-first netsim-bad
netsim: sf_slice-scan-shift sf_slice-reset-x snoop_filter-scan-shift snoop_filter-reset-x snoop_filter-reset-x-rst-first

sf_slice-scan-shift: $(NETSIM_BUILD_sf_slice)
	$(NETLIST_SIM) scan_shift sf_slice $(NETSIM_OUT)/sf_slice-scan-shift $(call NETSIM_NETLIST,sf_slice)

sf_slice-reset-x: $(NETSIM_BUILD_sf_slice)
	$(NETLIST_SIM) reset_x sf_slice $(NETSIM_OUT)/sf_slice-reset-x $(call NETSIM_NETLIST,sf_slice)

snoop_filter-scan-shift: $(NETSIM_BUILD_snoop_filter)
	$(NETLIST_SIM) scan_shift snoop_filter $(NETSIM_OUT)/snoop_filter-scan-shift \
	  $(call NETSIM_NETLIST,snoop_filter) $(call NETSIM_NETLIST,sf_slice)

snoop_filter-reset-x: $(NETSIM_BUILD_snoop_filter)
	$(NETLIST_SIM) reset_x snoop_filter $(NETSIM_OUT)/snoop_filter-reset-x \
	  $(call NETSIM_NETLIST,snoop_filter) $(call NETSIM_NETLIST,sf_slice)

# The top again with rst_n released before cfg_rst_n
snoop_filter-reset-x-rst-first: $(NETSIM_BUILD_snoop_filter)
	NETSIM_PLUSARGS=+rst_n_first $(NETLIST_SIM) reset_x snoop_filter $(NETSIM_OUT)/snoop_filter-reset-x-rst-first \
	  $(call NETSIM_NETLIST,snoop_filter) $(call NETSIM_NETLIST,sf_slice)

# Both checks must fail on faulty copies of the slice's netlist: two scan
# inputs swapped, one scan input cut, and rsp_valid taken over by a flop
# without reset. The good netlist passes first, so that each failure is
# the fault's.
NETSIM_FAULTS := swap:scan_shift cut:scan_shift unreset:reset_x
netsim-bad: sf_slice-scan-shift sf_slice-reset-x
	@mkdir -p $(B)/netsim/bad
	@for pair in $(NETSIM_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair##*:}; \
	  python3 tests/netsim_bad.py $$fault $(call NETSIM_NETLIST,sf_slice) $(B)/netsim/bad/sf_slice_$$fault.v || exit 1; \
	  if $(NETLIST_SIM) $$check sf_slice $(B)/netsim/bad/$$fault $(B)/netsim/bad/sf_slice_$$fault.v \
	      > $(B)/netsim/bad/$$fault.log 2>&1; then \
	    echo "$$check passed the netlist with the fault $$fault"; exit 1; \
	  fi; \
	  grep -E 'MISS|^unknown' $(B)/netsim/bad/$$fault.log \
	    || { echo "$$check failed on the fault $$fault without a miss"; exit 1; }; \
	done

# Flat timing across both levels, each mode and corner in a session of its own
# The check builds nothing. It times the routed netlists and parasitics that
# stand in the build folder with the top's written constraints, and fails
# when one is missing. Until the top is
# routed, FLAT_TOP_NETLIST and FLAT_TOP_SPEF can name provisional ones.
FLAT_TOP_NETLIST ?= $(B)/snoop_filter$(G)/final.v
FLAT_TOP_SPEF ?= $(B)/snoop_filter$(G)/final.spef
FLAT_SLICE_NETLIST ?= $(B)/sf_slice$(G)/final.v
FLAT_SLICE_SPEF ?= $(B)/sf_slice$(G)/final.spef
FLAT_OUT ?= $(B)/flat
FLAT_SDC_DIR ?= $(B)/snoop_filter$(G)/constraints
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
  $(FLAT_SDC_DIR)/snoop_filter_func.sdc $(FLAT_SDC_DIR)/snoop_filter_shift.sdc

FLAT_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# One session in the background: FOLDER, MODE_CORNER, FURTHER SETTINGS. Its
# exit code and time in seconds go to MODE_CORNER.exit beside its log.
flat_session = ( start=$$(date +%s); \
  MODE=$(firstword $(subst _, ,$(2))) CORNER=$(lastword $(subst _, ,$(2))) OUT=$(1)/$(2) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) \
  SDC=$(FLAT_SDC_DIR)/snoop_filter_$(firstword $(subst _, ,$(2))).sdc \
  $(if $(filter $(B)/snoop_filter$(G)/final.v,$(FLAT_TOP_NETLIST)),,PROVISIONAL=1) $(3) \
  $(LAYOUT) flow/flat_timing.tcl > $(1)/$(2).log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).exit ) &

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat timing: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FLAT_OUT)
	@rm -rf $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session) $(FLAT_OUT)/$(session).exit)
	@start=$$(date +%s); \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_OUT),$(session),)) \
	wait; \
	echo "flat timing: $(words $(FLAT_SESSIONS)) sessions side by side, $$(( $$(date +%s) - start )) s"
	@status=0; \
	: > $(FLAT_OUT)/summary.txt; \
	for session in $(FLAT_SESSIONS); do \
	  read code seconds < $(FLAT_OUT)/$$session.exit; \
	  if [ -s $(FLAT_OUT)/$$session/summary.txt ]; then \
	    echo "$$(cat $(FLAT_OUT)/$$session/summary.txt)  $$seconds s" >> $(FLAT_OUT)/summary.txt; \
	  else \
	    echo "$$session  no result, exit $$code after $$seconds s, see $(FLAT_OUT)/$$session.log" >> $(FLAT_OUT)/summary.txt; \
	    status=1; \
	  fi; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# The check must fail on a copy of the slice's parasitics without the net of
# in_valid, whose part inside the slice the flat design alone would not miss,
# and on the shift mode with its clocks at 1 ns.
flat-timing-bad:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat timing: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(B)/flat/bad
	@rm -rf $(B)/flat/bad/func_FF $(B)/flat/bad/shift_SS
	@net=$$(awk '$$2 == "in_valid" { print $$1; exit }' $(B)/sf_slice$(G)/final.spef); \
	awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(B)/sf_slice$(G)/final.spef > $(B)/flat/bad/sf_slice_without_in_valid.spef
	@sed 's/-period 10000 /-period 1000 /' constraints/snoop_filter_shift.sdc > $(B)/flat/bad/snoop_filter_shift_1ns.sdc
	@$(call flat_session,$(B)/flat/bad,func_FF,SLICE_SPEF=$(B)/flat/bad/sf_slice_without_in_valid.spef) \
	$(call flat_session,$(B)/flat/bad,shift_SS,SDC=$(B)/flat/bad/snoop_filter_shift_1ns.sdc) \
	wait
	@sed 's/^/copy without the net of in_valid, must fail: /' $(B)/flat/bad/func_FF/summary.txt 2>/dev/null || true
	@sed 's/^/copy with the shift clocks at 1 ns, must fail: /' $(B)/flat/bad/shift_SS/summary.txt 2>/dev/null || true
	@read code seconds < $(B)/flat/bad/func_FF.exit; \
	[ $$code -ne 0 ] && grep -q '^Loaded nets unannotated: slice .*\<in_valid\>' $(B)/flat/bad/func_FF/report.txt \
	  || { echo "the check passed parasitics without the net of in_valid"; exit 1; }
	@read code seconds < $(B)/flat/bad/shift_SS.exit; \
	[ $$code -ne 0 ] && grep -q 'FAIL.*setup slack -' $(B)/flat/bad/shift_SS/summary.txt \
	  || { echo "the check passed the shift mode at 1 ns"; exit 1; }
	@echo "flat timing: the check failed both copies, as it must"

# Scan chains of the hand-off's trace against those that the scan shift
# simulation drives on the final netlists: ports, clock and length of every
# chain, at the top with the lengths of the slice's trace. The check builds
# nothing and fails when an input is missing.
SCAN_TRACE ?= $(HANDOFF)/scan
SCAN_SCRATCH ?= $(B)/scan_compare_scratch
SCAN_LEVELS := sf_slice snoop_filter
SCAN_COMPARE_INPUTS = $(foreach level,$(SCAN_LEVELS),$(SCAN_TRACE)/$(level)_scan_chains.csv \
  $(SCAN_TRACE)/$(level)_scan_order.csv $(B)/$(level)$(G)/final.v $(B)/$(level)$(G)/logs/stitch.log)
scan_compare = python3 tests/scan_compare.py --trace $(1) \
  $(foreach level,$(SCAN_LEVELS),--netlist $(level)=$(B)/$(level)$(G)/final.v --stitch-log $(level)=$(B)/$(level)$(G)/logs/stitch.log) \
  $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef),--lef $(lef))

.PHONY: scan-compare scan-compare-bad
scan-compare:
	@for file in $(SCAN_COMPARE_INPUTS); do \
	  test -f $$file || { echo "scan compare: $$file is missing"; exit 1; }; \
	done
	@$(call scan_compare,$(SCAN_TRACE))

# The comparison must fail on a copy of the trace with slice chain 3 one
# flop longer, and on one with the scan outputs of top chains 1 and 2 swapped.
scan-compare-bad:
	@for file in $(SCAN_COMPARE_INPUTS); do \
	  test -f $$file || { echo "scan compare: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(SCAN_SCRATCH)
	@for copy in longer swapped; do \
	  mkdir -p $(SCAN_SCRATCH)/$$copy && cp $(SCAN_TRACE)/*_scan_*.csv $(SCAN_SCRATCH)/$$copy/ || exit 1; \
	done
	@awk -F, -v OFS=, '$$1 == "scan_in[3]" { $$3 += 1 } 1' $(SCAN_TRACE)/sf_slice_scan_chains.csv \
	  > $(SCAN_SCRATCH)/longer/sf_slice_scan_chains.csv
	@awk -F, -v OFS=, '$$1 == "scan_in[1]" { $$2 = "scan_out[2]" } $$1 == "scan_in[2]" { $$2 = "scan_out[1]" } 1' \
	  $(SCAN_TRACE)/snoop_filter_scan_chains.csv > $(SCAN_SCRATCH)/swapped/snoop_filter_scan_chains.csv
	@for pair in longer:sf_slice swapped:snoop_filter; do \
	  copy=$${pair%%:*}; level=$${pair##*:}; \
	  if cmp -s $(SCAN_TRACE)/$${level}_scan_chains.csv $(SCAN_SCRATCH)/$$copy/$${level}_scan_chains.csv; then \
	    echo "scan compare: the copy $$copy is unchanged"; exit 1; \
	  fi; \
	  if $(call scan_compare,$(SCAN_SCRATCH)/$$copy) > $(SCAN_SCRATCH)/$$copy.log 2>&1; then \
	    echo "scan compare passed the copy $$copy"; exit 1; \
	  fi; \
	  grep '^MISS' $(SCAN_SCRATCH)/$$copy.log \
	    || { tail -3 $(SCAN_SCRATCH)/$$copy.log; echo "scan compare failed $$copy without a miss"; exit 1; }; \
	done

# Hold buffers of both final levels: every cell of the
# kit's HB masters by the loads at the end of its chain of HB cells and by the
# repair step that inserted it, and the block's hold buffers and placed cells,
# with the slice once per instance in the top, held to their limits. The
# check builds nothing and fails when an input is missing.
HOLD_BUFFER_LIMIT ?= 24500
PLACED_CELL_LIMIT ?= 240000
HOLD_BUFFER_OUT := $(B)/hold_buffers
HOLD_BUFFER_INPUTS := $(foreach level,sf_slice snoop_filter,$(B)/$(level)$(G)/final.v) $(SLICE_VIEW_DIR)/sf_slice.lef

# SLICE ABSTRACT, SLICE NETLIST, TOP NETLIST, FURTHER OPTIONS
hold_buffers = python3 flow/hold_buffers.py --block --max-hold-buffers $(HOLD_BUFFER_LIMIT) --max-cells $(PLACED_CELL_LIMIT) \
  $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef),--lef $(lef)) \
  $(foreach lef,$(ARRAY_LEFS),--array-lef $(lef)) --block-lef $(1) $(2) $(3) $(4)

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@for file in $(HOLD_BUFFER_INPUTS); do \
	  test -f $$file || { echo "hold buffers: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HOLD_BUFFER_OUT)
	@status=0; \
	$(call hold_buffers,$(B)/sf_slice$(G)/abstract/sf_slice.lef,sf_slice=$(B)/sf_slice$(G)/final.v,snoop_filter=$(B)/snoop_filter$(G)/final.v, \
	  --csv $(HOLD_BUFFER_OUT)/sf_slice.csv --csv $(HOLD_BUFFER_OUT)/snoop_filter.csv) || status=1; \
	exit $$status

# The check must fail on a copy of the slice's netlist with a chain of 30,000
# more HB1xp67 cells in front of one scan input.
hold-buffers-bad:
	@for file in $(B)/sf_slice$(G)/final.v $(B)/snoop_filter$(G)/final.v $(B)/sf_slice$(G)/abstract/sf_slice.lef; do \
	  test -f $$file || { echo "hold buffers: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HOLD_BUFFER_OUT)/bad
	@python3 tests/hold_buffers_bad.py --cells 30000 $(B)/sf_slice$(G)/final.v $(HOLD_BUFFER_OUT)/bad/sf_slice.v
	@if $(call hold_buffers,$(B)/sf_slice$(G)/abstract/sf_slice.lef,$(HOLD_BUFFER_OUT)/bad/sf_slice.v,$(B)/snoop_filter$(G)/final.v,) \
	    > $(HOLD_BUFFER_OUT)/bad/check.log 2>&1; then \
	  echo "the hold buffer check passed a slice with 30,000 more hold buffers"; exit 1; \
	fi
	@grep '^MISS block hold buffers' $(HOLD_BUFFER_OUT)/bad/check.log \
	  || { tail -3 $(HOLD_BUFFER_OUT)/bad/check.log; echo "the hold buffer check failed the copy without a miss"; exit 1; }

# Clock latency of the top's final layout at each corner, at every register of
# clk and cfg_clk and at the registers behind each group of ports. It is a
# report, not a check. It builds nothing and stops when an input is missing.
CLOCK_LATENCY_INPUTS := $(B)/snoop_filter$(G)/final.odb $(B)/snoop_filter$(G)/final.spef \
  $(B)/snoop_filter$(G)/constraints/snoop_filter_func.sdc $(KIT_SUMS) \
  $(foreach corner,SS TT FF,$(B)/sf_slice$(G)/abstract/sf_slice_$(corner).lib)
.PHONY: clock-latency
clock-latency:
	@for file in $(CLOCK_LATENCY_INPUTS); do \
	  test -f $$file || { echo "clock latency: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(B)/snoop_filter$(G)/clock_registers
	@for corner in SS TT FF; do \
	  BUILD=$(B)/snoop_filter$(G) CORNER=$$corner BLOCK_VIEWS=$(SLICE_VIEW_DIR) \
	    WRITTEN=$(B)/snoop_filter$(G)/constraints/snoop_filter_func.sdc OUT=$(B)/snoop_filter$(G)/clock_latency_$$corner.txt \
	    REGISTERS=$(B)/snoop_filter$(G)/clock_registers/registers_$$corner.tsv $(LAYOUT) flow/clock_latency.tcl \
	    > $(B)/snoop_filter$(G)/logs/clock_latency_$$corner.log 2>&1 \
	    || { tail -20 $(B)/snoop_filter$(G)/logs/clock_latency_$$corner.log; exit 1; }; \
	  sed -n '1p;/^clock /,/^$$/p' $(B)/snoop_filter$(G)/clock_latency_$$corner.txt; \
	done

# The same arrivals by unit (hub, links and landing buffers, merge, register
# port, slice clock pins) and by port group, with the earliest and latest
# registers, from the register lists that clock-latency writes. The port
# groups are held against 5% of the clk period and of the cfg_clk period, as
# the sign-off's clock check holds them. It is a report, not a check.
CLOCK_GROUPS_SETS ?= final=$(B)/snoop_filter$(G)/clock_registers
.PHONY: clock-groups
clock-groups:
	@python3 flow/clock_groups.py $(CLOCK_GROUPS_SETS) --limit clk=55.55 --limit cfg_clk=500 \
	  > $(B)/snoop_filter$(G)/clock_groups.txt || { cat $(B)/snoop_filter$(G)/clock_groups.txt; exit 1; }
	@cat $(B)/snoop_filter$(G)/clock_groups.txt

# What the top's clock tree costs its timing, at the clock tree stage on
# estimated wires (CLOCK_REPORT_STAGE=cts) or on the final layout: the 100
# worst setup endpoints at SS and TT and hold endpoints at TT and FF, with
# the clock path that their registers do not share and the derates' share
# of it, and the clock latency, skew and clock power at each corner. It is a
# report, not a check. It builds nothing and stops when an input is missing.
CLOCK_REPORT_STAGE ?= final
CLOCK_REPORT_OUT ?= $(B)/snoop_filter$(G)/clock_report_$(CLOCK_REPORT_STAGE)
.PHONY: clock-report
clock-report:
	@test -f $(B)/snoop_filter$(G)/$(CLOCK_REPORT_STAGE).odb || { echo "clock report: $(B)/snoop_filter$(G)/$(CLOCK_REPORT_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_OUT)
	@for corner in SS TT FF; do \
	  LEVEL=snoop_filter BUILD=$(B)/snoop_filter$(G) DATABASE=$(B)/snoop_filter$(G)/$(CLOCK_REPORT_STAGE).odb \
	    $(if $(filter final,$(CLOCK_REPORT_STAGE)),SPEF=$(B)/snoop_filter$(G)/final.spef) MODE=func CORNER=$$corner \
	    OUT=$(CLOCK_REPORT_OUT) $(LAYOUT) flow/clock_report.tcl > $(CLOCK_REPORT_OUT)/$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_REPORT_OUT)/$$corner.log; exit 1; }; \
	  grep '^clock report:' $(CLOCK_REPORT_OUT)/$$corner.log; \
	done

# Final timing of each layout on OpenROAD's extraction, the parasitics that
# the sign-off times, against the figures of the sign-off's report of the
# same layout. Each mode and corner has a session of its own, eight side by
# side at most. The targets build nothing, and fail when an input, a session
# or a report is missing.
SIGNOFF_REPORTS ?= $(B)/signoff
TIMING_OUT ?= $(B)/timing
TIMING_SPEF ?= final
TIMING_LAYOUTS ?= sf_slice$(G) snoop_filter$(G)
TIMING_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
TIMING_CHECKS := setup:SS hold:FF setup:TT hold:TT setup:FF hold:SS
TIMING_TOLERANCE_PS ?= 3

# A session's layout, level and slice views, from LAYOUT/MODE_CORNER
timing_layout = $(firstword $(subst /, ,$(1)))
timing_level = $(patsubst %$(G),%,$(call timing_layout,$(1)))
timing_block_views = $(if $(filter snoop_filter%,$(call timing_layout,$(1))),$(SLICE_VIEW_DIR))
timing_files = $(foreach layout,$(1),$(foreach session,$(TIMING_SESSIONS),$(2)/$(layout)/$(session).txt))
timing_compare = python3 flow/timing_compare.py --tolerance-ps $(TIMING_TOLERANCE_PS) --checks $(TIMING_CHECKS) \
  $(foreach layout,$(1),--layout $(layout) $(2)/$(layout) $(3)/$(layout)/report.json)

# One session, its time in seconds beside its log
$(TIMING_OUT)/%.txt: FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	LEVEL=$(call timing_level,$*) DATABASE=$(B)/$(call timing_layout,$*)/final.odb \
	  SPEF=$(B)/$(call timing_layout,$*)/$(TIMING_SPEF).spef \
	  MODE=$(firstword $(subst _, ,$(notdir $*))) CORNER=$(lastword $(subst _, ,$(notdir $*))) \
	  BLOCK_VIEWS=$(call timing_block_views,$*) OUT=$@ \
	  $(LAYOUT) flow/final_timing.tcl > $(TIMING_OUT)/$*.log 2>&1; \
	code=$$?; echo "$$(( $$(date +%s) - start ))" > $(TIMING_OUT)/$*.seconds; \
	if [ $$code -ne 0 ]; then echo "$*: failed, see $(TIMING_OUT)/$*.log"; grep -m 3 '^Error' $(TIMING_OUT)/$*.log; exit 1; fi

# Sessions, side by side: LAYOUTS, FOLDER, FURTHER SETTINGS
timing_sessions = rm -rf $(addprefix $(2)/,$(1)); \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory -k -j 8 TIMING_OUT=$(2) $(3) $(call timing_files,$(1),$(2)) || status=1; \
  echo "final timing: $(words $(call timing_files,$(1),$(2))) sessions in $$(( $$(date +%s) - start )) s, the longest \
$$(cat $(2)/*/*.seconds 2>/dev/null | sort -n | tail -1) s"

.PHONY: timing-compare timing-compare-bad
timing-compare:
	@status=0; \
	$(call timing_sessions,$(TIMING_LAYOUTS),$(TIMING_OUT),TIMING_SPEF=$(TIMING_SPEF)); \
	$(call timing_compare,$(TIMING_LAYOUTS),$(TIMING_OUT),$(SIGNOFF_REPORTS)) || status=1; \
	exit $$status

# The comparison must fail on the top's layouts timed on the router's own
# extraction, which reads the long M7 paths tens of ps apart from OpenROAD's,
# on the slice's figures against a copy of its report with the functional
# hold at FF moved by 5 ps, and on a report that is missing. The timing
# itself must stop on a copy of the slice's parasitics without the net of
# in_valid.
TIMING_BAD := $(B)/timing_scratch/bad
timing-compare-bad:
	@rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD)/moved/sf_slice$(G)
	@net=$$(awk '$$2 == "in_valid" { print $$1; exit }' $(B)/sf_slice$(G)/final.spef); \
	awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' \
	  $(B)/sf_slice$(G)/final.spef > $(TIMING_BAD)/sf_slice_without_in_valid.spef
	@if cmp -s $(B)/sf_slice$(G)/final.spef $(TIMING_BAD)/sf_slice_without_in_valid.spef; then \
	  echo "the copy without in_valid is unchanged"; exit 1; \
	fi
	@if LEVEL=sf_slice DATABASE=$(B)/sf_slice$(G)/final.odb SPEF=$(TIMING_BAD)/sf_slice_without_in_valid.spef \
	    MODE=func CORNER=SS OUT=$(TIMING_BAD)/unannotated.txt \
	    $(LAYOUT) flow/final_timing.tcl > $(TIMING_BAD)/unannotated.log 2>&1; then \
	  echo "final timing passed parasitics without the net of in_valid"; exit 1; \
	fi
	@grep -h '^Error.*loaded nets unannotated.*in_valid' $(TIMING_BAD)/unannotated.log \
	  | sed 's/^/copy without the net of in_valid, must stop: /' | grep . \
	  || { tail -3 $(TIMING_BAD)/unannotated.log; echo "final timing failed without naming in_valid"; exit 1; }
	@status=0; $(call timing_sessions,snoop_filter$(G),$(TIMING_BAD)/router,TIMING_SPEF=router); \
	$(call timing_sessions,sf_slice$(G),$(TIMING_BAD)/slice,TIMING_SPEF=final); \
	exit $$status
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["hold_slack_func_FF_ns"] += 0.005; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_REPORTS)/sf_slice$(G)/report.json $(TIMING_BAD)/moved/sf_slice$(G)/report.json
	@for copy in router moved missing; do \
	  case $$copy in \
	    router) $(call timing_compare,snoop_filter$(G),$(TIMING_BAD)/router,$(SIGNOFF_REPORTS)) ;; \
	    moved) $(call timing_compare,sf_slice$(G),$(TIMING_BAD)/slice,$(TIMING_BAD)/moved) ;; \
	    missing) $(call timing_compare,sf_slice$(G),$(TIMING_BAD)/slice,$(TIMING_BAD)/missing) ;; \
	  esac > $(TIMING_BAD)/$$copy.txt 2>&1; \
	  code=$$?; \
	  grep '^MISS' $(TIMING_BAD)/$$copy.txt; \
	  if [ $$code -eq 0 ]; then echo "timing compare passed the case $$copy"; exit 1; fi; \
	  grep -q '^MISS' $(TIMING_BAD)/$$copy.txt || { tail -3 $(TIMING_BAD)/$$copy.txt; echo "timing compare failed $$copy without a miss"; exit 1; }; \
	done
	@grep -q '^MISS snoop_filter.* ps apart$$' $(TIMING_BAD)/router.txt \
	  || { echo "timing compare found no figure apart on the router's extraction"; exit 1; }
	@grep -q '^MISS sf_slice$(G) func hold FF: flow ' $(TIMING_BAD)/moved.txt \
	  || { echo "timing compare missed the moved figure"; exit 1; }

# Spare cells of both levels, placed and final, held to the plan of the spare
# stage with the connections of the base, with a report of their count, area,
# leakage and the utilization that they add, which also goes to the level's
# reports/spares.txt. The check builds nothing and fails when an input is
# missing.
SPARES_OUT := $(B)/spares_scratch
SPARE_LEFS_sf_slice := $(ARRAY_LEFS)
SPARE_LEFS_snoop_filter := $(SLICE_VIEW_DIR)/sf_slice.lef

# LEVEL, DEF, FURTHER OPTIONS
spare_check = python3 flow/spare_check.py --level $(1) --plan $(B)/$(1)$(G)/spares.csv --def $(2) \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT)/lef/*.lef $(SPARE_LEFS_$(1)) \
  --liberty $(KIT)/lib/*_LVT_TT_nldm_*.lib --banned $(BANNED_LIST) $(3)

.PHONY: spares-check spares-check-bad
spares-check:
	@for file in $(BANNED_LIST) $(SLICE_VIEW_DIR)/sf_slice.lef \
	    $(foreach level,sf_slice snoop_filter,$(foreach file,spares.csv placed.def final.def,$(B)/$(level)$(G)/$(file))); do \
	  test -f $$file || { echo "spares check: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(foreach level,sf_slice snoop_filter, \
	  mkdir -p $(B)/$(level)$(G)/reports && : > $(B)/$(level)$(G)/reports/spares.txt; \
	  for stage in placed final; do \
	    $(call spare_check,$(level),$(B)/$(level)$(G)/$$stage.def,--base) > $(SPARES_OUT)/$(level)_$$stage.txt 2>&1 || status=1; \
	    tee -a $(B)/$(level)$(G)/reports/spares.txt < $(SPARES_OUT)/$(level)_$$stage.txt; \
	  done;) \
	exit $$status

# The check must fail on a copy of the final slice's DEF with one planned
# spare inverter a drive larger and another spare one site to the east, and
# name both. The copy is removed once the check has failed on it.
spares-check-bad:
	@for file in $(BANNED_LIST) $(B)/sf_slice$(G)/spares.csv $(B)/sf_slice$(G)/final.def; do \
	  test -f $$file || { echo "spares check: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SPARES_OUT)
	@python3 tests/spares_bad.py $(B)/sf_slice$(G)/spares.csv $(B)/sf_slice$(G)/final.def $(SPARES_OUT)/sf_slice_bad.def \
	  > $(SPARES_OUT)/bad_copy.txt || exit 1
	@cat $(SPARES_OUT)/bad_copy.txt
	@if $(call spare_check,sf_slice,$(SPARES_OUT)/sf_slice_bad.def,--base) > $(SPARES_OUT)/bad.txt 2>&1; then \
	  echo "the spare check passed a slice with a resized and a moved spare"; exit 1; \
	fi
	@resized=$$(awk '$$1 == "resized" { print $$2 }' $(SPARES_OUT)/bad_copy.txt); \
	moved=$$(awk '$$1 == "moved" { print $$2 }' $(SPARES_OUT)/bad_copy.txt); \
	grep '^MISS' $(SPARES_OUT)/bad.txt | grep -F "$$resized is " \
	  || { echo "the spare check failed the copy without naming $$resized"; exit 1; }; \
	grep '^MISS' $(SPARES_OUT)/bad.txt | grep -F "$$moved stands " \
	  || { echo "the spare check failed the copy without naming $$moved"; exit 1; }
	@rm -f $(SPARES_OUT)/sf_slice_bad.def

# Sign-off of both levels, rebuilt to GDS from this checkout: the sign-off
# command's whole run on the slice and the top, the project's own checks with
# their failing copies, the spare check, the hand-off, the revision paths,
# the ECO route test edits with their check's failing copies, and the model
# checking. A routine run records its figures in runs/signoff.csv. The
# release form (make signoff RELEASE=2.2) runs each sign-off with the release
# bars instead, so that every figure is held to the committed runs/signoff.csv
# and an open item fails, and names the release in the hand-off's manifest.
# Every step runs, under a heading that names it; a step whose name ends in
# -bad, and the second half of each ECO route test, run a check on copies
# made faulty on purpose, so the FAIL, MISS and Error lines that these print
# are the check failing each copy, as it must. The run ends with a table of
# every step, passed or FAILED, and fails if one step failed.
SIGNOFF_JOBS ?= 6
SIGNOFF_FORM := $(if $(RELEASE),--release,--record)
SIGNOFF_OWN := check-floorplan check-floorplan-bad check-slvt check-slvt-bad check-chains check-chains-bad \
  banned-cells banned-cells-bad netsim netsim-bad flat-timing flat-timing-bad hold-buffers hold-buffers-bad \
  spares-check spares-check-bad
SIGNOFF_AFTER := handoff scan-compare scan-compare-bad handoff-bad extraction-compare extraction-compare-bad \
  revision-timing model
.PHONY: signoff
signoff: setup sf_slice snoop_filter
	@failed=""; : > $(B)/signoff_steps.txt; \
	step() { \
	  name=$$1; shift; \
	  case $$name in \
	    *-bad) echo "signoff: step $$name, on failing copies: each copy must fail, so its FAIL, MISS and Error lines are expected";; \
	    eco-route-test-*) echo "signoff: step $$name, the test edits, then failing copies whose MISS lines are expected";; \
	    *) echo "signoff: step $$name";; \
	  esac; \
	  start=$$(date +%s); \
	  if "$$@"; then result=passed; else result=FAILED; failed="$$failed $$name"; fi; \
	  printf '%-7s %-30s %6s s\n' $$result $$name $$(( $$(date +%s) - start )) >> $(B)/signoff_steps.txt; \
	}; \
	step sf_slice$(G) signoff run signoff/sf_slice$(G).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FORM); \
	step snoop_filter$(G) signoff run signoff/snoop_filter$(G).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FORM); \
	step constraints $(MAKE) --no-print-directory sf_slice-constraints snoop_filter-constraints; \
	for check in $(SIGNOFF_OWN) $(SIGNOFF_AFTER); do \
	  step $$check $(MAKE) --no-print-directory $$check; \
	done; \
	for level in sf_slice snoop_filter; do \
	  step eco-route-test-$$level $(MAKE) --no-print-directory eco-route-test LEVEL=$$level \
	    ECO_ROUTE_OUT=$(B)/$${level}$(G)/eco_route_test; \
	done; \
	echo "signoff: steps (a -bad step passes when the check failed each of its copies)"; \
	cat $(B)/signoff_steps.txt; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed, hand-off written$(if $(RELEASE), for release $(RELEASE))"

# Tests: the testbench, its mutants and its coverage on each level, the depth sweep and
# the cycle model's own check. The three go side by side: the top's run on 8
# jobs, the slice's on 6, and the depth sweep's three builds on one each,
# followed by the cycle model. Each part prints its output when it ends. With
# 9 and 4 jobs the slice's run ended last, 58 to 116 s after the top's.
SIGNOFF_TEST := lock,design,bench,mutants,coverage
TEST_JOBS_TOP ?= 8
TEST_JOBS_SLICE ?= 6
.PHONY: test test-top test-slice test-models model signoff-early signoff-early-slice signoff-early-top ci
# The sign-off configurations read the updated kit, so the tests need it too.
test: kit-update
	$(MAKE) --no-print-directory -j 3 --output-sync=target test-top test-slice test-models
test-top: kit-update
	signoff run signoff/snoop_filter$(G).toml --only $(SIGNOFF_TEST) -j $(TEST_JOBS_TOP) --out $(B)/signoff/snoop_filter$(G).test
test-slice: kit-update
	signoff run signoff/sf_slice$(G).toml --only $(SIGNOFF_TEST) -j $(TEST_JOBS_SLICE) --out $(B)/signoff/sf_slice$(G).test
test-models:
	DEPTH_BUILD_JOBS=1 tests/run_depths.sh
	python3 model/sf_cycle_model.py --check

# Further draws of the sign-off's sampled DRC on the final layouts (outside
# make signoff): a drc-only run of the sign-off command for each seed of
# DRC_SEEDS on each level of DRC_LEVELS, and the windows that these draws and
# the default draw of the level's whole run cover together, counted by
# flow/drc_windows.py from the window GDS files of each run. A failing draw, a
# missing whole run or a window that maps to no place fails it.
DRC_OUT := $(B)/drc$(G)
DRC_SEEDS ?= 2 3 4 5
DRC_LEVELS ?= sf_slice snoop_filter
DRC_JOBS ?= 10
DRC_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
.PHONY: drc-draws
drc-draws:
	@for level in $(DRC_LEVELS); do \
	  for file in $(B)/$${level}$(G)/final.def $(B)/signoff/$${level}$(G)/report.json; do \
	    test -f $$file || { echo "drc draws: $$file is missing"; exit 1; }; \
	  done; \
	done
	@status=0; \
	for level in $(DRC_LEVELS); do \
	  out=$(DRC_OUT)/$$level; mkdir -p $$out; \
	  die=$$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(B)/$${level}$(G)/final.def); \
	  runs=$(B)/signoff/$${level}$(G); \
	  for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$${level}$(G).toml --only drc --seed $$seed -j $(DRC_JOBS) --out $$out/seed$$seed \
	      > $$out/seed$$seed.log 2>&1 || { echo "$$level: the draw of seed $$seed failed"; status=1; }; \
	    grep -h '^[A-Z/]* *drc ' $$out/seed$$seed.log | sed "s/^/$$level seed $$seed: /"; \
	    runs="$$runs $$out/seed$$seed"; \
	  done; \
	  python3 flow/drc_windows.py --width $${die% *} --height $${die#* } --layers $(DRC_LAYERS) $$runs \
	    > $$out/windows.txt 2>&1 || { tail -3 $$out/windows.txt; status=1; continue; }; \
	  tail -1 $$out/windows.txt | sed "s/^/$$level: /"; \
	done; \
	exit $$status

# Model checking of the protocol and the slice pipeline
model: setup
	$(MAKE) -C model

# Constraints and taps of every placed level. The slice's check runs while
# the slice is routed for the views that the top's floorplan reads.
signoff-early:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-early-slice signoff-early-top
signoff-early-slice: sf_slice-repair
	signoff run signoff/sf_slice$(G).toml --early $(B)/sf_slice$(G)/placed.def --out $(B)/signoff/sf_slice$(G).early
signoff-early-top: snoop_filter-repair
	signoff run signoff/snoop_filter$(G).toml --early $(B)/snoop_filter$(G)/placed.def --out $(B)/signoff/snoop_filter$(G).early


# Metal-only ECO route of one level (LEVEL=sf_slice or snoop_filter): the
# nets that ECO_EDITS reconnects are routed again on ECO_DEF with every other
# wire held, their new wiring is spliced into a copy of the DEF, and the
# report lists the nets whose wiring changed. The report fails when a net
# outside the edits changed, when the router left a violation, or when an
# edited net does not reach every pin. The targets build nothing and stop
# when an input is missing.
LEVEL ?= sf_slice
ECO_DEF ?= $(B)/$(LEVEL)$(G)/final.def
ECO_EDITS ?= tests/cases/eco_route_$(LEVEL).tcl
ECO_ROUTE_OUT ?= $(B)/$(LEVEL)$(G)/eco_route
ECO_ROUTE_INPUTS = $(ECO_DEF) $(ECO_EDITS) $(KIT_SUMS) $(if $(filter snoop_filter,$(LEVEL)),$(SLICE_VIEW_DIR)/sf_slice.lef)
eco_route_report = python3 flow/route_report.py --before $(ECO_DEF) --after $(1) --edited $(ECO_ROUTE_OUT)/edited_nets.txt \
  --drc $(ECO_ROUTE_OUT)/route_drc.rpt --out $(2)

.PHONY: eco-route eco-route-test eco-route-clock
eco-route:
	@for file in $(ECO_ROUTE_INPUTS); do \
	  test -f $$file || { echo "eco route: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(ECO_ROUTE_OUT) && mkdir -p $(ECO_ROUTE_OUT)
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) BUILD=$(B)/$(LEVEL)$(G) BLOCK_VIEWS=$(SLICE_VIEW_DIR) SDC=constraints/$(LEVEL)_layout.sdc \
	  DEF=$(ECO_DEF) EDITS=$(ECO_EDITS) OUT=$(ECO_ROUTE_OUT) $(LAYOUT) flow/eco_route.tcl > $(ECO_ROUTE_OUT)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE_OUT)/eco_route.log; exit 1; }; \
	echo "$(LEVEL): eco route, $$(( $$(date +%s) - start )) s"
	@python3 flow/def_splice.py --base $(ECO_DEF) --routed $(ECO_ROUTE_OUT)/scratch.def \
	  --nets $(ECO_ROUTE_OUT)/edited_nets.txt --out $(ECO_ROUTE_OUT)/patched.def
	@$(call eco_route_report,$(ECO_ROUTE_OUT)/patched.def,$(ECO_ROUTE_OUT)/route_report.txt)

# The test edits of tests/cases, and the check on three bad inputs: the
# patched DEF with one wire of another net moved by a track, a splice that
# takes the first net of the DEF from the route as well, which removes its
# wiring, and a copy of the route's lists with one pin unreached and one
# violation.
ECO_ROUTE_BAD := $(ECO_ROUTE_OUT)/bad
eco-route-test: ECO_EDITS = tests/cases/eco_route_$(LEVEL).tcl
eco-route-test: eco-route
	@mkdir -p $(ECO_ROUTE_BAD)
	@python3 tests/eco_route_bad.py $(ECO_ROUTE_OUT)/edited_nets.txt $(ECO_ROUTE_OUT)/patched.def $(ECO_ROUTE_BAD)/moved.def
	@net=$$(awk '/^NETS / { inside = 1; next } inside && /^    - / { print $$2; exit }' $(ECO_DEF)); \
	python3 flow/def_splice.py --base $(ECO_DEF) --routed $(ECO_ROUTE_OUT)/scratch.def \
	  --nets $(ECO_ROUTE_OUT)/edited_nets.txt --extra "$$net" --out $(ECO_ROUTE_BAD)/extra.def
	@for copy in moved extra; do \
	  if $(call eco_route_report,$(ECO_ROUTE_BAD)/$$copy.def,$(ECO_ROUTE_BAD)/$$copy.txt) > /dev/null; then \
	    echo "eco route check passed the bad copy $$copy"; exit 1; \
	  fi; \
	  grep -h '^MISS net .* is not in the edit list$$' $(ECO_ROUTE_BAD)/$$copy.txt | sed "s/^/$$copy: /" | grep . \
	    || { tail -3 $(ECO_ROUTE_BAD)/$$copy.txt; echo "eco route check failed $$copy without naming the net"; exit 1; }; \
	done
	@awk '$$2 > 1 && !done { $$3 = $$3 - 1; done = 1 } { print }' $(ECO_ROUTE_OUT)/edited_nets.txt > $(ECO_ROUTE_BAD)/unreached.txt
	@echo "violation type: Short" > $(ECO_ROUTE_BAD)/violation.rpt
	@if python3 flow/route_report.py --before $(ECO_DEF) --after $(ECO_ROUTE_OUT)/patched.def --edited $(ECO_ROUTE_BAD)/unreached.txt \
	    --drc $(ECO_ROUTE_BAD)/violation.rpt --out $(ECO_ROUTE_BAD)/unreached_report.txt > /dev/null; then \
	  echo "eco route check passed an unreached pin and a violation"; exit 1; \
	fi
	@grep '^MISS' $(ECO_ROUTE_BAD)/unreached_report.txt | sed "s/^/copy with an unreached pin and a violation, must fail: /"
	@test $$(grep -c -e '^MISS edited net .* pins reached by its wiring$$' -e '^MISS 1 routing violations' \
	    $(ECO_ROUTE_BAD)/unreached_report.txt) -eq 2 \
	  || { echo "eco route check missed the unreached pin or the violation"; exit 1; }
	@rm -f $(ECO_ROUTE_BAD)/*.def
	@echo "$(LEVEL): eco route test passed, and its check failed every bad copy"

# Clock arrival at the registers of clk at each corner, before and after the
# ECO route, each DEF on its own extraction. The base's parasitics are those
# that the final stage wrote beside its DEF.
ECO_SPEF ?= $(basename $(ECO_DEF)).spef
eco-route-clock:
	@for file in $(ECO_SPEF) $(ECO_ROUTE_OUT)/patched.def; do \
	  test -f $$file || { echo "eco route clock: $$file is missing"; exit 1; }; \
	done
	@DEF=$(ECO_ROUTE_OUT)/patched.def SPEF=$(ECO_ROUTE_OUT)/patched.spef RULES=$(KIT)/rcx_patterns.rules \
	  LAYER_VALUES=$(KIT)/setRC.tcl BLOCK_LEFS="$(if $(filter snoop_filter,$(LEVEL)),$(abspath $(SLICE_VIEW_DIR)/sf_slice.lef))" \
	  $(OPEN_EXTRACT) flow/open_extract.tcl > $(ECO_ROUTE_OUT)/extract.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE_OUT)/extract.log; exit 1; }
	@for corner in SS TT FF; do \
	  for side in before after; do \
	    if [ $$side = before ]; then def=$(ECO_DEF); spef=$(ECO_SPEF); else def=$(ECO_ROUTE_OUT)/patched.def; spef=$(ECO_ROUTE_OUT)/patched.spef; fi; \
	    LEVEL=$(LEVEL) BUILD=$(B)/$(LEVEL)$(G) BLOCK_VIEWS=$(SLICE_VIEW_DIR) SDC=constraints/$(LEVEL)_func.sdc CORNER=$$corner \
	      CLOCK=clk DEF=$$def SPEF=$$spef OUT=$(ECO_ROUTE_OUT)/clock_$${side}_$$corner.txt \
	      $(LAYOUT) flow/clock_arrival.tcl > $(ECO_ROUTE_OUT)/clock_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_ROUTE_OUT)/clock_$${side}_$$corner.log; exit 1; }; \
	    echo "$$side: $$(cat $(ECO_ROUTE_OUT)/clock_$${side}_$$corner.txt)"; \
	  done; \
	done

# Paths through the revision bits. The timer holds each bit constant, so the
# paths that a bit blocks in the base are timed on a scratch copy with every
# bit moved to the tie beside it.
REVISION_OUT := $(B)/revision_timing
.PHONY: revision-timing
revision-timing: $(B)/snoop_filter$(G)/final.def
	@$(MAKE) --no-print-directory eco-route LEVEL=snoop_filter ECO_DEF=$(B)/snoop_filter$(G)/final.def \
	  ECO_EDITS=flow/revision_swap.tcl ECO_ROUTE_OUT=$(REVISION_OUT)/route > /dev/null
	@for copy in base swapped; do \
	  def=$$( [ $$copy = base ] && echo $(B)/snoop_filter$(G)/final.def || echo $(REVISION_OUT)/route/patched.def ); \
	  LEVEL=snoop_filter BUILD=$(REVISION_OUT) BLOCK_VIEWS=$(SLICE_VIEW_DIR) SDC=constraints/snoop_filter_layout.sdc \
	    CORNERS="SS FF" DEF=$$def OUT=$(REVISION_OUT)/$$copy.txt $(LAYOUT) flow/revision_timing.tcl \
	    > $(REVISION_OUT)/$$copy.log 2>&1 || { tail -20 $(REVISION_OUT)/$$copy.log; exit 1; }; \
	  echo "$$copy:"; cat $(REVISION_OUT)/$$copy.txt; \
	done

# Pictures of both levels with every spare group and the revision ties. The
# target builds nothing and fails when an input is missing.
SPARE_PICTURE_INPUTS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ARRAY_LEFS) \
  $(SLICE_VIEW_DIR)/sf_slice.lef \
  $(foreach level,sf_slice snoop_filter,$(B)/$(level)$(G)/spares.csv $(B)/$(level)$(G)/final.def)

# LEVEL, PICTURE NAME, RESOLUTION, LABEL SIZE
spare_picture = LEVEL=$(1) BLOCK_VIEWS=$(SLICE_VIEW_DIR) DEF=$(B)/$(1)$(G)/final.def \
  SPARES=$(B)/$(1)$(G)/spares.csv EDITED_NETS=/dev/null \
  PICTURE=runs/pictures/$(2)-spares.png RESOLUTION=$(3) LABEL_SIZE=$(4) \
  $(PICTURE) flow/spare_picture.tcl > $(B)/$(1)$(G)/logs/spare_picture.log 2>&1 \
  || (tail -20 $(B)/$(1)$(G)/logs/spare_picture.log; exit 1)

.PHONY: spare-pictures
spare-pictures:
	@for file in $(SPARE_PICTURE_INPUTS); do \
	  test -f $$file || { echo "spare pictures: $$file is missing"; exit 1; }; \
	done
	@mkdir -p runs/pictures
	@$(call spare_picture,sf_slice,slice,0.2,8)
	@$(call spare_picture,snoop_filter,top,0.4,7)
	@grep -h "^spare picture:" $(B)/sf_slice$(G)/logs/spare_picture.log $(B)/snoop_filter$(G)/logs/spare_picture.log
