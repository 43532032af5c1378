# HAND-OFF VIEWS
# One session for the netlists and the abstract, then one for each corner and mode. The functional
# session of a corner extracts it and writes its SPEF, its SDC and, at ss and ff, its timing model.
# The shift session reads that SPEF back. A corner's timing model is never written with another
# corner loaded: the fast view would then get the slow delays and hide hold misses at the top.
VIEW_CORNERS = ss tt ff
VIEW_MODEL_CORNERS = ss ff
VIEW_MODES = func shift
LIB_TYPICAL = $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

VIEW_LIB_ss = $(LIB_SLOW)
VIEW_LIB_tt = $(LIB_TYPICAL)
VIEW_LIB_ff = $(LIB_FAST)
VIEW_RCX_ss = $(RCX_SLOW)
VIEW_RCX_tt = $(RCX_TYPICAL)
VIEW_RCX_ff = $(RCX_FAST)
VIEW_SDC_func = constraints/func.sdc
VIEW_SDC_shift = constraints/shift.sdc
VIEW_THREADS ?= $(THREADS)

# Stamps and logs carry the folder's name, so a trial folder (VIEWS=build/views_try) leaves the
# stamps of the revision's own views alone. The revisions (eco/layout.mk, eco1-views) give their own
# database, GDS, stamps and logs.
VIEW_TAG = $(notdir $(VIEWS))
VIEW_STAMPS ?= $(STAMPS)/$(VIEW_TAG)
VIEW_LOGS ?= $(LOGS)/6_6_$(VIEW_TAG)
VIEW_DB ?= $(FLOW_BUILD)/6_final.odb
VIEW_GDS_SOURCE ?= $(FLOW_BUILD)/6_final.gds
VIEW = $(VIEWS)/$(FLOW_TOP)

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_power.v $(VIEW)_antenna.csv \
  $(VIEW_CORNERS:%=$(VIEW)_%.spef) $(VIEW_MODEL_CORNERS:%=$(VIEW)_%.lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW)_$(mode)_%.sdc))

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $^

$(VIEW).gds: $(VIEW_GDS_SOURCE) FORCE
	@$(STAMP) $(VIEW_STAMPS)_gds $@ $< -- sh -c 'mkdir -p $(VIEWS) && cp $< $@'

$(VIEW).lef: $(VIEW_DB) FORCE | $(PLATFORM)/rc_max.tcl
	@$(STAMP) $(VIEW_STAMPS)_lef $@ $< flow/views.tcl $(CELL_LEFS) $(MACRO_LEFS) -- \
	  env INPUT=$< VIEWS=$(VIEWS) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  $(RUN) $(VIEW_LOGS).log $(OPENROAD) flow/views.tcl

$(VIEW)_%.spef: $(VIEW_DB) FORCE | $(PLATFORM)/rc_max.tcl
	@$(STAMP) $(VIEW_STAMPS)_$* $@ $< flow/views.tcl $(VIEW_SDC_func) $(VIEW_LIB_$*) $(MACRO_LIBS) $(VIEW_RCX_$*) -- \
	  env INPUT=$< VIEWS=$(VIEWS) CORNER=$* MODE=func SDC=$(VIEW_SDC_func) LIBERTY=$(VIEW_LIB_$*) \
	  MACRO_LIBS="$(MACRO_LIBS)" RCX_RULES=$(VIEW_RCX_$*) MODEL=$(if $(filter $*,$(VIEW_MODEL_CORNERS)),1,0) THREADS=$(VIEW_THREADS) \
	  $(RUN) $(VIEW_LOGS)_$*.log $(OPENROAD) flow/views.tcl

$(VIEW)_shift_%.sdc: $(VIEW_DB) $(VIEW)_%.spef FORCE
	@$(STAMP) $(VIEW_STAMPS)_shift_$* $@ $< $(VIEW)_$*.spef flow/views.tcl $(VIEW_SDC_shift) $(VIEW_LIB_$*) $(MACRO_LIBS) -- \
	  env INPUT=$< VIEWS=$(VIEWS) CORNER=$* MODE=shift SDC=$(VIEW_SDC_shift) LIBERTY=$(VIEW_LIB_$*) \
	  MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(VIEW_THREADS) \
	  $(RUN) $(VIEW_LOGS)_shift_$*.log $(OPENROAD) flow/views.tcl

# Written by the sessions above. A file that is missing while its session's stamp is current is
# not made again: remove the stamp named here.
$(VIEW).v $(VIEW)_power.v $(VIEW)_antenna.csv: $(VIEW).lef
	@test -s $@ || { echo "views: $@ missing; remove $(VIEW_STAMPS)_lef" >&2; exit 1; }

$(VIEW)_%.lib: $(VIEW)_%.spef
	@test -s $@ || { echo "views: $@ missing; remove $(VIEW_STAMPS)_$*" >&2; exit 1; }

$(VIEW)_func_%.sdc: $(VIEW)_%.spef
	@test -s $@ || { echo "views: $@ missing; remove $(VIEW_STAMPS)_$*" >&2; exit 1; }

# PIN ORDER
# Every revision keeps the base's pins, so its final database must give the committed file again.
PIN_ORDER = doc/pin_order.csv

.PHONY: check-pins

check-pins: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD_PYTHON) flow/pin_order.py $< $(REPORTS)/pin_order.csv
	cmp $(REPORTS)/pin_order.csv $(PIN_ORDER)
