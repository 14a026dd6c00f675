# Hand-off views and the two checks on the timing models, included by the Makefile

VIEW_CORNERS = ss tt ff
VIEW_MODELS = $(VIEW_CORNERS:%=$(VIEWS)/halfmoon_dpd_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/halfmoon_dpd_%_early.lib)
VIEW_COPIES = $(VIEWS)/halfmoon_dpd.gds $(VIEWS)/halfmoon_dpd.v $(VIEWS)/halfmoon_dpd.spef \
	$(VIEWS)/halfmoon_dpd_func.sdc $(VIEWS)/halfmoon_dpd_shift.sdc
VIEW_SCRIPT = flow/views/write_views.tcl
# The views are written from the final database, and each mode's hand-off SDC carries the clock allowance
# (Halfmoon-DPD specification, Clocking). The models are written from the functional SDC alone, since the allowance
# is on paths between the block's own clocks, which a model has not.
VIEW_RESULTS = $(RESULTS)
VIEW_ORFS = $(ORFS)
VIEW_ALLOWANCE = eco/clock_allowance.sdc
VIEW_SIGNOFF_REPORT = build/signoff/halfmoon_dpd_r12/report.json

.PHONY: views check-models check-abutment check-handoff-constraints check-lef
views: $(VIEWS)/halfmoon_dpd.lef $(VIEW_MODELS) $(VIEW_COPIES)

# Layout, netlist and parasitics as the flow left them
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS)/halfmoon_dpd.gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/halfmoon_dpd.v $(VIEWS)/halfmoon_dpd.spef: $(VIEWS)/halfmoon_dpd.%: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.$* $@

# Hand-off constraints with every value resolved
# Port budgets count from a register's clock pin, the one nearest the mean arrival at all three corners, so a
# session at each corner gives its registers' arrivals to the SS session that writes a mode's SDC.
.PRECIOUS: $(VIEWS)/arrivals/halfmoon_dpd_%.tcl
$(VIEWS)/arrivals/halfmoon_dpd_%.tcl: $(VIEW_RESULTS)/6_final.gds $(VIEWS)/halfmoon_dpd.spef \
		constraints/halfmoon_dpd_func.sdc $(VIEW_SCRIPT)
	mkdir -p $(VIEWS)/arrivals
	$(VIEW_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_$*_arrivals VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		VIEWS_SDC=constraints/halfmoon_dpd_func.sdc VIEWS_SPEF=$(VIEWS)/halfmoon_dpd.spef VIEWS_ARRIVALS=$@

$(VIEWS)/halfmoon_dpd_%.sdc: constraints/halfmoon_dpd_%.sdc $(VIEW_ALLOWANCE) $(VIEW_RESULTS)/6_final.gds \
		$(VIEWS)/halfmoon_dpd.spef $(VIEW_SCRIPT) $(VIEW_CORNERS:%=$(VIEWS)/arrivals/halfmoon_dpd_%.tcl)
	$(VIEW_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_$*_sdc VIEWS_DIR=$(VIEWS) \
		VIEWS_HANDOFF_MODE=$* VIEWS_SDC='$< $(VIEW_ALLOWANCE)' VIEWS_SPEF=$(VIEWS)/halfmoon_dpd.spef VIEWS_HANDOFF_SDC=$@

# Abstract with the M9 supply pins
$(VIEWS)/halfmoon_dpd.lef: $(VIEW_RESULTS)/6_final.gds $(VIEW_SCRIPT)
	$(VIEW_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_lef VIEWS_DIR=$(VIEWS) VIEWS_LEF=$@

# Liberty models, each written in a session with only its own corner loaded
# They read the project's functional SDC, whose port budgets find their register in the session itself, since the
# hand-off SDC names registers of the netlist that a model has not.
MODEL_SDC = constraints/halfmoon_dpd_func.sdc
# The early session of a corner gives the clock-to-output arcs for early analysis. The late session writes the
# model and, with those arcs, its early companion.
$(VIEWS)/early_arcs/halfmoon_dpd_%.lib: $(VIEW_RESULTS)/6_final.gds $(VIEWS)/halfmoon_dpd.spef \
		$(MODEL_SDC) $(VIEW_SCRIPT)
	$(VIEW_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_$*_early VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		VIEW_TIMING=early VIEWS_SDC=$(MODEL_SDC) VIEWS_SPEF=$(VIEWS)/halfmoon_dpd.spef

.PRECIOUS: $(VIEWS)/early_arcs/halfmoon_dpd_%.lib
$(VIEWS)/halfmoon_dpd_%.lib: $(VIEW_RESULTS)/6_final.gds $(VIEWS)/halfmoon_dpd.spef $(MODEL_SDC) \
		$(VIEW_SCRIPT) $(VIEWS)/early_arcs/halfmoon_dpd_%.lib
	$(VIEW_ORFS) run RUN_SCRIPT=$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_$* VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* \
		VIEW_TIMING=late VIEWS_SDC=$(MODEL_SDC) VIEWS_SPEF=$(VIEWS)/halfmoon_dpd.spef

# The shorter stem picks this rule for the early models.
$(VIEWS)/halfmoon_dpd_%_early.lib: $(VIEWS)/halfmoon_dpd_%.lib
	@test -f $@ || { echo "$@ is missing, so $< must be written again"; exit 1; }

# Model checks
check-models: views
	VIEWS_DIR=$(VIEWS) checks/model_match.sh $(VIEW_CORNERS)

check-abutment: views
	for corner in ss ff; do \
		VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(MODEL_SDC) \
			sta -no_init -no_splash -threads 4 -exit checks/abutment.tcl || exit 1; \
	done

# The abstract's outline, capture bus tracks and supply pins
check-lef: views
	python3 checks/lef_pins.py $(VIEWS)/halfmoon_dpd.lef

# Hand-off constraints against the sign-off run, which must have run first
check-handoff-constraints: views
	VIEWS_DIR=$(VIEWS) SIGNOFF_REPORT=$(VIEW_SIGNOFF_REPORT) HANDOFF_ALLOWANCE=$(VIEW_ALLOWANCE) checks/handoff_constraints.sh $(VIEW_CORNERS)
