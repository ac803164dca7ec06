ifndef LAYOUT_RUN
include tools/tools.mk
endif

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/mem/*.sv))
FUNC_SDC := constraints/vfb_func.sdc
SHIFT_SDC := constraints/vfb_shift.sdc
IMAGE_TOOL ?= openroad
VIEWS_BUILD ?= build/views
# The layout is built at the 143 MHz grade's period; the constraints read it from CLK_PERIOD.
CLK_PERIOD ?= 7.0
export FLOW_BUILD FLOW_THREADS PLATFORM_DIR SRAM_DIR VIEWS_BUILD CLK_PERIOD

.PHONY: synth floorplan scan pdn global clone place report classes cts route eco final gds views flow-check branches-cts \
  branches-final FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth/vfb.v
floorplan: $(FLOW_BUILD)/floorplan/vfb.odb
scan: $(FLOW_BUILD)/scan/vfb.odb
pdn: $(FLOW_BUILD)/pdn/vfb.odb
global: $(FLOW_BUILD)/global/vfb.odb
clone: $(FLOW_BUILD)/clone/vfb.odb
place: $(FLOW_BUILD)/place/vfb.odb
report: $(FLOW_BUILD)/report/done
branches-cts: $(FLOW_BUILD)/cts/branches.rpt
branches-final: $(FLOW_BUILD)/final/branches.rpt
cts: $(FLOW_BUILD)/cts/vfb.odb
route: $(FLOW_BUILD)/route/vfb.odb
eco: $(FLOW_BUILD)/eco/vfb.odb
final: $(FLOW_BUILD)/final/vfb.def
gds: $(FLOW_BUILD)/final/vfb.gds
views: $(VIEWS_BUILD)/views.rpt

# CONTENT STAMPS
# A stamp file is rewritten only when the hash of its inputs and command changes, so make sees a new date
# only then.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed_stage
	@echo "== $(1)"
	@start=$$(date +%s); { $(2) ; } > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/runtime.txt
	@cat $(FLOW_BUILD)/$(1)/runtime.txt
endef

LAYOUT_COMMON := flow/setup.tcl flow/rc.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
ROUTED_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_RUN) $(RTL_FILES) CLK_PERIOD=$(CLK_PERIOD))

$(FLOW_BUILD)/synth/vfb.v: $(FLOW_BUILD)/synth/inputs.sha
	$(call timed_stage,synth,$(SYNTH_RUN) $(FLOW_BUILD)/synth $(FUNC_SDC) $(RTL_FILES))

# FLOORPLAN
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/vfb.v FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/floorplan.tcl,$(LAYOUT_RUN) CLK_PERIOD=$(CLK_PERIOD))

$(FLOW_BUILD)/floorplan/vfb.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call timed_stage,floorplan,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/floorplan.tcl)

# SCAN
$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/floorplan/vfb.odb FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/scan.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/scan/vfb.odb: $(FLOW_BUILD)/scan/inputs.sha
	$(call timed_stage,scan,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/scan.tcl)

# POWER GRID
$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/scan/vfb.odb FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/pdn.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/pdn/vfb.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call timed_stage,pdn,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/pdn.tcl)

# GLOBAL PLACEMENT
$(FLOW_BUILD)/global/inputs.sha: $(FLOW_BUILD)/pdn/vfb.odb FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/global_place.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/global/vfb.odb: $(FLOW_BUILD)/global/inputs.sha
	$(call timed_stage,global,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/global_place.tcl)

# REGISTER CLONING
$(FLOW_BUILD)/clone/inputs.sha: $(FLOW_BUILD)/global/vfb.odb FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/clone.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/clone/vfb.odb: $(FLOW_BUILD)/clone/inputs.sha
	$(call timed_stage,clone,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/clone.tcl)
	@tail -3 $(FLOW_BUILD)/clone/clone.rpt

# LEGAL PLACEMENT
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/clone/vfb.odb FORCE
	$(call content_stamp,$< $(LAYOUT_COMMON) flow/place.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/place/vfb.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call timed_stage,place,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/place.tcl)

# CLOCK TREE
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/vfb.odb FORCE
	$(call content_stamp,$< $(ROUTED_COMMON) flow/cts.tcl flow/clock_offset.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/cts/vfb.odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call timed_stage,cts,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/cts.tcl)
	@cat $(FLOW_BUILD)/cts/timing.txt

# ROUTING
$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/cts/vfb.odb FORCE
	$(call content_stamp,$< $(ROUTED_COMMON) flow/route.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/route/vfb.odb: $(FLOW_BUILD)/route/inputs.sha
	$(call timed_stage,route,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/route.tcl)
	@cat $(FLOW_BUILD)/route/timing_global.txt $(FLOW_BUILD)/route/timing.txt

# ECO ON THE ROUTED DATABASE
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/route/vfb.odb FORCE
	$(call content_stamp,$< $(ROUTED_COMMON) flow/eco.tcl flow/clock_offset.tcl,$(LAYOUT_RUN))

$(FLOW_BUILD)/eco/vfb.odb: $(FLOW_BUILD)/eco/inputs.sha
	$(call timed_stage,eco,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/eco.tcl)
	@cat $(FLOW_BUILD)/eco/timing.txt

# FINAL DATABASE, NETLIST AND PARASITICS
# The final parasitics are extracted by OpenROAD from the DEF, as the sign-off's are, and the routed timing is
# reported on them.
EXTRACT_TOOL ?= openroad
EXTRACT_RUN = $(EXTRACT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit

$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/eco/vfb.odb FORCE
	$(call content_stamp,$< $(ROUTED_COMMON) flow/finish.tcl flow/extract.tcl flow/final_report.tcl,$(LAYOUT_RUN) $(EXTRACT_RUN))

$(FLOW_BUILD)/final/vfb.def: $(FLOW_BUILD)/final/inputs.sha
	$(call timed_stage,final,FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/finish.tcl && $(EXTRACT_RUN) flow/extract.tcl && \
	  FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/final_report.tcl)
	@cat $(FLOW_BUILD)/final/timing.txt

# GDS
# The routed DEF is streamed with the cells' and the SRAMs' own layouts.
STDCELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_PYTHON ?= $(PYTHON_EXE)
export STDCELL_GDS

$(FLOW_BUILD)/gds/inputs.sha: $(FLOW_BUILD)/final/vfb.def FORCE
	$(call content_stamp,$< flow/gds.py,$(GDS_PYTHON))

$(FLOW_BUILD)/final/vfb.gds: $(FLOW_BUILD)/gds/inputs.sha
	$(call timed_stage,gds,GDS_DEF=$(FLOW_BUILD)/final/vfb.def GDS_OUT=$@ $(GDS_PYTHON) flow/gds.py)

# BASE-LAYER DIGEST
# The instances of the final DEF and the base layers of the final GDS, hashed. The base release commits its digest,
# and a rebuilt base must match it before a metal-only change is made on it.
BASE_DIGEST ?= runs/base-1.5.digest
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_DIGEST_RUN = $(GDS_PYTHON) flow/base_digest.py $(FLOW_BUILD)/final/vfb.def $(FLOW_BUILD)/final/vfb.gds \
  --layers $(LAYER_PROPERTIES) --output $(FLOW_BUILD)/final/base.digest

.PHONY: base-digest base-digest-check

base-digest: $(FLOW_BUILD)/final/vfb.gds
	$(BASE_DIGEST_RUN)

base-digest-check: $(FLOW_BUILD)/final/vfb.gds
	$(BASE_DIGEST_RUN) --compare $(BASE_DIGEST)

# HAND-OFF VIEWS
# The abstract with antenna figures, one timing model for each corner, each in a session of its own, the pin
# order, copies of the final GDS, DEF, database, netlist, parasitics and the grade's functional constraints, and
# the shift constraints and the 125 MHz functional ones.
VIEWS_CORNERS := slow typ fast
VIEWS_FINAL := $(addprefix $(FLOW_BUILD)/final/vfb.,odb def gds v spef sdc)
VIEWS_COPIES := $(addprefix $(VIEWS_BUILD)/vfb.,v spef sdc def odb gds)

define views_step
	@echo "== views $(1)"
	@mkdir -p $(VIEWS_BUILD); start=$$(date +%s); \
	  { $(2) ; } > $(VIEWS_BUILD)/$(1).log 2>&1 || { tail -20 $(VIEWS_BUILD)/$(1).log; exit 1; }; \
	  echo "views $(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_BUILD)/$(1).log
endef

$(VIEWS_BUILD)/inputs.sha: $(FLOW_BUILD)/final/vfb.def FORCE
	$(call content_stamp,$< $(VIEWS_FINAL) $(FUNC_SDC) $(SHIFT_SDC) flow/abstract.tcl flow/views.tcl \
	  flow/check_views.tcl flow/view_sdc.tcl flow/pin_order.py flow/check_floorplan.tcl,$(LAYOUT_RUN))

$(VIEWS_COPIES): $(VIEWS_BUILD)/%: $(VIEWS_BUILD)/inputs.sha
	cp $(FLOW_BUILD)/final/$* $@

# The shift constraints at the grade's period, and the functional ones of the specification's 125 MHz beside the
# grade's vfb.sdc.
$(VIEWS_BUILD)/vfb_shift.sdc: $(VIEWS_BUILD)/inputs.sha
	$(call views_step,shift_sdc,VIEW_SDC_IN=$(SHIFT_SDC) VIEW_SDC_OUT=$@ $(LAYOUT_RUN) flow/view_sdc.tcl)

$(VIEWS_BUILD)/vfb_125.sdc: $(VIEWS_BUILD)/inputs.sha
	$(call views_step,func_125_sdc,CLK_PERIOD=8.0 VIEW_SDC_IN=$(FUNC_SDC) VIEW_SDC_OUT=$@ $(LAYOUT_RUN) flow/view_sdc.tcl)

# The pin order is read back by the floorplan check against the specification's order.
$(VIEWS_BUILD)/vfb_pins.csv: $(VIEWS_BUILD)/inputs.sha
	$(call views_step,pins,$(PYTHON) flow/pin_order.py $(FLOW_BUILD)/final/vfb.def $@.new && \
	  PIN_ORDER_FILE=$@.new FLOW_CHECK_DB=$(FLOW_BUILD)/final/vfb.odb FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) \
	  flow/check_floorplan.tcl && mv $@.new $@)

# The timing models are written without the input drivers, which would add their delay to every arc.
$(VIEWS_BUILD)/vfb_model.sdc: $(VIEWS_BUILD)/inputs.sha
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $@

$(VIEWS_BUILD)/vfb.lef: $(VIEWS_BUILD)/inputs.sha
	$(call views_step,abstract,$(LAYOUT_RUN) flow/abstract.tcl)

$(VIEWS_BUILD)/vfb_%.lib: $(VIEWS_BUILD)/inputs.sha $(VIEWS_BUILD)/vfb_model.sdc
	$(call views_step,$*,VIEWS_CORNER=$* $(LAYOUT_RUN) flow/views.tcl)

$(VIEWS_BUILD)/views.rpt: $(VIEWS_BUILD)/vfb.lef $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/vfb_%.lib) $(VIEWS_COPIES) \
  $(VIEWS_BUILD)/vfb_shift.sdc $(VIEWS_BUILD)/vfb_125.sdc $(VIEWS_BUILD)/vfb_pins.csv
	$(call views_step,check,$(LAYOUT_RUN) flow/check_views.tcl)
	@cat $@

# REPORTS
# Placed timing in both modes at the slow corner, the floorplan check and a picture from the DEF.
$(FLOW_BUILD)/report/inputs.sha: $(FLOW_BUILD)/place/vfb.odb FORCE
	$(call content_stamp,$< $(FLOW_BUILD)/place/vfb.def $(LAYOUT_COMMON) $(SHIFT_SDC) flow/report.tcl \
	  flow/check_floorplan.tcl flow/image.tcl,$(LAYOUT_RUN) $(IMAGE_TOOL))

$(FLOW_BUILD)/report/done: $(FLOW_BUILD)/report/inputs.sha
	$(call timed_stage,report,FLOW_MODE=func FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/report.tcl && \
	  FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC) $(LAYOUT_RUN) flow/report.tcl && \
	  FLOW_CHECK_DB=$(FLOW_BUILD)/place/vfb.odb FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/check_floorplan.tcl && \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/place/vfb.def IMAGE_PNG=$(FLOW_BUILD)/report/vfb.png \
	  IMAGE_WIDTH=800 $(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl)
	@cat $(FLOW_BUILD)/report/timing_func.txt $(FLOW_BUILD)/report/timing_shift.txt
	@touch $@

# PATH CLASSES
# Placed endpoints by class, with ideal clocks at the slow corner, for a trial. Not part of the flow: make classes.
classes: $(FLOW_BUILD)/place/vfb.odb
	@mkdir -p $(FLOW_BUILD)/report
	CLASS_STAGE=place FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/path_classes.tcl > $(FLOW_BUILD)/report/classes.log
	@cat $(FLOW_BUILD)/report/classes_place.txt

# CLOCK BRANCHES
# One row for each clock port and gate, after the tree on its estimate and after routing on the final parasitics.
# Not part of the flow: make branches-cts or branches-final.
define branch_report
	@echo "== branches $(1)"
	@{ BRANCH_DB=$(FLOW_BUILD)/$(1)/vfb.odb BRANCH_OUT=$(@D)/clock_branches.tsv $(LAYOUT_RUN) flow/clock_branches.tcl && \
	  BRANCH_DB=$(FLOW_BUILD)/$(1)/vfb.odb BRANCH_TABLE=$(@D)/clock_branches.tsv BRANCH_OUT=$@ $(2) FLOW_SDC=$(FUNC_SDC) \
	  $(LAYOUT_RUN) flow/branch_report.tcl ; } > $(@D)/branches.log 2>&1 || { tail -20 $(@D)/branches.log; exit 1; }
	@cat $@
endef

BRANCH_SCRIPTS := $(ROUTED_COMMON) flow/clock_branches.tcl flow/branch_report.tcl

$(FLOW_BUILD)/cts/branches.rpt: $(FLOW_BUILD)/cts/vfb.odb $(BRANCH_SCRIPTS)
	$(call branch_report,cts)

# The final database is written with the DEF, and its parasitics at each corner with it.
$(FLOW_BUILD)/final/branches.rpt: $(FLOW_BUILD)/final/vfb.def $(BRANCH_SCRIPTS)
	$(call branch_report,final,BRANCH_SPEF=$(FLOW_BUILD)/final/vfb.spef)

# The floorplan check alone, on any database: make flow-check FLOW_CHECK_DB=..
flow-check:
	FLOW_CHECK_DB=$(or $(FLOW_CHECK_DB),$(FLOW_BUILD)/place/vfb.odb) FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) \
	  flow/check_floorplan.tcl

FORCE:
