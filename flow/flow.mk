FLOW_DESIGN ?= hagen_che
DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/$(FLOW_DESIGN)
THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -python -no_splash -exit

STAMP = flow/stamp.sh
RUN = flow/run.sh
LOGS = $(FLOW_BUILD)/logs
REPORTS = $(FLOW_BUILD)/reports
STAMPS = $(FLOW_BUILD)/stamps

# KIT
KIT = $(PDK_ROOT)/sky130A/libs.ref
CELLS = $(KIT)/sky130_fd_sc_hd
TECH_LEF = $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEFS = $(CELLS)/lef/sky130_fd_sc_hd.lef $(CELLS)/lef/sky130_ef_sc_hd.lef
LIB_SLOW = $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM = $(FLOW_BUILD)/platform
MACRO_LEFS = $(SRAMS:%=$(PLATFORM)/%.lef)
MACRO_LIBS = $(SRAMS:%=$(PLATFORM)/%.lib)
RC_FILE = $(PLATFORM)/rc_max.tcl

# Enable flops are left out because their scan twins are slower than a mux and a plain scan flop.
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# SYNTHESIS
FLOW_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

# FLOORPLAN
CORE_MARGIN = 10
MACRO_HALO = 10
# The main channel is 400 um rather than 250, since the synthesized cell area is about 1.6 times the
# planned one and the narrower outline cannot hold it.
MAIN_CHANNEL = 410
DOPPLER_GAP = 60
NORTH_GAP = 40
SOUTH_SLOT = 80
SOUTH_GAP = 40
COEFFICIENT_RAISE = 100
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1

# POWER GRID
STRIPE_WIDTH = 1.6
STRIPE_PITCH = 40
STRIPE_OFFSET = 20
STRIPE_SPACING = 18.4
STRIPE_SHIFT = 9
MACRO_JOINS = 2

# ROUTING LAYERS
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4

# PLACEMENT AND SCAN
SDC = constraints/func.sdc
PLACE_DENSITY = 0.55
CORE_CHAINS = 8
SCAN_BAND = 20

.PHONY: platform synth floorplan pdn place check-floorplan test-floorplan early ci-flow FORCE

platform: $(PLATFORM)/rc_max.tcl
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

$(PLATFORM)/rc_max.tcl: FORCE
	@$(STAMP) $(STAMPS)/platform $@ flow/platform.py -- \
	  $(PYTHON) flow/platform.py --pdk $(PDK_ROOT) --out $(PLATFORM)

$(FLOW_BUILD)/1_synth.v: $(PLATFORM)/rc_max.tcl FORCE
	@$(STAMP) $(STAMPS)/synth $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(MACRO_LIBS) -- \
	  env DESIGN_JSON=$(DESIGN_JSON) LIB_SLOW=$(LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" REPORT_DIR=$(REPORTS) NETLIST=$@ TMPDIR=/tmp \
	  sh -c 'mkdir -p $(REPORTS) && $(RUN) $(LOGS)/1_synth.log yosys -c flow/synth.tcl'

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v FORCE
	@$(STAMP) $(STAMPS)/floorplan $@ $< flow/floorplan.py flow/scan_replace.py $(MACRO_LEFS) -- \
	  env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" NETLIST=$< \
	  TOP=$(FLOW_TOP) CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) MAIN_CHANNEL=$(MAIN_CHANNEL) \
	  DOPPLER_GAP=$(DOPPLER_GAP) NORTH_GAP=$(NORTH_GAP) SOUTH_SLOT=$(SOUTH_SLOT) SOUTH_GAP=$(SOUTH_GAP) \
	  COEFFICIENT_RAISE=$(COEFFICIENT_RAISE) TAP_CELL=$(TAP_CELL) STRIPE_PITCH=$(STRIPE_PITCH) \
	  sh -c 'OUTPUT=$(FLOW_BUILD)/2_1_floorplan.odb $(RUN) $(LOGS)/2_1_floorplan.log $(OPENROAD_PYTHON) flow/floorplan.py && \
	    INPUT=$(FLOW_BUILD)/2_1_floorplan.odb OUTPUT=$@ $(RUN) $(LOGS)/2_2_scan_replace.log $(OPENROAD_PYTHON) flow/scan_replace.py'

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $(STAMPS)/pdn $@ $< flow/pdn.tcl flow/macro_power.py flow/check_power.tcl -- \
	  env STRIPE_WIDTH=$(STRIPE_WIDTH) STRIPE_PITCH=$(STRIPE_PITCH) STRIPE_OFFSET=$(STRIPE_OFFSET) \
	  STRIPE_SPACING=$(STRIPE_SPACING) STRIPE_SHIFT=$(STRIPE_SHIFT) MACRO_HALO=$(MACRO_HALO) MACRO_JOINS=$(MACRO_JOINS) \
	  sh -c 'INPUT=$< OUTPUT=$(FLOW_BUILD)/3_1_pdn.odb $(RUN) $(LOGS)/3_1_pdn.log $(OPENROAD) flow/pdn.tcl && \
	    INPUT=$(FLOW_BUILD)/3_1_pdn.odb OUTPUT=$@ $(RUN) $(LOGS)/3_2_macro_power.log $(OPENROAD_PYTHON) flow/macro_power.py && \
	    INPUT=$@ $(RUN) $(LOGS)/3_3_check_power.log $(OPENROAD) flow/check_power.tcl'

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb FORCE
	@$(STAMP) $(STAMPS)/place $@ $< flow/place_initial.tcl flow/scan_stitch.py flow/place.tcl $(SDC) $(MACRO_LIBS) $(RC_FILE) -- \
	  env LIB_SLOW=$(LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS)" SDC=$(SDC) RC_FILE=$(RC_FILE) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" PLACE_DENSITY=$(PLACE_DENSITY) CORE_CHAINS=$(CORE_CHAINS) SCAN_BAND=$(SCAN_BAND) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) THREADS=$(THREADS) REPORT_DIR=$(REPORTS) \
	  sh -c 'INPUT=$< OUTPUT=$(FLOW_BUILD)/4_1_initial.odb $(RUN) $(LOGS)/4_1_initial.log $(OPENROAD) flow/place_initial.tcl && \
	    INPUT=$(FLOW_BUILD)/4_1_initial.odb OUTPUT=$(FLOW_BUILD)/4_2_stitch.odb $(RUN) $(LOGS)/4_2_stitch.log $(OPENROAD_PYTHON) flow/scan_stitch.py && \
	    INPUT=$(FLOW_BUILD)/4_2_stitch.odb OUTPUT=$@ $(RUN) $(LOGS)/4_3_place.log $(OPENROAD) flow/place.tcl'
	@tail -n 4 $(REPORTS)/place_timing.txt

# CHECKS
SIGNOFF_CONFIG ?= signoff/$(FLOW_DESIGN).toml

check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< flow/flow.mk

test-floorplan: $(FLOW_BUILD)/4_place.odb
	$(PYTHON) tests/floorplan/run.py $<

early: $(FLOW_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

ci-flow: place check-floorplan test-floorplan early

FORCE:
