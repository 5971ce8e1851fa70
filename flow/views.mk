# HAND-OFF VIEWS
# With VIEWS_ONLY=1 the views take $(FLOW_BUILD)/final.odb, final.gds, final.def and reports/scan_chains.txt as they
# stand and never call the flow's stage rules, whose stamps a copied database folder lacks. A content stamp of their
# own still sees a change of those files.

VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_WORK := $(abspath $(VIEWS_DIR))
VIEWS_THREADS := 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ODB := $(FLOW_WORK)/final.odb
VIEWS_INPUTS := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def \
	$(FLOW_BUILD)/reports/scan_chains.txt
VIEWS_OPENROAD = env FLOW_BUILD=$(FLOW_WORK) FLOW_THREADS=$(VIEWS_THREADS) \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

ifeq ($(VIEWS_ONLY),1)
VIEWS_FLOW :=
else
VIEWS_FLOW := $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
endif

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fescue_rdp_$(corner).lib)
VIEWS_ALL := $(VIEWS_DIR)/fescue_rdp.gds $(VIEWS_DIR)/fescue_rdp.lef $(VIEWS_LIBS) \
	$(VIEWS_DIR)/fescue_rdp_func.sdc $(VIEWS_DIR)/fescue_rdp_shift.sdc $(VIEWS_DIR)/fescue_rdp_interface.sdc \
	$(VIEWS_DIR)/fescue_rdp_scan_chains.txt $(VIEWS_DIR)/db.done

.PHONY: views views-check views-commit views-force
.SECONDARY: $(addsuffix .func,$(VIEWS_LIBS))

views: $(VIEWS_ALL)
	@echo "views: $(VIEWS_DIR)"; ls -l $(VIEWS_DIR) | grep -v '\.done$$'

views-force:

# The database as it stands: its files' contents, with the flow made first unless VIEWS_ONLY=1.
$(VIEWS_DIR)/inputs.hash: views-force $(VIEWS_FLOW)
	@for file in $(VIEWS_INPUTS); do test -f $$file || { echo "views: missing $$file"; exit 1; }; done
	@$(STAMP) $@ $(VIEWS_INPUTS)

$(VIEWS_DIR)/fescue_rdp.gds: $(VIEWS_DIR)/inputs.hash
	cp $(FLOW_BUILD)/final.gds $@

# One session: netlists, raw abstract, pin table, cell pins of each port, extraction and the three SPEF files.
$(VIEWS_DIR)/db.done: $(VIEWS_DIR)/inputs.hash flow/views.tcl $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_DIR)/logs
	env VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_WORK) $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/views.log flow/views.tcl
	@touch $@

$(VIEWS_DIR)/fescue_rdp.lef: $(VIEWS_DIR)/db.done flow/views_lef.py
	python3 flow/views_lef.py $(VIEWS_DIR)/fescue_rdp.raw.lef $(VIEWS_DIR)/fescue_rdp_port_terms.txt $@ \
		$(VIEWS_ODB) $(VIEWS_CELL_LEFS)

$(VIEWS_DIR)/fescue_rdp_views.sdc: $(FLOW_SDC) flow/views_sdc.py
	@mkdir -p $(VIEWS_DIR)
	python3 flow/views_sdc.py timing $(FLOW_SDC) $@

# One session for each corner, with that corner's libraries alone.
$(VIEWS_DIR)/fescue_rdp_%.lib.func: $(VIEWS_DIR)/db.done $(VIEWS_DIR)/fescue_rdp_views.sdc flow/views_liberty.tcl \
		flow/views_corner.tcl $(FLOW_SETTINGS)
	env VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_WORK)/fescue_rdp_$*.spef \
		VIEWS_SDC=$(VIEWS_WORK)/fescue_rdp_views.sdc VIEWS_LIB=$(VIEWS_WORK)/fescue_rdp_$*.lib \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/liberty_$*.log flow/views_liberty.tcl

$(VIEWS_DIR)/fescue_rdp_%.lib: $(VIEWS_DIR)/fescue_rdp_%.lib.func flow/views_lib.py
	python3 flow/views_lib.py $< $(VIEWS_DIR)/fescue_rdp_$*.lib.test $@ $(VIEWS_ODB)

$(VIEWS_DIR)/fescue_rdp_func.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fescue_rdp_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fescue_rdp_interface.sdc: $(FLOW_SDC) flow/views_sdc.py $(VIEWS_LIBS)
	python3 flow/views_sdc.py interface $(FLOW_SDC) $@ $(addsuffix .arrival,$(VIEWS_LIBS))

$(VIEWS_DIR)/fescue_rdp_scan_chains.txt: $(VIEWS_DIR)/inputs.hash $(SHIFT_SDC) flow/views_scan.py \
		$(VIEWS_DIR)/fescue_rdp_slow_1p08V_125C.lib
	python3 flow/views_scan.py $(FLOW_BUILD)/reports/scan_chains.txt $(SHIFT_SDC) \
		$(VIEWS_DIR)/fescue_rdp_slow_1p08V_125C.lib $@ $(VIEWS_ODB)

# COMMITTED VIEWS
# views/ holds the LEF and Liberty files of the last final database; signoff's [[rebuilt]] compares them with the
# built ones.
views-commit: $(VIEWS_DIR)/fescue_rdp.lef $(VIEWS_LIBS)
	@mkdir -p views
	cp $(VIEWS_DIR)/fescue_rdp.lef $(VIEWS_LIBS) views/

# OWN CHECK
# VIEWS_CHECK_LEF and VIEWS_CHECK_LIB_DIR point the check at other files, as for its failing case.
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/fescue_rdp.lef
VIEWS_CHECK_LIB_DIR ?= $(VIEWS_DIR)

views-check: $(VIEWS_ALL)
	env FLOW_BUILD=$(FLOW_WORK) FLOW_THREADS=$(VIEWS_THREADS) $(PYTHON_EXE) checks/views_check.py \
		--lef $(VIEWS_CHECK_LEF) --libs $(VIEWS_CHECK_LIB_DIR) --views $(VIEWS_DIR) --odb $(VIEWS_ODB) \
		--gds $(VIEWS_DIR)/fescue_rdp.gds --rtl rtl/fescue_rdp.sv --threads $(VIEWS_THREADS) \
		--work $(VIEWS_DIR)/check
